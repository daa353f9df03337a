// Behavioral clock gate cell for unit simulation

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg latch_q;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      latch_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & latch_q;

endmodule
