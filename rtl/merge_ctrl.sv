// Merge control

module merge_ctrl
  import psr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // line jobs from capture
  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic [8:0]                job_line,
  input  logic [9:0]                job_x0,
  input  logic [9:0]                job_x1,
  input  logic                      job_buf,
  output logic                      release_valid,
  output logic                      release_buf,

  // directory read
  output logic                      dir_req,
  output logic [8:0]                dir_line,
  input  logic                      dir_gnt,
  input  logic                      dir_rvalid,
  input  logic [63:0]               dir_rdata,

  // commit of a line, retiring its old entry
  output logic                      commit_req,
  output logic [8:0]                commit_line,
  output logic [63:0]               commit_entry,
  output logic [63:0]               commit_old,
  input  logic                      commit_gnt,

  // new segments of a failed line
  output logic                      fail_req,
  output logic [63:0]               fail_entry,
  input  logic                      fail_gnt,

  // head segment allocation
  output logic                      head_req,
  input  logic                      head_gnt,
  input  logic [10:0]               head_seg,
  input  logic                      head_fail,

  // whether an empty free list may fail the line now
  output logic                      head_may_fail,
  output logic                      slice_may_fail,

  // slice starts
  output logic [SLICES-1:0]         merge_start_valid,
  input  logic [SLICES-1:0]         merge_start_ready,
  output logic                      merge_old_valid,
  output logic [10:0]               merge_old_head,
  output logic [SLICES-1:0][10:0]   merge_old_ovf,
  output logic [10:0]               merge_new_head,
  output logic [9:0]                merge_x0,
  output logic [9:0]                merge_x1,
  output logic                      merge_buf,

  // slice results
  input  logic [SLICES-1:0]         merge_done_valid,
  input  logic [SLICES-1:0][10:0]   merge_done_ovf,
  input  logic [SLICES-1:0]         merge_done_fail,

  // events
  output logic                      commit_event,
  output logic                      store_error_event,
  output logic [8:0]                fail_line
);

  localparam int STORED_BIT = 55;

  // Line contexts, oldest first
  logic [1:0][8:0]              ctx_line;
  logic [1:0]                   ctx_buf;
  logic [1:0][STORED_BIT:0]     ctx_old;
  logic [1:0][10:0]             ctx_head;
  logic [1:0][SLICES-1:0]       ctx_done;
  logic [1:0][SLICES-1:0][10:0] ctx_ovf;
  logic [1:0]                   ctx_fail;
  logic [1:0]                   ctx_launched;
  logic [1:0]                   ctx_nohead;
  logic                         ctx_first;
  logic [1:0]                   ctx_count;
  logic                         front_ctx;
  logic                         back_ctx;

  assign back_ctx = ctx_first;
  assign front_ctx = ctx_first ^ (ctx_count == 2'd2);

  // Front: accept, read, allocate, start
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_READ,
    FRONT_WAIT,
    FRONT_ALLOC,
    FRONT_START
  } front_state_t;

  front_state_t front;
  logic [8:0]        front_line;
  logic [9:0]        front_x0;
  logic [9:0]        front_x1;
  logic              front_buf;
  logic [10:0]       front_head;
  logic [STORED_BIT:0] front_old;
  logic [SLICES-1:0] started;
  logic [SLICES-1:0] started_next;
  logic              blocked;
  logic              accept;
  logic              launch;
  logic              head_failed;
  logic              head_taken;
  logic              job_clk;
  logic              front_head_clk;

  // Take the next head only once the older line has stopped allocating, and
  // let an allocation fail only for the oldest line in flight. Otherwise the
  // overlap of two lines would fail a line that the no-error rule admits.
  logic older_done;
  assign older_done = (ctx_count == 2'd1) || (ctx_done[back_ctx] == '1);
  assign head_may_fail = (ctx_count == 2'd1);
  assign slice_may_fail = !((ctx_count == 2'd2) && ctx_launched[front_ctx]);

  // A second read of a line still in flight waits for its commit
  assign blocked = (ctx_count == 2'd2) && (ctx_line[back_ctx] == front_line);

  assign job_ready = (front == FRONT_IDLE) && (ctx_count != 2'd2);
  assign accept = job_valid && job_ready;
  assign dir_req = (front == FRONT_READ) && !blocked;
  assign dir_line = front_line;
  assign head_req = (front == FRONT_ALLOC) && older_done;
  assign head_taken = head_req && head_gnt;
  assign head_failed = head_taken && head_fail;
  assign started_next = started | (merge_start_valid & merge_start_ready);
  assign launch = (front == FRONT_START) && (started_next == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= FRONT_IDLE;
    end else begin
      case (front)
        FRONT_IDLE:  if (accept) front <= FRONT_READ;
        FRONT_READ:  if (dir_req && dir_gnt) front <= FRONT_WAIT;
        FRONT_WAIT:  if (dir_rvalid) front <= FRONT_ALLOC;
        FRONT_ALLOC: if (head_gnt) front <= head_fail ? FRONT_IDLE : FRONT_START;
        FRONT_START: if (launch) front <= FRONT_IDLE;
        default:     front <= FRONT_IDLE;
      endcase
    end
  end

  // gate the job fields at the accept
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    front_line <= job_line;
    front_x0 <= job_x0;
    front_x1 <= job_x1;
    front_buf <= job_buf;
  end

  // gate the new head at its grant
  clock_gate u_front_head_gate (
    .clk         (clk),
    .enable      (head_taken),
    .test_enable (scan_en),
    .gclk        (front_head_clk)
  );

  always_ff @(posedge front_head_clk) begin
    front_head <= head_seg;
  end

  always_ff @(posedge clk) begin
    if (rst || front != FRONT_START) begin
      started <= '0;
    end else begin
      started <= started_next;
    end
  end

  // start every slice on the same line
  assign front_old = ctx_old[front_ctx];
  assign merge_start_valid = (front == FRONT_START) ? ~started : '0;
  assign merge_old_valid = front_old[STORED_BIT];
  assign merge_old_head = front_old[10:0];
  assign merge_new_head = front_head;
  assign merge_x0 = front_x0;
  assign merge_x1 = front_x1;
  assign merge_buf = front_buf;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      merge_old_ovf[s] = front_old[STORED_BIT] ? front_old[11 + 11*s +: 11] : SEG_NONE;
    end
  end

  // Back: collect done pulses, then commit or fail
  logic back_ready;
  logic back_fail;
  logic back_pop;
  logic [63:0] new_entry;
  logic [63:0] new_segments;
  logic        fail_line_clk;

  assign back_ready = (ctx_count != 2'd0) && ctx_launched[back_ctx] && (ctx_done[back_ctx] == '1);
  assign back_fail = ctx_fail[back_ctx] || ctx_nohead[back_ctx];

  always_comb begin
    new_entry = '0;
    new_entry[10:0] = ctx_head[back_ctx];
    for (int s = 0; s < SLICES; s++) begin
      new_entry[11 + 11*s +: 11] = ctx_ovf[back_ctx][s];
    end
    new_entry[STORED_BIT] = 1'b1;
    new_segments = new_entry;
    new_segments[STORED_BIT] = !ctx_nohead[back_ctx];
  end

  assign commit_req = back_ready && !back_fail;
  assign commit_line = ctx_line[back_ctx];
  assign commit_entry = new_entry;
  assign commit_old = 64'(ctx_old[back_ctx]);
  assign fail_req = back_ready && ctx_fail[back_ctx];
  assign fail_entry = new_segments;
  assign back_pop = (commit_req && commit_gnt) || (fail_req && fail_gnt)
                 || (back_ready && ctx_nohead[back_ctx]);

  // Context bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_first <= 1'b0;
      ctx_count <= '0;
      ctx_launched <= '0;
    end else begin
      ctx_first <= ctx_first ^ back_pop;
      ctx_count <= ctx_count + 2'(accept) - 2'(back_pop);
      if (back_pop) begin
        ctx_launched[back_ctx] <= 1'b0;
      end
      if (launch || head_failed) begin
        ctx_launched[front_ctx] <= 1'b1;
      end
    end
  end

  // A done pulse belongs to the oldest line whose slice is not yet done
  logic [1:0][SLICES-1:0] done_take;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        done_take[c][s] = !(accept && 1'(c) == (front_ctx ^ (ctx_count == 2'd1)))
                       && !(head_failed && 1'(c) == front_ctx)
                       && merge_done_valid[s]
                       && 1'(c) == (ctx_done[back_ctx][s] ? !back_ctx : back_ctx);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (accept && 1'(c) == (front_ctx ^ (ctx_count == 2'd1))) begin
        ctx_done[c] <= '0;
        ctx_fail[c] <= 1'b0;
      end else if (head_failed && 1'(c) == front_ctx) begin
        ctx_done[c] <= '1;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          if (done_take[c][s]) begin
            ctx_done[c][s] <= 1'b1;
            if (merge_done_fail[s]) begin
              ctx_fail[c] <= 1'b1;
            end
          end
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic line_clk;
    logic old_clk;
    logic head_clk;

    // gate the line number at the accept into this context
    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (accept && 1'(c) == (front_ctx ^ (ctx_count == 2'd1))),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      ctx_line[c] <= job_line;
      ctx_buf[c] <= job_buf;
    end

    // gate the old entry at its directory read
    clock_gate u_old_gate (
      .clk         (clk),
      .enable      (front == FRONT_WAIT && dir_rvalid && 1'(c) == front_ctx),
      .test_enable (scan_en),
      .gclk        (old_clk)
    );

    always_ff @(posedge old_clk) begin
      ctx_old[c] <= dir_rdata[STORED_BIT:0];
    end

    // gate the new head at its grant
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_taken && 1'(c) == front_ctx),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk) begin
      ctx_head[c] <= head_seg;
      ctx_nohead[c] <= head_fail;
    end

    // gate each overflow head at its done pulse
    for (genvar s = 0; s < SLICES; s++) begin : g_ovf
      logic ovf_clk;

      clock_gate u_ovf_gate (
        .clk         (clk),
        .enable      (done_take[c][s]),
        .test_enable (scan_en),
        .gclk        (ovf_clk)
      );

      always_ff @(posedge ovf_clk) begin
        ctx_ovf[c][s] <= merge_done_ovf[s];
      end
    end
  end

  // Release the buffer and report the outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      commit_event <= 1'b0;
      store_error_event <= 1'b0;
    end else begin
      release_valid <= back_pop;
      commit_event <= commit_req && commit_gnt;
      store_error_event <= back_pop && back_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (back_pop) begin
      release_buf <= ctx_buf[back_ctx];
    end
  end

  // gate the failed line number at its report
  clock_gate u_fail_line_gate (
    .clk         (clk),
    .enable      (back_pop && back_fail),
    .test_enable (scan_en),
    .gclk        (fail_line_clk)
  );

  always_ff @(posedge fail_line_clk) begin
    fail_line <= ctx_line[back_ctx];
  end

endmodule
