// Segment writer and chain builder

module slice_writer
  import psr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        begin_line,
  input  logic [10:0] head_seg,
  output logic        busy,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_head,
  input  logic [2:0]  word_position,
  input  logic        allocate,
  input  logic        finish,
  output logic        space,

  output logic        ew_req,
  output logic [10:0] ew_seg,
  output logic [2:0]  ew_word,
  output logic [63:0] ew_wdata,
  input  logic        ew_gnt,

  output logic        el_req,
  output logic [10:0] el_seg,
  output logic [10:0] el_next,
  input  logic        el_gnt,

  output logic        alloc_req,
  input  logic        alloc_gnt,
  input  logic [10:0] alloc_seg,
  input  logic        alloc_fail,

  output logic        done_valid,
  output logic [10:0] done_overflow,
  output logic        done_fail
);

  localparam logic [2:0] HEAD_BASE = 3'(HEAD_WORDS * INDEX);

  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_head;
  logic [2:0]  queue_position;
  logic        pop;

  logic [10:0] write_seg;
  logic        alloc_wanted;
  logic        has_overflow;
  logic [10:0] first_seg;
  logic [10:0] latest_seg;
  logic        failed;
  logic        finishing;
  logic        final_sent;

  logic        segment_start;
  logic        resolved;
  logic        port_free;
  logic        move;
  logic        drop;
  logic        closing;
  logic        granted;

  logic        queue_clk;
  logic        latest_clk;
  logic        first_clk;
  logic        link_clk;
  logic        done_clk;

  // resolve the segment of the queued word
  assign segment_start = ~queue_head & (queue_position == 3'd0);
  assign resolved = ~segment_start | (~alloc_wanted & ~alloc_req);
  assign port_free = ~ew_req | ew_gnt;
  assign move = queue_valid & ~failed & resolved & port_free;
  assign drop = queue_valid & failed;
  assign pop = move | drop;

  // accept a word when the queue is empty or certain to empty now
  assign space = ~queue_valid | failed | (~ew_req & resolved);

  // Queue one word and hold the write request. The request registers stay on the slice clock,
  // because their load follows ew_gnt, which arrives late from the bank arbiters.
  always_ff @(posedge clk) begin
    if (rst || begin_line) begin
      queue_valid <= 1'b0;
      ew_req <= 1'b0;
    end else begin
      queue_valid <= (queue_valid & ~pop) | word_valid;
      if (move) begin
        ew_req <= 1'b1;
        ew_wdata <= queue_data;
        ew_word <= queue_head ? HEAD_BASE + queue_position : queue_position;
        if (queue_head) begin
          ew_seg <= head_seg;
        end else if (segment_start) begin
          ew_seg <= latest_seg;
          write_seg <= latest_seg;
        end else begin
          ew_seg <= write_seg;
        end
      end else if (ew_gnt) begin
        ew_req <= 1'b0;
      end
    end
  end

  // gate the queued word at its arrival
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (~rst & ~begin_line & word_valid),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data <= word_data;
    queue_head <= word_head;
    queue_position <= word_position;
  end

  // allocate overflow segments and chain them
  assign granted = alloc_req & alloc_gnt & ~alloc_fail;

  always_ff @(posedge clk) begin
    if (rst || begin_line) begin
      alloc_wanted <= 1'b0;
      alloc_req <= 1'b0;
      has_overflow <= 1'b0;
      failed <= 1'b0;
      el_req <= 1'b0;
      final_sent <= 1'b0;
    end else begin
      if (el_req && el_gnt) begin
        el_req <= 1'b0;
      end
      if (alloc_req && alloc_gnt) begin
        alloc_req <= 1'b0;
        alloc_wanted <= 1'b0;
        if (alloc_fail) begin
          failed <= 1'b1;
        end else if (has_overflow) begin
          el_req <= 1'b1;
        end else begin
          has_overflow <= 1'b1;
        end
      end else if (!alloc_req && alloc_wanted && !el_req) begin
        alloc_req <= 1'b1;
      end
      if (allocate && !failed) begin
        alloc_wanted <= 1'b1;
      end
      if (closing && has_overflow && !final_sent) begin
        el_req <= 1'b1;
        final_sent <= 1'b1;
      end
    end
  end

  // gate the latest segment at each allocation
  clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (~rst & ~begin_line & granted),
    .test_enable (scan_en),
    .gclk        (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_seg <= alloc_seg;
  end

  // gate the first overflow segment at its allocation
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (~rst & ~begin_line & granted & ~has_overflow),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_seg <= alloc_seg;
  end

  // gate the link fields at a chained or final link
  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (~rst & ~begin_line & has_overflow & (granted | (closing & ~final_sent))),
    .test_enable (scan_en),
    .gclk        (link_clk)
  );

  always_ff @(posedge link_clk) begin
    el_seg <= latest_seg;
    if (closing && !final_sent) begin
      el_next <= SEG_NONE;
    end else begin
      el_next <= alloc_seg;
    end
  end

  // terminate the chain and report the row
  assign closing = finishing & ~alloc_wanted & ~alloc_req & (~el_req | el_gnt);

  always_ff @(posedge clk) begin
    if (rst || begin_line) begin
      finishing <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      if (finish) begin
        finishing <= 1'b1;
      end
      if (closing && (final_sent || !has_overflow) && !queue_valid && !word_valid && (!ew_req || ew_gnt)) begin
        finishing <= 1'b0;
        done_valid <= 1'b1;
      end
    end
  end

  // Gate the report while the row is finishing, so that ew_gnt stays off the enable. The report
  // is read only with done_valid and still loads in the cycle that sets it.
  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_overflow <= has_overflow ? first_seg : SEG_NONE;
    done_fail <= failed;
  end

  assign busy = queue_valid | ew_req | el_req | alloc_req | alloc_wanted | finishing;

endmodule
