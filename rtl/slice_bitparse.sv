// Code parser, one code per cycle

module slice_bitparse
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_read,
  input  logic        start_blank,
  input  logic [COLUMN_BITS-1:0] start_limit,
  input  logic        cancel,
  output logic        busy,

  input  logic [63:0] current_word,
  input  logic [63:0] next_word,
  input  logic        current_valid,
  input  logic        next_valid,
  output logic        advance,
  output logic        need_now,
  output logic        need_next,
  output logic        stop,

  output logic        token_valid,
  output logic        token_run,
  output logic [1:0]  token_colour,
  output logic [COLUMN_BITS-1:0] token_value,
  input  logic        token_take
);

  localparam logic [1:0] RED = 2'd0;
  localparam logic [1:0] GREEN = 2'd1;
  localparam logic [1:0] BLUE = 2'd2;
  localparam int DECAY_LIMIT = 17;

  logic        active;
  logic [5:0]  pointer;
  logic [1:0]  position;
  logic [COLUMN_BITS-1:0] remaining;
  logic [2:0][7:0]  accumulator;
  logic [2:0]  parameter_k [3];
  logic        hold;
  logic [4:0]  decay_count;
  logic        token_fresh;
  logic [2:0]  accumulator_clk;
  logic [2:0]  accumulator_load;

  logic [2:0]  k;
  logic        red;
  logic [75:0] span;
  logic [43:0] shift_32;
  logic [27:0] shift_16;
  logic [19:0] shift_8;
  logic [15:0] shift_4;
  logic [13:0] shift_2;
  logic [12:0] window;

  logic [6:0]  end_rice [4];
  logic [6:0]  end_run;
  logic [6:0]  end_escape;
  logic [6:0]  code_end;
  logic [6:0]  kind;
  logic [6:0]  candidate_carry;
  logic [6:0]  candidate_over;
  logic        carry;
  logic [3:0]  rice_q;
  logic [1:0]  q;
  logic        ones;
  logic        is_run;
  logic        is_escape;
  logic        fits;
  logic        straddles;
  logic        exact;
  logic        parse_ok;
  logic        token_free;
  logic        fire;

  logic [3:0]  rest;
  logic [3:0]  remainder;
  logic [5:0]  rice_m;
  logic [5:0]  value_m;
  logic [7:0]  run_minus_one;
  logic        run_clipped;
  logic [COLUMN_BITS-1:0] run_length;
  logic [COLUMN_BITS-1:0] remaining_next;
  logic        last_code;

  // select the parameter of the component at the pointer
  assign red = position == RED;
  always_comb begin
    case (position)
      GREEN: k = parameter_k[1];
      BLUE: k = parameter_k[2];
      default: k = parameter_k[0];
    endcase
  end

  // funnel shift the 13-bit window out of the current and next words
  assign span = {current_word, next_word[63:52] & {12{next_valid}}};
  assign shift_32 = pointer[5] ? span[43:0] : span[75:32];
  assign shift_16 = pointer[4] ? shift_32[27:0] : shift_32[43:16];
  assign shift_8 = pointer[3] ? shift_16[19:0] : shift_16[27:8];
  assign shift_4 = pointer[2] ? shift_8[15:0] : shift_8[19:4];
  assign shift_2 = pointer[1] ? shift_4[13:0] : shift_4[15:2];
  assign window = pointer[0] ? shift_2[12:0] : shift_2[13:1];

  // form every possible end of the code while the window settles
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      end_rice[i] = {1'b0, pointer} + 7'(k) + 7'(i + 1);
    end
  end
  assign end_run = {1'b0, pointer} + 7'd13;
  assign end_escape = {1'b0, pointer} + (red ? 7'd11 : 7'd10);

  // detect the prefix
  assign rice_q[0] = ~window[12];
  assign rice_q[1] = window[12] & ~window[11];
  assign rice_q[2] = window[12] & window[11] & ~window[10];
  assign rice_q[3] = window[12] & window[11] & window[10] & ~window[9];
  assign ones = window[12] & window[11] & window[10] & window[9];
  assign is_run = ones & red & ~window[8];
  assign is_escape = ones & (~red | window[8]);
  assign q = {rice_q[2] | rice_q[3], rice_q[1] | rice_q[3]};

  // check every candidate against the word end before the kind is known
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_carry[i] = end_rice[i][6];
      candidate_over[i] = end_rice[i][6] & (end_rice[i][5:0] != 6'd0);
    end
    candidate_carry[4] = end_run[6];
    candidate_over[4] = end_run[6] & (end_run[5:0] != 6'd0);
    candidate_carry[5] = end_escape[6];
    candidate_over[5] = end_escape[6] & (end_escape[5:0] != 6'd0);
    candidate_carry[6] = 1'b0;
    candidate_over[6] = 1'b0;
  end

  // pick the code end and check that its bits are present
  assign kind = {1'b0, is_escape, is_run, rice_q};
  always_comb begin
    code_end = 7'd0;
    for (int i = 0; i < 4; i++) begin
      code_end = code_end | (end_rice[i] & {7{kind[i]}});
    end
    code_end = code_end | (end_run & {7{kind[4]}}) | (end_escape & {7{kind[5]}});
  end
  assign carry = |(kind & candidate_carry);
  assign straddles = |(kind & candidate_over);
  assign exact = carry & ~straddles;
  assign fits = ~straddles;
  assign parse_ok = current_valid & (fits | next_valid);
  assign token_free = ~token_valid | token_take;
  assign fire = active & ~hold & token_free & parse_ok;
  assign advance = fire & carry;

  // extract the mapped residual
  always_comb begin
    case (q)
      2'd0: rest = window[11:8];
      2'd1: rest = window[10:7];
      2'd2: rest = window[9:6];
      default: rest = window[8:5];
    endcase
    case (k)
      3'd0: remainder = 4'd0;
      3'd1: remainder = {3'd0, rest[3]};
      3'd2: remainder = {2'd0, rest[3:2]};
      3'd3: remainder = {1'd0, rest[3:1]};
      default: remainder = rest;
    endcase
  end
  assign rice_m = (6'(q) << k) | 6'(remainder);
  assign value_m = ~is_escape ? rice_m : (red ? window[7:2] : window[8:3]);

  // clip a run at the end of the decoded columns
  assign run_minus_one = window[7:0];
  assign run_clipped = run_minus_one >= remaining;
  assign run_length = run_clipped ? remaining : COLUMN_BITS'(run_minus_one) + 1'b1;
  always_comb begin
    if (is_run) begin
      remaining_next = run_clipped ? '0 : remaining - COLUMN_BITS'(run_minus_one) - 1'b1;
    end else if (position == BLUE) begin
      remaining_next = remaining - 1'b1;
    end else begin
      remaining_next = remaining;
    end
  end
  assign last_code = remaining_next == '0;

  // ask for the next word once the stream is known to reach it
  assign need_now = active & ~hold & current_valid & ~next_valid & straddles;
  assign need_next = active & ~hold & current_valid & ~next_valid & exact & ~last_code;

  // advance the parse state
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active <= start_read;
    end else if (fire && last_code) begin
      active <= 1'b0;
    end
    stop <= ~rst & ~start & fire & last_code;
    if (start) begin
      pointer <= 6'd0;
      position <= RED;
      remaining <= start_limit;
    end else if (fire) begin
      pointer <= code_end[5:0];
      remaining <= remaining_next;
      if (is_run || position == BLUE) begin
        position <= RED;
      end else begin
        position <= position + 2'd1;
      end
    end
  end

  // hold the parsed code for the expander
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      token_valid <= 1'b0;
      token_fresh <= 1'b0;
    end else begin
      token_fresh <= fire;
      if (start) begin
        token_valid <= start_blank;
        token_run <= 1'b1;
        token_colour <= RED;
        token_value <= start_limit;
      end else if (fire) begin
        token_valid <= 1'b1;
        token_run <= is_run;
        token_colour <= position;
        token_value <= is_run ? run_length : COLUMN_BITS'(value_m);
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  // update the accumulators three codes ahead of their next use
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      hold <= 1'b0;
      decay_count <= 5'd0;
    end else if (start) begin
      hold <= 1'b0;
      decay_count <= 5'd0;
      for (int c = 0; c < 3; c++) begin
        parameter_k[c] <= 3'd0;
      end
    end else begin
      if (fire && is_run) begin
        hold <= 1'b1;
        decay_count <= (run_length > COLUMN_BITS'(DECAY_LIMIT)) ? 5'(DECAY_LIMIT) : run_length[4:0];
      end else if (decay_count != 5'd0) begin
        decay_count <= (decay_count == 5'd1) ? 5'd0 : decay_count - 5'd2;
      end else begin
        hold <= 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        if (accumulator[c] < 8'd8) begin
          parameter_k[c] <= 3'd0;
        end else if (accumulator[c] < 8'd16) begin
          parameter_k[c] <= 3'd1;
        end else if (accumulator[c] < 8'd32) begin
          parameter_k[c] <= 3'd2;
        end else if (accumulator[c] < 8'd64) begin
          parameter_k[c] <= 3'd3;
        end else begin
          parameter_k[c] <= 3'd4;
        end
      end
    end
  end

  // gate each accumulator at its decay or its colour's fresh code
  for (genvar c = 0; c < 3; c++) begin : g_accumulator
    logic [7:0] once;
    logic [7:0] twice;

    assign accumulator_load[c] = ~rst & (start | (decay_count != 5'd0) |
                                         (token_fresh & ~token_run & (token_colour == 2'(c))));

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_load[c]),
      .test_enable (scan_en),
      .gclk        (accumulator_clk[c])
    );

    assign once = accumulator[c] - {2'd0, accumulator[c][7:2]};
    assign twice = once - {2'd0, once[7:2]};

    always_ff @(posedge accumulator_clk[c]) begin
      if (start) begin
        accumulator[c] <= 8'd0;
      end else if (decay_count != 5'd0) begin
        accumulator[c] <= (decay_count == 5'd1) ? once : twice;
      end else begin
        accumulator[c] <= once + {2'd0, token_value[5:0]};
      end
    end
  end

  assign busy = active | hold | token_valid;

endmodule
