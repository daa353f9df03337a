// Panel timing generator

module timing_gen
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration from the AXI clock
  input  logic        so_enable_async,
  input  logic [10:0] h_total,
  input  logic [10:0] h_sync_start,
  input  logic [10:0] h_sync_end,
  input  logic [9:0]  v_total,
  input  logic [9:0]  v_sync_start,
  input  logic [9:0]  v_sync_end,

  // source state from the core clock
  input  logic        vsync_level_async,
  input  logic        psr_async,

  // line requests to the core
  output logic        line_req,
  output logic [8:0]  line_req_num,
  input  logic        line_ack_async,

  // scanout buffer reads
  output logic [1:0]  buf_rd_en,
  output logic [8:0]  buf_rd_addr,
  input  logic [31:0] buf0_rd_data,
  input  logic [31:0] buf1_rd_data,

  // panel bus
  output logic [17:0] so_data,
  output logic        so_de,
  output logic        so_hsync,
  output logic        so_vsync,
  output logic        panel_underrun
);

  // Stages from the counters to the output register: one for the buffer
  // address register, two inside the buffer, one for the pixel window.
  localparam int DEPTH = 4;

  // Synchronized inputs
  logic        enable_sync;
  logic        vsync_sync;
  logic        vsync_seen;
  logic        psr_sync;
  logic        ack_sync;

  // Timing held while running
  logic [10:0] h_total_held;
  logic [10:0] h_sync_start_held;
  logic [10:0] h_sync_end_held;
  logic [9:0]  v_total_held;
  logic [9:0]  v_sync_start_held;
  logic [9:0]  v_sync_end_held;
  logic        timing_copy_clk;

  // Counters
  logic        running;
  logic        frame_start;
  logic [10:0] h;
  logic [9:0]  v;
  logic        line_begin;
  logic [10:0] h_next;
  logic [9:0]  v_next;
  logic        h_wrap;
  logic        v_wrap;
  logic        line_count_clk;

  // Line requests
  logic        request_due;
  logic [8:0]  request_line;
  logic        request_pending;
  logic [8:0]  request_pending_line;
  logic        request_duplicate;
  logic        withdraw;
  logic        request_rise;
  logic [1:0]  withdraw_wait;
  logic        filled_valid;
  logic [8:0]  filled_line;
  logic        pending_line_clk;
  logic        line_number_clk;
  logic        filled_line_clk;

  // Display of the current line
  logic        active;
  logic        display_begin;
  logic        line_shown;
  logic        shown_now;
  logic        underrun_event;
  logic        underrun_second;

  // Buffer read position
  logic [13:0] bit_first;
  logic [13:0] bit_last;
  logic        word_needed;
  logic [3:0]  window_offset;

  // Output pipeline
  logic [DEPTH-1:0]      de_pipe;
  logic [DEPTH-1:0]      hsync_pipe;
  logic [DEPTH-1:0]      vsync_pipe;
  logic [DEPTH-1:0]      shown_pipe;
  logic [DEPTH-2:0]      read_pipe;
  logic [DEPTH-2:0]      buffer_pipe;
  logic [DEPTH-1:0][3:0] offset_pipe;
  logic [47:0]           window;
  logic [31:0]           read_word;
  logic [17:0]           pixel;
  logic                  window_clk;

  // Synchronize the inputs from other clocks
  sync_2ff u_enable_sync (
    .clk (clk),
    .d   (so_enable_async),
    .q   (enable_sync)
  );

  sync_2ff u_vsync_sync (
    .clk (clk),
    .d   (vsync_level_async),
    .q   (vsync_sync)
  );

  sync_2ff u_psr_sync (
    .clk (clk),
    .d   (psr_async),
    .q   (psr_sync)
  );

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (line_ack_async),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    vsync_seen <= vsync_sync;
  end

  // Run while enabled, and start a frame on enable, after reset and at a
  // source vsync outside PSR
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= enable_sync;
    end
  end

  assign frame_start = (enable_sync & ~running) | (running & vsync_sync & ~vsync_seen & ~psr_sync);

  // Load the timing registers only while stopped, because they cross
  // from the AXI clock without synchronization.
  clock_gate u_timing_copy_gate (
    .clk         (clk),
    .enable      (~running),
    .test_enable (scan_en),
    .gclk        (timing_copy_clk)
  );

  always_ff @(posedge timing_copy_clk) begin
    h_total_held <= h_total;
    h_sync_start_held <= h_sync_start;
    h_sync_end_held <= h_sync_end;
    v_total_held <= v_total;
    v_sync_start_held <= v_sync_start;
    v_sync_end_held <= v_sync_end;
  end

  // Count pixels and lines
  assign h_next = h + 11'd1;
  assign v_next = v + 10'd1;
  assign h_wrap = h_next == h_total_held;
  assign v_wrap = v_next == v_total_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_begin <= 1'b0;
    end else begin
      line_begin <= frame_start | (running & h_wrap);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start | ~running | h_wrap) begin
      h <= '0;
    end else begin
      h <= h_next;
    end
  end

  // Gate the line count, which moves once a line
  clock_gate u_line_count_gate (
    .clk         (clk),
    .enable      (frame_start | ~running | h_wrap),
    .test_enable (scan_en),
    .gclk        (line_count_clk)
  );

  always_ff @(posedge line_count_clk) begin
    if (frame_start | ~running) begin
      v <= v_total_held - 10'd1;
    end else begin
      v <= v_wrap ? 10'd0 : v_next;
    end
  end

  // Request line v + 1 at the start of line v, and line 0 at the start of
  // the last line of the frame
  assign request_due = line_begin & running & ((v == v_total_held - 10'd1) | (v < 10'(LINES - 1)));
  assign request_line = (v == v_total_held - 10'd1) ? 9'd0 : v_next[8:0];

  // Drop a request for the line that is already waiting or in flight, and
  // a waiting request of the frame that a frame start ends
  assign request_duplicate = (request_pending & (request_pending_line == request_line))
                           | (line_req & (line_req_num == request_line));

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (!running | frame_start) begin
      request_pending <= 1'b0;
    end else if (request_due & ~request_duplicate) begin
      request_pending <= 1'b1;
    end else if (request_rise) begin
      request_pending <= 1'b0;
    end
  end

  // Gate the waiting line number at its request
  clock_gate u_pending_line_gate (
    .clk         (clk),
    .enable      (request_due & ~request_duplicate),
    .test_enable (scan_en),
    .gclk        (pending_line_clk)
  );

  always_ff @(posedge pending_line_clk) begin
    request_pending_line <= request_line;
  end

  // Withdraw a request that a frame start overtakes before its acknowledge,
  // so that the core stops its fill and serves line 0 at once
  assign withdraw = frame_start & line_req & ~ack_sync;

  // Hold the next request for three cycles after a withdrawal. An
  // acknowledge that the core raised before it saw the withdrawal is low
  // again within four core cycles, and the wait keeps it out of the next
  // handshake.
  assign request_rise = request_pending & ~line_req & ~ack_sync & (withdraw_wait == 2'd0) & ~frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      withdraw_wait <= 2'd0;
    end else if (withdraw) begin
      withdraw_wait <= 2'd3;
    end else if (withdraw_wait != 2'd0) begin
      withdraw_wait <= withdraw_wait - 2'd1;
    end
  end

  // Run the four-phase handshake, which also finishes while stopped
  always_ff @(posedge clk) begin
    if (rst) begin
      line_req <= 1'b0;
    end else if (line_req) begin
      if (ack_sync || withdraw) begin
        line_req <= 1'b0;
      end
    end else if (request_rise) begin
      line_req <= 1'b1;
    end
  end

  // Gate the requested line number at the rising request
  clock_gate u_line_number_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gclk        (line_number_clk)
  );

  always_ff @(posedge line_number_clk) begin
    line_req_num <= request_pending_line;
  end

  // Track the last line filled, forgetting it when a frame starts
  always_ff @(posedge clk) begin
    if (rst) begin
      filled_valid <= 1'b0;
    end else if (line_req & ack_sync) begin
      filled_valid <= 1'b1;
    end else if (frame_start | ~running) begin
      filled_valid <= 1'b0;
    end
  end

  // Gate the filled line at the acknowledge
  clock_gate u_filled_line_gate (
    .clk         (clk),
    .enable      (line_req & ack_sync),
    .test_enable (scan_en),
    .gclk        (filled_line_clk)
  );

  always_ff @(posedge filled_line_clk) begin
    filled_line <= line_req_num;
  end

  // Decide at the start of each active line whether it is shown
  assign active = running & (h < 11'(COLUMNS)) & (v < 10'(LINES));
  assign display_begin = line_begin & active;
  assign shown_now = display_begin ? (filled_valid & (filled_line == v[8:0])) : line_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_shown <= 1'b0;
    end else begin
      line_shown <= shown_now;
    end
  end

  // Report a late line as a two-cycle pulse
  assign underrun_event = display_begin & ~shown_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_second <= 1'b0;
      panel_underrun <= 1'b0;
    end else begin
      underrun_second <= underrun_event;
      panel_underrun <= underrun_event | underrun_second;
    end
  end

  // Read a word when pixel h ends in a word that no earlier pixel reached
  assign bit_first = {h[9:0], 4'd0} + {3'd0, h[9:0], 1'b0};
  assign bit_last = bit_first + 14'd17;
  assign word_needed = active & shown_now & (bit_last[4:0] < 5'd18);
  assign window_offset = bit_first[4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_rd_en <= '0;
    end else begin
      buf_rd_en[0] <= word_needed & ~v[0];
      buf_rd_en[1] <= word_needed & v[0];
    end
  end

  always_ff @(posedge clk) begin
    buf_rd_addr <= bit_last[13:5];
  end

  // Carry the timing along with the buffer reads. Empty the stages while
  // stopped, because a stop of one to three cycles would otherwise let the
  // stopped frame's last cycles out behind the low output register.
  always_ff @(posedge clk) begin
    if (~running) begin
      de_pipe <= '0;
      hsync_pipe <= '0;
      vsync_pipe <= '0;
      shown_pipe <= '0;
      read_pipe <= '0;
    end else begin
      de_pipe <= {de_pipe[DEPTH-2:0], active};
      hsync_pipe <= {hsync_pipe[DEPTH-2:0], (h >= h_sync_start_held) & (h < h_sync_end_held)};
      vsync_pipe <= {vsync_pipe[DEPTH-2:0], (v >= v_sync_start_held) & (v < v_sync_end_held)};
      shown_pipe <= {shown_pipe[DEPTH-2:0], active & shown_now};
      read_pipe <= {read_pipe[DEPTH-3:0], word_needed};
    end
  end

  // Carry the buffer select and pixel offset, used only under the read
  // and shown stages
  always_ff @(posedge clk) begin
    buffer_pipe <= {buffer_pipe[DEPTH-3:0], v[0]};
    offset_pipe <= {offset_pipe[DEPTH-2:0], window_offset};
  end

  // Shift each returned word into the pixel window, which keeps the upper
  // half of the word before it
  assign read_word = buffer_pipe[DEPTH-2] ? buf1_rd_data : buf0_rd_data;

  // Gate the window at each returned word
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_pipe[DEPTH-2]),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {read_word, window[47:32]};
  end

  // Select the pixel from the window. Pixels start on even bits, and one
  // that starts in the upper half of its word runs into the next word, so
  // it is taken from the older half of the window.
  assign pixel = 18'(window >> {~offset_pipe[DEPTH-1][3], offset_pipe[DEPTH-1][2:0], 1'b0});

  // Register the panel bus, low while stopped
  always_ff @(posedge clk) begin
    if (rst | ~running) begin
      so_de <= 1'b0;
      so_hsync <= 1'b0;
      so_vsync <= 1'b0;
      so_data <= '0;
    end else begin
      so_de <= de_pipe[DEPTH-1];
      so_hsync <= hsync_pipe[DEPTH-1];
      so_vsync <= vsync_pipe[DEPTH-1];
      so_data <= shown_pipe[DEPTH-1] ? pixel : 18'd0;
    end
  end

endmodule
