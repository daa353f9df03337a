// Slice row decoder

module slice_decoder
  import psr_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic        start_stored,
  input  logic [10:0] start_head,
  input  logic [10:0] start_overflow,
  input  logic [COLUMN_BITS-1:0] start_limit,
  input  logic        cancel,
  output logic        busy,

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
  input  logic [10:0] lk_rdata,

  output logic        out_valid,
  output logic [5:0]  out_data,
  input  logic        out_ready,
  output logic        out_run,
  input  logic        out_skip
);

  logic        start;
  logic        start_read;
  logic        start_blank;
  logic        fetch_busy;
  logic        parse_busy;
  logic        expand_busy;

  logic [63:0] current_word;
  logic [63:0] next_word;
  logic        current_valid;
  logic        next_valid;
  logic        advance;
  logic        need_now;
  logic        need_next;
  logic        stop;

  logic        token_valid;
  logic        token_run;
  logic [1:0]  token_colour;
  logic [COLUMN_BITS-1:0] token_value;
  logic        token_take;

  // accept a row once the previous one has drained
  assign busy = fetch_busy | parse_busy | expand_busy;
  assign start_ready = ~busy;
  assign start = start_valid & start_ready;
  assign start_read = start_stored & (start_limit != '0);
  assign start_blank = ~start_stored & (start_limit != '0);

  slice_fetch #(
    .INDEX (INDEX),
    .DEPTH (DEPTH)
  ) u_fetch (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .start          (start & start_read),
    .start_head     (start_head),
    .start_overflow (start_overflow),
    .stop           (stop | cancel),
    .busy           (fetch_busy),
    .advance        (advance),
    .need_now       (need_now),
    .need_next      (need_next),
    .current_word   (current_word),
    .next_word      (next_word),
    .current_valid  (current_valid),
    .next_valid     (next_valid),
    .rd_req         (rd_req),
    .rd_seg         (rd_seg),
    .rd_word        (rd_word),
    .rd_gnt         (rd_gnt),
    .rd_rvalid      (rd_rvalid),
    .rd_rdata       (rd_rdata),
    .lk_req         (lk_req),
    .lk_seg         (lk_seg),
    .lk_gnt         (lk_gnt),
    .lk_rvalid      (lk_rvalid),
    .lk_rdata       (lk_rdata)
  );

  slice_bitparse u_parse (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .start         (start),
    .start_read    (start_read),
    .start_blank   (start_blank),
    .start_limit   (start_limit),
    .cancel        (cancel),
    .busy          (parse_busy),
    .current_word  (current_word),
    .next_word     (next_word),
    .current_valid (current_valid),
    .next_valid    (next_valid),
    .advance       (advance),
    .need_now      (need_now),
    .need_next     (need_next),
    .stop          (stop),
    .token_valid   (token_valid),
    .token_run     (token_run),
    .token_colour  (token_colour),
    .token_value   (token_value),
    .token_take    (token_take)
  );

  slice_expander u_expand (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .start        (start),
    .cancel       (cancel),
    .busy         (expand_busy),
    .token_valid  (token_valid),
    .token_run    (token_run),
    .token_colour (token_colour),
    .token_value  (token_value),
    .token_take   (token_take),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .out_run      (out_run),
    .out_skip     (out_skip)
  );

endmodule
