// Link table with its arbiter

module seg_link
  import psr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // allocator access, always served first
  input  logic                      own_req,
  input  logic                      own_we,
  input  logic [10:0]               own_seg,
  input  logic [10:0]               own_next,
  output logic [10:0]               own_rdata,

  // merge decoder reads
  input  logic [SLICES-1:0]         ml_req,
  input  logic [SLICES-1:0][10:0]   ml_seg,
  output logic [SLICES-1:0]         ml_gnt,
  output logic [SLICES-1:0]         ml_rvalid,
  output logic [SLICES-1:0][10:0]   ml_rdata,

  // scanout decoder reads
  input  logic [SLICES-1:0]         sl_req,
  input  logic [SLICES-1:0][10:0]   sl_seg,
  output logic [SLICES-1:0]         sl_gnt,
  output logic [SLICES-1:0]         sl_rvalid,
  output logic [SLICES-1:0][10:0]   sl_rdata,

  // encoder writes
  input  logic [SLICES-1:0]         el_req,
  input  logic [SLICES-1:0][10:0]   el_seg,
  input  logic [SLICES-1:0][10:0]   el_next,
  output logic [SLICES-1:0]         el_gnt
);

  localparam int PORTS = 3 * SLICES;
  localparam int READS = 2 * SLICES;

  logic [PORTS-1:0]       port_req;
  logic [PORTS-1:0][10:0] port_seg;
  logic [PORTS-1:0]       hit;
  logic [PORTS-1:0]       mask_q;
  logic [PORTS-1:0]       upper;
  logic [PORTS-1:0]       pick;
  logic [PORTS-1:0]       gnt;
  logic [READS-1:0]       read_onehot;
  logic [READS-1:0]       tag_q1;
  logic [READS-1:0]       tag_q2;
  logic                   half_q1;
  logic                   half_q2;
  logic                   en;
  logic                   we;
  logic [10:0]            seg;
  logic [10:0]            next;
  logic [31:0]            rdata;
  logic [10:0]            entry;
  logic [READS-1:0]       ret_valid_q;
  logic [READS-1:0][10:0] ret_data_q;

  // gather the ports, three per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      port_req[3*s]   = ml_req[s];
      port_seg[3*s]   = ml_seg[s];
      port_req[3*s+1] = sl_req[s];
      port_seg[3*s+1] = sl_seg[s];
      port_req[3*s+2] = el_req[s];
      port_seg[3*s+2] = el_seg[s];
    end
  end

  // rotate among the slice ports when the allocator leaves the port free
  always_comb begin
    hit = own_req ? '0 : port_req;
    upper = hit & mask_q;
    pick = (upper != '0) ? upper : hit;
    gnt = pick & (~pick + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= '1;
    end else if (hit != '0) begin
      mask_q <= ~(gnt | (gnt - 1'b1));
    end
  end

  always_comb begin
    seg = own_req ? own_seg : '0;
    next = own_req ? own_next : '0;
    we = own_req && own_we;
    for (int s = 0; s < SLICES; s++) begin
      seg = seg | (port_seg[3*s] & {11{gnt[3*s]}}) | (port_seg[3*s+1] & {11{gnt[3*s+1]}})
                | (port_seg[3*s+2] & {11{gnt[3*s+2]}});
      next = next | (el_next[s] & {11{gnt[3*s+2]}});
      we = we | gnt[3*s+2];
      ml_gnt[s] = gnt[3*s];
      sl_gnt[s] = gnt[3*s+1];
      el_gnt[s] = gnt[3*s+2];
      read_onehot[2*s] = gnt[3*s];
      read_onehot[2*s+1] = gnt[3*s+1];
    end
    en = own_req || (hit != '0);
  end

  sram_link u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (en),
    .we    (we),
    .addr  (seg[10:1]),
    .wdata ({5'd0, next, 5'd0, next}),
    .wmask (seg[0] ? 32'hFFFF_0000 : 32'h0000_FFFF),
    .rdata (rdata)
  );

  // follow each read to its half of the word
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q1 <= '0;
      tag_q2 <= '0;
    end else begin
      tag_q1 <= read_onehot;
      tag_q2 <= tag_q1;
    end
    half_q1 <= seg[0];
    half_q2 <= half_q1;
  end

  assign entry = half_q2 ? rdata[26:16] : rdata[10:0];
  assign own_rdata = entry;

  // register the returns at the slice ports
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= tag_q2;
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_return
    logic return_clk;

    // gate each return word at its read
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (tag_q2[r]),
      .test_enable (scan_en),
      .gclk        (return_clk)
    );

    always_ff @(posedge return_clk) begin
      ret_data_q[r] <= entry;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ml_rvalid[s] = ret_valid_q[2*s];
      ml_rdata[s]  = ret_data_q[2*s];
      sl_rvalid[s] = ret_valid_q[2*s+1];
      sl_rdata[s]  = ret_data_q[2*s+1];
    end
  end

endmodule
