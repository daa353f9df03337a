// Core integration smoke test

`timescale 1ns/1ps

module psr_engine_tb;
  import psr_pkg::*;

  logic clk_core = 0, clk_axi = 0, clk_panel = 0;
  logic rst_core_n = 0, rst_axi_n = 0, rst_panel_n = 0;
  logic cap_valid = 0, cap_ready, cap_vsync = 0, cap_psr = 0;
  logic [35:0] cap_data = '0;
  logic dsc_valid = 0, dsc_ready;
  logic [63:0] dsc_data = '0;
  logic s_axi_awvalid = 0, s_axi_awready, s_axi_wvalid = 0, s_axi_wready;
  logic [11:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0, s_axi_rdata;
  logic [3:0] s_axi_wstrb = '1;
  logic s_axi_bvalid, s_axi_bready = 1, s_axi_arvalid = 0, s_axi_arready, s_axi_rvalid, s_axi_rready = 1;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic irq;
  logic [17:0] so_data;
  logic so_de, so_hsync, so_vsync;
  logic [15:0] scan_out;
  int errors = 0;

  // clocks: core 95 MHz, AXI at half the core, panel asynchronous
  always #5.263 clk_core = ~clk_core;
  initial begin
    #5.263;
    forever begin
      clk_axi = ~clk_axi;
      #10.526;
    end
  end
  always #15.015 clk_panel = ~clk_panel;

  psr_engine dut (
    .clk_core, .rst_core_n, .clk_axi, .rst_axi_n, .clk_panel, .rst_panel_n,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'd0), .scan_out,
    .cap_valid, .cap_ready, .cap_data, .cap_vsync, .cap_psr,
    .dsc_valid, .dsc_ready, .dsc_data,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr, .s_axi_awprot (3'd0),
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr, .s_axi_arprot (3'd0),
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp, .irq,
    .so_data, .so_de, .so_hsync, .so_vsync
  );

  // Drive and sample at falling edges, so that a transfer happens at the
  // next rising edge whenever valid and ready are both high here
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk_axi);
    s_axi_awvalid = 1; s_axi_awaddr = addr; s_axi_wvalid = 1; s_axi_wdata = data;
    while (s_axi_awvalid || s_axi_wvalid) begin
      logic aw_done, w_done;
      aw_done = s_axi_awready;
      w_done = s_axi_wready;
      @(negedge clk_axi);
      if (aw_done) s_axi_awvalid = 0;
      if (w_done) s_axi_wvalid = 0;
    end
    while (!s_axi_bvalid) @(negedge clk_axi);
    @(negedge clk_axi);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk_axi);
    s_axi_arvalid = 1; s_axi_araddr = addr;
    while (!s_axi_arready) @(negedge clk_axi);
    @(negedge clk_axi);
    s_axi_arvalid = 0;
    while (!s_axi_rvalid) @(negedge clk_axi);
    data = s_axi_rdata;
    @(negedge clk_axi);
  endtask

  // Pixel content: kind 0 is flat bands, kind 1 is smooth, kind 2 is noise
  function automatic logic [17:0] pixel(input int x, input int y, input int kind, input int seed);
    int v;
    case (kind)
      0: v = ((x / 40 + y / 16 + seed) & 63) * 'h1041;
      1: v = {6'((x / 8 + seed) & 63), 6'((y / 4) & 63), 6'((x / 50) & 63)};
      default: v = (x * 7919 + y * 104729 + seed * 15485863) ^ ((x * y + seed) * 2654435761);
    endcase
    return 18'(v);
  endfunction

  // Reference frame and the line updates still in the merge
  logic [17:0] frame [LINES][COLUMNS];
  typedef struct { int line; int x0; int x1; int kind; int seed; } update_t;
  update_t pending [$];
  int commits = 0;
  int failures = 0;
  int first_fail = -1;
  int last_fail = -1;

  task automatic send_descriptor(input int x0, input int x1, input int y0, input int y1);
    @(negedge clk_core);
    dsc_valid = 1;
    dsc_data = {7'd0, 9'(y1), 7'd0, 9'(y0), 6'd0, 10'(x1), 6'd0, 10'(x0)};
    while (!dsc_ready) @(negedge clk_core);
    @(negedge clk_core);
    dsc_valid = 0;
  endtask

  task automatic send_pixels(input int x0, input int x1, input int y0, input int y1,
                             input int kind, input int seed);
    @(negedge clk_core);
    for (int y = y0; y < y1; y++) begin
      for (int x = x0; x < x1; x += 2) begin
        cap_valid = 1;
        cap_data = {pixel(x + 1, y, kind, seed), pixel(x, y, kind, seed)};
        while (!cap_ready) @(negedge clk_core);
        @(negedge clk_core);
      end
    end
    cap_valid = 0;
  endtask

  task automatic update(input int x0, input int x1, input int y0, input int y1,
                        input int kind, input int seed);
    update_t u;
    for (int y = y0; y < y1; y++) begin
      u.line = y; u.x0 = x0; u.x1 = x1; u.kind = kind; u.seed = seed;
      pending.push_back(u);
    end
    fork
      send_descriptor(x0, x1, y0, y1);
      send_pixels(x0, x1, y0, y1, kind, seed);
    join
  endtask

  // Apply committed lines to the reference, drop failed ones
  always @(posedge clk_core) begin
    update_t u;
    if (dut.commit_req && dut.commit_gnt) begin
      u = pending.pop_front();
      if (u.line != int'(dut.commit_line)) begin
        $display("ERROR commit of line %0d, expected %0d", dut.commit_line, u.line);
        errors++;
      end
      for (int x = u.x0; x < u.x1; x++) frame[u.line][x] = pixel(x, u.line, u.kind, u.seed);
      commits++;
    end
    if (dut.store_error_event) begin
      u = pending.pop_front();
      if (u.line != int'(dut.fail_line)) begin
        $display("ERROR failed line %0d, expected %0d", dut.fail_line, u.line);
        errors++;
      end
      if (first_fail < 0) first_fail = u.line;
      last_fail = u.line;
      failures++;
    end
  end

  function automatic bit line_pending(input int y);
    foreach (pending[i]) if (pending[i].line == y) return 1;
    return 0;
  endfunction

  // Compare each filled scanout line with the reference
  int fills = 0;
  int fills_checked = 0;
  logic ack_q = 0;
  always @(posedge clk_core) begin
    int y;
    logic [31:0] word0, word1;
    logic [17:0] got;
    int bit_index;
    ack_q <= dut.u_scanout.line_ack;
    if (dut.u_scanout.line_ack && !ack_q) begin
      y = dut.u_scanout.line_num;
      fills++;
      if (!line_pending(y)) begin
        fills_checked++;
        for (int x = 0; x < COLUMNS; x++) begin
          for (int b = 0; b < 18; b++) begin
            bit_index = 18 * x + b;
            if (y % 2 == 0) word0 = dut.g_scanout[0].u_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bit_index / 32];
            else            word0 = dut.g_scanout[1].u_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bit_index / 32];
            got[b] = word0[bit_index % 32];
          end
          if (got !== frame[y][x]) begin
            if (errors < 20) $display("ERROR scanout line %0d column %0d: %h, expected %h", y, x, got, frame[y][x]);
            errors++;
            break;
          end
        end
      end
    end
  end

  // Check that the free list, the prefetched segments, the unused ones and
  // the directory hold every segment exactly once
  task automatic check_segments(input string label);
    int owner [SEGMENTS];
    int free_total;
    logic [10:0] seg;
    logic [31:0] word;
    logic [63:0] entry;
    int steps;
    for (int s = 0; s < SEGMENTS; s++) owner[s] = 0;
    free_total = 0;
    seg = dut.u_alloc.free_head;
    steps = 0;
    while (seg != SEG_NONE && steps < SEGMENTS + 1) begin
      owner[seg]++;
      free_total++;
      word = dut.u_alloc.u_link.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[seg[10:1]];
      seg = seg[0] ? word[26:16] : word[10:0];
      steps++;
    end
    for (int i = 0; i < dut.u_alloc.avail_count; i++) begin
      owner[dut.u_alloc.avail[i]]++;
      free_total++;
    end
    for (int s = dut.u_alloc.fresh; s < SEGMENTS; s++) begin
      owner[s]++;
      free_total++;
    end
    for (int y = 0; y < LINES; y++) begin
      entry = dut.u_alloc.u_dir.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[y];
      if (entry[55]) begin
        owner[entry[10:0]]++;
        for (int k = 0; k < SLICES; k++) begin
          seg = entry[11 + 11*k +: 11];
          steps = 0;
          while (seg != SEG_NONE && steps < 20) begin
            owner[seg]++;
            word = dut.u_alloc.u_link.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[seg[10:1]];
            seg = seg[0] ? word[26:16] : word[10:0];
            steps++;
          end
        end
      end
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      if (owner[s] != 1) begin
        if (errors < 20) $display("ERROR %s: segment %0d held %0d times", label, s, owner[s]);
        errors++;
      end
    end
    if (free_total != int'(dut.free_count)) begin
      $display("ERROR %s: free count %0d, %0d segments free", label, dut.free_count, free_total);
      errors++;
    end
    $display("%s: ownership of every segment checked, %0d free", label, free_total);
  endtask

  task automatic wait_idle();
    repeat (100) @(posedge clk_core);
    while (pending.size() != 0 || dut.u_capture.queue_count != 0 || dut.u_merge.ctx_count != 0
           || dut.u_merge.front != 0 || dut.u_alloc.walk != 0 || dut.u_alloc.queue_count != 0
           || dut.u_alloc.fail_valid) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  task automatic check_frame(input string label);
    int start;
    start = fills_checked;
    // one whole panel frame
    repeat (1600000) @(posedge clk_core);
    $display("%s: %0d scanout lines compared", label, fills_checked - start);
    if (fills_checked - start < LINES) begin
      $display("ERROR %s: too few scanout lines", label);
      errors++;
    end
  endtask

  logic [31:0] value;

  initial begin
    for (int y = 0; y < LINES; y++) for (int x = 0; x < COLUMNS; x++) frame[y][x] = '0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1; rst_axi_n = 1; rst_panel_n = 1;
    while (dut.init_busy !== 1'b0) @(posedge clk_core);
    $display("directory clear done at %0t ps", $time);
    axi_read(12'h014, value);
    $display("FREE_COUNT after reset %0d", value);
    if (value != 1792) begin $display("ERROR free count"); errors++; end
    axi_write(12'h004, 32'd1);

    update(0, 800, 0, 480, 0, 0);
    $display("full-screen flat update sent at %0t ps", $time);
    wait_idle();
    check_segments("flat frame");
    axi_read(12'h014, value);
    $display("FREE_COUNT %0d", value);
    check_frame("flat frame");

    update(100, 300, 10, 20, 2, 1);
    update(96, 310, 15, 16, 1, 2);
    update(96, 310, 15, 16, 2, 3);
    send_descriptor(1, 800, 0, 4);
    update(0, 800, 200, 210, 1, 4);
    wait_idle();
    axi_read(12'h008, value);
    if (!value[1]) begin $display("ERROR DSC_ERR not set"); errors++; end
    check_segments("mixed updates");
    check_frame("mixed updates");

    update(0, 800, 0, 480, 2, 5);
    wait_idle();
    repeat (4000) @(posedge clk_core);
    wait_idle();
    axi_read(12'h008, value);
    $display("STATUS %h, %0d failed lines (first %0d, last %0d)", value, failures, first_fail, last_fail);
    if (!value[0] || failures == 0) begin $display("ERROR STORE_ERR not set"); errors++; end
    if (value[2]) begin $display("ERROR UNDERRUN set"); errors++; end
    axi_read(12'h010, value);
    $display("FAIL_LINE first %0d last %0d", value[8:0], value[24:16]);
    if (value[8:0] != 9'(first_fail) || value[24:16] != 9'(last_fail)) begin
      $display("ERROR FAIL_LINE"); errors++;
    end
    check_segments("after storage error");
    check_frame("after storage error");
    axi_read(12'h018, value);
    $display("MERGE_COUNT %0d (commits %0d)", value, commits);
    if (value != commits) begin $display("ERROR merge count"); errors++; end
    axi_read(12'h01C, value);
    $display("SO_LATENCY %0d", value);

    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
