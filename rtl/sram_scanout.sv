// Scanout line buffer, 512 x 32, core-clock write port, panel-clock read port

module sram_scanout (
  input  logic        wr_clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] unused_a_dout;
  logic [31:0] rd_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // remember a read for the next panel cycle
  logic read_issued;
  logic read_clk;

  always_ff @(posedge rd_clk) begin
    read_issued <= rd_en;
  end

  // Load the read data only in the panel cycle after a read. The macro holds
  // its output between reads, and the timing generator takes the word only
  // with its read flag (read_pipe).
  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Capture read data at the macro edge
  always_ff @(posedge read_clk) begin
    rd_data <= rd_dout;
  end

endmodule
