// Scanout control

module scanout_ctrl
  import psr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // line request from the panel domain
  input  logic                      line_req,
  input  logic [8:0]                line_req_num,
  output logic                      line_ack,

  // directory read
  output logic                      dir_req,
  output logic [8:0]                dir_line,
  input  logic                      dir_gnt,
  input  logic                      dir_rvalid,
  input  logic [63:0]               dir_rdata,

  // scanout decoder starts
  output logic [SLICES-1:0]         so_start_valid,
  input  logic [SLICES-1:0]         so_start_ready,
  output logic                      so_old_valid,
  output logic [10:0]               so_head,
  output logic [SLICES-1:0][10:0]   so_ovf,
  output logic                      so_cancel,

  // decoded components
  input  logic [SLICES-1:0]         so_comp_valid,
  input  logic [SLICES-1:0][5:0]    so_comp_data,
  output logic [SLICES-1:0]         so_comp_ready,

  // scanout buffer write ports
  output logic [1:0]                buf_wr_en,
  output logic [8:0]                buf_wr_addr,
  output logic [31:0]               buf_wr_data,
  output logic [31:0]               buf_wr_mask,

  // status and the line being decoded
  output logic [7:0]                so_latency,
  output logic                      busy_valid,
  output logic [8:0]                busy_line
);

  localparam int STORED_BIT = 55;
  localparam int SLICE_BITS = 18 * SLICE_COLUMNS;

  // Request synchronizer
  logic req_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (line_req),
    .q   (req_sync)
  );

  // Line sequence
  typedef enum logic [2:0] {
    LINE_IDLE,
    LINE_READ,
    LINE_DATA,
    LINE_START,
    LINE_FILL,
    LINE_STOP,
    LINE_ACK
  } line_state_t;

  line_state_t state;
  logic [8:0]        line_num;
  logic              stale;
  logic              quit;
  logic              drop;
  logic [STORED_BIT:0] entry_q;
  logic [STORED_BIT:0] entry;
  logic [SLICES-1:0] started;
  logic [SLICES-1:0] started_next;
  logic              starting;
  logic [SLICES-1:0] slice_done;
  logic              fill_done;

  // A request that falls before its acknowledge was withdrawn by a panel
  // reset or a frame start, so its fill stops at once.
  assign quit = stale || !req_sync;
  assign drop = quit && (state == LINE_READ || state == LINE_DATA || state == LINE_START || state == LINE_FILL);

  assign dir_req = (state == LINE_READ) && !quit;
  assign dir_line = line_num;
  assign starting = !quit && ((state == LINE_DATA && dir_rvalid) || (state == LINE_START));
  assign so_cancel = (state == LINE_STOP);
  assign so_start_valid = starting ? ~started : '0;
  assign started_next = started | (so_start_valid & so_start_ready);
  assign fill_done = (state == LINE_FILL) && (slice_done == '1);

  // Start from the directory register in the cycle its data appears,
  // to save a cycle of scanout latency.
  assign entry = (state == LINE_DATA) ? dir_rdata[STORED_BIT:0] : entry_q;
  assign so_old_valid = entry[STORED_BIT];
  assign so_head = entry[10:0];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      so_ovf[s] = entry[STORED_BIT] ? entry[11 + 11*s +: 11] : SEG_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINE_IDLE;
      line_ack <= 1'b0;
      stale <= 1'b0;
      started <= '0;
    end else begin
      if (state != LINE_IDLE && state != LINE_ACK && !req_sync) begin
        stale <= 1'b1;
      end
      started <= starting ? started_next : '0;
      case (state)
        LINE_IDLE: begin
          stale <= 1'b0;
          if (req_sync && !line_ack) begin
            state <= LINE_READ;
          end
        end
        LINE_READ: begin
          if (quit) begin
            state <= LINE_IDLE;
          end else if (dir_gnt) begin
            state <= LINE_DATA;
          end
        end
        LINE_DATA: begin
          if (dir_rvalid) begin
            if (quit) begin
              state <= LINE_IDLE;
            end else begin
              state <= (started_next == '1) ? LINE_FILL : LINE_START;
            end
          end
        end
        LINE_START: begin
          if (quit) begin
            state <= LINE_STOP;
          end else if (started_next == '1) begin
            state <= LINE_FILL;
          end
        end
        LINE_FILL: begin
          if (quit) begin
            state <= LINE_STOP;
          end else if (fill_done) begin
            line_ack <= 1'b1;
            state <= LINE_ACK;
          end
        end
        LINE_STOP: begin
          // hold the line until every decoder has dropped its reads
          if (so_start_ready == '1) begin
            state <= LINE_IDLE;
          end
        end
        LINE_ACK: begin
          if (!req_sync) begin
            line_ack <= 1'b0;
            state <= LINE_IDLE;
          end
        end
        default: state <= LINE_IDLE;
      endcase
    end
  end

  // gate the line number and the entry at their loads
  logic line_clk;
  logic entry_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state == LINE_IDLE),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (state == LINE_DATA && dir_rvalid),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge line_clk) begin
    line_num <= line_req_num;
  end

  always_ff @(posedge entry_clk) begin
    entry_q <= dir_rdata[STORED_BIT:0];
  end

  assign busy_valid = (state != LINE_IDLE) && (state != LINE_ACK);
  assign busy_line = line_num;

  // Packers, one per slice
  logic [SLICES-1:0]        first_req;
  logic [SLICES-1:0]        first_gnt;
  logic [SLICES-1:0][31:0]  first_data;
  logic [SLICES-1:0][31:0]  first_mask;
  logic [SLICES-1:0][8:0]   first_addr;
  logic [SLICES-1:0]        out_valid;
  logic [SLICES-1:0][8:0]   out_addr;
  logic [SLICES-1:0][31:0]  out_data;
  logic [SLICES-1:0][1:0]   out_kind;
  logic [SLICES-1:0][31:0]  out_mask;
  logic [SLICES-1:0]        out_gnt;
  logic                     line_start;

  assign line_start = (state == LINE_IDLE) && req_sync && !line_ack;

  for (genvar s = 0; s < SLICES; s++) begin : g_pack
    localparam int BASE_BIT = SLICE_BITS * s;
    localparam int END_BIT = SLICE_BITS * (s + 1);
    localparam int FIRST_BIT = BASE_BIT + 12;
    localparam logic [8:0] BASE_WORD = 9'(BASE_BIT / 32);
    localparam logic [4:0] BASE_OFFSET = 5'(BASE_BIT % 32);
    localparam logic [4:0] END_OFFSET = 5'(END_BIT % 32);
    localparam logic [8:0] FIRST_WORD = 9'(FIRST_BIT / 32);
    localparam int FIRST_OFFSET = FIRST_BIT % 32;
    localparam logic [31:0] BASE_MASK = ~((32'd1 << BASE_OFFSET) - 32'd1);
    localparam logic [31:0] END_MASK = (END_OFFSET == 5'd0) ? 32'hFFFF_FFFF : ((32'd1 << END_OFFSET) - 32'd1);
    localparam logic [31:0] FIRST_MASK = 32'(64'h3F << FIRST_OFFSET);

    logic [1:0]  comp;
    logic [COLUMN_BITS-1:0] pixel;
    logic [5:0]  red;
    logic [5:0]  green;
    logic [4:0]  offset;
    logic [8:0]  word;
    logic [31:0] low;
    logic        flush;
    logic        active;
    logic        accept;
    logic        is_first;
    logic        last_pixel;
    logic [17:0] value;
    logic [47:0] shifted;
    logic [31:0] merged;
    logic        complete;
    logic [5:0]  offset_sum;
    logic        pixel_end;
    logic        out_load;
    logic        pixel_clk;
    logic        word_clk;
    logic        out_clk;

    assign is_first = (comp == 2'd0) && (pixel == '0);
    assign last_pixel = (pixel == COLUMN_BITS'(SLICE_COLUMNS - 1));
    assign value = {red, green, so_comp_data[s]};
    assign shifted = 48'(value) << offset;
    assign merged = low | shifted[31:0];
    assign offset_sum = 6'(offset) + 6'd18;
    assign complete = offset_sum[5];

    // The first component goes straight to the buffer with its mask
    assign first_req[s] = active && so_comp_valid[s] && is_first;
    assign first_data[s] = 32'(64'(so_comp_data[s]) << FIRST_OFFSET);
    assign first_mask[s] = FIRST_MASK;
    assign first_addr[s] = FIRST_WORD;

    always_comb begin
      if (is_first) begin
        so_comp_ready[s] = active && first_gnt[s];
      end else begin
        so_comp_ready[s] = active && !flush && (comp != 2'd2 || !out_valid[s]);
      end
    end

    // masks of the words shared with the neighbouring slices
    assign out_mask[s] = (out_kind[s] == 2'd1) ? BASE_MASK : (out_kind[s] == 2'd2) ? END_MASK : 32'hFFFF_FFFF;

    assign accept = so_comp_valid[s] && so_comp_ready[s];
    assign pixel_end = accept && comp[1];
    assign out_load = !line_start && (pixel_end || (!accept && flush && !out_valid[s]));
    assign slice_done[s] = !active && !flush && !out_valid[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        flush <= 1'b0;
        out_valid[s] <= 1'b0;
      end else begin
        if (out_gnt[s]) begin
          out_valid[s] <= 1'b0;
        end
        if (line_start) begin
          active <= 1'b1;
        end else if (accept && comp == 2'd2 && last_pixel) begin
          active <= 1'b0;
          flush <= (END_OFFSET != 5'd0);
        end
        if (accept && comp == 2'd2 && complete) begin
          out_valid[s] <= 1'b1;
        end else if (flush && !out_valid[s]) begin
          out_valid[s] <= 1'b1;
          flush <= 1'b0;
        end
        if (drop) begin
          active <= 1'b0;
          flush <= 1'b0;
          out_valid[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (line_start) begin
        comp <= 2'd0;
      end else if (accept) begin
        case (comp)
          2'd0: begin
            red <= so_comp_data[s];
            comp <= 2'd1;
          end
          2'd1: begin
            green <= so_comp_data[s];
            comp <= 2'd2;
          end
          default: begin
            comp <= 2'd0;
          end
        endcase
      end
    end

    // step the pixel and the partial word
    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (line_start || pixel_end),
      .test_enable (scan_en),
      .gclk        (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      if (line_start) begin
        pixel <= '0;
        offset <= BASE_OFFSET;
        low <= '0;
      end else begin
        pixel <= pixel + 1'b1;
        offset <= offset_sum[4:0];
        low <= complete ? 32'(shifted[47:32]) : merged;
      end
    end

    // step the word address
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (line_start || (pixel_end && complete)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= line_start ? BASE_WORD : word + 9'd1;
    end

    // load the outgoing word
    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_addr[s] <= word;
      if (accept) begin
        out_data[s] <= merged;
        out_kind[s] <= (word == BASE_WORD) ? 2'd1 : 2'd0;
      end else begin
        out_data[s] <= low;
        out_kind[s] <= 2'd2;
      end
    end
  end

  // Write arbiter: first components, then packed words in rotating order
  logic [SLICES-1:0] out_mask_q;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] pick;
  logic              first_any;
  logic              write;

  assign first_gnt = first_req & (~first_req + 1'b1);
  assign first_any = (first_req != '0);

  always_comb begin
    upper = out_valid & out_mask_q;
    pick = (upper != '0) ? upper : out_valid;
    out_gnt = first_any ? '0 : (pick & (~pick + 1'b1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_mask_q <= '1;
    end else if (out_gnt != '0) begin
      out_mask_q <= ~(out_gnt | (out_gnt - 1'b1));
    end
  end

  always_comb begin
    buf_wr_addr = '0;
    buf_wr_data = '0;
    buf_wr_mask = '0;
    for (int s = 0; s < SLICES; s++) begin
      buf_wr_addr = buf_wr_addr | (first_addr[s] & {9{first_gnt[s]}}) | (out_addr[s] & {9{out_gnt[s]}});
      buf_wr_data = buf_wr_data | (first_data[s] & {32{first_gnt[s]}}) | (out_data[s] & {32{out_gnt[s]}});
      buf_wr_mask = buf_wr_mask | (first_mask[s] & {32{first_gnt[s]}}) | (out_mask[s] & {32{out_gnt[s]}});
    end
    write = (first_gnt != '0) || (out_gnt != '0);
    buf_wr_en = write ? (line_num[0] ? 2'b10 : 2'b01) : 2'b00;
  end

  // Latency from the registered request to the first buffer write
  logic [7:0] elapsed;
  logic       measured;
  logic       latency_load;
  logic       latency_clk;
  logic       elapsed_clk;

  assign latency_load = !line_start && write && !measured;

  always_ff @(posedge clk) begin
    if (rst) begin
      measured <= 1'b1;
    end else begin
      if (line_start) begin
        measured <= 1'b0;
      end else if (latency_load) begin
        measured <= 1'b1;
      end
    end
  end

  // record the count at the first write
  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (rst | latency_load),
    .test_enable (scan_en),
    .gclk        (latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (rst) begin
      so_latency <= '0;
    end else begin
      so_latency <= elapsed + 8'd1;
    end
  end

  // stop the count once it saturates
  clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (line_start || elapsed != 8'hFF),
    .test_enable (scan_en),
    .gclk        (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk) begin
    elapsed <= line_start ? 8'd0 : elapsed + 8'd1;
  end

endmodule
