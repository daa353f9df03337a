// Probes of the PSR engine

`timescale 1ns/1ps

module bench_probe (
  input logic clk_core
);

  always @(negedge clk_core) ->psr_probes_pkg::core_fall;

endmodule

module gate_probe (
  input logic GCLK
);

  int slice;

  initial slice = psr_probes_pkg::gate_attach($sformatf("%m"));

  always @(posedge GCLK) begin
    if (slice >= 0) psr_probes_pkg::gate_edges[slice]++;
  end

endmodule

module bank_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [10:0] A_ADDR
);

  int bank;

  initial bank = psr_probes_pkg::bank_attach($sformatf("%m"));

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) psr_probes_pkg::bank_write(bank, int'(A_ADDR));
    else if (A_MEN && A_REN) psr_probes_pkg::bank_read(bank, int'(A_ADDR));
  end

endmodule

module link_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [9:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic [31:0] A_BM,
  input logic [31:0] A_DOUT
);

  bit read_seen = 0;

  initial psr_probes_pkg::link_tables_found++;

  always @(posedge A_CLK) begin
    read_seen = 0;
    if (A_MEN && A_WEN) begin
      psr_probes_pkg::link_write(int'(A_ADDR), A_DIN, A_BM);
    end else if (A_MEN && A_REN) begin
      psr_probes_pkg::link_read(int'(A_ADDR));
      read_seen = 1;
    end
  end

  // Take read data at the falling edge, by which the macro has driven it.
  always @(negedge A_CLK) begin
    if (read_seen) psr_probes_pkg::link_data(A_DOUT);
    read_seen = 0;
  end

endmodule

module dir_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_DOUT
);

  bit read_seen = 0;
  int read_line = 0;

  initial psr_probes_pkg::directories_found++;

  always @(posedge A_CLK) begin
    read_seen = 0;
    if (A_MEN && A_WEN) begin
      psr_probes_pkg::dir_write(int'(A_ADDR), A_DIN);
    end else if (A_MEN && A_REN) begin
      read_seen = 1;
      read_line = int'(A_ADDR);
    end
  end

  always @(negedge A_CLK) begin
    if (read_seen) psr_probes_pkg::order_start(read_line, A_DOUT);
    read_seen = 0;
  end

endmodule

// The fetch starts a row with one read and DEPTH - 1 credits, so the words
// it holds plus the word arriving never exceed DEPTH.
module fetch_probe #(
  parameter int DEPTH = 4
) (
  input logic       clk,
  input logic       rst,
  input logic [2:0] held,
  input logic       take_data
);

  initial psr_probes_pkg::fetches_found++;

  always @(posedge clk) begin
    if (psr_probes_pkg::watch_on && !rst) begin
      if (take_data) psr_probes_pkg::fetch_takes++;
      assert (4'(held) + 4'(take_data) <= 4'(DEPTH))
      else psr_tb_pkg::fail($sformatf("%m: fetch holds %0d words and takes one more, with room for %0d", held,
                                      DEPTH));
    end
  end

endmodule

module arbiter_probe #(
  parameter int PORTS = 12
) (
  input logic             clk,
  input logic             rst,
  input logic [PORTS-1:0] hit,
  input logic [PORTS-1:0] gnt,
  input logic [PORTS-1:0] mask_q
);

  int bank;

  initial bank = psr_probes_pkg::arbiter_attach($sformatf("%m"), PORTS);

  // judge each cycle before mask_q takes its grant
  always @(negedge clk) psr_probes_pkg::arbiter_cycle(bank, rst, hit, gnt, mask_q);

endmodule

// A fill writes each bit of the scanout buffer with one value: a first
// component written alone is written again, with the same value, in its
// packed word.
module scanout_probe (
  input logic        clk,
  input logic        rst,
  input logic        line_start,
  input logic [1:0]  buf_wr_en,
  input logic [8:0]  buf_wr_addr,
  input logic [31:0] buf_wr_data,
  input logic [31:0] buf_wr_mask
);

  always @(posedge clk) psr_probes_pkg::scanout_write(rst, line_start, buf_wr_en, buf_wr_addr, buf_wr_data, buf_wr_mask);

endmodule

bind psr_engine_tb bench_probe u_bench_probe (.clk_core(clk_core));

bind sg13g2_slgcp_1 gate_probe u_gate_probe (.GCLK(GCLK));

bind RM_IHPSG13_1P_2048x64_c2_bm_bist bank_probe u_bank_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist link_probe u_link_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM),
  .A_DOUT(A_DOUT)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist dir_probe u_dir_probe (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_DOUT(A_DOUT)
);

bind scanout_ctrl scanout_probe u_scanout_probe (
  .clk(clk), .rst(rst), .line_start(line_start), .buf_wr_en(buf_wr_en), .buf_wr_addr(buf_wr_addr),
  .buf_wr_data(buf_wr_data), .buf_wr_mask(buf_wr_mask)
);

bind slice_fetch fetch_probe #(.DEPTH(DEPTH)) u_fetch_probe (
  .clk(clk), .rst(rst), .held(held), .take_data(take_data)
);

bind bank_port arbiter_probe #(.PORTS(PORTS)) u_arbiter_probe (
  .clk(clk), .rst(rst), .hit(hit), .gnt(gnt), .mask_q(mask_q)
);

bind seg_link arbiter_probe #(.PORTS(PORTS)) u_arbiter_probe (
  .clk(clk), .rst(rst), .hit(hit), .gnt(gnt), .mask_q(mask_q)
);
