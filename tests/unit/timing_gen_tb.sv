// Timing generator unit testbench

`timescale 1ns / 1ps

module timing_gen_tb;

  import psr_pkg::*;

  localparam real PANEL_PERIOD = 30.03;
  localparam real CORE_PERIOD = 10.526;
  localparam int WORDS_PER_LINE = (COLUMNS * 18 + 31) / 32;

  logic panel_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst = 1'b1;

  always #(PANEL_PERIOD / 2) panel_clk = ~panel_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Configuration, as the AXI registers drive it
  logic        so_enable = 1'b0;
  logic [10:0] h_total = 11'd1056;
  logic [10:0] h_sync_start = 11'd840;
  logic [10:0] h_sync_end = 11'd968;
  logic [9:0]  v_total = 10'd525;
  logic [9:0]  v_sync_start = 10'd490;
  logic [9:0]  v_sync_end = 10'd492;

  // Timing that the checks expect
  int expect_h_total = 1056;
  int expect_h_sync_start = 840;
  int expect_h_sync_end = 968;
  int expect_v_total = 525;
  int expect_v_sync_start = 490;
  int expect_v_sync_end = 492;

  logic        vsync_level = 1'b0;
  logic        psr = 1'b0;
  logic        line_req;
  logic [8:0]  line_req_num;
  logic        line_ack = 1'b0;
  logic [1:0]  buf_rd_en;
  logic [8:0]  buf_rd_addr;
  logic [31:0] buf_rd_data [2];
  logic [17:0] so_data;
  logic        so_de;
  logic        so_hsync;
  logic        so_vsync;
  logic        panel_underrun;

  logic [1:0]  wr_en = '0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  int errors = 0;

  timing_gen dut (
    .clk               (panel_clk),
    .rst               (rst),
    .so_enable_async   (so_enable),
    .h_total           (h_total),
    .h_sync_start      (h_sync_start),
    .h_sync_end        (h_sync_end),
    .v_total           (v_total),
    .v_sync_start      (v_sync_start),
    .v_sync_end        (v_sync_end),
    .vsync_level_async (vsync_level),
    .psr_async         (psr),
    .line_req          (line_req),
    .line_req_num      (line_req_num),
    .line_ack_async    (line_ack),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf0_rd_data      (buf_rd_data[0]),
    .buf1_rd_data      (buf_rd_data[1]),
    .so_data           (so_data),
    .so_de             (so_de),
    .so_hsync          (so_hsync),
    .so_vsync          (so_vsync),
    .panel_underrun    (panel_underrun)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_scanout u_buffer (
      .wr_clk  (core_clk),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ('1),
      .rd_clk  (panel_clk),
      .rd_en   (buf_rd_en[b]),
      .rd_addr (buf_rd_addr),
      .rd_data (buf_rd_data[b])
    );
  end

  // Test image, never black at column 0
  function automatic logic [17:0] pixel_value(int line, int column);
    return 18'(line * 4099 + column * 977 + (column << 11) + 1);
  endfunction

  function automatic logic [31:0] line_word(int line, int word);
    logic [31:0] value;
    logic [17:0] pixel;
    int bit_index;
    value = '0;
    for (int b = 0; b < 32; b++) begin
      bit_index = 32 * word + b;
      if (bit_index < 18 * COLUMNS) begin
        pixel = pixel_value(line, bit_index / 18);
        value[b] = pixel[bit_index % 18];
      end
    end
    return value;
  endfunction

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // Core side of the line handshake, filling the buffer one word a cycle
  int  fill_delay = 20;
  int  slow_line = -1;
  int  slow_delay = 4000;
  int  fills = 0;
  int  fills_dropped = 0;
  logic req_meta;
  logic req_sync;

  always @(posedge core_clk) begin
    req_meta <= line_req;
    req_sync <= req_meta;
  end

  initial begin : core_model
    int line;
    int delay;
    logic dropped;
    forever begin
      @(posedge core_clk);
      if (req_sync && !line_ack) begin
        line = int'(line_req_num);
        delay = (line == slow_line) ? slow_delay : fill_delay;
        dropped = 1'b0;
        repeat (delay) begin
          @(posedge core_clk);
          if (!req_sync) dropped = 1'b1;
        end
        for (int w = 0; w < WORDS_PER_LINE; w++) begin
          wr_en[line % 2] <= 1'b1;
          wr_addr <= 9'(w);
          wr_data <= line_word(line, w);
          @(posedge core_clk);
          if (!req_sync) dropped = 1'b1;
        end
        wr_en <= '0;
        fills++;

        // Acknowledge only a request that stayed up during the fill
        if (dropped) begin
          fills_dropped++;
        end else begin
          if (int'(line_req_num) != line) fail("line number changed during the fill");
          line_ack <= 1'b1;
          do @(posedge core_clk); while (req_sync);
          line_ack <= 1'b0;
          @(posedge core_clk);
        end
      end
    end
  end

  // Panel clock cycle count
  longint cycle = 0;
  always @(posedge panel_clk) cycle <= cycle + 1;

  // Request checks
  logic    req_seen = 1'b0;
  int      req_last_line = -1;
  longint  req_last_cycle = 0;
  int      requests = 0;

  always @(posedge panel_clk) begin
    if (line_req && !req_seen) begin
      if (line_ack) fail("request raised while acknowledge high");
      if (req_last_line >= 0 && line_req_num != 0 && int'(line_req_num) != req_last_line + 1) begin
        fail($sformatf("request for line %0d after line %0d", line_req_num, req_last_line));
      end
      req_last_line = int'(line_req_num);
      req_last_cycle = cycle;
      requests++;
    end
    if (line_req && req_seen && int'(line_req_num) != req_last_line) fail("line number changed while requested");
    req_seen = line_req;
  end

  // Output checks
  logic    de_seen = 1'b0;
  logic    hsync_seen = 1'b0;
  logic    vsync_seen = 1'b0;
  logic    underrun_seen = 1'b0;
  logic    first_line = 1'b1;
  logic    line_black;
  logic    allow_cut = 1'b0;
  logic    line_cut = 1'b0;
  logic    strict_requests = 1'b1;
  longint  de_rise_cycle = 0;
  longint  de_fall_cycle = 0;
  longint  frame_first_cycle = 0;
  longint  hsync_rise_cycle = 0;
  longint  vsync_rise_cycle = 0;
  longint  underrun_rise_cycle = 0;
  int      frame_line = 0;
  int      column = 0;
  int      frames = 0;
  int      shown_lines = 0;
  int      black_lines = 0;
  int      last_black_line = -1;
  int      underruns = 0;
  int      cut_lines = 0;
  int      frame_lines [$];
  longint  frame_cycles [$];
  realtime frame_times [$];

  always @(posedge panel_clk) begin
    // Start of a line, or of a frame after a line without data enable
    if (so_de && !de_seen) begin
      if (first_line || cycle - de_fall_cycle >= longint'(expect_h_total)) begin
        if (!first_line) frame_lines.push_back(frame_line + 1);
        frame_line = 0;
        frame_first_cycle = cycle;
        frame_cycles.push_back(cycle);
        frame_times.push_back($realtime);
        frames++;
      end else begin
        frame_line++;
        if (cycle - de_rise_cycle != longint'(expect_h_total)) begin
          fail($sformatf("line %0d starts %0d cycles after the last", frame_line, cycle - de_rise_cycle));
        end
      end
      first_line = 1'b0;
      line_cut = 1'b0;
      de_rise_cycle = cycle;
      column = 0;

      // Line y + 1 is requested as line y starts, line 0 one line ahead
      if (strict_requests) begin
        if (frame_line == 0) begin
          if (req_last_line != 0 && req_last_line != 1) fail("line 0 shown without its request");
        end else if (frame_line < LINES - 1) begin
          if (req_last_line != frame_line + 1 || cycle - req_last_cycle > 10) begin
            fail($sformatf("line %0d: last request line %0d, %0d cycles ago", frame_line, req_last_line,
                           cycle - req_last_cycle));
          end
        end
      end
    end

    // Pixels, all from the filled line or all black
    if (so_de) begin
      if (column == 0) begin
        line_black = so_data == 18'd0;
        if (line_black) begin
          black_lines++;
          last_black_line = frame_line;
        end else begin
          shown_lines++;
        end
      end
      if (column >= COLUMNS) begin
        fail("line longer than the active area");
      end else if (line_black ? so_data != 18'd0 : so_data != pixel_value(frame_line, column)) begin
        fail($sformatf("line %0d column %0d: 0x%05h, want 0x%05h", frame_line, column, so_data,
                       line_black ? 18'd0 : pixel_value(frame_line, column)));
      end
      column++;
    end else if (so_data != 18'd0) begin
      fail("pixel data outside the active area");
    end

    if (!so_de && de_seen) begin
      de_fall_cycle = cycle;
      if (column != COLUMNS) begin
        line_cut = 1'b1;
        if (allow_cut) cut_lines++;
        else fail($sformatf("line %0d has %0d pixels", frame_line, column));
      end
    end

    // Horizontal sync against the line start
    if (so_hsync && !hsync_seen) begin
      hsync_rise_cycle = cycle;
      if (so_de) fail("hsync during data enable");
      if (!line_cut && cycle - de_rise_cycle < longint'(expect_h_total)
          && cycle - de_rise_cycle != longint'(expect_h_sync_start)) begin
        fail($sformatf("hsync %0d cycles after the line start", cycle - de_rise_cycle));
      end
    end
    if (!so_hsync && hsync_seen && cycle - hsync_rise_cycle != longint'(expect_h_sync_end - expect_h_sync_start)) begin
      fail($sformatf("hsync width %0d", cycle - hsync_rise_cycle));
    end

    // Vertical sync against the frame start
    if (so_vsync && !vsync_seen) begin
      vsync_rise_cycle = cycle;
      if (cycle - frame_first_cycle != longint'(expect_v_sync_start * expect_h_total)) begin
        fail($sformatf("vsync %0d cycles after the frame start", cycle - frame_first_cycle));
      end
    end
    if (!so_vsync && vsync_seen
        && cycle - vsync_rise_cycle != longint'((expect_v_sync_end - expect_v_sync_start) * expect_h_total)) begin
      fail($sformatf("vsync width %0d", cycle - vsync_rise_cycle));
    end

    // Underrun pulses of two cycles
    if (panel_underrun && !underrun_seen) begin
      underrun_rise_cycle = cycle;
      underruns++;
    end
    if (!panel_underrun && underrun_seen && cycle - underrun_rise_cycle != 2) begin
      fail($sformatf("underrun pulse of %0d cycles", cycle - underrun_rise_cycle));
    end

    de_seen = so_de;
    hsync_seen = so_hsync;
    vsync_seen = so_vsync;
    underrun_seen = panel_underrun;
  end

  // Wait helpers
  task automatic wait_panel(int cycles);
    repeat (cycles) @(posedge panel_clk);
  endtask

  task automatic wait_frames(int count);
    int target;
    target = frames + count;
    while (frames < target) @(posedge panel_clk);
  endtask

  task automatic wait_position(int line, int at_column);
    do @(posedge panel_clk); while (!(so_de && frame_line == line && column == at_column));
  endtask

  // Wait in vertical blanking, at a line and column of the panel frame
  task automatic wait_blanking(int line, int at_column);
    longint target;
    target = frame_first_cycle + longint'(line * expect_h_total + at_column);
    while (cycle < target) @(posedge panel_clk);
  endtask

  // Source vsync as the core stretches it, eight core cycles
  realtime vsync_time;
  task automatic source_vsync();
    @(posedge core_clk);
    vsync_level <= 1'b1;
    vsync_time = $realtime;
    repeat (8) @(posedge core_clk);
    vsync_level <= 1'b0;
  endtask

  // The new frame's first line comes one line after the synchronized vsync
  task automatic expect_lock(string phase);
    realtime delay;
    int target;
    target = frames + 1;
    while (frames < target) @(posedge panel_clk);
    delay = frame_times[$] - vsync_time;
    $display("timing_gen_tb: %s, line 0 %0.1f panel cycles after the vsync", phase, delay / PANEL_PERIOD);
    if (delay < expect_h_total * PANEL_PERIOD || delay > (expect_h_total + 12) * PANEL_PERIOD) begin
      fail($sformatf("%s: no lock, line 0 at %0.1f ns after the vsync", phase, delay));
    end
  endtask

  task automatic expect_outputs_low(int cycles);
    repeat (cycles) begin
      @(posedge panel_clk);
      if (so_de || so_hsync || so_vsync || so_data != 0) fail("panel bus active while stopped");
    end
  endtask

  function automatic longint frame_period();
    return longint'(expect_h_total) * longint'(expect_v_total);
  endfunction

  initial begin
    longint enable_cycle;
    longint release_cycle;
    int black_before;
    int underruns_before;
    int lines;

    // Reset and stopped
    $display("timing_gen_tb: reset, scanout disabled");
    wait_panel(10);
    @(negedge panel_clk);
    rst = 1'b0;
    expect_outputs_low(2000);
    if (line_req) fail("request while disabled");

    // Enable and run with the reset timing
    $display("timing_gen_tb: enable, reset timing");
    @(negedge core_clk);
    so_enable = 1'b1;
    enable_cycle = cycle;
    wait_frames(1);
    if (frame_cycles[0] - enable_cycle < longint'(expect_h_total) || frame_cycles[0] - enable_cycle > longint'(expect_h_total + 12)) begin
      fail($sformatf("first line %0d cycles after enable", frame_cycles[0] - enable_cycle));
    end
    wait_frames(2);
    if (frame_lines[0] != LINES || frame_lines[1] != LINES) fail("frame without 480 lines");
    if (frame_cycles[1] - frame_cycles[0] != frame_period()) fail("frame period");
    if (frame_cycles[2] - frame_cycles[1] != frame_period()) fail("frame period");
    if (black_lines != 0 || underruns != 0) fail("underrun with a fast core");
    $display("timing_gen_tb: %0d frames, %0d lines shown, %0d requests", frames, shown_lines, requests);

    // One late fill
    $display("timing_gen_tb: underrun");
    strict_requests = 1'b0;
    slow_line = 200;
    wait_frames(1);
    slow_line = -1;
    wait_frames(1);
    if (black_lines != 1 || last_black_line != 200) fail($sformatf("%0d black lines, last %0d", black_lines, last_black_line));
    if (underruns != 1) fail($sformatf("%0d underrun pulses", underruns));
    if (frame_lines[$] != LINES) fail("lines lost after the underrun");
    wait_frames(1);
    strict_requests = 1'b1;
    black_before = black_lines;

    // Realignment with the source vsync in the active area
    $display("timing_gen_tb: realign, vsync in the active area");
    allow_cut = 1'b1;
    wait_position(100, 400);
    source_vsync();
    expect_lock("active area");
    lines = frame_lines[$];
    if (lines < 100 || lines > 102) fail($sformatf("interrupted frame showed %0d lines", lines));
    if (cut_lines != 1) fail($sformatf("%0d cut lines", cut_lines));
    allow_cut = 1'b0;

    // Realignment with the source vsync in vertical blanking
    $display("timing_gen_tb: realign, vsync in blanking");
    wait_blanking(500, 400);
    source_vsync();
    expect_lock("blanking");
    if (frame_lines[$] != LINES) fail("frame before the blanking vsync lost lines");

    // Source vsync exactly at the panel frame start changes nothing
    $display("timing_gen_tb: realign, vsync at the frame start");
    #(vsync_time + real'(frame_period()) * PANEL_PERIOD - $realtime - CORE_PERIOD);
    source_vsync();
    expect_lock("frame start");
    if (frame_lines[$] != LINES) fail("frame before the aligned vsync lost lines");
    if (frame_cycles[$] - frame_cycles[$ - 1] < frame_period() - 2 || frame_cycles[$] - frame_cycles[$ - 1] > frame_period() + 2) begin
      fail($sformatf("aligned vsync moved the frame by %0d cycles", frame_cycles[$] - frame_cycles[$ - 1] - frame_period()));
    end
    if (black_lines != black_before || underruns != 1) fail("underrun during realignment");

    // Source vsync ignored in PSR, and followed at PSR exit
    $display("timing_gen_tb: vsync during PSR and at PSR exit");
    psr = 1'b1;
    wait_position(100, 400);
    source_vsync();
    wait_frames(1);
    if (frame_lines[$] != LINES) fail("vsync in PSR cut the frame");
    if (frame_cycles[$] - frame_cycles[$ - 1] != frame_period()) fail("vsync in PSR moved the frame");
    psr = 1'b0;
    allow_cut = 1'b1;
    wait_position(300, 100);
    source_vsync();
    expect_lock("PSR exit");
    allow_cut = 1'b0;
    wait_frames(1);
    if (frame_lines[$] != LINES) fail("frame after PSR exit lost lines");

    // Panel reset while a fill is in flight
    $display("timing_gen_tb: panel reset during a fill");
    strict_requests = 1'b0;
    allow_cut = 1'b1;
    fill_delay = 200;
    wait_position(50, 1);
    while (!line_req) @(posedge panel_clk);
    wait_panel(3);
    @(negedge panel_clk);
    rst = 1'b1;
    wait_panel(1);
    expect_outputs_low(7);
    @(negedge panel_clk);
    rst = 1'b0;
    release_cycle = cycle;
    if (line_req) fail("request held through reset");
    wait_frames(1);
    if (frame_cycles[$] - release_cycle < longint'(expect_h_total) || frame_cycles[$] - release_cycle > longint'(expect_h_total + 12)) begin
      fail($sformatf("first line %0d cycles after reset", frame_cycles[$] - release_cycle));
    end
    if (fills_dropped != 1) fail($sformatf("%0d fills dropped", fills_dropped));
    allow_cut = 1'b0;
    fill_delay = 20;
    wait_frames(1);
    strict_requests = 1'b1;
    if (frame_lines[$] != LINES) fail("frame after reset lost lines");
    if (black_lines != black_before || underruns != 1) fail("underrun after reset");

    // Disable, then run a short timing
    $display("timing_gen_tb: disable, short timing");
    allow_cut = 1'b1;
    wait_position(10, 1);
    @(negedge core_clk);
    so_enable = 1'b0;
    wait_panel(8);
    expect_outputs_low(2 * 1056);
    h_total = 11'd808;
    h_sync_start = 11'd801;
    h_sync_end = 11'd805;
    v_total = 10'd482;
    v_sync_start = 10'd480;
    v_sync_end = 10'd481;
    expect_h_total = 808;
    expect_h_sync_start = 801;
    expect_h_sync_end = 805;
    expect_v_total = 482;
    expect_v_sync_start = 480;
    expect_v_sync_end = 481;
    first_line = 1'b1;
    wait_panel(50);
    @(negedge core_clk);
    so_enable = 1'b1;
    wait_frames(1);
    allow_cut = 1'b0;
    wait_frames(2);
    if (frame_cycles[$] - frame_cycles[$ - 1] != frame_period()) fail("short frame period");
    if (frame_lines[$] != LINES) fail("short frame lost lines");

    // Timing inputs changed while running are not taken
    $display("timing_gen_tb: timing held while enabled");
    h_total = 11'd1000;
    v_total = 10'd600;
    wait_frames(2);
    if (frame_cycles[$] - frame_cycles[$ - 1] != frame_period()) fail("timing changed while enabled");
    if (black_lines != black_before || underruns != 1) fail("underrun in the short timing");

    $display("timing_gen_tb: %0d frames, %0d lines shown, %0d black, %0d requests, %0d fills",
             frames, shown_lines, black_lines, requests, fills);
    if (errors == 0) begin
      $display("timing_gen_tb: PASS");
    end else begin
      $display("timing_gen_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #600ms;
    $error("timing_gen_tb: time-out");
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "timing_gen_tb: %0d errors", errors);
  end

endmodule
