// Vertical slice: merge, encode and scanout decode

module slice
  import psr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        merge_start_valid,
  output logic        merge_start_ready,
  input  logic        merge_old_valid,
  input  logic [10:0] merge_old_head,
  input  logic [10:0] merge_old_ovf,
  input  logic [10:0] merge_new_head,
  input  logic [9:0]  merge_x0,
  input  logic [9:0]  merge_x1,
  input  logic        merge_buf,

  output logic        merge_done_valid,
  output logic [10:0] merge_done_ovf,
  output logic        merge_done_fail,

  input  logic        so_start_valid,
  output logic        so_start_ready,
  input  logic        so_old_valid,
  input  logic [10:0] so_head,
  input  logic [10:0] so_ovf,
  input  logic        so_cancel,

  output logic        so_comp_valid,
  output logic [5:0]  so_comp_data,
  input  logic        so_comp_ready,

  output logic        mr_req,
  output logic [10:0] mr_seg,
  output logic [2:0]  mr_word,
  input  logic        mr_gnt,
  input  logic        mr_rvalid,
  input  logic [63:0] mr_rdata,

  output logic        ew_req,
  output logic [10:0] ew_seg,
  output logic [2:0]  ew_word,
  output logic [63:0] ew_wdata,
  input  logic        ew_gnt,

  output logic        sr_req,
  output logic [10:0] sr_seg,
  output logic [2:0]  sr_word,
  input  logic        sr_gnt,
  input  logic        sr_rvalid,
  input  logic [63:0] sr_rdata,

  output logic        ml_req,
  output logic [10:0] ml_seg,
  input  logic        ml_gnt,
  input  logic        ml_rvalid,
  input  logic [10:0] ml_rdata,

  output logic        sl_req,
  output logic [10:0] sl_seg,
  input  logic        sl_gnt,
  input  logic        sl_rvalid,
  input  logic [10:0] sl_rdata,

  output logic        el_req,
  output logic [10:0] el_seg,
  output logic [10:0] el_next,
  input  logic        el_gnt,

  output logic        alloc_req,
  input  logic        alloc_gnt,
  input  logic [10:0] alloc_seg,
  input  logic        alloc_fail,

  output logic        cb_req,
  output logic [8:0]  cb_addr,
  output logic        cb_buf,
  input  logic        cb_gnt,
  input  logic        cb_rvalid,
  input  logic [31:0] cb_rdata
);

  localparam logic [9:0] FIRST_COLUMN = 10'(SLICE_COLUMNS * INDEX);
  localparam logic [9:0] END_COLUMN = 10'(SLICE_COLUMNS * (INDEX + 1));
  localparam logic [COLUMN_BITS-1:0] WIDTH = COLUMN_BITS'(SLICE_COLUMNS);

  logic        gclk;
  logic        enable;

  logic [COLUMN_BITS-1:0] limit;
  logic [COLUMN_BITS-1:0] count;
  logic        pending;
  logic [10:0] pending_head;
  logic        pending_head_clk;

  logic [9:0]  x0_clamped;
  logic [9:0]  x1_clamped;
  logic [COLUMN_BITS-1:0] x0_relative;
  logic [COLUMN_BITS-1:0] x1_relative;
  logic        merge_accept;

  logic        front_busy;
  logic        sequence_busy;
  logic        merge_decoder_busy;
  logic        merge_decoder_ready;
  logic        capture_busy;
  logic        encoder_busy;
  logic        line_take;
  logic        scanout_busy;
  logic        scanout_ready;

  logic        dec_valid;
  logic [5:0]  dec_data;
  logic        dec_ready;
  logic        dec_run;
  logic        dec_skip;
  logic        cap_valid;
  logic [5:0]  cap_data;
  logic        cap_ready;
  logic        enc_valid;
  logic [5:0]  enc_data;
  logic        enc_ready;

  // run the clock only while a start waits or work is in progress
  assign enable = rst | merge_start_valid | so_start_valid | pending | front_busy | encoder_busy | scanout_busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // clip the rectangle to the slice
  always_comb begin
    if (merge_x0 < FIRST_COLUMN) begin
      x0_clamped = FIRST_COLUMN;
    end else if (merge_x0 > END_COLUMN) begin
      x0_clamped = END_COLUMN;
    end else begin
      x0_clamped = merge_x0;
    end
    if (merge_x1 < FIRST_COLUMN) begin
      x1_clamped = FIRST_COLUMN;
    end else if (merge_x1 > END_COLUMN) begin
      x1_clamped = END_COLUMN;
    end else begin
      x1_clamped = merge_x1;
    end
  end
  assign x0_relative = COLUMN_BITS'(x0_clamped - FIRST_COLUMN);
  assign x1_relative = COLUMN_BITS'(x1_clamped - FIRST_COLUMN);

  // accept a line once the front end is free
  assign front_busy = sequence_busy | merge_decoder_busy | capture_busy;
  assign merge_start_ready = ~rst & ~front_busy & ~pending;
  assign merge_accept = merge_start_valid & merge_start_ready;
  assign limit = (x1_relative == WIDTH) ? x0_relative : WIDTH;
  assign count = (x1_relative > x0_relative) ? x1_relative - x0_relative : '0;

  // hand the new head to the encoder, which may still finish the last line
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (merge_accept) begin
      pending <= 1'b1;
    end else if (line_take) begin
      pending <= 1'b0;
    end
  end

  // load the new head at its accept
  clock_gate u_pending_head_gate (
    .clk         (gclk),
    .enable      (merge_accept),
    .test_enable (scan_en),
    .gclk        (pending_head_clk)
  );

  always_ff @(posedge pending_head_clk) begin
    pending_head <= merge_new_head;
  end

  // decode the old row
  slice_decoder #(
    .INDEX (INDEX),
    .DEPTH (3)
  ) u_merge_decoder (
    .clk            (gclk),
    .scan_en        (scan_en),
    .rst            (rst),
    .start_valid    (merge_accept),
    .start_ready    (merge_decoder_ready),
    .start_stored   (merge_old_valid),
    .start_head     (merge_old_head),
    .start_overflow (merge_old_ovf),
    .start_limit    (limit),
    .cancel         (1'b0),
    .busy           (merge_decoder_busy),
    .rd_req         (mr_req),
    .rd_seg         (mr_seg),
    .rd_word        (mr_word),
    .rd_gnt         (mr_gnt),
    .rd_rvalid      (mr_rvalid),
    .rd_rdata       (mr_rdata),
    .lk_req         (ml_req),
    .lk_seg         (ml_seg),
    .lk_gnt         (ml_gnt),
    .lk_rvalid      (ml_rvalid),
    .lk_rdata       (ml_rdata),
    .out_valid      (dec_valid),
    .out_data       (dec_data),
    .out_ready      (dec_ready),
    .out_run        (dec_run),
    .out_skip       (dec_skip)
  );

  // read the captured columns
  slice_capture_reader #(
    .DEPTH (3)
  ) u_capture (
    .clk          (gclk),
    .scan_en      (scan_en),
    .rst          (rst),
    .start        (merge_accept),
    .start_first  (x0_clamped),
    .start_count  (count),
    .start_buffer (merge_buf),
    .busy         (capture_busy),
    .cb_req       (cb_req),
    .cb_addr      (cb_addr),
    .cb_buf       (cb_buf),
    .cb_gnt       (cb_gnt),
    .cb_rvalid    (cb_rvalid),
    .cb_rdata     (cb_rdata),
    .out_valid    (cap_valid),
    .out_data     (cap_data),
    .out_ready    (cap_ready)
  );

  // substitute the rectangle's columns
  slice_merge u_merge (
    .clk         (gclk),
    .scan_en     (scan_en),
    .rst         (rst),
    .start       (merge_accept),
    .start_x0    (x0_relative),
    .start_x1    (x1_relative),
    .start_limit (limit),
    .busy        (sequence_busy),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .dec_run     (dec_run),
    .dec_skip    (dec_skip),
    .cap_valid   (cap_valid),
    .cap_data    (cap_data),
    .cap_ready   (cap_ready),
    .enc_valid   (enc_valid),
    .enc_data    (enc_data),
    .enc_ready   (enc_ready)
  );

  // encode the new row
  slice_encoder #(
    .INDEX (INDEX)
  ) u_encoder (
    .clk           (gclk),
    .scan_en       (scan_en),
    .rst           (rst),
    .line_valid    (pending),
    .line_head     (pending_head),
    .line_take     (line_take),
    .busy          (encoder_busy),
    .in_valid      (enc_valid),
    .in_data       (enc_data),
    .in_ready      (enc_ready),
    .ew_req        (ew_req),
    .ew_seg        (ew_seg),
    .ew_word       (ew_word),
    .ew_wdata      (ew_wdata),
    .ew_gnt        (ew_gnt),
    .el_req        (el_req),
    .el_seg        (el_seg),
    .el_next       (el_next),
    .el_gnt        (el_gnt),
    .alloc_req     (alloc_req),
    .alloc_gnt     (alloc_gnt),
    .alloc_seg     (alloc_seg),
    .alloc_fail    (alloc_fail),
    .done_valid    (merge_done_valid),
    .done_overflow (merge_done_ovf),
    .done_fail     (merge_done_fail)
  );

  // decode the displayed row
  assign so_start_ready = scanout_ready & ~rst;

  slice_decoder #(
    .INDEX (INDEX),
    .DEPTH (2)
  ) u_scanout_decoder (
    .clk            (gclk),
    .scan_en        (scan_en),
    .rst            (rst),
    .start_valid    (so_start_valid & ~rst),
    .start_ready    (scanout_ready),
    .start_stored   (so_old_valid),
    .start_head     (so_head),
    .start_overflow (so_ovf),
    .start_limit    (WIDTH),
    .cancel         (so_cancel),
    .busy           (scanout_busy),
    .rd_req         (sr_req),
    .rd_seg         (sr_seg),
    .rd_word        (sr_word),
    .rd_gnt         (sr_gnt),
    .rd_rvalid      (sr_rvalid),
    .rd_rdata       (sr_rdata),
    .lk_req         (sl_req),
    .lk_seg         (sl_seg),
    .lk_gnt         (sl_gnt),
    .lk_rvalid      (sl_rvalid),
    .lk_rdata       (sl_rdata),
    .out_valid      (so_comp_valid),
    .out_data       (so_comp_data),
    .out_ready      (so_comp_ready),
    .out_run        (),
    .out_skip       (1'b0)
  );

endmodule
