// Capture line buffer, 512 x 32

module sram_capture (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // remember a read for the next cycle
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= en & ~we;
  end

  // Load the read data only in the cycle after a read. The macro holds its
  // output between reads, and capture takes the word only with its return
  // tag (tag_q2).
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Capture read data at the macro edge, since its clock-to-output leaves
  // no time for logic in the same cycle.
  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
