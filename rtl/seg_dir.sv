// Line directory with its arbiter and clear after reset

module seg_dir (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        init_busy,

  // scanout read
  input  logic        so_req,
  input  logic [8:0]  so_line,
  output logic        so_gnt,
  output logic        so_rvalid,

  // merge read
  input  logic        mg_req,
  input  logic [8:0]  mg_line,
  output logic        mg_gnt,
  output logic        mg_rvalid,

  // commit write
  input  logic        commit_req,
  input  logic        commit_allowed,
  input  logic [8:0]  commit_line,
  input  logic [63:0] commit_entry,
  output logic        commit_gnt,

  output logic [63:0] rdata
);

  logic [8:0] init_addr;
  logic       clear_clk;
  logic       en;
  logic       we;
  logic [8:0] addr;
  logic [63:0] wdata;
  logic so_q1;
  logic mg_q1;

  // Clear every entry after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
    end else if (init_busy) begin
      if (init_addr == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  // gate the clear address while it counts
  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (rst | init_busy),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      init_addr <= '0;
    end else begin
      init_addr <= init_addr + 9'd1;
    end
  end

  // fixed priority: clear, scanout read, commit, merge read
  assign so_gnt = !init_busy && so_req;
  assign commit_gnt = !init_busy && !so_req && commit_req && commit_allowed;
  assign mg_gnt = !init_busy && !so_req && !commit_gnt && mg_req;

  always_comb begin
    en = init_busy || so_gnt || mg_gnt || commit_gnt;
    we = init_busy || commit_gnt;
    addr = init_busy ? init_addr : so_gnt ? so_line : commit_gnt ? commit_line : mg_line;
    wdata = init_busy ? 64'd0 : commit_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      so_q1 <= 1'b0;
      mg_q1 <= 1'b0;
      so_rvalid <= 1'b0;
      mg_rvalid <= 1'b0;
    end else begin
      so_q1 <= so_gnt;
      mg_q1 <= mg_gnt;
      so_rvalid <= so_q1;
      mg_rvalid <= mg_q1;
    end
  end

  sram_dir u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
