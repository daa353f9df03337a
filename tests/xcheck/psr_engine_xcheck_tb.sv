// Unknown-state check after reset

`timescale 1ns/1ps

module psr_engine_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_panel = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_panel_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cap_valid = 1'b0;
  logic        cap_ready;
  logic [35:0] cap_data = '0;
  logic        cap_vsync = 1'b0;
  logic        cap_psr = 1'b0;
  logic        dsc_valid = 1'b0;
  logic        dsc_ready;
  logic [63:0] dsc_data = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [17:0] so_data;
  logic        so_de;
  logic        so_hsync;
  logic        so_vsync;

  psr_engine dut (.*);

  // Generate the clocks
  always #5.263 clk_core = ~clk_core;
  always @(posedge clk_core) clk_axi <= ~clk_axi;
  always #15.015 clk_panel = ~clk_panel;

  // List the control outputs
  function automatic logic [17:0] controls();
    return {cap_ready, dsc_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, irq,
            so_de, so_hsync, so_vsync, scan_out[0], scan_out[15]};
  endfunction

  int errors = 0;
  int checked = 0;

  // Check every core cycle once all three resets have acted
  logic checking = 1'b0;
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown(controls())) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK unknown control output at %0t ns: %b", $time, controls());
      end
    end
  end

  initial begin
    $display("XCHECK holding resets for 16 panel cycles");
    repeat (16) @(posedge clk_panel);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
`ifdef XCHECK_BAD_RESET
    // Leave the panel reset unknown, to see the check fail
    rst_panel_n = 1'bx;
`else
    rst_panel_n = 1'b1;
`endif
    repeat (4) @(posedge clk_panel);
    checking = 1'b1;
    $display("XCHECK checking control outputs through the directory clear");

    // Enable scanout so that the panel side runs its handshake too
    repeat (600) @(posedge clk_core);
    @(posedge clk_axi);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= 12'h004;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h1;
    s_axi_wstrb <= 4'hf;
    do @(posedge clk_axi); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    $display("XCHECK scanout enabled, running 3 panel lines");
    repeat (3 * 1056) @(posedge clk_panel);

    $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked, errors);
    if (errors == 0 && checked > 1000)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

endmodule
