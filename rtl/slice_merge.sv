// Column substitution

module slice_merge
  import psr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       start,
  input  logic [COLUMN_BITS-1:0] start_x0,
  input  logic [COLUMN_BITS-1:0] start_x1,
  input  logic [COLUMN_BITS-1:0] start_limit,
  output logic       busy,

  input  logic       dec_valid,
  input  logic [5:0] dec_data,
  output logic       dec_ready,
  input  logic       dec_run,
  output logic       dec_skip,

  input  logic       cap_valid,
  input  logic [5:0] cap_data,
  output logic       cap_ready,

  output logic       enc_valid,
  output logic [5:0] enc_data,
  input  logic       enc_ready
);

  logic       active;
  logic [COLUMN_BITS-1:0] x0;
  logic [COLUMN_BITS-1:0] x1;
  logic [COLUMN_BITS-1:0] limit;
  logic [COLUMN_BITS-1:0] enc_column;
  logic [1:0] enc_colour;
  logic [COLUMN_BITS-1:0] dec_column;
  logic [1:0] dec_colour;

  logic       enc_inside;
  logic       dec_inside;
  logic       dec_open;
  logic       enc_move;
  logic       dec_move;

  logic       start_clk;
  logic       encode_clk;
  logic       decode_clk;

  // classify the columns at both heads
  assign enc_inside = (enc_column >= x0) & (enc_column < x1);
  assign dec_inside = (dec_column >= x0) & (dec_column < x1);
  assign dec_open = dec_column < limit;

  // take captured pixels inside the rectangle and decoded ones elsewhere
  assign enc_valid = active & (enc_inside ? cap_valid : dec_valid & ~dec_inside);
  assign enc_data = enc_inside ? cap_data : dec_data;
  assign cap_ready = active & enc_inside & enc_ready;
  assign dec_ready = active & dec_open & (dec_inside | (~enc_inside & enc_ready));
  assign enc_move = enc_valid & enc_ready;

  // skip discarded run pixels a pixel at a time
  assign dec_skip = active & dec_open & dec_inside & (dec_colour == 2'd0);
  assign dec_move = dec_valid & dec_ready & ~(dec_skip & dec_run);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      enc_colour <= 2'd0;
      dec_colour <= 2'd0;
    end else begin
      if (enc_move) begin
        if (enc_colour == 2'd2) begin
          enc_colour <= 2'd0;
          if (enc_column == COLUMN_BITS'(SLICE_COLUMNS - 1)) begin
            active <= 1'b0;
          end
        end else begin
          enc_colour <= enc_colour + 2'd1;
        end
      end
      if (dec_move) begin
        if (dec_colour == 2'd2) begin
          dec_colour <= 2'd0;
        end else begin
          dec_colour <= dec_colour + 2'd1;
        end
      end
    end
  end

  // gate the rectangle at a start
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (~rst & start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    x0 <= start_x0;
    x1 <= start_x1;
    limit <= start_limit;
  end

  // gate the encoder column at a start or a whole pixel
  clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (~rst & (start | (enc_move & (enc_colour == 2'd2)))),
    .test_enable (scan_en),
    .gclk        (encode_clk)
  );

  always_ff @(posedge encode_clk) begin
    if (start) begin
      enc_column <= '0;
    end else begin
      enc_column <= enc_column + 1'b1;
    end
  end

  // gate the decoder column at a start, a skipped run pixel or a whole pixel
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (~rst & (start | (dec_skip & dec_run) | (dec_move & (dec_colour == 2'd2)))),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (start) begin
      dec_column <= '0;
    end else begin
      dec_column <= dec_column + 1'b1;
    end
  end

  assign busy = active;

endmodule
