// Capture and descriptor input

module capture
  import psr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      init_done,

  // capture stream and sideband pins
  input  logic                      cap_valid,
  output logic                      cap_ready,
  input  logic [35:0]               cap_data,
  input  logic                      cap_vsync,
  input  logic                      cap_psr,

  // descriptor pins
  input  logic                      dsc_valid,
  output logic                      dsc_ready,
  input  logic [63:0]               dsc_data,

  // line jobs to the merge
  output logic                      job_valid,
  input  logic                      job_ready,
  output logic [8:0]                job_line,
  output logic [9:0]                job_x0,
  output logic [9:0]                job_x1,
  output logic                      job_buf,
  input  logic                      release_valid,
  input  logic                      release_buf,

  // sideband and status
  output logic                      vsync_pulse,
  output logic                      psr_level,
  output logic                      dsc_error_event,

  // capture buffer reads of the slices
  input  logic [SLICES-1:0]         cb_req,
  input  logic [SLICES-1:0][8:0]    cb_addr,
  input  logic [SLICES-1:0]         cb_buf,
  output logic [SLICES-1:0]         cb_gnt,
  output logic [SLICES-1:0]         cb_rvalid,
  output logic [SLICES-1:0][31:0]   cb_rdata
);

  // Pin registers
  logic        cap_valid_q;
  logic [35:0] cap_data_q;
  logic        dsc_valid_q;
  logic [63:0] dsc_data_q;
  logic        cap_ready_q;
  logic        cap_ready_d;
  logic        dsc_ready_q;
  logic        dsc_ready_d;

  always_ff @(posedge clk) begin
    cap_valid_q <= cap_valid;
    dsc_valid_q <= dsc_valid;
    vsync_pulse <= cap_vsync;
    psr_level   <= cap_psr;
  end

  // Load the pin data only on a handshake. Each word is used only with its
  // registered handshake (cap_in, dsc_in), one cycle later.
  logic capture_clk;
  logic descriptor_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cap_valid & cap_ready_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (dsc_valid & dsc_ready_q),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_data_q <= cap_data;
  end

  always_ff @(posedge descriptor_clk) begin
    dsc_data_q <= dsc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ready_d <= 1'b0;
      dsc_ready_d <= 1'b0;
    end else begin
      cap_ready_d <= cap_ready_q;
      dsc_ready_d <= dsc_ready_q;
    end
  end

  assign cap_ready = cap_ready_q;
  assign dsc_ready = dsc_ready_q;

  // Descriptor check
  logic       dsc_in;
  logic [9:0] dsc_x0;
  logic [9:0] dsc_x1;
  logic [8:0] dsc_y0;
  logic [8:0] dsc_y1;
  logic       dsc_ok;
  logic       dsc_push;

  assign dsc_in = dsc_valid_q && dsc_ready_d;
  assign dsc_x0 = dsc_data_q[9:0];
  assign dsc_x1 = dsc_data_q[25:16];
  assign dsc_y0 = dsc_data_q[40:32];
  assign dsc_y1 = dsc_data_q[56:48];
  assign dsc_ok = !dsc_x0[0] && !dsc_x1[0] && (dsc_x0 < dsc_x1) && (dsc_x1 <= 10'd800)
               && (dsc_y0 < dsc_y1) && (dsc_y1 <= 9'd480);
  assign dsc_push = dsc_in && dsc_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_error_event <= 1'b0;
    end else begin
      dsc_error_event <= dsc_in && !dsc_ok;
    end
  end

  // Descriptor queue, four entries, columns kept in beats
  logic [3:0][8:0] queue_x0;
  logic [3:0][8:0] queue_x1;
  logic [3:0][8:0] queue_y0;
  logic [3:0][8:0] queue_y1;
  logic [1:0] queue_wr;
  logic [1:0] queue_rd;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_pop;
  logic [8:0] head_x0;
  logic [8:0] head_x1;
  logic [8:0] head_y0;
  logic [8:0] head_y1;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic queue_clk;

    // gate each entry at its push
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (dsc_push && queue_wr == 2'(i)),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_x0[i] <= dsc_x0[9:1];
      queue_x1[i] <= dsc_x1[9:1];
      queue_y0[i] <= dsc_y0;
      queue_y1[i] <= dsc_y1;
    end
  end

  assign queue_count_next = queue_count + 3'(dsc_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr + 2'(dsc_push);
      queue_rd <= queue_rd + 2'(queue_pop);
      queue_count <= queue_count_next;
    end
  end

  assign head_x0 = queue_x0[queue_rd];
  assign head_x1 = queue_x1[queue_rd];
  assign head_y0 = queue_y0[queue_rd];
  assign head_y1 = queue_y1[queue_rd];

  // Hold four descriptors at most. A descriptor may still be in flight
  // behind the pin register while ready is high, so count it as held.
  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_ready_q <= 1'b0;
    end else begin
      dsc_ready_q <= init_done && (queue_count_next + 3'(dsc_ready_q) <= 3'd3);
    end
  end

  // Beats owed by the held descriptors
  logic [8:0]  add_width_q;
  logic [8:0]  add_height_q;
  logic        add_q1;
  logic [17:0] add_beats_q;
  logic        add_q2;
  logic [19:0] owed;
  logic [19:0] owed_next;
  logic        cap_in;
  logic        size_clk;
  logic        beats_clk;
  logic        owed_clk;

  // Work out the size only for an arriving descriptor (dsc_in) and the
  // product only after a push (add_q1). owed takes the product only with
  // add_q2, so the values in between are never used.
  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (dsc_in),
    .test_enable (scan_en),
    .gclk        (size_clk)
  );

  clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (add_q1),
    .test_enable (scan_en),
    .gclk        (beats_clk)
  );

  always_ff @(posedge size_clk) begin
    add_width_q  <= dsc_x1[9:1] - dsc_x0[9:1];
    add_height_q <= dsc_y1 - dsc_y0;
  end

  always_ff @(posedge beats_clk) begin
    add_beats_q <= add_width_q * add_height_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_q1 <= 1'b0;
      add_q2 <= 1'b0;
    end else begin
      add_q1 <= dsc_push;
      add_q2 <= add_q1;
    end
  end

  assign cap_in = cap_valid_q && cap_ready_d;
  assign owed_next = owed + (add_q2 ? 20'(add_beats_q) : 20'd0) - 20'(cap_in);

  // update the count only when it changes
  clock_gate u_owed_gate (
    .clk         (clk),
    .enable      (rst | add_q2 | cap_in),
    .test_enable (scan_en),
    .gclk        (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  // Capture skid buffer, two entries, bypassed when empty
  logic [1:0][35:0] skid_data;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_wr;
  logic       skid_rd;
  logic       beat_avail;
  logic [35:0] beat;
  logic       beat_take;
  logic       skid_push;
  logic       skid_pop;

  assign beat_avail = (skid_count != 2'd0) || cap_in;
  assign beat = (skid_count != 2'd0) ? skid_data[skid_rd] : cap_data_q;
  assign skid_push = cap_in && !(beat_take && skid_count == 2'd0);
  assign skid_pop = beat_take && skid_count != 2'd0;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;

    // gate each entry at its push
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_push && skid_wr == 1'(i)),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[i] <= cap_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_wr <= 1'b0;
      skid_rd <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_wr <= skid_wr ^ skid_push;
      skid_rd <= skid_rd ^ skid_pop;
    end
  end

  // Keep ready low unless a held descriptor still needs a beat. Both the
  // skid space and the owed beats allow for a beat at the pin this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ready_q <= 1'b0;
    end else begin
      cap_ready_q <= init_done && (2'(skid_count_next) + 2'(cap_ready_q) <= 2'd1)
                  && (owed_next > 20'(cap_ready_q));
    end
  end

  // Line packer
  typedef enum logic [2:0] {
    PACK_WAIT,
    PACK_BEATS,
    PACK_EXTRA,
    PACK_FLUSH,
    PACK_JOB
  } pack_state_t;

  pack_state_t state;
  logic [8:0]  cur_beat;
  logic [8:0]  cur_line;
  logic        first_line;
  logic        line_end;
  logic        fill_buf;
  logic [1:0]  buf_held;
  logic [31:0] low_word;
  logic [8:0]  next_addr;
  logic [8:0]  beat_addr;
  logic [4:0]  beat_offset;
  logic [63:0] beat_shifted;
  logic        last_beat;
  logic        last_line;
  logic        wr_active;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  assign beat_addr = cur_beat + 9'(cur_beat[8:3]);
  assign beat_offset = {cur_beat[2:0], 2'b00};
  assign beat_shifted = 64'(beat) << beat_offset;
  assign last_beat = (cur_beat == head_x1 - 9'd1);
  assign last_line = (cur_line == head_y1 - 9'd1);
  assign beat_take = (state == PACK_BEATS) && beat_avail;
  assign queue_pop = (state == PACK_JOB) && !job_valid && last_line;

  always_comb begin
    wr_active = 1'b0;
    wr_addr = next_addr;
    wr_data = low_word;
    case (state)
      PACK_BEATS: begin
        wr_active = beat_avail;
        wr_addr = beat_addr;
        wr_data = low_word | beat_shifted[31:0];
      end
      PACK_EXTRA, PACK_FLUSH: begin
        wr_active = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PACK_WAIT;
      first_line <= 1'b1;
      fill_buf <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        job_valid <= 1'b0;
      end
      case (state)
        PACK_WAIT: begin
          if (queue_count != 3'd0 && !buf_held[fill_buf]) begin
            state <= PACK_BEATS;
            first_line <= 1'b0;
          end
        end
        PACK_BEATS: begin
          if (beat_avail) begin
            if (beat_offset == 5'd28) begin
              state <= PACK_EXTRA;
            end else if (last_beat) begin
              state <= PACK_FLUSH;
            end
          end
        end
        PACK_EXTRA: begin
          state <= line_end ? PACK_JOB : PACK_BEATS;
        end
        PACK_FLUSH: begin
          state <= PACK_JOB;
        end
        PACK_JOB: begin
          if (!job_valid) begin
            job_valid <= 1'b1;
            fill_buf <= !fill_buf;
            first_line <= last_line;
            state <= PACK_WAIT;
          end
        end
        default: state <= PACK_WAIT;
      endcase
    end
  end

  // Track the beat, the line and the partial word
  logic beat_in;
  logic job_load;
  logic address_clk;
  logic line_clk;
  logic job_clk;

  assign beat_in = (state == PACK_BEATS) && beat_avail;
  assign job_load = (state == PACK_JOB) && !job_valid;

  // flag the last beat of the line
  always_ff @(posedge clk) begin
    if (state == PACK_WAIT) begin
      line_end <= 1'b0;
    end else if (beat_in) begin
      line_end <= last_beat;
    end
  end

  // step the beat and carry the partial word; both load in every idle cycle of the
  // packer, so a gate would stop them in few cycles, and they keep their enables
  always_ff @(posedge clk) begin
    if ((state == PACK_WAIT) || (beat_in && !last_beat)) begin
      cur_beat <= (state == PACK_WAIT) ? head_x0 : cur_beat + 9'd1;
    end
    if ((state == PACK_WAIT) || (state == PACK_EXTRA) || beat_in) begin
      low_word <= (state == PACK_BEATS) ? beat_shifted[63:32] : '0;
    end
  end

  // point past the word just written
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (beat_in),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    next_addr <= beat_addr + 9'd1;
  end

  // step the line
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (((state == PACK_WAIT) && first_line) || job_load),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    cur_line <= (state == PACK_WAIT) ? head_y0 : cur_line + 9'd1;
  end

  // hand the line to the merge
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_line <= cur_line;
    job_x0 <= {head_x0, 1'b0};
    job_x1 <= {head_x1, 1'b0};
    job_buf <= fill_buf;
  end

  // Buffers stay held from the first write until the merge releases them
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_held <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (state == PACK_WAIT && queue_count != 3'd0 && !buf_held[fill_buf] && fill_buf == 1'(b)) begin
          buf_held[b] <= 1'b1;
        end else if (release_valid && release_buf == 1'(b)) begin
          buf_held[b] <= 1'b0;
        end
      end
    end
  end

  // Capture buffers with their read arbiters
  logic [1:0][SLICES-1:0] rd_gnt;
  logic [1:0][SLICES-1:0] rd_tag;
  logic [1:0][31:0]       buf_rdata;
  logic [SLICES-1:0]      ret_valid;
  logic [SLICES-1:0][31:0] ret_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [SLICES-1:0] hit;
    logic [SLICES-1:0] mask_q;
    logic [SLICES-1:0] upper;
    logic [SLICES-1:0] pick;
    logic [SLICES-1:0] tag_q1;
    logic [SLICES-1:0] tag_q2;
    logic              write;
    logic              en;
    logic [8:0]        addr;
    logic [8:0]        rd_addr;

    assign write = wr_active && (fill_buf == 1'(b));

    // grant one read when the packer does not write this buffer
    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        hit[s] = cb_req[s] && (cb_buf[s] == 1'(b)) && !write;
      end
      upper = hit & mask_q;
      pick = (upper != '0) ? upper : hit;
      rd_gnt[b] = pick & (~pick + 1'b1);
      rd_addr = '0;
      for (int s = 0; s < SLICES; s++) begin
        rd_addr = rd_addr | (cb_addr[s] & {9{rd_gnt[b][s]}});
      end
      en = write || (hit != '0);
      addr = write ? wr_addr : rd_addr;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        mask_q <= '1;
        tag_q1 <= '0;
        tag_q2 <= '0;
      end else begin
        if (hit != '0) begin
          mask_q <= ~(rd_gnt[b] | (rd_gnt[b] - 1'b1));
        end
        tag_q1 <= rd_gnt[b];
        tag_q2 <= tag_q1;
      end
    end

    assign rd_tag[b] = tag_q2;

    sram_capture u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .en    (en),
      .we    (write),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (buf_rdata[b])
    );
  end

  assign cb_gnt = rd_gnt[0] | rd_gnt[1];

  // return read data at the slice ports
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ret_valid[s] = rd_tag[0][s] || rd_tag[1][s];
      ret_data[s] = rd_tag[1][s] ? buf_rdata[1] : buf_rdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_rvalid <= '0;
    end else begin
      cb_rvalid <= ret_valid;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    logic return_clk;

    // load the word returned to this slice
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (ret_valid[s]),
      .test_enable (scan_en),
      .gclk        (return_clk)
    );

    always_ff @(posedge return_clk) begin
      cb_rdata[s] <= ret_data[s];
    end
  end

endmodule
