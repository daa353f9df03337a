// Clock gates without a scan test enable and without loads

module gate_unscanned (
  input  wire clk_core,
  input  wire scan_en,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire gated;
  wire unused;
  wire low;

  sg13g2_tielo u_tie (.L_LO (low));
  sg13g2_slgcp_1 u_held_gate (.CLK (clk_core), .GATE (enable), .SCE (low), .GCLK (gated));
  sg13g2_slgcp_1 u_idle_gate (.CLK (clk_core), .GATE (enable), .SCE (scan_en), .GCLK (unused));
  sg13g2_sdfrbpq_1 u_flop (.CLK (gated), .D (d), .RESET_B (1'b1), .SCD (1'b0), .SCE (scan_en), .Q (q));

endmodule
