// Segment allocator

module seg_alloc
  import psr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      init_busy,
  output logic [10:0]               free_count,

  // directory reads
  input  logic                      so_dir_req,
  input  logic [8:0]                so_dir_line,
  output logic                      so_dir_gnt,
  output logic                      so_dir_rvalid,
  input  logic                      mg_dir_req,
  input  logic [8:0]                mg_dir_line,
  output logic                      mg_dir_gnt,
  output logic                      mg_dir_rvalid,
  output logic [63:0]               dir_rdata,

  // commit, retiring the old entry
  input  logic                      commit_req,
  input  logic [8:0]                commit_line,
  input  logic [63:0]               commit_entry,
  input  logic [63:0]               commit_old,
  output logic                      commit_gnt,

  // new segments of a failed line
  input  logic                      fail_req,
  input  logic [63:0]               fail_entry,
  output logic                      fail_gnt,

  // line that scanout decodes
  input  logic                      busy_valid,
  input  logic [8:0]                busy_line,

  // allocation, slices then the merge head
  input  logic [SLICES-1:0]         alloc_req,
  output logic [SLICES-1:0]         alloc_gnt,
  input  logic                      head_req,
  output logic                      head_gnt,
  input  logic                      head_may_fail,
  input  logic                      slice_may_fail,
  output logic [10:0]               alloc_seg,
  output logic                      alloc_fail,

  // link table ports of the slices
  input  logic [SLICES-1:0]         ml_req,
  input  logic [SLICES-1:0][10:0]   ml_seg,
  output logic [SLICES-1:0]         ml_gnt,
  output logic [SLICES-1:0]         ml_rvalid,
  output logic [SLICES-1:0][10:0]   ml_rdata,
  input  logic [SLICES-1:0]         sl_req,
  input  logic [SLICES-1:0][10:0]   sl_seg,
  output logic [SLICES-1:0]         sl_gnt,
  output logic [SLICES-1:0]         sl_rvalid,
  output logic [SLICES-1:0][10:0]   sl_rdata,
  input  logic [SLICES-1:0]         el_req,
  input  logic [SLICES-1:0][10:0]   el_seg,
  input  logic [SLICES-1:0][10:0]   el_next,
  output logic [SLICES-1:0]         el_gnt
);

  localparam int STORED_BIT = 55;
  localparam int ENTRY_BITS = 56;

  // Retired lines, freed oldest first
  logic [1:0][8:0]            queue_line;
  logic [1:0][ENTRY_BITS-1:0] queue_entry;
  logic       queue_wr;
  logic       queue_rd;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_ready;
  logic       commit_allowed;

  assign commit_allowed = !commit_old[STORED_BIT] || (queue_count != 2'd2);
  assign queue_push = commit_gnt && commit_old[STORED_BIT];
  assign queue_ready = (queue_count != 2'd0)
                    && !(busy_valid && busy_line == queue_line[queue_rd]);

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic queue_clk;

    // gate each slot at its push
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_push && queue_wr == 1'(i)),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_line[i] <= commit_line;
      queue_entry[i] <= commit_old[ENTRY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr ^ queue_push;
      queue_rd <= queue_rd ^ queue_pop;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // Failed line, freed at once
  logic                  fail_valid;
  logic [ENTRY_BITS-1:0] fail_q;
  logic                  fail_done;
  logic                  fail_clk;

  assign fail_gnt = fail_req && !fail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
    end else if (fail_gnt) begin
      fail_valid <= 1'b1;
    end else if (fail_done) begin
      fail_valid <= 1'b0;
    end
  end

  // gate the failed entry at its grant
  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_gnt),
    .test_enable (scan_en),
    .gclk        (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail_q <= fail_entry[ENTRY_BITS-1:0];
  end

  // Directory
  seg_dir u_dir (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .init_busy      (init_busy),
    .so_req         (so_dir_req),
    .so_line        (so_dir_line),
    .so_gnt         (so_dir_gnt),
    .so_rvalid      (so_dir_rvalid),
    .mg_req         (mg_dir_req),
    .mg_line        (mg_dir_line),
    .mg_gnt         (mg_dir_gnt),
    .mg_rvalid      (mg_dir_rvalid),
    .commit_req     (commit_req),
    .commit_allowed (commit_allowed),
    .commit_line    (commit_line),
    .commit_entry   (commit_entry),
    .commit_gnt     (commit_gnt),
    .rdata          (dir_rdata)
  );

  // Link table
  logic        own_req;
  logic        own_we;
  logic [10:0] own_seg;
  logic [10:0] own_next;
  logic [10:0] own_rdata;

  seg_link u_link (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .own_req   (own_req),
    .own_we    (own_we),
    .own_seg   (own_seg),
    .own_next  (own_next),
    .own_rdata (own_rdata),
    .ml_req    (ml_req),
    .ml_seg    (ml_seg),
    .ml_gnt    (ml_gnt),
    .ml_rvalid (ml_rvalid),
    .ml_rdata  (ml_rdata),
    .sl_req    (sl_req),
    .sl_seg    (sl_seg),
    .sl_gnt    (sl_gnt),
    .sl_rvalid (sl_rvalid),
    .sl_rdata  (sl_rdata),
    .el_req    (el_req),
    .el_seg    (el_seg),
    .el_next   (el_next),
    .el_gnt    (el_gnt)
  );

  // Free list head, fresh segments and the prefetched segments
  logic [10:0]      free_head;
  logic [10:0]      fresh;
  logic [1:0][10:0] avail;
  logic [1:0]       avail_count;
  logic             avail_push;
  logic [10:0]      avail_in;
  logic             avail_take;
  logic             avail0_load;
  logic             avail1_load;
  logic             free_head_clk;
  logic             fresh_clk;
  logic             avail0_clk;
  logic             avail1_clk;

  typedef enum logic [1:0] {
    POP_IDLE,
    POP_WAIT,
    POP_DATA
  } pop_state_t;

  pop_state_t  pop;
  logic [10:0] pop_seg;
  logic        pop_issue;
  logic        fresh_take;
  logic        need;
  logic        pop_seg_clk;

  // Walker over the chains of a freed line
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_HEAD,
    WALK_SCAN,
    WALK_READ,
    WALK_WAIT,
    WALK_DATA,
    WALK_SPLICE,
    WALK_DONE
  } walk_state_t;

  walk_state_t           walk;
  logic                  walk_fail;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic [$clog2(SLICES+1)-1:0] walk_slice;
  logic [10:0]           walk_ovf;
  logic [10:0]           walk_first;
  logic [10:0]           walk_cur;
  logic [5:0]            walk_len;
  logic                  walk_write;
  logic                  walk_read;
  logic                  walk_start;
  logic                  walk_step;
  logic                  walk_first_clk;
  logic                  walk_cur_clk;

  assign walk_entry = walk_fail ? fail_q : queue_entry[queue_rd];
  assign walk_ovf = (32'(walk_slice) == SLICES) ? SEG_NONE : walk_entry[11 + 11*walk_slice +: 11];

  // Writes to the free list head wait for a pop in flight, since the pop
  // would overwrite the head with the entry it read.
  assign walk_write = ((walk == WALK_HEAD && walk_entry[STORED_BIT]) || walk == WALK_SPLICE)
                   && (pop == POP_IDLE);
  assign need = (avail_count != 2'd2);
  assign pop_issue = (pop == POP_IDLE) && need && (free_head != SEG_NONE) && !walk_write;
  assign fresh_take = (pop == POP_IDLE) && need && (free_head == SEG_NONE) && !walk_write
                   && (fresh != 11'(SEGMENTS));
  assign walk_read = (walk == WALK_READ) && !pop_issue;

  // own link access: walker writes, then pops, then walker reads
  always_comb begin
    own_req = walk_write || pop_issue || walk_read;
    own_we = walk_write;
    own_seg = walk_write ? ((walk == WALK_HEAD) ? walk_entry[10:0] : walk_cur)
            : pop_issue ? free_head : walk_cur;
    own_next = free_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= POP_IDLE;
    end else begin
      case (pop)
        POP_IDLE: if (pop_issue) pop <= POP_WAIT;
        POP_WAIT: pop <= POP_DATA;
        default:  pop <= POP_IDLE;
      endcase
    end
  end

  // gate the list head at a pop or a splice
  clock_gate u_free_head_gate (
    .clk         (clk),
    .enable      (rst | (pop == POP_DATA) | walk_write),
    .test_enable (scan_en),
    .gclk        (free_head_clk)
  );

  always_ff @(posedge free_head_clk) begin
    if (rst) begin
      free_head <= SEG_NONE;
    end else if (pop == POP_DATA) begin
      free_head <= own_rdata;
    end else begin
      free_head <= (walk == WALK_HEAD) ? walk_entry[10:0] : walk_first;
    end
  end

  // gate the fresh count at each take
  clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (rst | fresh_take),
    .test_enable (scan_en),
    .gclk        (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      fresh <= fresh + 11'd1;
    end
  end

  // gate the popped segment at its issue
  clock_gate u_pop_seg_gate (
    .clk         (clk),
    .enable      (pop_issue),
    .test_enable (scan_en),
    .gclk        (pop_seg_clk)
  );

  always_ff @(posedge pop_seg_clk) begin
    pop_seg <= free_head;
  end

  assign avail_push = (pop == POP_DATA) || fresh_take;
  assign avail_in = (pop == POP_DATA) ? pop_seg : fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_count <= '0;
    end else begin
      avail_count <= avail_count + 2'(avail_push) - 2'(avail_take);
    end
  end

  // A take shifts the second segment down, a push fills the first free place
  assign avail0_load = avail_take || (avail_push && !avail_count[0]);
  assign avail1_load = avail_push && (avail_take ? (avail_count == 2'd2) : avail_count[0]);

  // gate each prefetched segment at its load
  clock_gate u_avail0_gate (
    .clk         (clk),
    .enable      (avail0_load),
    .test_enable (scan_en),
    .gclk        (avail0_clk)
  );

  clock_gate u_avail1_gate (
    .clk         (clk),
    .enable      (avail1_load),
    .test_enable (scan_en),
    .gclk        (avail1_clk)
  );

  always_ff @(posedge avail0_clk) begin
    avail[0] <= (avail_take && avail_count == 2'd2) ? avail[1] : avail_in;
  end

  always_ff @(posedge avail1_clk) begin
    avail[1] <= avail_in;
  end

  // walk the head, then every overflow chain, then splice it onto the list
  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= WALK_IDLE;
    end else begin
      case (walk)
        WALK_IDLE: begin
          if (fail_valid) begin
            walk_fail <= 1'b1;
            walk <= WALK_HEAD;
          end else if (queue_ready) begin
            walk_fail <= 1'b0;
            walk <= WALK_HEAD;
          end
          walk_slice <= '0;
        end
        WALK_HEAD: begin
          if (walk_write || !walk_entry[STORED_BIT]) begin
            walk <= WALK_SCAN;
          end
        end
        WALK_SCAN: begin
          if (32'(walk_slice) == SLICES) begin
            walk <= WALK_DONE;
          end else if (walk_ovf == SEG_NONE) begin
            walk_slice <= walk_slice + 1'b1;
          end else begin
            walk <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (walk_read) begin
            walk <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          walk <= WALK_DATA;
        end
        WALK_DATA: begin
          if (own_rdata == SEG_NONE) begin
            walk <= WALK_SPLICE;
          end else begin
            walk <= WALK_READ;
          end
        end
        WALK_SPLICE: begin
          if (walk_write) begin
            walk_slice <= walk_slice + 1'b1;
            walk <= WALK_SCAN;
          end
        end
        default: begin
          walk <= WALK_IDLE;
        end
      endcase
    end
  end

  // start a chain at its overflow head, or step to the next link
  assign walk_start = !rst && (walk == WALK_SCAN) && (32'(walk_slice) != SLICES) && (walk_ovf != SEG_NONE);
  assign walk_step = !rst && (walk == WALK_DATA) && (own_rdata != SEG_NONE);

  // gate the chain head at its start
  clock_gate u_walk_first_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (scan_en),
    .gclk        (walk_first_clk)
  );

  always_ff @(posedge walk_first_clk) begin
    walk_first <= walk_ovf;
  end

  // gate the chain position and length at each step
  clock_gate u_walk_cur_gate (
    .clk         (clk),
    .enable      (walk_start | walk_step),
    .test_enable (scan_en),
    .gclk        (walk_cur_clk)
  );

  always_ff @(posedge walk_cur_clk) begin
    if (walk_start) begin
      walk_cur <= walk_ovf;
      walk_len <= 6'd1;
    end else begin
      walk_cur <= own_rdata;
      walk_len <= walk_len + 6'd1;
    end
  end

  assign fail_done = (walk == WALK_DONE) && walk_fail;
  assign queue_pop = (walk == WALK_DONE) && !walk_fail;

  // Allocation grant, the merge head first, then the slices in order
  logic [SLICES:0] requests;
  logic [SLICES:0] winner;
  logic            have;
  logic            exhausted;
  logic            grant;

  // Fail only when nothing is free and nothing is on its way back
  assign have = (avail_count != 2'd0);
  assign exhausted = !have && (free_head == SEG_NONE) && (fresh == 11'(SEGMENTS))
                  && (pop == POP_IDLE) && (walk == WALK_IDLE) && !fail_valid && !queue_ready;

  always_comb begin
    requests = {alloc_req, head_req};
    winner = requests & (~requests + 1'b1);
    grant = (requests != '0) && (have || (exhausted && (winner[0] ? head_may_fail : slice_may_fail)));
    head_gnt = grant && winner[0];
    alloc_gnt = grant ? winner[SLICES:1] : '0;
    alloc_seg = avail[0];
    alloc_fail = !have;
  end

  assign avail_take = grant && have;

  // Free segment count
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 11'(SEGMENTS);
    end else begin
      free_count <= free_count - 11'(avail_take)
                  + ((walk_write && walk == WALK_HEAD) ? 11'd1 : 11'd0)
                  + ((walk_write && walk == WALK_SPLICE) ? 11'(walk_len) : 11'd0);
    end
  end

endmodule
