// Capture unit test

`timescale 1ns/1ps

module capture_tb;
  import psr_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  logic init_done = 0;
  logic cap_valid = 0, cap_ready, cap_vsync = 0, cap_psr = 0;
  logic [35:0] cap_data = '0;
  logic dsc_valid = 0, dsc_ready;
  logic [63:0] dsc_data = '0;
  logic job_valid, job_ready = 0;
  logic [8:0] job_line;
  logic [9:0] job_x0, job_x1;
  logic job_buf;
  logic release_valid = 0, release_buf = 0;
  logic vsync_pulse, psr_level, dsc_error_event;
  logic [SLICES-1:0] cb_req = '0, cb_buf = '0, cb_gnt, cb_rvalid;
  logic [SLICES-1:0][8:0] cb_addr = '0;
  logic [SLICES-1:0][31:0] cb_rdata;

  capture dut (.*);

  int errors = 0;
  int cycle = 0;
  task automatic fail(input string msg);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  function automatic logic [17:0] pixel(input int x, input int y, input int d);
    return 18'(x * 5 + y * 977 + d * 7919);
  endfunction

  typedef struct { int x0; int x1; int y0; int y1; int id; } rect_t;
  typedef struct { int due; logic [31:0] data; int s; } pend_t;
  rect_t rects [$];
  rect_t lines_expected [$];
  int invalid_sent = 0;
  int invalid_seen = 0;
  int beats_sent = 0;
  int beats_owed = 0;
  int jobs = 0;
  bit stall_source = 1;

  always @(posedge clk) if (dsc_error_event) invalid_seen++;

  // descriptors: mostly valid, some invalid
  task automatic send_descriptors(input int count);
    rect_t r;
    int bad;
    for (int i = 0; i < count; i++) begin
      bad = ($urandom_range(9) == 0);
      r.x0 = 2 * $urandom_range(398);
      r.x1 = r.x0 + 2 * $urandom_range(1, (800 - r.x0) / 2);
      if ($urandom_range(3) == 0) begin r.x0 = 0; r.x1 = 800; end
      r.y0 = $urandom_range(470);
      r.y1 = r.y0 + $urandom_range(1, 3);
      r.id = i;
      if (bad) r.x0 = r.x0 + 1;
      @(negedge clk);
      dsc_valid = 1;
      dsc_data = {7'd0, 9'(r.y1), 7'd0, 9'(r.y0), 6'd0, 10'(r.x1), 6'd0, 10'(r.x0)};
      while (!dsc_ready) @(negedge clk);
      if (bad) invalid_sent++;
      else begin
        rects.push_back(r);
        for (int y = r.y0; y < r.y1; y++) begin
          rect_t l;
          l = r; l.y0 = y;
          lines_expected.push_back(l);
        end
        beats_owed += (r.x1 - r.x0) / 2 * (r.y1 - r.y0);
      end
      @(negedge clk);
      dsc_valid = 0;
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  // pixels of the valid descriptors in order, with random gaps
  task automatic send_pixels();
    rect_t r;
    @(negedge clk);
    while (1) begin
      while (rects.size() == 0) @(negedge clk);
      r = rects.pop_front();
      for (int y = r.y0; y < r.y1; y++) begin
        for (int x = r.x0; x < r.x1; x += 2) begin
          cap_valid = 1;
          cap_data = {pixel(x + 1, y, r.id), pixel(x, y, r.id)};
          while (!cap_ready) @(negedge clk);
          @(negedge clk);
          beats_sent++;
          beats_owed--;
          if (stall_source && $urandom_range(9) == 0) begin
            cap_valid = 0;
            repeat ($urandom_range(1, 3)) @(negedge clk);
          end
        end
      end
      cap_valid = 0;
    end
  endtask

  // ready rules at the pins
  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (cap_ready && beats_owed <= 0) fail("cap_ready high with no beat owed");
  end

  // check each line job against the buffer, then release it later
  logic [31:0] mem0 [512];
  task automatic take_jobs();
    rect_t l;
    logic [31:0] word;
    logic [17:0] got;
    int bit_index;
    while (1) begin
      @(negedge clk);
      job_ready = ($urandom_range(3) != 0);
      #1;
      if (job_valid && job_ready) begin
        if (lines_expected.size() == 0) fail("job without a line");
        else begin
          l = lines_expected.pop_front();
          if (int'(job_line) != l.y0 || int'(job_x0) != l.x0 || int'(job_x1) != l.x1)
            fail($sformatf("job line %0d x %0d..%0d, expected line %0d x %0d..%0d", job_line, job_x0, job_x1, l.y0, l.x0, l.x1));
          for (int x = l.x0; x < l.x1; x++) begin
            for (int b = 0; b < 18; b++) begin
              bit_index = 18 * x + b;
              if (job_buf) word = dut.g_buffer[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bit_index / 32];
              else         word = dut.g_buffer[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bit_index / 32];
              got[b] = word[bit_index % 32];
            end
            if (got !== pixel(x, l.y0, l.id)) begin
              fail($sformatf("line %0d column %0d: %h, expected %h", l.y0, x, got, pixel(x, l.y0, l.id)));
              break;
            end
          end
          jobs++;
          fork
            automatic logic b = job_buf;
            begin
              check_reads(b);
              @(negedge clk);
              release_valid = 1; release_buf = b;
              @(negedge clk);
              release_valid = 0;
            end
          join_none
        end
      end
    end
  endtask

  // random slice reads of a held buffer, checked three cycles after grant
  int reads_checked = 0;
  bit reading = 0;
  logic read_buf = 0;
  int read_left = 0;
  pend_t pend [$];
  logic [SLICES-1:0] read_granted = '0;

  task automatic check_reads(input logic b);
    while (reading) @(negedge clk);
    reading = 1;
    read_buf = b;
    read_left = 20;
    while (read_left > 0 || pend.size() != 0 || cb_req != '0) @(negedge clk);
    reading = 0;
  endtask

  always @(negedge clk) begin
    logic [31:0] word;
    pend_t p;
    foreach (pend[i]) begin
      if (pend[i].due == cycle) begin
        if (!cb_rvalid[pend[i].s] || cb_rdata[pend[i].s] !== pend[i].data)
          fail($sformatf("capture read of slice %0d returned %h, expected %h", pend[i].s, cb_rdata[pend[i].s], pend[i].data));
        reads_checked++;
      end
    end
    pend = pend.find(q) with (q.due > cycle);
    cb_req = cb_req & ~read_granted;
    for (int s = 0; s < SLICES; s++) begin
      if (reading && !cb_req[s] && read_left > 0 && $urandom_range(1)) begin
        cb_req[s] = 1; cb_buf[s] = read_buf; cb_addr[s] = 9'($urandom_range(449)); read_left--;
      end
    end
    #1;
    for (int s = 0; s < SLICES; s++) begin
      if (cb_req[s] && cb_gnt[s]) begin
        if (cb_buf[s]) word = dut.g_buffer[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cb_addr[s]];
        else           word = dut.g_buffer[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cb_addr[s]];
        p.due = cycle + 3; p.data = word; p.s = s;
        pend.push_back(p);
      end
    end
    read_granted = cb_req & cb_gnt;
  end

  initial begin
    int start_beats, start_cycle;
    repeat (4) @(negedge clk);
    rst = 0;
    repeat (10) @(negedge clk);
    if (cap_ready || dsc_ready) fail("ready before the directory is clear");
    init_done = 1;
    fork
      send_pixels();
      take_jobs();
    join_none
    send_descriptors(60);
    while (lines_expected.size() != 0 && cycle < 400000) @(negedge clk);
    $display("capture: %0d line jobs checked, %0d slice reads checked", jobs, reads_checked);
    if (invalid_seen != invalid_sent) fail($sformatf("%0d descriptor errors, %0d invalid sent", invalid_seen, invalid_sent));

    // sustained rate on full-width lines without source gaps
    stall_source = 0;
    start_beats = beats_sent;
    start_cycle = cycle;
    fork
      begin
        rect_t r;
        @(negedge clk);
        dsc_valid = 1;
        dsc_data = {7'd0, 9'd100, 7'd0, 9'd0, 6'd0, 10'd800, 6'd0, 10'd0};
        while (!dsc_ready) @(negedge clk);
        r.x0 = 0; r.x1 = 800; r.y0 = 0; r.y1 = 100; r.id = 99;
        rects.push_back(r);
        for (int y = 0; y < 100; y++) begin rect_t l; l = r; l.y0 = y; lines_expected.push_back(l); end
        beats_owed += 400 * 100;
        @(negedge clk);
        dsc_valid = 0;
      end
    join
    while (lines_expected.size() != 0) @(negedge clk);
    $display("capture: %0d beats in %0d cycles, %.3f beats a cycle", beats_sent - start_beats,
             cycle - start_cycle, real'(beats_sent - start_beats) / real'(cycle - start_cycle));
    if (real'(beats_sent - start_beats) / real'(cycle - start_cycle) < 0.85) fail("capture rate below 0.85");
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
