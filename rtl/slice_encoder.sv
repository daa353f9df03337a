// Slice row encoder

module slice_encoder
  import psr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        line_valid,
  input  logic [10:0] line_head,
  output logic        line_take,
  output logic        busy,

  input  logic        in_valid,
  input  logic [5:0]  in_data,
  output logic        in_ready,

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

  logic        line_active;
  logic [10:0] head_seg;
  logic        begin_line;
  logic        writer_busy;

  logic [1:0]  gather_colour;
  logic [COLUMN_BITS-1:0] gather_pixels;
  logic [5:0]  gather_red;
  logic [5:0]  gather_green;
  logic        in_fire;

  logic        pixel_valid;
  logic [5:0]  pixel [3];
  logic        pixel_equal;
  logic        pixel_last;
  logic [1:0]  slot;
  logic [2:0][5:0]  previous;
  logic [2:0][7:0]  accumulator;
  logic [7:0]  run_count;
  logic        pixel_free;
  logic        slot_go;
  logic [17:0] arriving;
  logic [17:0] left;

  logic        chunk_valid;
  logic [23:0] chunk_data;
  logic [4:0]  chunk_length;
  logic        chunk_last;
  logic        chunk_take;
  logic        chunk_free;

  logic [5:0]  difference;
  logic [5:0]  mapped;
  logic [7:0]  current_a;
  logic [2:0]  k;
  logic [5:0]  quotient;
  logic        rice;
  logic [1:0]  q;
  logic [3:0]  remainder;
  logic [7:0]  rice_code;
  logic [12:0] code;
  logic [4:0]  code_length;
  logic        run_emit;
  logic [7:0]  run_minus_one;
  logic [7:0]  run_count_next;
  logic [23:0] slot_data;
  logic [4:0]  slot_length;

  logic        space;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_head;
  logic [2:0]  word_position;
  logic        allocate;
  logic        finish;

  logic [7:0]  accumulator_next;
  logic        head_clk;
  logic        gather_clk;
  logic        pixel_clk;
  logic        red_clk;
  logic        green_clk;
  logic        blue_clk;

  // start a line in the cycle that reports the previous one
  assign begin_line = line_valid & (~line_active | done_valid) & ~writer_busy;
  assign line_take = begin_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_active <= 1'b0;
    end else if (begin_line) begin
      line_active <= 1'b1;
    end else if (done_valid) begin
      line_active <= 1'b0;
    end
  end

  // gate the head segment at a line start
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~rst & begin_line),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_seg <= line_head;
  end

  // gather red, green and blue into one pixel
  assign pixel_free = ~pixel_valid | ((slot == 2'd2) & slot_go);
  assign in_ready = line_active & (gather_pixels != COLUMN_BITS'(SLICE_COLUMNS)) & ((gather_colour != 2'd2) | pixel_free);
  assign in_fire = in_valid & in_ready;
  assign arriving = {gather_red, gather_green, in_data};
  assign left = pixel_valid ? {pixel[0], pixel[1], pixel[2]} : {previous[0], previous[1], previous[2]};

  always_ff @(posedge clk) begin
    if (begin_line) begin
      gather_colour <= 2'd0;
    end else if (in_fire) begin
      if (gather_colour == 2'd0) begin
        gather_red <= in_data;
      end
      if (gather_colour == 2'd1) begin
        gather_green <= in_data;
      end
      if (gather_colour == 2'd2) begin
        gather_colour <= 2'd0;
      end else begin
        gather_colour <= gather_colour + 2'd1;
      end
    end
  end

  // gate the pixel count at a line start or a whole pixel
  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (begin_line | (in_fire & (gather_colour == 2'd2))),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (begin_line) begin
      gather_pixels <= '0;
    end else begin
      gather_pixels <= gather_pixels + 1'b1;
    end
  end

  // map the residual of the component in this slot
  always_comb begin
    case (slot)
      2'd1: begin
        difference = pixel[1] - previous[1];
        current_a = accumulator[1];
      end
      2'd2: begin
        difference = pixel[2] - previous[2];
        current_a = accumulator[2];
      end
      default: begin
        difference = pixel[0] - previous[0];
        current_a = accumulator[0];
      end
    endcase
  end
  assign mapped = difference[5] ? {~difference[4:0], 1'b1} : {difference[4:0], 1'b0};

  always_comb begin
    if (current_a < 8'd8) begin
      k = 3'd0;
    end else if (current_a < 8'd16) begin
      k = 3'd1;
    end else if (current_a < 8'd32) begin
      k = 3'd2;
    end else if (current_a < 8'd64) begin
      k = 3'd3;
    end else begin
      k = 3'd4;
    end
  end

  // form the Rice code or the escape
  assign quotient = mapped >> k;
  assign rice = quotient < 6'd4;
  assign q = quotient[1:0];
  assign remainder = 4'(mapped[3:0] << (3'd4 - k));
  assign rice_code = ~(8'hFF >> q) | ({1'b0, remainder, 3'd0} >> q);

  always_comb begin
    if (rice) begin
      code = {rice_code, 5'd0};
      code_length = 5'(q) + 5'd1 + 5'(k);
    end else if (slot == 2'd0) begin
      code = {5'b11111, mapped, 2'd0};
      code_length = 5'd11;
    end else begin
      code = {4'b1111, mapped, 3'd0};
      code_length = 5'd10;
    end
  end

  // close a run before a differing pixel, at 256 pixels and at the row end
  always_comb begin
    if (pixel_equal) begin
      run_emit = (run_count == 8'd255) | pixel_last;
      run_minus_one = run_count;
      run_count_next = run_emit ? 8'd0 : run_count + 8'd1;
    end else begin
      run_emit = run_count != 8'd0;
      run_minus_one = run_count - 8'd1;
      run_count_next = 8'd0;
    end
  end

  always_comb begin
    if (slot == 2'd0 && run_emit && !pixel_equal) begin
      slot_data = {5'b11110, run_minus_one, code[12:2]};
      slot_length = 5'd13 + code_length;
    end else if (slot == 2'd0 && run_emit) begin
      slot_data = {5'b11110, run_minus_one, 11'd0};
      slot_length = 5'd13;
    end else if (!pixel_equal) begin
      slot_data = {code, 11'd0};
      slot_length = code_length;
    end else begin
      slot_data = 24'd0;
      slot_length = 5'd0;
    end
  end

  // code one component a cycle
  assign chunk_free = ~chunk_valid | chunk_take;
  assign slot_go = pixel_valid & chunk_free;

  assign accumulator_next = current_a - {2'd0, current_a[7:2]} + (pixel_equal ? 8'd0 : {2'd0, mapped});

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      chunk_valid <= 1'b0;
    end else if (begin_line) begin
      pixel_valid <= 1'b0;
      chunk_valid <= 1'b0;
      slot <= 2'd0;
    end else begin
      if (chunk_take) begin
        chunk_valid <= 1'b0;
      end
      if (slot_go) begin
        chunk_valid <= 1'b1;
        if (slot == 2'd2) begin
          slot <= 2'd0;
          pixel_valid <= 1'b0;
        end else begin
          slot <= slot + 2'd1;
        end
      end
      if (in_fire && gather_colour == 2'd2) begin
        pixel_valid <= 1'b1;
      end
    end
  end

  // load the chunk at each coded slot; it loads in most cycles of a line, so it keeps
  // its enable on the slice clock
  always_ff @(posedge clk) begin
    if (!rst && !begin_line && slot_go) begin
      chunk_data <= slot_data;
      chunk_length <= slot_length;
      chunk_last <= pixel_last & (slot == 2'd2);
    end
  end

  // gate the red state at a line start or a red slot
  clock_gate u_red_gate (
    .clk         (clk),
    .enable      (~rst & (begin_line | (slot_go & (slot == 2'd0)))),
    .test_enable (scan_en),
    .gclk        (red_clk)
  );

  always_ff @(posedge red_clk) begin
    if (begin_line) begin
      accumulator[0] <= 8'd0;
      run_count <= 8'd0;
    end else begin
      accumulator[0] <= accumulator_next;
      run_count <= run_count_next;
    end
  end

  // gate the green state at a line start or a green slot
  clock_gate u_green_gate (
    .clk         (clk),
    .enable      (~rst & (begin_line | (slot_go & (slot == 2'd1)))),
    .test_enable (scan_en),
    .gclk        (green_clk)
  );

  always_ff @(posedge green_clk) begin
    if (begin_line) begin
      accumulator[1] <= 8'd0;
    end else begin
      accumulator[1] <= accumulator_next;
    end
  end

  // gate the blue state and the left pixel at a line start or a blue slot
  clock_gate u_blue_gate (
    .clk         (clk),
    .enable      (~rst & (begin_line | (slot_go & (slot == 2'd2)))),
    .test_enable (scan_en),
    .gclk        (blue_clk)
  );

  always_ff @(posedge blue_clk) begin
    if (begin_line) begin
      accumulator[2] <= 8'd0;
      for (int c = 0; c < 3; c++) begin
        previous[c] <= 6'd0;
      end
    end else begin
      accumulator[2] <= accumulator_next;
      for (int c = 0; c < 3; c++) begin
        previous[c] <= pixel[c];
      end
    end
  end

  // gate the gathered pixel as it completes
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (~rst & ~begin_line & in_fire & (gather_colour == 2'd2)),
    .test_enable (scan_en),
    .gclk        (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel[0] <= gather_red;
    pixel[1] <= gather_green;
    pixel[2] <= in_data;
    pixel_equal <= arriving == left;
    pixel_last <= gather_pixels == COLUMN_BITS'(SLICE_COLUMNS - 1);
  end

  slice_packer u_pack (
    .clk           (clk),
    .rst           (rst),
    .begin_line    (begin_line),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_last    (chunk_last),
    .chunk_take    (chunk_take),
    .space         (space),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_head     (word_head),
    .word_position (word_position),
    .allocate      (allocate),
    .finish        (finish)
  );

  slice_writer #(
    .INDEX (INDEX)
  ) u_write (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst),
    .begin_line    (begin_line),
    .head_seg      (head_seg),
    .busy          (writer_busy),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_head     (word_head),
    .word_position (word_position),
    .allocate      (allocate),
    .finish        (finish),
    .space         (space),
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
    .done_valid    (done_valid),
    .done_overflow (done_overflow),
    .done_fail     (done_fail)
  );

  assign busy = line_active | writer_busy;

endmodule
