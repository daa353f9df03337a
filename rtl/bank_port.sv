// Segment bank with its arbiter

module bank_port
  import psr_pkg::*;
#(
  parameter int PORTS = 3 * SLICES
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // requests that target this bank
  input  logic [PORTS-1:0]             hit,
  input  logic [PORTS-1:0][10:0]       addr,
  input  logic [SLICES-1:0][63:0]      wdata,
  output logic [PORTS-1:0]             gnt,

  // read data with the one-hot read port it belongs to
  output logic [2*SLICES-1:0]          rtag,
  output logic [63:0]                  rdata
);

  logic [PORTS-1:0] mask_q;
  logic [PORTS-1:0] upper;
  logic [PORTS-1:0] pick;
  logic [10:0] bank_addr;
  logic [63:0] bank_wdata;
  logic bank_en;
  logic bank_we;
  logic [2*SLICES-1:0] read_onehot;
  logic [2*SLICES-1:0] tag_q1;
  logic [2*SLICES-1:0] tag_q2;
  logic mask_clk;

  // pick the first request at or above the rotating mask
  always_comb begin
    upper = hit & mask_q;
    pick = (upper != '0) ? upper : hit;
    gnt = pick & (~pick + 1'b1);
  end

  // rotate past the granted port
  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (rst | (hit != '0)),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      mask_q <= '1;
    end else begin
      mask_q <= ~(gnt | (gnt - 1'b1));
    end
  end

  // select address and write data
  always_comb begin
    bank_addr = '0;
    bank_wdata = '0;
    bank_we = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      bank_addr = bank_addr | (addr[p] & {11{gnt[p]}});
    end
    for (int s = 0; s < SLICES; s++) begin
      bank_wdata = bank_wdata | (wdata[s] & {64{gnt[3*s+1]}});
      bank_we = bank_we | gnt[3*s+1];
    end
    bank_en = |gnt;
  end

  // mark the read port of a granted read
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_onehot[2*s] = gnt[3*s];
      read_onehot[2*s+1] = gnt[3*s+2];
    end
  end

  // follow the read through the macro and the wrapper register
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q1 <= '0;
      tag_q2 <= '0;
    end else begin
      tag_q1 <= read_onehot;
      tag_q2 <= tag_q1;
    end
  end

  assign rtag = tag_q2;

  sram_bank u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .capture (tag_q1 != '0),
    .en    (bank_en),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (rdata)
  );

endmodule
