// Segment bank crossbar

module bank_xbar
  import psr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // merge decoder reads
  input  logic [SLICES-1:0]          mr_req,
  input  logic [SLICES-1:0][10:0]    mr_seg,
  input  logic [SLICES-1:0][2:0]     mr_word,
  output logic [SLICES-1:0]          mr_gnt,
  output logic [SLICES-1:0]          mr_rvalid,
  output logic [SLICES-1:0][63:0]    mr_rdata,

  // encoder writes
  input  logic [SLICES-1:0]          ew_req,
  input  logic [SLICES-1:0][10:0]    ew_seg,
  input  logic [SLICES-1:0][2:0]     ew_word,
  input  logic [SLICES-1:0][63:0]    ew_wdata,
  output logic [SLICES-1:0]          ew_gnt,

  // scanout decoder reads
  input  logic [SLICES-1:0]          sr_req,
  input  logic [SLICES-1:0][10:0]    sr_seg,
  input  logic [SLICES-1:0][2:0]     sr_word,
  output logic [SLICES-1:0]          sr_gnt,
  output logic [SLICES-1:0]          sr_rvalid,
  output logic [SLICES-1:0][63:0]    sr_rdata
);

  localparam int PORTS = 3 * SLICES;
  localparam int READS = 2 * SLICES;

  logic [PORTS-1:0]          port_req;
  logic [PORTS-1:0][10:0]    port_seg;
  logic [PORTS-1:0][2:0]     port_word;
  logic [PORTS-1:0][2:0]     port_bank;
  logic [PORTS-1:0][10:0]    port_addr;
  logic [BANKS-1:0][PORTS-1:0] bank_hit;
  logic [BANKS-1:0][PORTS-1:0] bank_gnt;
  logic [BANKS-1:0][READS-1:0] bank_rtag;
  logic [BANKS-1:0][63:0]    bank_rdata;
  logic [PORTS-1:0]          port_gnt;
  logic [READS-1:0]          ret_valid;
  logic [READS-1:0][63:0]    ret_data;
  logic [READS-1:0]          ret_valid_q;
  logic [READS-1:0][63:0]    ret_data_q;
  logic [READS-1:0]          return_clk;

  // Bank of a segment. Octal digits add up modulo 7 because 8 = 1 mod 7.
  function automatic logic [2:0] seg_bank(input logic [10:0] seg);
    logic [4:0] sum;
    logic [3:0] fold;
    sum = 5'(seg[2:0]) + 5'(seg[5:3]) + 5'(seg[8:6]) + 5'(seg[10:9]);
    fold = 4'(sum[2:0]) + 4'(sum[4:3]);
    fold = 4'(fold[2:0]) + 4'(fold[3]);
    return (fold[2:0] == 3'd7) ? 3'd0 : fold[2:0];
  endfunction

  // Row of a segment in its bank. The reciprocal 2341 / 2^14 is exact
  // for every segment number below 1792.
  function automatic logic [7:0] seg_row(input logic [10:0] seg);
    logic [24:0] product;
    product = 25'(seg) * 25'd2341;
    return product[21:14];
  endfunction

  // gather the ports, three per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      port_req[3*s]    = mr_req[s];
      port_seg[3*s]    = mr_seg[s];
      port_word[3*s]   = mr_word[s];
      port_req[3*s+1]  = ew_req[s];
      port_seg[3*s+1]  = ew_seg[s];
      port_word[3*s+1] = ew_word[s];
      port_req[3*s+2]  = sr_req[s];
      port_seg[3*s+2]  = sr_seg[s];
      port_word[3*s+2] = sr_word[s];
    end
  end

  // map segment and word to bank and bank address
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_bank[p] = seg_bank(port_seg[p]);
      port_addr[p] = {seg_row(port_seg[p]), port_word[p]};
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_hit[b][p] = port_req[p] && (port_bank[p] == 3'(b));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_port u_port (
      .clk   (clk),
      .scan_en (scan_en),
      .rst   (rst),
      .hit   (bank_hit[b]),
      .addr  (port_addr),
      .wdata (ew_wdata),
      .gnt   (bank_gnt[b]),
      .rtag  (bank_rtag[b]),
      .rdata (bank_rdata[b])
    );
  end

  // collect grants
  always_comb begin
    port_gnt = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_gnt = port_gnt | bank_gnt[b];
    end
    for (int s = 0; s < SLICES; s++) begin
      mr_gnt[s] = port_gnt[3*s];
      ew_gnt[s] = port_gnt[3*s+1];
      sr_gnt[s] = port_gnt[3*s+2];
    end
  end

  // select read data for each read port
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      ret_valid[r] = 1'b0;
      ret_data[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        ret_valid[r] = ret_valid[r] | bank_rtag[b][r];
        ret_data[r] = ret_data[r] | (bank_rdata[b] & {64{bank_rtag[b][r]}});
      end
    end
  end

  // register the returns at the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_return
    // gate each return word at its valid
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (ret_valid[r]),
      .test_enable (scan_en),
      .gclk        (return_clk[r])
    );

    always_ff @(posedge return_clk[r]) begin
      ret_data_q[r] <= ret_data[r];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      mr_rvalid[s] = ret_valid_q[2*s];
      mr_rdata[s]  = ret_data_q[2*s];
      sr_rvalid[s] = ret_valid_q[2*s+1];
      sr_rdata[s]  = ret_data_q[2*s+1];
    end
  end

endmodule
