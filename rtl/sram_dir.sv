// Line directory, 512 x 64

module sram_dir (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        read_q;
  logic        read_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // remember a read for the cycle its data appears
  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  // Clock the read data only after a read. Scanout and merge take it only
  // with their read valid (so_rvalid, mg_rvalid), so a held word is never used.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Capture read data at the macro edge, since its clock-to-output leaves
  // no time for logic in the same cycle.
  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
