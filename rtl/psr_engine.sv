// PSR frame engine, top level

module psr_engine
  import psr_pkg::*;
(
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_panel,
  input  logic        rst_panel_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // capture stream
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [35:0] cap_data,
  input  logic        cap_vsync,
  input  logic        cap_psr,

  // update rectangles
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,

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

  // scanout bus
  output logic [17:0] so_data,
  output logic        so_de,
  output logic        so_hsync,
  output logic        so_vsync
);

  // Resets
  logic rst_core;
  logic rst_axi;
  logic rst_panel;

  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n_port (rst_core_n),
    .test_mode  (test_mode),
    .rst        (rst_core)
  );

  reset_sync u_rst_axi (
    .clk        (clk_axi),
    .rst_n_port (rst_axi_n),
    .test_mode  (test_mode),
    .rst        (rst_axi)
  );

  reset_sync u_rst_panel (
    .clk        (clk_panel),
    .rst_n_port (rst_panel_n),
    .test_mode  (test_mode),
    .rst        (rst_panel)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core-domain nets
  logic                      init_busy;
  logic [10:0]               free_count;
  logic                      vsync_pulse;
  logic                      psr_level;
  logic                      dsc_error_event;
  logic                      commit_event;
  logic                      store_error_event;
  logic [8:0]                fail_line;
  logic [7:0]                so_latency;

  logic                      job_valid;
  logic                      job_ready;
  logic [8:0]                job_line;
  logic [9:0]                job_x0;
  logic [9:0]                job_x1;
  logic                      job_buf;
  logic                      release_valid;
  logic                      release_buf;

  logic                      so_dir_req;
  logic [8:0]                so_dir_line;
  logic                      so_dir_gnt;
  logic                      so_dir_rvalid;
  logic                      mg_dir_req;
  logic [8:0]                mg_dir_line;
  logic                      mg_dir_gnt;
  logic                      mg_dir_rvalid;
  logic [63:0]               dir_rdata;
  logic                      commit_req;
  logic [8:0]                commit_line;
  logic [63:0]               commit_entry;
  logic [63:0]               commit_old;
  logic                      commit_gnt;
  logic                      fail_req;
  logic [63:0]               fail_entry;
  logic                      fail_gnt;
  logic                      head_req;
  logic                      head_gnt;
  logic                      head_may_fail;
  logic                      slice_may_fail;
  logic [10:0]               alloc_seg;
  logic                      alloc_fail;
  logic                      busy_valid;
  logic [8:0]                busy_line;

  logic [SLICES-1:0]         merge_start_valid;
  logic [SLICES-1:0]         merge_start_ready;
  logic                      merge_old_valid;
  logic [10:0]               merge_old_head;
  logic [SLICES-1:0][10:0]   merge_old_ovf;
  logic [10:0]               merge_new_head;
  logic [9:0]                merge_x0;
  logic [9:0]                merge_x1;
  logic                      merge_buf;
  logic [SLICES-1:0]         merge_done_valid;
  logic [SLICES-1:0][10:0]   merge_done_ovf;
  logic [SLICES-1:0]         merge_done_fail;

  logic [SLICES-1:0]         so_start_valid;
  logic [SLICES-1:0]         so_start_ready;
  logic                      so_old_valid;
  logic [10:0]               so_head;
  logic [SLICES-1:0][10:0]   so_ovf;
  logic                      so_cancel;
  logic [SLICES-1:0]         so_comp_valid;
  logic [SLICES-1:0][5:0]    so_comp_data;
  logic [SLICES-1:0]         so_comp_ready;

  logic [SLICES-1:0]         mr_req;
  logic [SLICES-1:0][10:0]   mr_seg;
  logic [SLICES-1:0][2:0]    mr_word;
  logic [SLICES-1:0]         mr_gnt;
  logic [SLICES-1:0]         mr_rvalid;
  logic [SLICES-1:0][63:0]   mr_rdata;
  logic [SLICES-1:0]         ew_req;
  logic [SLICES-1:0][10:0]   ew_seg;
  logic [SLICES-1:0][2:0]    ew_word;
  logic [SLICES-1:0][63:0]   ew_wdata;
  logic [SLICES-1:0]         ew_gnt;
  logic [SLICES-1:0]         sr_req;
  logic [SLICES-1:0][10:0]   sr_seg;
  logic [SLICES-1:0][2:0]    sr_word;
  logic [SLICES-1:0]         sr_gnt;
  logic [SLICES-1:0]         sr_rvalid;
  logic [SLICES-1:0][63:0]   sr_rdata;

  logic [SLICES-1:0]         ml_req;
  logic [SLICES-1:0][10:0]   ml_seg;
  logic [SLICES-1:0]         ml_gnt;
  logic [SLICES-1:0]         ml_rvalid;
  logic [SLICES-1:0][10:0]   ml_rdata;
  logic [SLICES-1:0]         sl_req;
  logic [SLICES-1:0][10:0]   sl_seg;
  logic [SLICES-1:0]         sl_gnt;
  logic [SLICES-1:0]         sl_rvalid;
  logic [SLICES-1:0][10:0]   sl_rdata;
  logic [SLICES-1:0]         el_req;
  logic [SLICES-1:0][10:0]   el_seg;
  logic [SLICES-1:0][10:0]   el_next;
  logic [SLICES-1:0]         el_gnt;

  logic [SLICES-1:0]         alloc_req;
  logic [SLICES-1:0]         alloc_gnt;

  logic [SLICES-1:0]         cb_req;
  logic [SLICES-1:0][8:0]    cb_addr;
  logic [SLICES-1:0]         cb_buf;
  logic [SLICES-1:0]         cb_gnt;
  logic [SLICES-1:0]         cb_rvalid;
  logic [SLICES-1:0][31:0]   cb_rdata;

  logic [1:0]                so_wr_en;
  logic [8:0]                so_wr_addr;
  logic [31:0]               so_wr_data;
  logic [31:0]               so_wr_mask;

  // Capture
  capture u_capture (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .init_done       (!init_busy),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .cap_data        (cap_data),
    .cap_vsync       (cap_vsync),
    .cap_psr         (cap_psr),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (dsc_ready),
    .dsc_data        (dsc_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_line        (job_line),
    .job_x0          (job_x0),
    .job_x1          (job_x1),
    .job_buf         (job_buf),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .vsync_pulse     (vsync_pulse),
    .psr_level       (psr_level),
    .dsc_error_event (dsc_error_event),
    .cb_req          (cb_req),
    .cb_addr         (cb_addr),
    .cb_buf          (cb_buf),
    .cb_gnt          (cb_gnt),
    .cb_rvalid       (cb_rvalid),
    .cb_rdata        (cb_rdata)
  );

  // Merge control
  merge_ctrl u_merge (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_line          (job_line),
    .job_x0            (job_x0),
    .job_x1            (job_x1),
    .job_buf           (job_buf),
    .release_valid     (release_valid),
    .release_buf       (release_buf),
    .dir_req           (mg_dir_req),
    .dir_line          (mg_dir_line),
    .dir_gnt           (mg_dir_gnt),
    .dir_rvalid        (mg_dir_rvalid),
    .dir_rdata         (dir_rdata),
    .commit_req        (commit_req),
    .commit_line       (commit_line),
    .commit_entry      (commit_entry),
    .commit_old        (commit_old),
    .commit_gnt        (commit_gnt),
    .fail_req          (fail_req),
    .fail_entry        (fail_entry),
    .fail_gnt          (fail_gnt),
    .head_req          (head_req),
    .head_gnt          (head_gnt),
    .head_seg          (alloc_seg),
    .head_fail         (alloc_fail),
    .head_may_fail     (head_may_fail),
    .slice_may_fail    (slice_may_fail),
    .merge_start_valid (merge_start_valid),
    .merge_start_ready (merge_start_ready),
    .merge_old_valid   (merge_old_valid),
    .merge_old_head    (merge_old_head),
    .merge_old_ovf     (merge_old_ovf),
    .merge_new_head    (merge_new_head),
    .merge_x0          (merge_x0),
    .merge_x1          (merge_x1),
    .merge_buf         (merge_buf),
    .merge_done_valid  (merge_done_valid),
    .merge_done_ovf    (merge_done_ovf),
    .merge_done_fail   (merge_done_fail),
    .commit_event      (commit_event),
    .store_error_event (store_error_event),
    .fail_line         (fail_line)
  );

  // Segment allocator, directory and link table
  seg_alloc u_alloc (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .free_count    (free_count),
    .so_dir_req    (so_dir_req),
    .so_dir_line   (so_dir_line),
    .so_dir_gnt    (so_dir_gnt),
    .so_dir_rvalid (so_dir_rvalid),
    .mg_dir_req    (mg_dir_req),
    .mg_dir_line   (mg_dir_line),
    .mg_dir_gnt    (mg_dir_gnt),
    .mg_dir_rvalid (mg_dir_rvalid),
    .dir_rdata     (dir_rdata),
    .commit_req    (commit_req),
    .commit_line   (commit_line),
    .commit_entry  (commit_entry),
    .commit_old    (commit_old),
    .commit_gnt    (commit_gnt),
    .fail_req      (fail_req),
    .fail_entry    (fail_entry),
    .fail_gnt      (fail_gnt),
    .busy_valid    (busy_valid),
    .busy_line     (busy_line),
    .alloc_req     (alloc_req),
    .alloc_gnt     (alloc_gnt),
    .head_req      (head_req),
    .head_gnt      (head_gnt),
    .head_may_fail (head_may_fail),
    .slice_may_fail (slice_may_fail),
    .alloc_seg     (alloc_seg),
    .alloc_fail    (alloc_fail),
    .ml_req        (ml_req),
    .ml_seg        (ml_seg),
    .ml_gnt        (ml_gnt),
    .ml_rvalid     (ml_rvalid),
    .ml_rdata      (ml_rdata),
    .sl_req        (sl_req),
    .sl_seg        (sl_seg),
    .sl_gnt        (sl_gnt),
    .sl_rvalid     (sl_rvalid),
    .sl_rdata      (sl_rdata),
    .el_req        (el_req),
    .el_seg        (el_seg),
    .el_next       (el_next),
    .el_gnt        (el_gnt)
  );

  // Segment banks
  bank_xbar u_xbar (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .mr_req    (mr_req),
    .mr_seg    (mr_seg),
    .mr_word   (mr_word),
    .mr_gnt    (mr_gnt),
    .mr_rvalid (mr_rvalid),
    .mr_rdata  (mr_rdata),
    .ew_req    (ew_req),
    .ew_seg    (ew_seg),
    .ew_word   (ew_word),
    .ew_wdata  (ew_wdata),
    .ew_gnt    (ew_gnt),
    .sr_req    (sr_req),
    .sr_seg    (sr_seg),
    .sr_word   (sr_word),
    .sr_gnt    (sr_gnt),
    .sr_rvalid (sr_rvalid),
    .sr_rdata  (sr_rdata)
  );

  // Slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    slice #(.INDEX(s)) u_slice (
      .clk               (clk_core),
      .rst               (rst_core),
      .scan_en           (scan_en),
      .merge_start_valid (merge_start_valid[s]),
      .merge_start_ready (merge_start_ready[s]),
      .merge_old_valid   (merge_old_valid),
      .merge_old_head    (merge_old_head),
      .merge_old_ovf     (merge_old_ovf[s]),
      .merge_new_head    (merge_new_head),
      .merge_x0          (merge_x0),
      .merge_x1          (merge_x1),
      .merge_buf         (merge_buf),
      .merge_done_valid  (merge_done_valid[s]),
      .merge_done_ovf    (merge_done_ovf[s]),
      .merge_done_fail   (merge_done_fail[s]),
      .so_start_valid    (so_start_valid[s]),
      .so_start_ready    (so_start_ready[s]),
      .so_old_valid      (so_old_valid),
      .so_head           (so_head),
      .so_ovf            (so_ovf[s]),
      .so_cancel         (so_cancel),
      .so_comp_valid     (so_comp_valid[s]),
      .so_comp_data      (so_comp_data[s]),
      .so_comp_ready     (so_comp_ready[s]),
      .mr_req            (mr_req[s]),
      .mr_seg            (mr_seg[s]),
      .mr_word           (mr_word[s]),
      .mr_gnt            (mr_gnt[s]),
      .mr_rvalid         (mr_rvalid[s]),
      .mr_rdata          (mr_rdata[s]),
      .ew_req            (ew_req[s]),
      .ew_seg            (ew_seg[s]),
      .ew_word           (ew_word[s]),
      .ew_wdata          (ew_wdata[s]),
      .ew_gnt            (ew_gnt[s]),
      .sr_req            (sr_req[s]),
      .sr_seg            (sr_seg[s]),
      .sr_word           (sr_word[s]),
      .sr_gnt            (sr_gnt[s]),
      .sr_rvalid         (sr_rvalid[s]),
      .sr_rdata          (sr_rdata[s]),
      .ml_req            (ml_req[s]),
      .ml_seg            (ml_seg[s]),
      .ml_gnt            (ml_gnt[s]),
      .ml_rvalid         (ml_rvalid[s]),
      .ml_rdata          (ml_rdata[s]),
      .sl_req            (sl_req[s]),
      .sl_seg            (sl_seg[s]),
      .sl_gnt            (sl_gnt[s]),
      .sl_rvalid         (sl_rvalid[s]),
      .sl_rdata          (sl_rdata[s]),
      .el_req            (el_req[s]),
      .el_seg            (el_seg[s]),
      .el_next           (el_next[s]),
      .el_gnt            (el_gnt[s]),
      .alloc_req         (alloc_req[s]),
      .alloc_gnt         (alloc_gnt[s]),
      .alloc_seg         (alloc_seg),
      .alloc_fail        (alloc_fail),
      .cb_req            (cb_req[s]),
      .cb_addr           (cb_addr[s]),
      .cb_buf            (cb_buf[s]),
      .cb_gnt            (cb_gnt[s]),
      .cb_rvalid         (cb_rvalid[s]),
      .cb_rdata          (cb_rdata[s])
    );
  end

  // Scanout control and the scanout line buffers
  logic        line_req;
  logic [8:0]  line_req_num;
  logic        line_ack;
  logic [1:0]  so_rd_en;
  logic [8:0]  so_rd_addr;
  logic [1:0][31:0] so_rd_data;

  scanout_ctrl u_scanout (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .line_req       (line_req),
    .line_req_num   (line_req_num),
    .line_ack       (line_ack),
    .dir_req        (so_dir_req),
    .dir_line       (so_dir_line),
    .dir_gnt        (so_dir_gnt),
    .dir_rvalid     (so_dir_rvalid),
    .dir_rdata      (dir_rdata),
    .so_start_valid (so_start_valid),
    .so_start_ready (so_start_ready),
    .so_old_valid   (so_old_valid),
    .so_head        (so_head),
    .so_ovf         (so_ovf),
    .so_cancel      (so_cancel),
    .so_comp_valid  (so_comp_valid),
    .so_comp_data   (so_comp_data),
    .so_comp_ready  (so_comp_ready),
    .buf_wr_en      (so_wr_en),
    .buf_wr_addr    (so_wr_addr),
    .buf_wr_data    (so_wr_data),
    .buf_wr_mask    (so_wr_mask),
    .so_latency     (so_latency),
    .busy_valid     (busy_valid),
    .busy_line      (busy_line)
  );

  for (genvar b = 0; b < 2; b++) begin : g_scanout
    sram_scanout u_buffer (
      .wr_clk  (clk_core),
      .scan_en (scan_en),
      .wr_en   (so_wr_en[b]),
      .wr_addr (so_wr_addr),
      .wr_data (so_wr_data),
      .wr_mask (so_wr_mask),
      .rd_clk  (clk_panel),
      .rd_en   (so_rd_en[b]),
      .rd_addr (so_rd_addr),
      .rd_data (so_rd_data[b])
    );
  end

  // Stretch the source vsync to eight core cycles for the panel domain
  logic       vsync_level;
  logic [2:0] vsync_left;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      vsync_level <= 1'b0;
      vsync_left <= '0;
    end else if (vsync_pulse) begin
      vsync_level <= 1'b1;
      vsync_left <= 3'd7;
    end else if (vsync_left != 3'd0) begin
      vsync_left <= vsync_left - 3'd1;
    end else begin
      vsync_level <= 1'b0;
    end
  end

  // Stretch each event to two core cycles, so that the AXI clock samples
  // it once. Events that come close together extend the pulse by two
  // cycles each.
  logic [2:0]      event_in;
  logic [2:0]      event_out;
  logic [2:0][2:0] event_left;
  logic [8:0]      fail_line_held;

  assign event_in = {dsc_error_event, store_error_event, commit_event};

  for (genvar e = 0; e < 3; e++) begin : g_event
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        event_left[e] <= '0;
      end else if (event_in[e]) begin
        event_left[e] <= (event_left[e] >= 3'd5) ? 3'd6 : event_left[e] + 3'(event_left[e] != 3'd0 ? 1 : 2);
      end else if (event_left[e] != 3'd0) begin
        event_left[e] <= event_left[e] - 3'd1;
      end
    end
    assign event_out[e] = (event_left[e] != 3'd0);
  end

  always_ff @(posedge clk_core) begin
    if (store_error_event) begin
      fail_line_held <= fail_line;
    end
  end

  // AXI registers
  logic        so_enable;
  logic [10:0] h_total;
  logic [10:0] h_sync_start;
  logic [10:0] h_sync_end;
  logic [9:0]  v_total;
  logic [9:0]  v_sync_start;
  logic [9:0]  v_sync_end;
  logic        panel_underrun;

  axi_regs u_axi (
    .clk                    (clk_axi),
    .rst                    (rst_axi),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awprot           (s_axi_awprot),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arprot           (s_axi_arprot),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .irq                    (irq),
    .core_free_count        (free_count),
    .core_init_busy         (init_busy),
    .core_so_latency        (so_latency),
    .core_psr               (psr_level),
    .core_commit_event      (event_out[0]),
    .core_store_error_event (event_out[1]),
    .core_fail_line         (fail_line_held),
    .core_dsc_error_event   (event_out[2]),
    .panel_underrun         (panel_underrun),
    .so_enable              (so_enable),
    .h_total                (h_total),
    .h_sync_start           (h_sync_start),
    .h_sync_end             (h_sync_end),
    .v_total                (v_total),
    .v_sync_start           (v_sync_start),
    .v_sync_end             (v_sync_end)
  );

  // Panel timing
  timing_gen u_timing (
    .clk               (clk_panel),
    .rst               (rst_panel),
    .scan_en           (scan_en),
    .so_enable_async   (so_enable),
    .h_total           (h_total),
    .h_sync_start      (h_sync_start),
    .h_sync_end        (h_sync_end),
    .v_total           (v_total),
    .v_sync_start      (v_sync_start),
    .v_sync_end        (v_sync_end),
    .vsync_level_async (vsync_level),
    .psr_async         (psr_level),
    .line_req          (line_req),
    .line_req_num      (line_req_num),
    .line_ack_async    (line_ack),
    .buf_rd_en         (so_rd_en),
    .buf_rd_addr       (so_rd_addr),
    .buf0_rd_data      (so_rd_data[0]),
    .buf1_rd_data      (so_rd_data[1]),
    .so_data           (so_data),
    .so_de             (so_de),
    .so_hsync          (so_hsync),
    .so_vsync          (so_vsync),
    .panel_underrun    (panel_underrun)
  );

endmodule
