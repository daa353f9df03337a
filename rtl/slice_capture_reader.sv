// Captured pixel reader

module slice_capture_reader
  import psr_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [9:0]  start_first,
  input  logic [COLUMN_BITS-1:0] start_count,
  input  logic        start_buffer,
  output logic        busy,

  output logic        cb_req,
  output logic [8:0]  cb_addr,
  output logic        cb_buf,
  input  logic        cb_gnt,
  input  logic        cb_rvalid,
  input  logic [31:0] cb_rdata,

  output logic        out_valid,
  output logic [5:0]  out_data,
  input  logic        out_ready
);

  logic [13:0] bit_first;
  logic [13:0] bit_end;
  logic [13:0] bit_last;

  logic        fetching;
  logic [8:0]  next_addr;
  logic [8:0]  last_addr;
  logic [2:0]  credits;
  logic [2:0]  read_flight;

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][31:0] slot_word;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_next;
  logic [2:0]  held;

  logic [4:0]  offset;
  logic [COLUMN_BITS-1:0] pixels_left;
  logic        pixel_valid;
  logic [17:0] pixel;
  logic [1:0]  colour;

  logic        issue;
  logic        pixel_free;
  logic        extract;
  logic [5:0]  offset_next;
  logic        advance;
  logic [49:0] span;
  logic [33:0] shift_16;
  logic [25:0] shift_8;
  logic [21:0] shift_4;
  logic [19:0] shift_2;
  logic [17:0] extracted;

  logic [DEPTH-1:0] slot_clk;
  logic        address_clk;
  logic        start_clk;
  logic        count_clk;
  logic        pixel_clk;

  // locate the first and last words of the columns
  assign bit_first = 14'(start_first) * 14'd18;
  assign bit_end = (14'(start_first) + 14'(start_count)) * 14'd18;
  assign bit_last = bit_end - 14'd1;

  // request words in order while buffer space is free
  assign issue = fetching & (next_addr <= last_addr) & (credits != 3'd0) & (~cb_req | cb_gnt);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      cb_req <= 1'b0;
      credits <= 3'd0;
      read_flight <= 3'd0;
    end else begin
      if (cb_req && cb_gnt) begin
        cb_req <= 1'b0;
      end
      if (start) begin
        fetching <= start_count != '0;
        cb_req <= start_count != '0;
        credits <= 3'(DEPTH - 1);
      end else begin
        if (issue) begin
          cb_req <= 1'b1;
        end
        if (next_addr > last_addr && (!cb_req || cb_gnt)) begin
          fetching <= 1'b0;
        end
        credits <= credits - 3'(issue) + 3'(advance);
      end
      read_flight <= read_flight + 3'(cb_req & cb_gnt) - 3'(cb_rvalid);
    end
  end

  // gate the word addresses at a start or an issue
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (~rst & (start | issue)),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      cb_addr <= bit_first[13:5];
      next_addr <= bit_first[13:5] + 9'd1;
    end else begin
      cb_addr <= next_addr;
      next_addr <= next_addr + 9'd1;
    end
  end

  // gate the last address and buffer at a start
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (~rst & start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    last_addr <= bit_last[13:5];
    cb_buf <= start_buffer;
  end

  // gate each slot word at its return
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (cb_rvalid & (tail == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot_word[i] <= cb_rdata;
    end
  end

  // move the tail and head
  always_ff @(posedge clk) begin
    if (rst || start) begin
      head <= '0;
      tail <= '0;
      held <= 3'd0;
    end else begin
      if (cb_rvalid) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (advance) begin
        head <= head_next;
      end
      held <= held + 3'(cb_rvalid) - 3'(advance);
    end
  end

  // unpack one 18-bit pixel at the bit offset
  assign head_next = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  always_comb begin
    span = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == POINTER_BITS'(i)) begin
        span[31:0] = slot_word[i];
      end
      if (head_next == POINTER_BITS'(i)) begin
        span[49:32] = slot_word[i][17:0];
      end
    end
  end
  assign shift_16 = offset[4] ? span[49:16] : span[33:0];
  assign shift_8 = offset[3] ? shift_16[33:8] : shift_16[25:0];
  assign shift_4 = offset[2] ? shift_8[25:4] : shift_8[21:0];
  assign shift_2 = offset[1] ? shift_4[21:2] : shift_4[19:0];
  assign extracted = offset[0] ? shift_2[18:1] : shift_2[17:0];

  assign pixel_free = ~pixel_valid | (out_ready & (colour == 2'd2));
  assign extract = (pixels_left != '0) & pixel_free & (held != 3'd0) & ((offset <= 5'd14) | (held > 3'd1));
  assign offset_next = {1'b0, offset} + 6'd18;
  assign advance = extract & offset_next[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else if (start) begin
      offset <= bit_first[4:0];
      pixel_valid <= 1'b0;
      colour <= 2'd0;
    end else begin
      if (extract) begin
        offset <= offset_next[4:0];
      end
      if (pixel_valid && out_ready) begin
        colour <= (colour == 2'd2) ? 2'd0 : colour + 2'd1;
      end
      if (extract) begin
        pixel_valid <= 1'b1;
      end else if (pixel_valid && out_ready && colour == 2'd2) begin
        pixel_valid <= 1'b0;
      end
    end
  end

  // gate the pixel count at a start or an extract
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | start | extract),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      pixels_left <= '0;
    end else if (start) begin
      pixels_left <= start_count;
    end else begin
      pixels_left <= pixels_left - 1'b1;
    end
  end

  // gate the pixel at an extract
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (~rst & ~start & extract),
    .test_enable (scan_en),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= extracted;
  end

  // send red, green and blue in turn
  always_comb begin
    case (colour)
      2'd0: out_data = pixel[17:12];
      2'd1: out_data = pixel[11:6];
      default: out_data = pixel[5:0];
    endcase
  end
  assign out_valid = pixel_valid;

  assign busy = fetching | cb_req | (read_flight != 3'd0) | (pixels_left != '0) | pixel_valid;

endmodule
