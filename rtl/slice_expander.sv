// Component reconstruction

module slice_expander
  import psr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       start,
  input  logic       cancel,
  output logic       busy,

  input  logic       token_valid,
  input  logic       token_run,
  input  logic [1:0] token_colour,
  input  logic [COLUMN_BITS-1:0] token_value,
  output logic       token_take,

  output logic       out_valid,
  output logic [5:0] out_data,
  input  logic       out_ready,
  output logic       out_run,
  input  logic       out_skip
);

  logic [5:0] prediction [3];
  logic [1:0] run_colour;
  logic [COLUMN_BITS-1:0] run_pixels;
  logic       held_valid;
  logic [5:0] held_data;

  logic [5:0] predicted;
  logic [5:0] difference;
  logic [5:0] value;
  logic       run_last;
  logic       run_end;
  logic       emit;
  logic       skip;
  logic       pixels_clk;
  logic       pixels_load;

  // map the residual back to a signed difference
  assign difference = {token_value[0], token_value[5:1] ^ {5{token_value[0]}}};

  // form the component
  always_comb begin
    case (token_run ? run_colour : token_colour)
      2'd1: predicted = prediction[1];
      2'd2: predicted = prediction[2];
      default: predicted = prediction[0];
    endcase
  end
  assign value = token_run ? predicted : predicted + difference;
  assign run_end = run_pixels == token_value - 1'b1;
  assign run_last = (run_colour == 2'd2) & run_end;

  // drop a whole run pixel at once when the consumer discards it
  assign out_run = token_valid & token_run & (run_colour == 2'd0) & ~held_valid;
  assign skip = out_run & out_skip;
  assign emit = token_valid & ~held_valid & ~skip;
  assign token_take = (emit & (~token_run | run_last)) | (skip & run_end);

  // repeat the left pixel through a run
  always_ff @(posedge clk) begin
    if (rst || start) begin
      run_colour <= 2'd0;
      for (int c = 0; c < 3; c++) begin
        prediction[c] <= 6'd0;
      end
    end else if (emit) begin
      if (token_run) begin
        if (run_colour == 2'd2) begin
          run_colour <= 2'd0;
        end else begin
          run_colour <= run_colour + 2'd1;
        end
      end else begin
        for (int c = 0; c < 3; c++) begin
          if (token_colour == 2'(c)) begin
            prediction[c] <= value;
          end
        end
      end
    end
  end

  // count run pixels at each skip and at the blue component of each repeat
  assign pixels_load = rst | start | skip | (emit & token_run & (run_colour == 2'd2));

  clock_gate u_pixels_gate (
    .clk         (clk),
    .enable      (pixels_load),
    .test_enable (scan_en),
    .gclk        (pixels_clk)
  );

  always_ff @(posedge pixels_clk) begin
    if (rst || start) begin
      run_pixels <= '0;
    end else if (skip) begin
      run_pixels <= run_end ? '0 : run_pixels + 1'b1;
    end else if (run_last) begin
      run_pixels <= '0;
    end else begin
      run_pixels <= run_pixels + 1'b1;
    end
  end

  // hold one component while the consumer stalls
  always_ff @(posedge clk) begin
    if (rst || start || cancel) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= ~out_ready;
    end else if (emit && !out_ready) begin
      held_valid <= 1'b1;
      held_data <= value;
    end
  end

  assign out_valid = held_valid | token_valid;
  assign out_data = held_valid ? held_data : value;
  assign busy = held_valid;

endmodule
