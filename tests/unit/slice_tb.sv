// Slice unit testbench

`timescale 1ns/1ps

module slice_tb;
  import psr_pkg::*;

  localparam int N = SLICES;
  localparam int BANK_PORTS = 3 * N;
  localparam int LINK_PORTS = 3 * N;
  localparam int TEST_LINES = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.263 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  bit measure_single = 1'b0;
  bit trace = 1'b0;
  int contention = 0;
  int ready_percent = 100;

  // slice ports
  logic [N-1:0] merge_start_valid;
  logic [N-1:0] merge_start_ready;
  logic [N-1:0] merge_old_valid;
  logic [N-1:0] merge_buf;
  logic [10:0]  merge_old_head [N];
  logic [10:0]  merge_old_ovf [N];
  logic [10:0]  merge_new_head [N];
  logic [9:0]   merge_x0 [N];
  logic [9:0]   merge_x1 [N];
  logic [N-1:0] merge_done_valid;
  logic [N-1:0] merge_done_fail;
  logic [10:0]  merge_done_ovf [N];

  logic [N-1:0] so_start_valid;
  logic [N-1:0] so_start_ready;
  logic [N-1:0] so_old_valid;
  logic [10:0]  so_head [N];
  logic [10:0]  so_ovf [N];
  logic [N-1:0] so_comp_valid;
  logic [N-1:0] so_comp_ready;
  logic [5:0]   so_comp_data [N];

  // bank ports: merge reads, encoder writes, scanout reads
  logic [BANK_PORTS-1:0] bank_req;
  logic [BANK_PORTS-1:0] bank_gnt;
  logic [BANK_PORTS-1:0] bank_rvalid;
  logic [10:0]  bank_seg [BANK_PORTS];
  logic [2:0]   bank_word [BANK_PORTS];
  logic [63:0]  bank_rdata [BANK_PORTS];
  logic [63:0]  ew_wdata [N];

  // link ports: merge reads, scanout reads, encoder writes
  logic [LINK_PORTS-1:0] link_req;
  logic [LINK_PORTS-1:0] link_gnt;
  logic [LINK_PORTS-1:0] link_rvalid;
  logic [10:0]  link_seg [LINK_PORTS];
  logic [10:0]  link_rdata [LINK_PORTS];
  logic [10:0]  el_next [N];

  logic [N-1:0] alloc_req;
  logic [N-1:0] alloc_gnt;
  logic [10:0]  alloc_seg;
  logic         alloc_fail;

  logic [N-1:0] cb_req;
  logic [N-1:0] cb_gnt;
  logic [N-1:0] cb_rvalid;
  logic [8:0]   cb_addr [N];
  logic [N-1:0] cb_buf;
  logic [31:0]  cb_rdata [N];

  for (genvar s = 0; s < N; s++) begin : g_slice
    slice #(.INDEX(s)) u_slice (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (1'b0),
      .merge_start_valid (merge_start_valid[s]),
      .merge_start_ready (merge_start_ready[s]),
      .merge_old_valid   (merge_old_valid[s]),
      .merge_old_head    (merge_old_head[s]),
      .merge_old_ovf     (merge_old_ovf[s]),
      .merge_new_head    (merge_new_head[s]),
      .merge_x0          (merge_x0[s]),
      .merge_x1          (merge_x1[s]),
      .merge_buf         (merge_buf[s]),
      .merge_done_valid  (merge_done_valid[s]),
      .merge_done_ovf    (merge_done_ovf[s]),
      .merge_done_fail   (merge_done_fail[s]),
      .so_start_valid    (so_start_valid[s]),
      .so_start_ready    (so_start_ready[s]),
      .so_old_valid      (so_old_valid[s]),
      .so_head           (so_head[s]),
      .so_ovf            (so_ovf[s]),
      .so_comp_valid     (so_comp_valid[s]),
      .so_comp_data      (so_comp_data[s]),
      .so_comp_ready     (so_comp_ready[s]),
      .mr_req            (bank_req[s]),
      .mr_seg            (bank_seg[s]),
      .mr_word           (bank_word[s]),
      .mr_gnt            (bank_gnt[s]),
      .mr_rvalid         (bank_rvalid[s]),
      .mr_rdata          (bank_rdata[s]),
      .ew_req            (bank_req[N + s]),
      .ew_seg            (bank_seg[N + s]),
      .ew_word           (bank_word[N + s]),
      .ew_wdata          (ew_wdata[s]),
      .ew_gnt            (bank_gnt[N + s]),
      .sr_req            (bank_req[2 * N + s]),
      .sr_seg            (bank_seg[2 * N + s]),
      .sr_word           (bank_word[2 * N + s]),
      .sr_gnt            (bank_gnt[2 * N + s]),
      .sr_rvalid         (bank_rvalid[2 * N + s]),
      .sr_rdata          (bank_rdata[2 * N + s]),
      .ml_req            (link_req[s]),
      .ml_seg            (link_seg[s]),
      .ml_gnt            (link_gnt[s]),
      .ml_rvalid         (link_rvalid[s]),
      .ml_rdata          (link_rdata[s]),
      .sl_req            (link_req[N + s]),
      .sl_seg            (link_seg[N + s]),
      .sl_gnt            (link_gnt[N + s]),
      .sl_rvalid         (link_rvalid[N + s]),
      .sl_rdata          (link_rdata[N + s]),
      .el_req            (link_req[2 * N + s]),
      .el_seg            (link_seg[2 * N + s]),
      .el_next           (el_next[s]),
      .el_gnt            (link_gnt[2 * N + s]),
      .alloc_req         (alloc_req[s]),
      .alloc_gnt         (alloc_gnt[s]),
      .alloc_seg         (alloc_seg),
      .alloc_fail        (alloc_fail),
      .cb_req            (cb_req[s]),
      .cb_addr           (cb_addr[s]),
      .cb_buf            (cb_buf[s]),
      .cb_gnt            (cb_gnt[s]),
      .cb_rvalid         (cb_rvalid[s]),
      .cb_rdata          (cb_rdata[s])
    );
  end

  // Memory models

  logic [63:0] bank_mem [SEGMENTS][WORDS_PER_SEGMENT];
  bit          readable [SEGMENTS][WORDS_PER_SEGMENT];
  logic [10:0] link_mem [SEGMENTS];
  bit          in_use [SEGMENTS];
  logic [31:0] capture_mem [2][512];

  int          free_ring [SEGMENTS];
  int          free_first = 0;
  int          free_count = 0;
  int          free_floor = 0;
  int          writes_seen [N];
  int          link_writes_seen [N];

  // draw random grant masks for this cycle
  bit [BANK_PORTS-1:0] bank_mask;
  bit [LINK_PORTS-1:0] link_mask;
  bit [N-1:0]          alloc_mask;
  bit [N-1:0]          cb_mask;
  int bank_priority [BANKS];
  int link_priority = 0;
  int alloc_priority = 0;
  int cb_priority = 0;

  always @(posedge clk) begin
    for (int p = 0; p < BANK_PORTS; p++) bank_mask[p] <= (contention == 0) || ($urandom_range(99) < 55);
    for (int p = 0; p < LINK_PORTS; p++) link_mask[p] <= (contention == 0) || ($urandom_range(99) < 55);
    for (int s = 0; s < N; s++) alloc_mask[s] <= (contention == 0) || ($urandom_range(99) < 40);
    for (int s = 0; s < N; s++) cb_mask[s] <= (contention == 0) || ($urandom_range(99) < 60);
    for (int s = 0; s < N; s++) so_comp_ready[s] <= $urandom_range(99) < ready_percent;
  end

  // arbitrate each bank, the link table, the allocator and the capture buffer
  always_comb begin
    bank_gnt = '0;
    for (int b = 0; b < BANKS; b++) begin
      bit taken;
      taken = 1'b0;
      for (int i = 0; i < BANK_PORTS; i++) begin
        int p;
        p = (bank_priority[b] + i) % BANK_PORTS;
        if (!taken && bank_req[p] && bank_mask[p] && (int'(bank_seg[p]) % BANKS == b)) begin
          bank_gnt[p] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    link_gnt = '0;
    for (int i = 0; i < LINK_PORTS; i++) begin
      int p;
      p = (link_priority + i) % LINK_PORTS;
      if (link_gnt == '0 && link_req[p] && link_mask[p]) link_gnt[p] = 1'b1;
    end
    alloc_gnt = '0;
    for (int i = 0; i < N; i++) begin
      int s;
      s = (alloc_priority + i) % N;
      if (alloc_gnt == '0 && alloc_req[s] && alloc_mask[s]) alloc_gnt[s] = 1'b1;
    end
    cb_gnt = '0;
    for (int i = 0; i < N; i++) begin
      int s;
      s = (cb_priority + i) % N;
      if (cb_gnt == '0 && cb_req[s] && cb_mask[s]) cb_gnt[s] = 1'b1;
    end
  end

  assign alloc_seg = (free_count > free_floor) ? 11'(free_ring[free_first]) : SEG_NONE;
  assign alloc_fail = free_count <= free_floor;

  // serve granted accesses with the three-cycle read return
  logic [63:0] bank_pipe [BANK_PORTS][3];
  bit          bank_pipe_valid [BANK_PORTS][3];
  logic [10:0] link_pipe [LINK_PORTS][3];
  bit          link_pipe_valid [LINK_PORTS][3];
  logic [31:0] cb_pipe [N][3];
  bit          cb_pipe_valid [N][3];

  always @(posedge clk) begin
    for (int p = 0; p < BANK_PORTS; p++) begin
      bank_pipe[p][1] <= bank_pipe[p][0];
      bank_pipe[p][2] <= bank_pipe[p][1];
      bank_pipe_valid[p][1] <= bank_pipe_valid[p][0];
      bank_pipe_valid[p][2] <= bank_pipe_valid[p][1];
      bank_pipe_valid[p][0] <= 1'b0;
      if (bank_req[p] && bank_gnt[p]) begin
        bank_priority[int'(bank_seg[p]) % BANKS] <= (p + 1) % BANK_PORTS;
        if (p >= N && p < 2 * N) begin
          bank_mem[bank_seg[p]][bank_word[p]] <= ew_wdata[p - N];
          if (trace) $display("%0d: slice %0d writes segment %0d word %0d", cycle, p - N, bank_seg[p], bank_word[p]);
          writes_seen[p - N] <= writes_seen[p - N] + 1;
          if (!in_use[bank_seg[p]]) begin
            $error("slice %0d wrote segment %0d, which is not allocated", p - N, bank_seg[p]);
            errors++;
          end
        end else begin
          if (!readable[bank_seg[p]][bank_word[p]]) begin
            $error("port %0d read segment %0d word %0d outside a stored row", p, bank_seg[p], bank_word[p]);
            errors++;
          end
          bank_pipe[p][0] <= bank_mem[bank_seg[p]][bank_word[p]];
          bank_pipe_valid[p][0] <= 1'b1;
        end
      end
    end
    for (int p = 0; p < LINK_PORTS; p++) begin
      link_pipe[p][1] <= link_pipe[p][0];
      link_pipe[p][2] <= link_pipe[p][1];
      link_pipe_valid[p][1] <= link_pipe_valid[p][0];
      link_pipe_valid[p][2] <= link_pipe_valid[p][1];
      link_pipe_valid[p][0] <= 1'b0;
      if (link_req[p] && link_gnt[p]) begin
        link_priority <= (p + 1) % LINK_PORTS;
        if (!in_use[link_seg[p]]) begin
          $error("link port %0d touched segment %0d, which is not in use", p, link_seg[p]);
          errors++;
        end
        if (p >= 2 * N) begin
          if (trace) $display("%0d: slice %0d links %0d to %0d", cycle, p - 2 * N, link_seg[p], el_next[p - 2 * N]);
          link_mem[link_seg[p]] <= el_next[p - 2 * N];
          link_writes_seen[p - 2 * N] <= link_writes_seen[p - 2 * N] + 1;
        end else begin
          link_pipe[p][0] <= link_mem[link_seg[p]];
          link_pipe_valid[p][0] <= 1'b1;
        end
      end
    end
    for (int s = 0; s < N; s++) begin
      cb_pipe[s][1] <= cb_pipe[s][0];
      cb_pipe[s][2] <= cb_pipe[s][1];
      cb_pipe_valid[s][1] <= cb_pipe_valid[s][0];
      cb_pipe_valid[s][2] <= cb_pipe_valid[s][1];
      cb_pipe_valid[s][0] <= 1'b0;
      if (cb_req[s] && cb_gnt[s]) begin
        cb_priority <= (s + 1) % N;
        cb_pipe[s][0] <= capture_mem[cb_buf[s]][cb_addr[s]];
        cb_pipe_valid[s][0] <= 1'b1;
      end
      if (alloc_req[s] && alloc_gnt[s]) begin
        alloc_priority <= (s + 1) % N;
        if (trace) $display("%0d: slice %0d allocates segment %0d", cycle, s, alloc_seg);
        if (!alloc_fail) begin
          in_use[free_ring[free_first]] <= 1'b1;
          free_first <= (free_first + 1) % SEGMENTS;
          free_count <= free_count - 1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < BANK_PORTS; p++) begin
      bank_rvalid[p] = bank_pipe_valid[p][2];
      bank_rdata[p] = bank_pipe[p][2];
    end
    for (int p = 0; p < LINK_PORTS; p++) begin
      link_rvalid[p] = link_pipe_valid[p][2];
      link_rdata[p] = link_pipe[p][2];
    end
    for (int s = 0; s < N; s++) begin
      cb_rvalid[s] = cb_pipe_valid[s][2];
      cb_rdata[s] = cb_pipe[s][2];
    end
  end

  // check the request protocol: a request holds its payload until granted
  logic [BANK_PORTS-1:0] bank_waiting;
  logic [10:0] bank_seg_held [BANK_PORTS];
  logic [2:0]  bank_word_held [BANK_PORTS];
  always @(posedge clk) begin
    for (int p = 0; p < BANK_PORTS; p++) begin
      if (!rst && bank_waiting[p] && (!bank_req[p] || bank_seg[p] != bank_seg_held[p] || bank_word[p] != bank_word_held[p])) begin
        $error("bank port %0d dropped or changed a request before its grant", p);
        errors++;
      end
      bank_waiting[p] <= bank_req[p] && !bank_gnt[p];
      bank_seg_held[p] <= bank_seg[p];
      bank_word_held[p] <= bank_word[p];
    end
  end

  // Reference encoder and store

  typedef bit bit_queue_t[$];

  function automatic int parameter_of(int a);
    if (a < 8) return 0;
    if (a < 16) return 1;
    if (a < 32) return 2;
    if (a < 64) return 3;
    return 4;
  endfunction

  function automatic int component(logic [17:0] p, int c);
    return (c == 0) ? int'(p[17:12]) : (c == 1) ? int'(p[11:6]) : int'(p[5:0]);
  endfunction

  function automatic void push_field(ref bit_queue_t bits, input int value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(bit'((value >> i) & 1));
  endfunction

  function automatic bit_queue_t encode_row(logic [17:0] row [SLICE_COLUMNS]);
    bit_queue_t bits;
    int a [3];
    logic [17:0] left;
    int j;
    a = '{0, 0, 0};
    left = '0;
    j = 0;
    while (j < SLICE_COLUMNS) begin
      if (row[j] == left) begin
        int n;
        n = 0;
        while (j + n < SLICE_COLUMNS && n < 256 && row[j + n] == left) n++;
        push_field(bits, 5'b11110, 5);
        push_field(bits, n - 1, 8);
        for (int i = 0; i < n; i++) begin
          for (int c = 0; c < 3; c++) a[c] = a[c] - a[c] / 4;
        end
        j += n;
      end else begin
        for (int c = 0; c < 3; c++) begin
          int e;
          int d;
          int m;
          int k;
          int q;
          e = (component(row[j], c) - component(left, c)) & 63;
          d = (e >= 32) ? e - 64 : e;
          m = (d >= 0) ? 2 * d : -2 * d - 1;
          k = parameter_of(a[c]);
          q = m >> k;
          if (q < 4) begin
            for (int i = 0; i < q; i++) bits.push_back(1'b1);
            bits.push_back(1'b0);
            push_field(bits, m & ((1 << k) - 1), k);
          end else begin
            push_field(bits, (c == 0) ? 5'b11111 : 4'b1111, (c == 0) ? 5 : 4);
            push_field(bits, m, 6);
          end
          a[c] = a[c] - a[c] / 4 + m;
        end
        left = row[j];
        j++;
      end
    end
    return bits;
  endfunction

  function automatic int overflow_segments(int length);
    return (length <= 128) ? 0 : (length - 128 + 511) / 512;
  endfunction

  // line directory kept by the bench
  bit          dir_stored [TEST_LINES];
  int          dir_head [TEST_LINES];
  int          dir_overflow [TEST_LINES][N];
  logic [17:0] line_pixels [TEST_LINES][COLUMNS];

  function automatic int take_free();
    int seg;
    if (free_count == 0) begin
      $fatal(1, "bench ran out of segments");
    end
    seg = free_ring[free_first];
    free_first = (free_first + 1) % SEGMENTS;
    free_count--;
    in_use[seg] = 1'b1;
    return seg;
  endfunction

  function automatic void give_free(int seg);
    in_use[seg] = 1'b0;
    for (int w = 0; w < WORDS_PER_SEGMENT; w++) readable[seg][w] = 1'b0;
    free_ring[(free_first + free_count) % SEGMENTS] = seg;
    free_count++;
  endfunction

  function automatic void word_place(int head, int first_overflow, int slice_index, int index, output int seg, output int word);
    if (index < HEAD_WORDS) begin
      seg = head;
      word = HEAD_WORDS * slice_index + index;
    end else begin
      int hop;
      seg = first_overflow;
      hop = (index - HEAD_WORDS) / WORDS_PER_SEGMENT;
      for (int i = 0; i < hop; i++) seg = int'(link_mem[seg]);
      word = (index - HEAD_WORDS) % WORDS_PER_SEGMENT;
    end
  endfunction

  // free a stored line by walking its chains
  function automatic void free_line(int y);
    if (!dir_stored[y]) return;
    for (int s = 0; s < N; s++) begin
      int seg;
      seg = dir_overflow[y][s];
      while (seg != int'(SEG_NONE)) begin
        int next;
        next = int'(link_mem[seg]);
        give_free(seg);
        seg = next;
      end
    end
    give_free(dir_head[y]);
    dir_stored[y] = 1'b0;
  endfunction

  // store a line through the reference encoder
  function automatic void store_line(int y, logic [17:0] pixels [COLUMNS]);
    free_line(y);
    dir_head[y] = take_free();
    dir_stored[y] = 1'b1;
    for (int s = 0; s < N; s++) begin
      logic [17:0] row [SLICE_COLUMNS];
      bit_queue_t bits;
      int words;
      int previous_seg;
      for (int c = 0; c < SLICE_COLUMNS; c++) row[c] = pixels[SLICE_COLUMNS * s + c];
      bits = encode_row(row);
      dir_overflow[y][s] = int'(SEG_NONE);
      previous_seg = -1;
      for (int i = 0; i < overflow_segments(bits.size()); i++) begin
        int seg;
        seg = take_free();
        if (previous_seg < 0) dir_overflow[y][s] = seg;
        else link_mem[previous_seg] = 11'(seg);
        link_mem[seg] = SEG_NONE;
        previous_seg = seg;
      end
      words = (bits.size() + 63) / 64;
      for (int i = 0; i < words; i++) begin
        int seg;
        int word;
        logic [63:0] data;
        for (int t = 0; t < 64; t++) data[63 - t] = (64 * i + t < bits.size()) ? bits[64 * i + t] : 1'b0;
        word_place(dir_head[y], dir_overflow[y][s], s, i, seg, word);
        bank_mem[seg][word] = data;
        readable[seg][word] = 1'b1;
      end
    end
    for (int c = 0; c < COLUMNS; c++) line_pixels[y][c] = pixels[c];
  endfunction

  // Pixel content

  function automatic logic [17:0] random_pixel();
    return 18'($urandom);
  endfunction

  function automatic void make_line(int kind, output logic [17:0] pixels [COLUMNS]);
    logic [17:0] base;
    int span;
    base = random_pixel();
    span = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      case (kind)
        0: pixels[c] = base;
        1: pixels[c] = random_pixel();
        2: pixels[c] = {6'(c / 13 + int'(base[17:12])), 6'(c / 29 + int'(base[11:6])), 6'((COLUMNS - c) / 7)};
        3: begin
          if (span == 0) begin
            span = $urandom_range(1, 40);
            base = ($urandom_range(1) != 0) ? random_pixel() : base;
          end
          pixels[c] = ($urandom_range(3) == 0) ? random_pixel() : base;
          span--;
        end
        4: pixels[c] = '0;
        5: pixels[c] = {6'(base[17:12] + $urandom_range(3)), 6'(base[11:6] + $urandom_range(7)), 6'(base[5:0] + $urandom_range(15))};
        6: begin
          if (span == 0) begin
            span = $urandom_range(1, 3);
            base = random_pixel();
          end
          pixels[c] = base;
          span--;
        end
        default: pixels[c] = (c % 50 < 25) ? '0 : random_pixel();
      endcase
    end
  endfunction

  // Merge driver, in the role of the merge controller

  typedef struct {
    int y;
    int x0;
    int x1;
    int head;
    int start_cycle;
    bit expect_fail;
  } merge_job_t;

  merge_job_t  jobs [$];
  logic [17:0] expected_pixels [TEST_LINES][COLUMNS];
  logic [N-1:0] merge_start_ready_seen;
  int          done_overflow_q [N][$];
  bit          done_fail_q [N][$];
  int          done_writes_q [N][$];
  int          done_cycle_q [N][$];
  int          accept_cycle_q [N][$];
  int          commits = 0;
  int          commit_cycles [$];
  int          longest_merge = 0;
  int          merged_pixels = 0;
  int          failed_lines = 0;
  int          buffer_toggle = 0;

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (merge_start_valid[s] && merge_start_ready[s]) begin
        accept_cycle_q[s].push_back(cycle);
      end
      if (merge_done_valid[s]) begin
        done_overflow_q[s].push_back(int'(merge_done_ovf[s]));
        done_fail_q[s].push_back(merge_done_fail[s]);
        done_writes_q[s].push_back(writes_seen[s] + ((bank_req[N + s] && bank_gnt[N + s]) ? 1 : 0));
        done_cycle_q[s].push_back(cycle);
        writes_seen[s] <= 0;
      end
    end
  end

  // write the captured columns into a capture buffer, with noise elsewhere
  task automatic fill_capture(int buffer, int x0, int x1, logic [17:0] pixels [COLUMNS]);
    for (int w = 0; w < 512; w++) capture_mem[buffer][w] = $urandom;
    for (int c = x0; c < x1; c++) begin
      for (int b = 0; b < 18; b++) begin
        int bit_index;
        bit_index = 18 * c + b;
        capture_mem[buffer][bit_index / 32][bit_index % 32] = pixels[c][b];
      end
    end
  endtask

  // start one line on every slice
  task automatic start_merge(int y, int x0, int x1, logic [17:0] captured [COLUMNS], bit expect_fail = 1'b0);
    merge_job_t job;
    int buffer;
    @(negedge clk);
    buffer = buffer_toggle;
    buffer_toggle ^= 1;
    fill_capture(buffer, x0, x1, captured);
    for (int c = 0; c < COLUMNS; c++) expected_pixels[y][c] = (c >= x0 && c < x1) ? captured[c] : (dir_stored[y] ? line_pixels[y][c] : '0);
    job.y = y;
    job.x0 = x0;
    job.x1 = x1;
    job.head = take_free();
    job.start_cycle = cycle;
    job.expect_fail = expect_fail;
    jobs.push_back(job);
    for (int s = 0; s < N; s++) begin
      merge_start_valid[s] = 1'b1;
      merge_old_valid[s] = dir_stored[y];
      merge_old_head[s] = 11'(dir_head[y]);
      merge_old_ovf[s] = dir_stored[y] ? 11'(dir_overflow[y][s]) : SEG_NONE;
      merge_new_head[s] = 11'(job.head);
      merge_x0[s] = 10'(x0);
      merge_x1[s] = 10'(x1);
      merge_buf[s] = 1'(buffer);
    end
    while (merge_start_valid != '0) begin
      @(posedge clk);
      #1;
      for (int s = 0; s < N; s++) begin
        if (merge_start_valid[s] && merge_start_ready_seen[s]) merge_start_valid[s] = 1'b0;
      end
    end
  endtask

  always @(posedge clk) merge_start_ready_seen <= merge_start_ready & merge_start_valid;

  // check a finished line against the reference encoder and commit it
  task automatic finish_merge();
    merge_job_t job;
    logic [17:0] expected [COLUMNS];
    int first_accept;
    int last_done;
    bit line_failed;
    job = jobs.pop_front();
    for (int c = 0; c < COLUMNS; c++) expected[c] = expected_pixels[job.y][c];
    first_accept = 1 << 30;
    last_done = 0;
    line_failed = 1'b0;
    for (int s = 0; s < N; s++) begin
      int accept;
      int done;
      accept = accept_cycle_q[s].pop_front();
      done = done_cycle_q[s][0];
      if (accept < first_accept) first_accept = accept;
      if (done > last_done) last_done = done;
      if (done - accept > longest_merge && measure_single) begin
        longest_merge = done - accept;
        if (trace) $display("longest so far: line %0d x %0d..%0d slice %0d, %0d cycles, parse %0d, data stalls %0d, hold %0d, output stalls %0d",
                            job.y, job.x0, job.x1, s, done - accept, parse_fires[s], stall_data[s], stall_hold[s], stall_token[s]);
      end
      parse_fires[s] = 0;
      stall_data[s] = 0;
      stall_hold[s] = 0;
      stall_token[s] = 0;
      line_failed |= done_fail_q[s][0];
    end
    if (line_failed != job.expect_fail) begin
      $error("line %0d: failure flag %0b, expected %0b", job.y, line_failed, job.expect_fail);
      errors++;
    end
    for (int s = 0; s < N; s++) begin
      logic [17:0] row [SLICE_COLUMNS];
      bit_queue_t bits;
      int overflow;
      int writes;
      bit fail;
      int seg;
      int chained;
      overflow = done_overflow_q[s].pop_front();
      fail = done_fail_q[s].pop_front();
      writes = done_writes_q[s].pop_front();
      void'(done_cycle_q[s].pop_front());
      if (line_failed) begin
        // walk the partial chain: it must end in none
        seg = overflow;
        chained = 0;
        while (seg != int'(SEG_NONE) && chained < 20) begin
          int next;
          next = int'(link_mem[seg]);
          give_free(seg);
          seg = next;
          chained++;
        end
        if (chained >= 20) begin
          $error("line %0d slice %0d: failed chain is not terminated", job.y, s);
          errors++;
        end
        continue;
      end
      for (int c = 0; c < SLICE_COLUMNS; c++) row[c] = expected[SLICE_COLUMNS * s + c];
      bits = encode_row(row);
      if ((overflow_segments(bits.size()) == 0) != (overflow == int'(SEG_NONE))) begin
        $error("line %0d slice %0d: first overflow %0d for a %0d-bit row", job.y, s, overflow, bits.size());
        errors++;
      end
      if (writes != (bits.size() + 63) / 64) begin
        $error("line %0d slice %0d: %0d word writes for a %0d-bit row", job.y, s, writes, bits.size());
        errors++;
      end
      seg = overflow;
      for (int i = 1; i < overflow_segments(bits.size()) && seg != int'(SEG_NONE); i++) seg = int'(link_mem[seg]);
      if (overflow_segments(bits.size()) > 0 && (seg == int'(SEG_NONE) || link_mem[seg] != SEG_NONE)) begin
        $error("line %0d slice %0d: chain is not %0d segments ending in none", job.y, s, overflow_segments(bits.size()));
        errors++;
      end
      for (int i = 0; i < (bits.size() + 63) / 64; i++) begin
        int word_seg;
        int word;
        logic [63:0] data;
        word_place(job.head, overflow, s, i, word_seg, word);
        data = bank_mem[word_seg][word];
        for (int t = 0; t < 64; t++) begin
          bit want;
          want = (64 * i + t < bits.size()) ? bits[64 * i + t] : 1'b0;
          if (data[63 - t] !== want) begin
            $error("line %0d slice %0d: stream bit %0d is %b, expected %b", job.y, s, 64 * i + t, data[63 - t], want);
            errors++;
            break;
          end
        end
        readable[word_seg][word] = 1'b1;
      end
      dir_overflow[job.y][s] = overflow;
    end
    if (line_failed) begin
      give_free(job.head);
      failed_lines++;
    end else begin
      int old_head;
      int old_overflow [N];
      bit old_stored;
      old_stored = dir_stored[job.y];
      old_head = dir_head[job.y];
      dir_head[job.y] = job.head;
      if (old_stored) begin
        // free the old chains, which the new entry no longer names
        int seg;
        for (int s = 0; s < N; s++) begin
          seg = old_overflow_of(job.y, s);
          while (seg != int'(SEG_NONE)) begin
            int next;
            next = int'(link_mem[seg]);
            give_free(seg);
            seg = next;
          end
        end
        give_free(old_head);
      end
      dir_stored[job.y] = 1'b1;
      for (int c = 0; c < COLUMNS; c++) line_pixels[job.y][c] = expected[c];
      merged_pixels += COLUMNS;
    end
    commits++;
    commit_cycles.push_back(last_done);
    old_overflow_drop(job.y);
  endtask

  // old overflow chains of lines under merge, saved at start
  int saved_overflow [TEST_LINES][N];
  bit saved_valid [TEST_LINES];
  function automatic int old_overflow_of(int y, int s);
    return saved_overflow[y][s];
  endfunction
  function automatic void old_overflow_drop(int y);
    saved_valid[y] = 1'b0;
  endfunction
  function automatic void old_overflow_save(int y);
    for (int s = 0; s < N; s++) saved_overflow[y][s] = dir_stored[y] ? dir_overflow[y][s] : int'(SEG_NONE);
    saved_valid[y] = 1'b1;
  endfunction

  // collect finished lines in start order
  task automatic complete_all();
    int guard;
    guard = 0;
    while (jobs.size() != 0) begin
      bit ready;
      ready = 1'b1;
      for (int s = 0; s < N; s++) if (done_cycle_q[s].size() == 0) ready = 1'b0;
      if (ready) finish_merge();
      else begin
        @(negedge clk);
        guard++;
        if (guard > 20000) $fatal(1, "merge did not finish");
      end
    end
  endtask

  task automatic merge_line(int y, int x0, int x1, logic [17:0] captured [COLUMNS]);
    old_overflow_save(y);
    start_merge(y, x0, x1, captured);
    complete_all();
  endtask

  // profile the merge decoder's parse stalls
  int stall_data [N];
  int stall_hold [N];
  int stall_token [N];
  int parse_fires [N];
  for (genvar s = 0; s < N; s++) begin : g_profile
    always @(posedge clk) begin
      if (g_slice[s].u_slice.u_merge_decoder.u_parse.active) begin
        if (g_slice[s].u_slice.u_merge_decoder.u_parse.fire) parse_fires[s]++;
        else if (g_slice[s].u_slice.u_merge_decoder.u_parse.hold) stall_hold[s]++;
        else if (!g_slice[s].u_slice.u_merge_decoder.u_parse.parse_ok) begin
          stall_data[s]++;
          if (trace && s == 0) $display("%0d: slice 0 data stall, word %0d issued %0d demand %0d current %0b next %0b pointer %0d in_head %0b full %0b",
              cycle, g_slice[s].u_slice.u_merge_decoder.u_fetch.consumed, g_slice[s].u_slice.u_merge_decoder.u_fetch.issued,
              g_slice[s].u_slice.u_merge_decoder.u_fetch.demand, g_slice[s].u_slice.u_merge_decoder.u_parse.current_valid,
              g_slice[s].u_slice.u_merge_decoder.u_parse.next_valid, g_slice[s].u_slice.u_merge_decoder.u_parse.pointer,
              g_slice[s].u_slice.u_merge_decoder.u_fetch.in_head, g_slice[s].u_slice.u_merge_decoder.u_fetch.segment_full);
        end
        else stall_token[s]++;
      end
    end
  end

  // Scanout driver

  int scanout_components = 0;
  int scanout_latency_worst = 0;

  task automatic scan_line(int y, bit check_latency);
    int accept_cycle [N];
    int first_rvalid [N];
    int first_comp [N];
    int got [N];
    @(negedge clk);
    for (int s = 0; s < N; s++) begin
      so_start_valid[s] = 1'b1;
      so_old_valid[s] = dir_stored[y];
      so_head[s] = 11'(dir_head[y]);
      so_ovf[s] = dir_stored[y] ? 11'(dir_overflow[y][s]) : SEG_NONE;
      accept_cycle[s] = -1;
      first_rvalid[s] = -1;
      first_comp[s] = -1;
      got[s] = 0;
    end
    while (1) begin
      bit all_done;
      for (int s = 0; s < N; s++) begin
        if (so_start_valid[s] && so_start_ready[s]) accept_cycle[s] = cycle;
        if (so_comp_valid[s] && first_comp[s] < 0) first_comp[s] = cycle;
        if (bank_rvalid[2 * N + s] && first_rvalid[s] < 0) first_rvalid[s] = cycle;
        if (so_comp_valid[s] && so_comp_ready[s]) begin
          int c;
          int want;
          c = got[s] / 3;
          want = component(dir_stored[y] ? line_pixels[y][SLICE_COLUMNS * s + c] : '0, got[s] % 3);
          if (int'(so_comp_data[s]) != want) begin
            $error("scanout line %0d slice %0d component %0d is %0d, expected %0d", y, s, got[s], so_comp_data[s], want);
            errors++;
          end
          got[s]++;
          scanout_components++;
        end
        if (so_comp_valid[s] && got[s] > SLICE_COMPONENTS) begin
          $error("scanout slice %0d sent more than a row", s);
          errors++;
        end
      end
      @(posedge clk);
      #1;
      for (int s = 0; s < N; s++) if (accept_cycle[s] >= 0) so_start_valid[s] = 1'b0;
      all_done = 1'b1;
      for (int s = 0; s < N; s++) if (got[s] < SLICE_COMPONENTS) all_done = 1'b0;
      if (all_done) break;
      if (cycle > 50000000) $fatal(1, "scanout stalled");
      @(negedge clk);
    end
    if (check_latency && dir_stored[y]) begin
      for (int s = 0; s < N; s++) begin
        if (first_comp[s] - first_rvalid[s] > 2) begin
          $error("slice %0d: first component %0d cycles after its first read data", s, first_comp[s] - first_rvalid[s]);
          errors++;
        end
        if (first_rvalid[s] - accept_cycle[s] > scanout_latency_worst) scanout_latency_worst = first_rvalid[s] - accept_cycle[s];
      end
    end
  endtask

  // check that the scanout request leaves its register in the cycle after the start
  logic [N-1:0] so_accepted;
  logic [10:0]  so_head_accepted [N];
  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (so_accepted[s] && (!bank_req[2 * N + s] || bank_seg[2 * N + s] != so_head_accepted[s])) begin
        $error("slice %0d: no head read in the cycle after the scanout start", s);
        errors++;
      end
      so_accepted[s] <= !rst && so_start_valid[s] && so_start_ready[s] && so_old_valid[s];
      so_head_accepted[s] <= so_head[s];
    end
  end

  // Test sequence

  logic [17:0] pixels [COLUMNS];
  logic [17:0] captured [COLUMNS];

  initial begin
    merge_start_valid = '0;
    so_start_valid = '0;
    for (int s = 0; s < N; s++) begin
      writes_seen[s] = 0;
      link_writes_seen[s] = 0;
    end
    for (int b = 0; b < BANKS; b++) bank_priority[b] = 0;
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      in_use[seg] = 1'b0;
      link_mem[seg] = SEG_NONE;
      for (int w = 0; w < WORDS_PER_SEGMENT; w++) begin
        readable[seg][w] = 1'b0;
        bank_mem[seg][w] = {$urandom, $urandom};
      end
    end
    // hand out segments in a shuffled order to spread the banks
    for (int i = 0; i < SEGMENTS; i++) free_ring[i] = i;
    for (int i = SEGMENTS - 1; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(i);
      t = free_ring[i];
      free_ring[i] = free_ring[j];
      free_ring[j] = t;
    end
    free_count = SEGMENTS;
    for (int y = 0; y < TEST_LINES; y++) dir_stored[y] = 1'b0;

    trace = $test$plusargs("trace");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    $display("slice_tb: storing %0d reference lines", TEST_LINES);
    for (int y = 0; y < TEST_LINES; y++) begin
      make_line(y % 8, pixels);
      store_line(y, pixels);
    end

    $display("slice_tb: scanout of the reference lines");
    for (int y = 0; y < TEST_LINES; y++) scan_line(y, 1'b1);

    $display("slice_tb: single merges without contention");
    measure_single = 1'b1;
    for (int i = 0; i < 40; i++) begin
      int y;
      int x0;
      int x1;
      y = $urandom_range(TEST_LINES - 1);
      x0 = 2 * $urandom_range(399);
      x1 = x0 + 2 * $urandom_range(1, (COLUMNS - x0) / 2);
      if (i % 10 == 3) begin
        x0 = 0;
        x1 = COLUMNS;
      end
      make_line($urandom_range(7), captured);
      merge_line(y, x0, x1, captured);
      scan_line(y, 1'b1);
    end
    measure_single = 1'b0;
    $display("slice_tb: longest single merge %0d cycles", longest_merge);

    $display("slice_tb: full-screen update, back to back, without contention");
    begin
      int first;
      for (int y = 0; y < TEST_LINES; y++) begin
        make_line((y * 3) % 8, captured);
        old_overflow_save(y);
        start_merge(y, 0, COLUMNS, captured);
      end
      complete_all();
      first = commit_cycles.size() - TEST_LINES;
      $display("FIGURE unit_merge_line_cycles %0d", (commit_cycles[commit_cycles.size() - 1] - commit_cycles[first]) / (TEST_LINES - 1));
    end

    $display("slice_tb: partial updates, back to back, without contention");
    begin
      int first;
      for (int y = 0; y < TEST_LINES; y++) begin
        make_line($urandom_range(7), captured);
        old_overflow_save(y);
        start_merge(y, 2 * $urandom_range(0, 100), 2 * $urandom_range(300, 400), captured);
      end
      complete_all();
      first = commit_cycles.size() - TEST_LINES;
      $display("FIGURE unit_partial_line_cycles %0d", (commit_cycles[commit_cycles.size() - 1] - commit_cycles[first]) / (TEST_LINES - 1));
      for (int y = 0; y < TEST_LINES; y++) scan_line(y, 1'b0);
    end

    $display("slice_tb: random merges and scanouts with contention");
    contention = 1;
    ready_percent = 60;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8; i++) begin
        int y;
        int x0;
        int x1;
        y = (round * 8 + i) % TEST_LINES;
        x0 = 2 * $urandom_range(399);
        x1 = x0 + 2 * $urandom_range(1, (COLUMNS - x0) / 2);
        make_line($urandom_range(7), captured);
        old_overflow_save(y);
        start_merge(y, x0, x1, captured);
      end
      complete_all();
      for (int y = 0; y < TEST_LINES; y++) scan_line(y, 1'b0);
    end
    contention = 0;
    ready_percent = 100;

    $display("slice_tb: blank lines");
    for (int y = 0; y < 4; y++) free_line(y);
    for (int y = 0; y < 4; y++) scan_line(y, 1'b0);
    make_line(1, captured);
    merge_line(0, 100, 500, captured);
    merge_line(1, 0, 2, captured);
    merge_line(2, 798, 800, captured);
    for (int y = 0; y < 4; y++) scan_line(y, 1'b1);

    $display("slice_tb: allocation failure");
    begin
      free_floor = free_count - 6;
      make_line(1, captured);
      old_overflow_save(5);
      start_merge(5, 0, COLUMNS, captured, 1'b1);
      complete_all();
      free_floor = 0;
      scan_line(5, 1'b1);
      merge_line(5, 0, COLUMNS, captured);
      scan_line(5, 1'b1);
    end

    $display("slice_tb: %0d lines committed (%0d failed as intended), %0d merged pixels, %0d scanout components",
             commits, failed_lines, merged_pixels, scanout_components);
    $display("slice_tb: longest single merge %0d cycles, scanout start to first read data %0d cycles",
             longest_merge, scanout_latency_worst);
    if (errors == 0) $display("slice_tb: PASS");
    else $display("slice_tb: FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "slice_tb: time-out");
  end

endmodule
