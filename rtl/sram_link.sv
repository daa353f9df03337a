// Link table, 1024 x 32, written by bit mask

module sram_link (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        read_clk;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // remember a read for the cycle its data appears
  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  // Clock the read data only after a read. The slice returns load it only
  // with their tag (tag_q2) and the allocator only in POP_DATA and WALK_DATA,
  // so a held word is never used.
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
