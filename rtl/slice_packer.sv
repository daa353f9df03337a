// Code packer, 64-bit words

module slice_packer
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        begin_line,

  input  logic        chunk_valid,
  input  logic [23:0] chunk_data,
  input  logic [4:0]  chunk_length,
  input  logic        chunk_last,
  output logic        chunk_take,

  input  logic        space,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_head,
  output logic [2:0]  word_position,
  output logic        allocate,
  output logic        finish
);

  logic [63:0] collect;
  logic [5:0]  fill;
  logic        in_head;
  logic [2:0]  position;
  logic        flush;
  logic        closed;

  logic [87:0] placed;
  logic [6:0]  total;
  logic        complete;
  logic [63:0] merged;
  logic        current_first;
  logic        following_first;

  // place the chunk behind the bits already collected
  assign placed = {chunk_data, 64'd0} >> fill;
  assign total = {1'b0, fill} + {2'd0, chunk_length};
  assign complete = total[6];
  assign merged = collect | placed[87:24];

  assign chunk_take = chunk_valid & space & ~flush & ~closed;

  // push a finished word, or the partial last word
  assign word_valid = (chunk_take & complete) | (flush & space);
  assign word_data = flush ? collect : merged;
  assign word_head = in_head;
  assign word_position = position;

  // ask for a segment when bits first enter its first word
  assign current_first = ~in_head & (position == 3'd0);
  assign following_first = in_head ? (position == 3'(HEAD_WORDS - 1)) : (position == 3'd7);
  assign allocate = chunk_take & (((fill == 6'd0) & (chunk_length != 5'd0) & current_first) | (complete & (total[5:0] != 6'd0) & following_first));

  assign finish = (flush & space) | (chunk_take & chunk_last & (total[5:0] == 6'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      closed <= 1'b1;
    end else if (begin_line) begin
      collect <= 64'd0;
      fill <= 6'd0;
      in_head <= 1'b1;
      position <= 3'd0;
      flush <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (chunk_take) begin
        fill <= total[5:0];
        if (complete) begin
          collect <= {placed[23:0], 40'd0};
        end else begin
          collect <= merged;
        end
        if (chunk_last) begin
          closed <= 1'b1;
          flush <= total[5:0] != 6'd0;
        end
      end
      if (flush && space) begin
        flush <= 1'b0;
      end
      if (word_valid) begin
        if (in_head && position == 3'(HEAD_WORDS - 1)) begin
          in_head <= 1'b0;
          position <= 3'd0;
        end else begin
          position <= position + 3'd1;
        end
      end
    end
  end

endmodule
