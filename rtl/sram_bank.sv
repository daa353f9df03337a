// Segment bank, 2048 x 64

module sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        read_clk;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Clock rdata only at the edge where a read's data is on dout, so it holds
  // between reads. The crossbar uses it only under the bank's read tag
  // (tag_q2 in bank_port), which is set after exactly those edges.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Capture read data at the macro edge, since its clock-to-output leaves
  // no time for logic in the same cycle.
  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
