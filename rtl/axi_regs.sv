// AXI4-Lite registers

module axi_regs
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // core domain, synchronous
  input  logic [10:0] core_free_count,
  input  logic        core_init_busy,
  input  logic [7:0]  core_so_latency,
  input  logic        core_psr,
  input  logic        core_commit_event,
  input  logic        core_store_error_event,
  input  logic [8:0]  core_fail_line,
  input  logic        core_dsc_error_event,

  // panel domain, asynchronous
  input  logic        panel_underrun,

  // panel timing
  output logic        so_enable,
  output logic [10:0] h_total,
  output logic [10:0] h_sync_start,
  output logic [10:0] h_sync_end,
  output logic [9:0]  v_total,
  output logic [9:0]  v_sync_start,
  output logic [9:0]  v_sync_end
);

  // Register offsets as word indices
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_IRQ_EN      = 10'h003;
  localparam logic [9:0] REG_FAIL_LINE   = 10'h004;
  localparam logic [9:0] REG_FREE_COUNT  = 10'h005;
  localparam logic [9:0] REG_MERGE_COUNT = 10'h006;
  localparam logic [9:0] REG_SO_LATENCY  = 10'h007;
  localparam logic [9:0] REG_H_TOTAL     = 10'h008;
  localparam logic [9:0] REG_H_SYNC      = 10'h009;
  localparam logic [9:0] REG_V_TOTAL     = 10'h00A;
  localparam logic [9:0] REG_V_SYNC      = 10'h00B;
  localparam logic [9:0] REG_CONFIG      = 10'h00C;

  localparam logic [31:0] BLOCK_ID = 32'h5053_5202;

  // Write channel state
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_index_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        address_held_clk;
  logic        data_held_clk;

  logic        aw_take;
  logic        w_take;
  logic        do_write;
  logic        response_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_unmapped;
  logic        write_error;

  // Read channel state
  logic        ar_take;
  logic        read_response_next;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic        read_error;
  logic        read_data_clk;

  // Registers
  logic [2:0]  status_sticky;
  logic [2:0]  irq_enable;
  logic [8:0]  fail_line_first;
  logic [8:0]  fail_line_last;
  logic [31:0] merge_count;
  logic        fail_line_first_clk;
  logic        fail_line_last_clk;
  logic        merge_count_clk;

  // Underrun crossing
  logic        underrun_sync;
  logic        underrun_seen;
  logic        underrun_event;

  // Register writes
  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_en;
  logic        write_h_total;
  logic        write_h_sync;
  logic        write_v_total;
  logic        write_v_sync;
  logic [31:0] byte_mask;
  logic [2:0]  status_clear;
  logic [2:0]  status_set;
  logic        h_total_clk;
  logic        h_sync_clk;
  logic        v_total_clk;
  logic        v_sync_clk;

  // Accept address and data independently, one write at a time
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  // Write as soon as both halves are present, from the pins or held
  assign do_write = (aw_held | aw_take) & (w_held | w_take);
  assign write_index = aw_held ? aw_index_held : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axi_wdata;
  assign write_strb = w_held ? w_strb_held : s_axi_wstrb;

  assign response_next = do_write | (s_axi_bvalid & ~s_axi_bready);
  assign aw_held_next = ~do_write & (aw_held | aw_take);
  assign w_held_next = ~do_write & (w_held | w_take);

  // Keep each channel closed from its transfer until the response is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      s_axi_awready <= ~response_next & ~aw_held_next;
      s_axi_wready <= ~response_next & ~w_held_next;
      s_axi_bvalid <= response_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  // Gate the held address and data at their transfers
  clock_gate u_address_held_gate (
    .clk         (clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gclk        (address_held_clk)
  );

  always_ff @(posedge address_held_clk) begin
    aw_index_held <= s_axi_awaddr[11:2];
  end

  clock_gate u_data_held_gate (
    .clk         (clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (data_held_clk)
  );

  always_ff @(posedge data_held_clk) begin
    w_data_held <= s_axi_wdata;
    w_strb_held <= s_axi_wstrb;
  end

  // Answer SLVERR for a word address past the last register
  assign write_unmapped = write_index > REG_CONFIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_error <= 1'b0;
    end else if (do_write) begin
      write_error <= write_unmapped;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // Decode the write
  for (genvar i = 0; i < 4; i++) begin : g_byte_mask
    assign byte_mask[8*i +: 8] = {8{write_strb[i]}};
  end

  assign write_ctrl = do_write & (write_index == REG_CTRL);
  assign write_status = do_write & (write_index == REG_STATUS);
  assign write_irq_en = do_write & (write_index == REG_IRQ_EN);
  assign write_h_total = do_write & (write_index == REG_H_TOTAL);
  assign write_h_sync = do_write & (write_index == REG_H_SYNC);
  assign write_v_total = do_write & (write_index == REG_V_TOTAL);
  assign write_v_sync = do_write & (write_index == REG_V_SYNC);

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      so_enable <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_ctrl & write_strb[0]) begin
        so_enable <= write_data[0];
      end
      if (write_irq_en & write_strb[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // Gate each timing register at its write
  clock_gate u_h_total_gate (
    .clk         (clk),
    .enable      (rst | write_h_total),
    .test_enable (scan_en),
    .gclk        (h_total_clk)
  );

  always_ff @(posedge h_total_clk) begin
    if (rst) begin
      h_total <= 11'd1056;
    end else begin
      h_total <= (h_total & ~byte_mask[10:0]) | (write_data[10:0] & byte_mask[10:0]);
    end
  end

  clock_gate u_h_sync_gate (
    .clk         (clk),
    .enable      (rst | write_h_sync),
    .test_enable (scan_en),
    .gclk        (h_sync_clk)
  );

  always_ff @(posedge h_sync_clk) begin
    if (rst) begin
      h_sync_start <= 11'd840;
      h_sync_end <= 11'd968;
    end else begin
      h_sync_start <= (h_sync_start & ~byte_mask[10:0]) | (write_data[10:0] & byte_mask[10:0]);
      h_sync_end <= (h_sync_end & ~byte_mask[26:16]) | (write_data[26:16] & byte_mask[26:16]);
    end
  end

  clock_gate u_v_total_gate (
    .clk         (clk),
    .enable      (rst | write_v_total),
    .test_enable (scan_en),
    .gclk        (v_total_clk)
  );

  always_ff @(posedge v_total_clk) begin
    if (rst) begin
      v_total <= 10'd525;
    end else begin
      v_total <= (v_total & ~byte_mask[9:0]) | (write_data[9:0] & byte_mask[9:0]);
    end
  end

  clock_gate u_v_sync_gate (
    .clk         (clk),
    .enable      (rst | write_v_sync),
    .test_enable (scan_en),
    .gclk        (v_sync_clk)
  );

  always_ff @(posedge v_sync_clk) begin
    if (rst) begin
      v_sync_start <= 10'd490;
      v_sync_end <= 10'd492;
    end else begin
      v_sync_start <= (v_sync_start & ~byte_mask[9:0]) | (write_data[9:0] & byte_mask[9:0]);
      v_sync_end <= (v_sync_end & ~byte_mask[25:16]) | (write_data[25:16] & byte_mask[25:16]);
    end
  end

  // Detect underrun pulses from the panel clock
  sync_2ff u_underrun_sync (
    .clk (clk),
    .d   (panel_underrun),
    .q   (underrun_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_seen <= 1'b0;
    end else begin
      underrun_seen <= underrun_sync;
    end
  end

  assign underrun_event = underrun_sync & ~underrun_seen;

  // Sticky status bits, where a new event wins over a clear in the same cycle
  assign status_set = {underrun_event, core_dsc_error_event, core_store_error_event};
  assign status_clear = write_status & write_strb[0] ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // Record failed lines, the first one only while STORE_ERR was clear
  clock_gate u_fail_line_first_gate (
    .clk         (clk),
    .enable      (rst | (core_store_error_event & ~status_sticky[0])),
    .test_enable (scan_en),
    .gclk        (fail_line_first_clk)
  );

  always_ff @(posedge fail_line_first_clk) begin
    if (rst) begin
      fail_line_first <= '0;
    end else begin
      fail_line_first <= core_fail_line;
    end
  end

  clock_gate u_fail_line_last_gate (
    .clk         (clk),
    .enable      (rst | core_store_error_event),
    .test_enable (scan_en),
    .gclk        (fail_line_last_clk)
  );

  always_ff @(posedge fail_line_last_clk) begin
    if (rst) begin
      fail_line_last <= '0;
    end else begin
      fail_line_last <= core_fail_line;
    end
  end

  // Count commits
  clock_gate u_merge_count_gate (
    .clk         (clk),
    .enable      (rst | core_commit_event),
    .test_enable (scan_en),
    .gclk        (merge_count_clk)
  );

  always_ff @(posedge merge_count_clk) begin
    if (rst) begin
      merge_count <= '0;
    end else begin
      merge_count <= merge_count + 32'd1;
    end
  end

  // Raise the interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_sticky & irq_enable);
    end
  end

  // Select the read value
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_index = s_axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID:          read_value = BLOCK_ID;
      REG_CTRL:        read_value[0] = so_enable;
      REG_STATUS:      read_value[9:0] = {core_psr, core_init_busy, 5'd0, status_sticky};
      REG_IRQ_EN:      read_value[2:0] = irq_enable;
      REG_FAIL_LINE:   read_value = {7'd0, fail_line_last, 7'd0, fail_line_first};
      REG_FREE_COUNT:  read_value[10:0] = core_free_count;
      REG_MERGE_COUNT: read_value = merge_count;
      REG_SO_LATENCY:  read_value[7:0] = core_so_latency;
      REG_H_TOTAL:     read_value[10:0] = h_total;
      REG_H_SYNC:      read_value = {5'd0, h_sync_end, 5'd0, h_sync_start};
      REG_V_TOTAL:     read_value[9:0] = v_total;
      REG_V_SYNC:      read_value = {6'd0, v_sync_end, 6'd0, v_sync_start};
      REG_CONFIG:      read_value[2:0] = 3'(SLICES);
      default:         read_value = '0;
    endcase
  end

  // Answer one read at a time, in the cycle after the address
  assign read_response_next = ar_take | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~read_response_next;
      s_axi_rvalid <= read_response_next;
    end
  end

  // Gate the read data at the accepted address
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= read_value;
  end

  assign read_unmapped = read_index > REG_CONFIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else if (ar_take) begin
      read_error <= read_unmapped;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
