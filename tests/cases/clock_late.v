// Clock tree far over the insertion limit

module clock_late (
  input  wire clk_core,
  input  wire d,
  output wire q
);

  wire [8:1] tap;
  wire middle;

  sg13g2_dlygate4sd3_1 u_delay1 (.A (clk_core), .X (tap[1]));
  sg13g2_dlygate4sd3_1 u_delay2 (.A (tap[1]), .X (tap[2]));
  sg13g2_dlygate4sd3_1 u_delay3 (.A (tap[2]), .X (tap[3]));
  sg13g2_dlygate4sd3_1 u_delay4 (.A (tap[3]), .X (tap[4]));
  sg13g2_dlygate4sd3_1 u_delay5 (.A (tap[4]), .X (tap[5]));
  sg13g2_dlygate4sd3_1 u_delay6 (.A (tap[5]), .X (tap[6]));
  sg13g2_dlygate4sd3_1 u_delay7 (.A (tap[6]), .X (tap[7]));
  sg13g2_dlygate4sd3_1 u_delay8 (.A (tap[7]), .X (tap[8]));

  sg13g2_sdfrbpq_1 u_first (.CLK (tap[8]), .D (d), .RESET_B (1'b1), .SCD (1'b0), .SCE (1'b0), .Q (middle));
  sg13g2_sdfrbpq_1 u_second (.CLK (tap[8]), .D (middle), .RESET_B (1'b1), .SCD (1'b0), .SCE (1'b0), .Q (q));

endmodule
