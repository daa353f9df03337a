// Decoder word fetch

module slice_fetch
  import psr_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [10:0] start_head,
  input  logic [10:0] start_overflow,
  input  logic        stop,
  output logic        busy,

  input  logic        advance,
  input  logic        need_now,
  input  logic        need_next,
  output logic [63:0] current_word,
  output logic [63:0] next_word,
  output logic        current_valid,
  output logic        next_valid,

  output logic        rd_req,
  output logic [10:0] rd_seg,
  output logic [2:0]  rd_word,
  input  logic        rd_gnt,
  input  logic        rd_rvalid,
  input  logic [63:0] rd_rdata,

  output logic        lk_req,
  output logic [10:0] lk_seg,
  input  logic        lk_gnt,
  input  logic        lk_rvalid,
  input  logic [10:0] lk_rdata
);

  localparam logic [2:0] HEAD_BASE = 3'(HEAD_WORDS * INDEX);

  logic        active;

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(ROW_WORDS_MAX + DEPTH + 1);

  logic [DEPTH-1:0][63:0] slot_word;
  logic [DEPTH-1:0] slot_clk;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_next;
  logic [2:0]  held;
  logic [2:0]  credits;
  logic [2:0]  read_flight;

  logic        in_head;
  logic [3:0]  seg_word;
  logic [10:0] seg_current;
  logic [COUNT_BITS-1:0] issued;
  logic [COUNT_BITS-1:0] demand;
  logic [COUNT_BITS-1:0] consumed;

  logic [10:0] seg_next;
  logic        next_known;
  logic [10:0] seg_after;
  logic        after_known;
  logic        link_flight;
  logic        link_to_next;

  logic        segment_full;
  logic        segment_end;
  logic        word_allowed;
  logic        issue;
  logic        move;
  logic        chase_after;
  logic        chase_next;
  logic        take_data;

  logic        segment_clk;
  logic        next_clk;
  logic        after_clk;
  logic        link_clk;
  logic        segment_load;
  logic        next_load;
  logic        after_load;
  logic        link_load;

  // expose the two oldest words to the parser, with returning data passed straight on
  assign head_next = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  always_comb begin
    current_word = rd_rdata;
    next_word = rd_rdata;
    for (int i = 0; i < DEPTH; i++) begin
      if (held != 3'd0 && head == POINTER_BITS'(i)) begin
        current_word = slot_word[i];
      end
      if (held > 3'd1 && head_next == POINTER_BITS'(i)) begin
        next_word = slot_word[i];
      end
    end
  end
  assign current_valid = (held != 3'd0) | take_data;
  assign next_valid = (held > 3'd1) | ((held != 3'd0) & take_data);

  // decide which word may be read next
  assign segment_full = next_known & (seg_next != SEG_NONE);
  assign segment_end = in_head ? (seg_word == 4'(HEAD_WORDS)) : (seg_word == 4'(WORDS_PER_SEGMENT));
  assign word_allowed = (seg_word == 4'd0) | segment_full | (issued <= demand) | (need_now & (issued == consumed + 1'b1));
  assign issue = active & ~stop & ~segment_end & word_allowed & (credits != 3'd0) & (~rd_req | rd_gnt);
  assign move = active & ~stop & segment_end & segment_full;

  // chase the chain one segment ahead of the reads
  assign chase_after = next_known & (seg_next != SEG_NONE) & ~after_known;
  assign chase_next = ~next_known;

  assign take_data = rd_rvalid & active & ~stop;

  // write returned data at the tail
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_data & (tail == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot_word[i] <= rd_rdata;
    end
  end

  // retire words at the head
  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      head <= '0;
      tail <= '0;
      held <= 3'd0;
    end else begin
      if (take_data) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (advance) begin
        head <= head_next;
      end
      held <= held + 3'(take_data) - 3'(advance);
    end
  end

  // issue bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      rd_req <= 1'b0;
      credits <= 3'd0;
      read_flight <= 3'd0;
    end else begin
      if (rd_req && rd_gnt) begin
        rd_req <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        rd_req <= 1'b1;
        rd_seg <= start_head;
        rd_word <= HEAD_BASE;
        credits <= 3'(DEPTH - 1);
      end else begin
        if (issue) begin
          rd_req <= 1'b1;
          rd_seg <= seg_current;
          rd_word <= in_head ? HEAD_BASE + seg_word[2:0] : seg_word[2:0];
        end
        credits <= credits - 3'(issue) + 3'(advance);
        if (stop) begin
          active <= 1'b0;
        end
      end
      read_flight <= read_flight + 3'(rd_req & rd_gnt) - 3'(rd_rvalid);
    end
  end

  // step to the next segment of the chain
  assign segment_load = start | move;

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .test_enable (scan_en),
    .gclk        (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (start) begin
      in_head <= 1'b1;
      seg_current <= start_head;
    end else begin
      in_head <= 1'b0;
      seg_current <= seg_next;
    end
  end

  // track the word within the segment and the parser's demand
  always_ff @(posedge clk) begin
    if (start) begin
      seg_word <= 4'd1;
      issued <= COUNT_BITS'(1);
      demand <= '0;
      consumed <= '0;
    end else begin
      if (issue) begin
        seg_word <= seg_word + 4'd1;
        issued <= issued + 1'b1;
      end
      if (move) begin
        seg_word <= 4'd0;
      end
      if ((need_now || need_next) && consumed + 1'b1 > demand) begin
        demand <= consumed + 1'b1;
      end
      if (advance) begin
        consumed <= consumed + 1'b1;
      end
    end
  end

  // read link entries ahead of the fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_req <= 1'b0;
      link_flight <= 1'b0;
      next_known <= 1'b0;
      after_known <= 1'b0;
    end else if (start) begin
      next_known <= 1'b1;
      after_known <= 1'b0;
      lk_req <= start_overflow != SEG_NONE;
      link_to_next <= 1'b0;
    end else begin
      if (lk_req && lk_gnt) begin
        lk_req <= 1'b0;
        link_flight <= 1'b1;
      end
      if (lk_rvalid) begin
        link_flight <= 1'b0;
      end
      if (move) begin
        next_known <= (lk_rvalid && !link_to_next) | after_known;
        after_known <= 1'b0;
        link_to_next <= 1'b1;
      end else if (lk_rvalid && link_to_next) begin
        next_known <= 1'b1;
      end else if (lk_rvalid) begin
        after_known <= 1'b1;
      end
      if (active && !stop && !lk_req && !link_flight && !move) begin
        if (chase_next && !in_head) begin
          lk_req <= 1'b1;
          link_to_next <= 1'b1;
        end else if (chase_after) begin
          lk_req <= 1'b1;
          link_to_next <= 1'b0;
        end
      end
    end
  end

  // load the next segment at a start, a move or its link's return
  assign next_load = ~rst & (start | move | (lk_rvalid & link_to_next));

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (start) begin
      seg_next <= start_overflow;
    end else if (move) begin
      seg_next <= (lk_rvalid && !link_to_next) ? lk_rdata : seg_after;
    end else begin
      seg_next <= lk_rdata;
    end
  end

  // hold a link that returns one segment ahead
  assign after_load = ~rst & ~start & ~move & lk_rvalid & ~link_to_next;

  clock_gate u_after_gate (
    .clk         (clk),
    .enable      (after_load),
    .test_enable (scan_en),
    .gclk        (after_clk)
  );

  always_ff @(posedge after_clk) begin
    seg_after <= lk_rdata;
  end

  // address the link read at its request
  assign link_load = ~rst & (start | (active & ~stop & ~lk_req & ~link_flight & ~move &
                                      ((chase_next & ~in_head) | chase_after)));

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gclk        (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (start) begin
      lk_seg <= start_overflow;
    end else if (chase_next && !in_head) begin
      lk_seg <= seg_current;
    end else begin
      lk_seg <= seg_next;
    end
  end

  assign busy = active | rd_req | (read_flight != 3'd0) | lk_req | link_flight;

endmodule
