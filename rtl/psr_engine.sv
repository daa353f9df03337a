// PSR frame engine, top level

module psr_engine (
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

  // Placeholder body for floorplan trials: the thirteen memories with
  // registered inputs, so that every macro pin has a driver and a load.
  logic [63:0] probe_q;
  logic [10:0] addr_q;
  logic [63:0] bank_rdata [7];
  logic [63:0] dir_rdata;
  logic [31:0] link_rdata;
  logic [31:0] cap_rdata [2];
  logic [31:0] so_rdata [2];

  always_ff @(posedge clk_core) begin
    addr_q <= dsc_data[10:0];
    probe_q <= dsc_data ^ bank_rdata[0] ^ bank_rdata[1] ^ bank_rdata[2] ^ bank_rdata[3]
             ^ bank_rdata[4] ^ bank_rdata[5] ^ bank_rdata[6] ^ dir_rdata
             ^ {link_rdata, cap_rdata[0] ^ cap_rdata[1]};
  end

  for (genvar b = 0; b < 7; b++) begin : g_bank
    sram_bank u_bank (
      .clk (clk_core), .en (dsc_valid), .we (cap_valid), .addr (addr_q),
      .wdata (probe_q), .rdata (bank_rdata[b])
    );
  end

  sram_dir u_dir (
    .clk (clk_core), .en (dsc_valid), .we (cap_valid), .addr (addr_q[8:0]),
    .wdata (probe_q), .rdata (dir_rdata)
  );

  sram_link u_link (
    .clk (clk_core), .en (dsc_valid), .we (cap_valid), .addr (addr_q[9:0]),
    .wdata (probe_q[31:0]), .wmask (probe_q[63:32]), .rdata (link_rdata)
  );

  for (genvar c = 0; c < 2; c++) begin : g_capture
    sram_capture u_buffer (
      .clk (clk_core), .en (dsc_valid), .we (cap_valid), .addr (addr_q[8:0]),
      .wdata (probe_q[31:0]), .rdata (cap_rdata[c])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : g_scanout
    sram_scanout u_buffer (
      .wr_clk (clk_core), .wr_en (cap_valid), .wr_addr (addr_q[8:0]),
      .wr_data (probe_q[31:0]), .wr_mask (probe_q[63:32]),
      .rd_clk (clk_panel), .rd_en (rst_panel_n), .rd_addr (so_data[8:0]),
      .rd_data (so_rdata[c])
    );
  end

  assign so_data = so_rdata[0][17:0] ^ so_rdata[1][17:0];
  assign so_de = 1'b0;
  assign so_hsync = 1'b0;
  assign so_vsync = 1'b0;
  assign cap_ready = probe_q[0];
  assign dsc_ready = probe_q[1];
  assign scan_out = '0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign irq = 1'b0;

endmodule
