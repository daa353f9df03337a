// Scanout restart testbench

`timescale 1ns/1ps

module psr_restart_tb;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_MERGE_COUNT = 12'h018;
  localparam bit [11:0] REG_H_TOTAL = 12'h020;
  localparam bit [11:0] REG_H_SYNC = 12'h024;
  localparam bit [11:0] REG_V_TOTAL = 12'h028;
  localparam bit [11:0] REG_V_SYNC = 12'h02C;
  localparam bit [11:0] REG_CONFIG = 12'h030;

  localparam bit [31:0] ID_VALUE = 32'h5053_5202;
  localparam int INIT_BUSY = 8;

  // panel and store
  localparam int COLUMNS = 800;
  localparam int LINES = 480;
  localparam int STORED_LINES = 6;

  // limits in panel cycles
  localparam int STOP_LIMIT = 6;
  localparam int START_LIMIT = 10;

  localparam realtime DRIVE = 1.0;
  localparam realtime PANEL_HALF = 15.015;
  localparam int RESET_PANEL_CYCLES = 10;
  localparam int MESSAGE_LIMIT = 4;

  // clocks
  real core_period = 10.526;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_panel = 1'b0;
  longint axi_cycle = 0;
  longint panel_cycle = 0;
  realtime panel_edge_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.526;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  // The second timing choice also moves the panel clock against the other two.
  initial begin
    string choice;
    realtime phase;
    phase = 3.377;
    if ($value$plusargs("timing=%s", choice) && choice == "hsync_first") phase = 11.903;
    #(phase);
    forever begin
      #(PANEL_HALF);
      clk_panel = ~clk_panel;
    end
  end

  always @(posedge clk_axi) axi_cycle <= axi_cycle + 1;

  always @(posedge clk_panel) begin
    panel_cycle <= panel_cycle + 1;
    panel_edge_time = $realtime;
  end

  // ports
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_panel_n = 1'b0;
  logic cap_valid = 1'b0;
  logic cap_ready;
  logic [35:0] cap_data = '0;
  logic dsc_valid = 1'b0;
  logic dsc_ready;
  logic [63:0] dsc_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [17:0] so_data;
  logic so_de;
  logic so_hsync;
  logic so_vsync;
  logic [15:0] scan_out;

  psr_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .clk_panel     (clk_panel),
    .rst_panel_n   (rst_panel_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_vsync     (1'b0),
    .cap_psr       (1'b0),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .so_data       (so_data),
    .so_de         (so_de),
    .so_hsync      (so_hsync),
    .so_vsync      (so_vsync)
  );

  // reports
  int errors = 0;
  int case_messages = 0;
  string case_name = "start-up";

  function automatic void fail(string message);
    errors++;
    if (case_messages >= MESSAGE_LIMIT) return;
    case_messages++;
    $display("MISMATCH %s at %0.3f ns (panel cycle %0d): %s", case_name, $realtime, panel_cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  realtime watchdog_ns = 4.0e6;

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_ns / 1000.0));
    finish_bench();
  end

  // stored content
  function automatic logic [17:0] stored_pixel(int x, int y);
    bit [31:0] value;
    value = 32'(x) ^ (32'(y) << 12) ^ 32'h9E37_79B9;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    if (value[17:0] == '0) return 18'h2_5A5A;
    return value[17:0];
  endfunction

  // panel timing
  int h_total = 808;
  int h_sync_start = 802;
  int h_sync_end = 806;
  int v_total = 482;
  int v_sync_start = 481;
  int v_sync_end = 482;
  int first_visible = 0;

  // restart cases
  localparam int GAPS = 8;
  localparam int PLACES = 2;
  int clear_line [PLACES] = '{1, 2};
  int clear_pixel [PLACES] = '{41, 397};

  function automatic int pixel_at(longint offset);
    return int'(offset % h_total);
  endfunction

  function automatic int line_at(longint offset);
    return int'((v_total - 1 + offset / h_total) % v_total);
  endfunction

  function automatic void expected_outputs(longint offset, output bit de, output bit hsync, output bit vsync,
                                           output logic [17:0] data);
    int h;
    int v;
    h = pixel_at(offset);
    v = line_at(offset);
    de = h < COLUMNS && v < LINES;
    hsync = h >= h_sync_start && h < h_sync_end;
    vsync = v >= v_sync_start && v < v_sync_end;
    data = (de && v < STORED_LINES) ? stored_pixel(h, v) : '0;
  endfunction

  function automatic string position(longint offset);
    return $sformatf("line %0d pixel %0d", line_at(offset), pixel_at(offset));
  endfunction

  // Find the first cycle of a frame that shows anything on the panel bus.
  function automatic int first_visible_offset();
    bit de;
    bit hsync;
    bit vsync;
    logic [17:0] data;
    for (int offset = 0; offset < h_total * 2; offset++) begin
      expected_outputs(offset, de, hsync, vsync, data);
      if (de || hsync || vsync) return offset;
    end
    return -1;
  endfunction

  // panel monitor
  typedef enum {STOPPED, RUNNING, CLEARING} scan_state_t;

  scan_state_t scan_state = STOPPED;
  bit monitor_on = 0;
  longint frame_origin = 0;
  longint clear_cycle = 0;
  longint set_cycle = 0;
  bit set_known = 0;
  longint low_cycle = 0;
  bit low_seen = 0;
  bit start_late_reported = 0;
  int frames_started = 0;
  int pixels_checked = 0;

  function automatic string outputs_text(bit de, bit hsync, bit vsync, logic [17:0] data);
    return $sformatf("so_de %b so_hsync %b so_vsync %b so_data %05h", de, hsync, vsync, data);
  endfunction

  // Sample n holds the outputs of the n-th rising panel edge, and a write
  // accepted between edges n and n + 1 is at panel cycle n.
  always @(negedge clk_panel) begin
    if (monitor_on) monitor_sample(panel_cycle, so_de, so_hsync, so_vsync, so_data);
  end

  function automatic void monitor_sample(longint sample, bit de, bit hsync, bit vsync, logic [17:0] data);
    bit expected_de;
    bit expected_hsync;
    bit expected_vsync;
    logic [17:0] expected_data;
    bit all_low;
    bit as_expected;
    all_low = !de && !hsync && !vsync && data == '0;
    expected_outputs(sample - frame_origin, expected_de, expected_hsync, expected_vsync, expected_data);
    as_expected = de == expected_de && hsync == expected_hsync && vsync == expected_vsync && data == expected_data;

    case (scan_state)
      RUNNING: begin
        if (!as_expected)
          fail($sformatf("%s of the frame that started at panel cycle %0d: %s, expected %s",
                         position(sample - frame_origin), frame_origin, outputs_text(de, hsync, vsync, data),
                         outputs_text(expected_de, expected_hsync, expected_vsync, expected_data)));
        if (expected_de) pixels_checked++;
      end

      CLEARING: begin
        if (all_low) begin
          scan_state = STOPPED;
          low_cycle = sample;
          low_seen = 1;
        end else if (sample - clear_cycle >= STOP_LIMIT) begin
          fail($sformatf("%s not low %0d panel cycles after the write that clears SO_EN (panel cycle %0d)",
                         outputs_text(de, hsync, vsync, data), sample - clear_cycle, clear_cycle));
          scan_state = STOPPED;
        end else if (!as_expected) begin
          fail($sformatf("%s of the frame being stopped, %0d panel cycles after the clearing write: %s, expected %s",
                         position(sample - frame_origin), sample - clear_cycle, outputs_text(de, hsync, vsync, data),
                         outputs_text(expected_de, expected_hsync, expected_vsync, expected_data)));
        end
      end

      // A frame's first cycle may show nothing, so the frame is placed by
      // its first visible cycle.
      STOPPED: begin
        if (!all_low) begin
          expected_outputs(first_visible, expected_de, expected_hsync, expected_vsync, expected_data);
          as_expected = de == expected_de && hsync == expected_hsync && vsync == expected_vsync &&
                        data == expected_data;
          if (set_known && as_expected && sample - first_visible > set_cycle) begin
            frame_origin = sample - first_visible;
            if (frame_origin - set_cycle > START_LIMIT)
              fail($sformatf("new frame's first cycle reached the outputs %0d panel cycles after the write that sets SO_EN (panel cycle %0d), limit %0d",
                             frame_origin - set_cycle, set_cycle, START_LIMIT));
            scan_state = RUNNING;
            frames_started++;
          end else if (low_seen) begin
            fail($sformatf("%s %0d panel cycles after the outputs went low (panel cycle %0d) and %0d after the clearing write, before the new frame's first cycle: the stopped frame is shown again",
                           outputs_text(de, hsync, vsync, data), sample - low_cycle, low_cycle,
                           sample - clear_cycle));
          end else if (!set_known) begin
            fail($sformatf("%s with scanout disabled", outputs_text(de, hsync, vsync, data)));
          end else begin
            fail($sformatf("%s before the new frame's first cycle", outputs_text(de, hsync, vsync, data)));
          end
        end else if (set_known && !start_late_reported && sample - first_visible - set_cycle > START_LIMIT) begin
          start_late_reported = 1;
          fail($sformatf("no new frame within %0d panel cycles of the write that sets SO_EN (panel cycle %0d)",
                         START_LIMIT, set_cycle));
        end
      end
    endcase
  endfunction

  // AXI4-Lite responses
  longint writes_accepted = 0;
  longint write_responses = 0;

  always @(posedge clk_axi) begin
    if (rst_axi_n && s_axi_bvalid) begin
      write_responses++;
      if (s_axi_bresp != 2'b00) fail($sformatf("write answered %0d", s_axi_bresp));
    end
  end

  // Offer a write now and return at the edge that accepts it.
  task automatic axi_write_now(bit [11:0] address, bit [31:0] data, output longint accept_axi,
                               output longint accept_panel, output realtime panel_phase);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    waited = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    while (!(address_done && data_done) && waited < 100) begin
      @(posedge clk_axi);
      waited++;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      accept_axi = axi_cycle;
      accept_panel = panel_cycle;
      panel_phase = $realtime - panel_edge_time;
      #(DRIVE);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    if (!(address_done && data_done)) fail($sformatf("write to %03h not accepted", address));
    writes_accepted++;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    longint accept_axi;
    longint accept_panel;
    realtime panel_phase;
    @(posedge clk_axi);
    #(DRIVE);
    axi_write_now(address, data, accept_axi, accept_panel, panel_phase);
    repeat (2) @(posedge clk_axi);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int waited;
    waited = 0;
    @(posedge clk_axi);
    #(DRIVE);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    @(posedge clk_axi);
    while (!s_axi_arready && waited < 100) begin
      @(posedge clk_axi);
      waited++;
    end
    #(DRIVE);
    s_axi_arvalid = 1'b0;
    @(posedge clk_axi);
    data = s_axi_rdata;
    if (!s_axi_rvalid) fail($sformatf("no read data for %03h in the cycle after its address", address));
    if (s_axi_rresp != 2'b00) fail($sformatf("read of %03h answered %0d", address, s_axi_rresp));
  endtask

  // start-up
  task automatic apply_resets();
    repeat (RESET_PANEL_CYCLES) @(posedge clk_panel);
    #(DRIVE);
    rst_panel_n = 1'b1;
    @(posedge clk_axi);
    #(DRIVE);
    rst_axi_n = 1'b1;
    @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    note($sformatf("resets released after %0d panel cycles", RESET_PANEL_CYCLES));

    // Wait for the AXI ready outputs, which rise at the third edge after release.
    repeat (4) @(posedge clk_axi);
    repeat (2) @(posedge clk_panel);
    monitor_on = 1;
  endtask

  task automatic wait_init_done();
    bit [31:0] value;
    int polls;
    polls = 0;
    value = 32'h100;
    while (value[INIT_BUSY] && polls < 400) begin
      axi_read(REG_STATUS, value);
      polls++;
    end
    if (value[INIT_BUSY]) fail($sformatf("INIT_BUSY still set after %0d reads", polls));
    note($sformatf("directory clear after %0d STATUS reads", polls));
  endtask

  task automatic store_lines();
    bit [31:0] value;
    int polls;

    // send the descriptor
    @(posedge clk_core);
    #(DRIVE);
    dsc_valid = 1'b1;
    dsc_data = {7'd0, 9'(STORED_LINES), 7'd0, 9'd0, 6'd0, 10'(COLUMNS), 6'd0, 10'd0};
    @(posedge clk_core);
    while (!dsc_ready) @(posedge clk_core);
    #(DRIVE);
    dsc_valid = 1'b0;

    // stream the pixels
    for (int y = 0; y < STORED_LINES; y++) begin
      for (int x = 0; x < COLUMNS; x += 2) begin
        cap_valid = 1'b1;
        cap_data = {stored_pixel(x + 1, y), stored_pixel(x, y)};
        @(posedge clk_core);
        while (!cap_ready) @(posedge clk_core);
        #(DRIVE);
      end
    end
    cap_valid = 1'b0;
    note($sformatf("lines 0 to %0d sent", STORED_LINES - 1));

    // wait for the commits
    value = 0;
    polls = 0;
    while (value != STORED_LINES && polls < 2000) begin
      axi_read(REG_MERGE_COUNT, value);
      polls++;
    end
    if (value != STORED_LINES) fail($sformatf("MERGE_COUNT reads %0d, expected %0d", value, STORED_LINES));
    note($sformatf("%0d lines stored", value));
  endtask

  task automatic set_timing();
    string choice;
    if (!$value$plusargs("timing=%s", choice)) choice = "vsync_first";
    if (choice == "hsync_first") begin
      h_total = 808;
      h_sync_start = 802;
      h_sync_end = 806;
      v_total = 482;
      v_sync_start = 480;
      v_sync_end = 481;
      clear_line = '{1, 3};
      clear_pixel = '{766, 212};
    end else begin
      if (choice != "vsync_first") fail($sformatf("unknown timing choice %s", choice));
      h_total = 900;
      h_sync_start = 830;
      h_sync_end = 870;
      v_total = 490;
      v_sync_start = 489;
      v_sync_end = 490;
      clear_line = '{1, 2};
      clear_pixel = '{41, 397};
    end
    first_visible = first_visible_offset();
    axi_write(REG_H_TOTAL, h_total);
    axi_write(REG_H_SYNC, (h_sync_end << 16) | h_sync_start);
    axi_write(REG_V_TOTAL, v_total);
    axi_write(REG_V_SYNC, (v_sync_end << 16) | v_sync_start);
    note($sformatf("timing %s: H_TOTAL %0d, H_SYNC %0d..%0d, V_TOTAL %0d, V_SYNC %0d..%0d, first output %0d cycles into a frame",
                   choice, h_total, h_sync_start, h_sync_end, v_total, v_sync_start, v_sync_end, first_visible));
  endtask

  // Wait until the monitor has seen the frame that the last setting write started.
  task automatic wait_frame_start(int frames_before);
    while (frames_started == frames_before) @(negedge clk_panel);
  endtask

  task automatic enable_scanout();
    longint accept_axi;
    longint accept_panel;
    realtime panel_phase;
    int frames_before;
    frames_before = frames_started;
    @(posedge clk_axi);
    #(DRIVE);
    axi_write_now(REG_CTRL, 32'd1, accept_axi, accept_panel, panel_phase);
    set_cycle = accept_panel;
    set_known = 1;
    wait_frame_start(frames_before);
    note($sformatf("scanout enabled, first cycle %0d panel cycles after the write", frame_origin - set_cycle));
  endtask

  // one restart case
  task automatic restart(int index, int gap, int line, int pixel, int skew);
    longint target;
    longint clear_axi;
    longint set_axi;
    longint set_panel;
    realtime clear_phase;
    realtime set_phase;
    int frames_before;
    int errors_before;
    string place;
    string outcome;
    case_name = $sformatf("case %0d", index);
    case_messages = 0;
    errors_before = errors;
    frames_before = frames_started;

    // Wait for the chosen pixel, then move by whole AXI cycles.
    target = frame_origin + longint'(h_total) * (1 + line) + pixel;
    while (panel_cycle < target) @(negedge clk_panel);
    @(posedge clk_axi);
    repeat (skew) @(posedge clk_axi);
    #(DRIVE);

    // clear SO_EN
    axi_write_now(REG_CTRL, 32'd0, clear_axi, clear_cycle, clear_phase);
    place = position(clear_cycle - frame_origin);
    if (line_at(clear_cycle - frame_origin) >= STORED_LINES ||
        pixel_at(clear_cycle - frame_origin) + STOP_LIMIT >= COLUMNS)
      fail($sformatf("clearing write at %s, outside the active part of a stored line", place));
    low_seen = 0;
    start_late_reported = 0;
    set_known = 0;
    scan_state = CLEARING;

    // Set SO_EN again, offered gap cycles after the clearing write was
    // accepted. The slave takes a write two cycles after the one before at
    // the earliest, so gaps 1 and 2 are both accepted after two.
    if (gap > 1) begin
      repeat (gap - 1) @(posedge clk_axi);
      #(DRIVE);
    end
    axi_write_now(REG_CTRL, 32'd1, set_axi, set_panel, set_phase);
    set_cycle = set_panel;
    set_known = 1;

    wait_frame_start(frames_before);
    outcome = "";
    if (errors != errors_before) outcome = ", FAILED";
    note($sformatf("%s: set %0d AXI cycles after the clear (offered after %0d), clear at %s %0.3f ns after a panel edge, low after %0d panel cycles, new frame after %0d panel cycles%s",
                   case_name, set_axi - clear_axi, gap, place, clear_phase,
                   low_seen ? low_cycle - clear_cycle : -1, frame_origin - set_cycle, outcome));
  endtask

  // run
  initial begin : run
    bit [31:0] value;
    int index;
    note("scanout restart bench");
    apply_resets();
    axi_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    wait_init_done();
    axi_read(REG_CONFIG, value);
    note($sformatf("CONFIG reads %0d slices", value[2:0]));
    store_lines();
    set_timing();
    enable_scanout();

    // Restart at every gap, in two places of the frame.
    index = 0;
    for (int gap = 1; gap <= GAPS; gap++) begin
      for (int p = 0; p < PLACES; p++) begin
        restart(index, gap, clear_line[p], clear_pixel[p] + gap, (gap + p) % 3);
        index++;
      end
    end

    // Let the last new frame show its stored lines.
    case_name = "last frame";
    while (panel_cycle < frame_origin + longint'(h_total) * (1 + STORED_LINES)) @(negedge clk_panel);
    monitor_on = 0;
    if (writes_accepted != write_responses)
      fail($sformatf("%0d writes accepted, %0d answered", writes_accepted, write_responses));
    note($sformatf("%0d restarts, %0d frames started, %0d pixels checked", index, frames_started, pixels_checked));
    finish_bench();
  end

endmodule
