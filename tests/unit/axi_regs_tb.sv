// AXI register unit testbench

`timescale 1ns / 1ps

module axi_regs_tb;

  logic        clk = 1'b0;
  logic        panel_clk = 1'b0;
  logic        rst = 1'b1;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic [10:0] core_free_count = 11'd1792;
  logic        core_init_busy = 1'b0;
  logic [7:0]  core_so_latency = 8'd0;
  logic        core_psr = 1'b0;
  logic        core_commit_event = 1'b0;
  logic        core_store_error_event = 1'b0;
  logic [8:0]  core_fail_line = '0;
  logic        core_dsc_error_event = 1'b0;
  logic        panel_underrun = 1'b0;

  logic        so_enable;
  logic [10:0] h_total;
  logic [10:0] h_sync_start;
  logic [10:0] h_sync_end;
  logic [9:0]  v_total;
  logic [9:0]  v_sync_start;
  logic [9:0]  v_sync_end;

  int errors = 0;

  // AXI clock 47.5 MHz, panel clock 33.3 MHz
  always #10.526 clk = ~clk;
  always #15.015 panel_clk = ~panel_clk;

  axi_regs dut (
    .clk                    (clk),
    .rst                    (rst),
    .s_axi_awvalid          (awvalid),
    .s_axi_awready          (awready),
    .s_axi_awaddr           (awaddr),
    .s_axi_awprot           (3'b000),
    .s_axi_wvalid           (wvalid),
    .s_axi_wready           (wready),
    .s_axi_wdata            (wdata),
    .s_axi_wstrb            (wstrb),
    .s_axi_bvalid           (bvalid),
    .s_axi_bready           (bready),
    .s_axi_bresp            (bresp),
    .s_axi_arvalid          (arvalid),
    .s_axi_arready          (arready),
    .s_axi_araddr           (araddr),
    .s_axi_arprot           (3'b000),
    .s_axi_rvalid           (rvalid),
    .s_axi_rready           (rready),
    .s_axi_rdata            (rdata),
    .s_axi_rresp            (rresp),
    .irq                    (irq),
    .core_free_count        (core_free_count),
    .core_init_busy         (core_init_busy),
    .core_so_latency        (core_so_latency),
    .core_psr               (core_psr),
    .core_commit_event      (core_commit_event),
    .core_store_error_event (core_store_error_event),
    .core_fail_line         (core_fail_line),
    .core_dsc_error_event   (core_dsc_error_event),
    .panel_underrun         (panel_underrun),
    .so_enable              (so_enable),
    .h_total                (h_total),
    .h_sync_start           (h_sync_start),
    .h_sync_end             (h_sync_end),
    .v_total                (v_total),
    .v_sync_start           (v_sync_start),
    .v_sync_end             (v_sync_end)
  );

  // Inputs change on the falling edge, checks sample after the rising edge
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $error("%s: got 0x%08h, want 0x%08h", what, got, want);
      errors++;
    end
  endtask

  // Write with address and data together
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic address_taken;
    logic data_taken;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    do begin
      address_taken = awvalid & awready;
      data_taken = wvalid & wready;
      tick();
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end while (awvalid | wvalid);
    bready = 1'b1;
    while (!bvalid) tick();
    if (bresp !== 2'b00) begin
      $error("write 0x%03h: bresp %0d", addr, bresp);
      errors++;
    end
    tick();
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    arvalid = 1'b1;
    araddr = addr;
    while (!arready) tick();
    tick();
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) tick();
    data = rdata;
    if (rresp !== 2'b00) begin
      $error("read 0x%03h: rresp %0d", addr, rresp);
      errors++;
    end
    tick();
    rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want);
    logic [31:0] value;
    axi_read(addr, value);
    check($sformatf("read 0x%03h", addr), value, want);
  endtask

  // Core events last one AXI cycle, two core cycles
  task automatic core_pulse(ref logic event_signal);
    event_signal = 1'b1;
    tick();
    event_signal = 1'b0;
  endtask

  // Underrun pulse of two panel cycles, in the panel clock
  task automatic panel_pulse();
    @(negedge panel_clk);
    panel_underrun = 1'b1;
    repeat (2) @(negedge panel_clk);
    panel_underrun = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] value2;
    int cycles;

    // Reset
    $display("axi_regs_tb: reset");
    tick(8);
    check("awready in reset", {31'd0, awready}, 0);
    check("arready in reset", {31'd0, arready}, 0);
    rst = 1'b0;
    tick(2);

    // Reset values
    $display("axi_regs_tb: reset values");
    expect_read(12'h000, 32'h5053_5201);
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h010, 32'h0);
    expect_read(12'h014, 32'd1792);
    expect_read(12'h018, 32'h0);
    expect_read(12'h01C, 32'h0);
    expect_read(12'h020, 32'd1056);
    expect_read(12'h024, {5'd0, 11'd968, 5'd0, 11'd840});
    expect_read(12'h028, 32'd525);
    expect_read(12'h02C, {6'd0, 10'd492, 6'd0, 10'd490});
    expect_read(12'h030, 32'd4);
    check("so_enable", {31'd0, so_enable}, 0);
    check("h_total out", {21'd0, h_total}, 1056);
    check("v_sync_end out", {22'd0, v_sync_end}, 492);

    // Unmapped and ignored address bits
    $display("axi_regs_tb: unmapped addresses");
    expect_read(12'h034, 32'h0);
    expect_read(12'h400, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(12'h003, 32'h5053_5201);
    axi_write(12'h400, 32'hFFFF_FFFF);
    axi_write(12'h000, 32'h0);
    axi_write(12'h014, 32'h0);
    expect_read(12'h000, 32'h5053_5201);
    expect_read(12'h014, 32'd1792);
    expect_read(12'h020, 32'd1056);

    // Read and write every writable register
    $display("axi_regs_tb: writes and reads");
    axi_write(12'h004, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h1);
    check("so_enable set", {31'd0, so_enable}, 1);
    axi_write(12'h006, 32'h0);
    expect_read(12'h004, 32'h0);
    axi_write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'h7);
    axi_write(12'h00C, 32'h0);
    axi_write(12'h020, 32'hFFFF_FFFF);
    expect_read(12'h020, 32'h7FF);
    axi_write(12'h024, 32'hFFFF_FFFF);
    expect_read(12'h024, 32'h07FF_07FF);
    axi_write(12'h028, 32'hFFFF_FFFF);
    expect_read(12'h028, 32'h3FF);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'h03FF_03FF);
    axi_write(12'h020, 32'd1000);
    axi_write(12'h024, {5'd0, 11'd900, 5'd0, 11'd850});
    axi_write(12'h028, 32'd500);
    axi_write(12'h02C, {6'd0, 10'd495, 6'd0, 10'd485});
    check("h_total out", {21'd0, h_total}, 1000);
    check("h_sync_start out", {21'd0, h_sync_start}, 850);
    check("h_sync_end out", {21'd0, h_sync_end}, 900);
    check("v_total out", {22'd0, v_total}, 500);
    check("v_sync_start out", {22'd0, v_sync_start}, 485);
    check("v_sync_end out", {22'd0, v_sync_end}, 495);

    // Byte strobes
    $display("axi_regs_tb: write strobes");
    axi_write(12'h024, 32'h0000_0000, 4'b0001);
    expect_read(12'h024, {5'd0, 11'd900, 5'd0, 11'd850 & 11'h700});
    axi_write(12'h024, 32'h0600_0000, 4'b1000);
    expect_read(12'h024, {5'd0, 11'h600 | (11'd900 & 11'h0FF), 5'd0, 11'd850 & 11'h700});
    axi_write(12'h024, 32'hFFFF_FFFF, 4'b0000);
    expect_read(12'h024, {5'd0, 11'h600 | (11'd900 & 11'h0FF), 5'd0, 11'd850 & 11'h700});
    axi_write(12'h004, 32'h1, 4'b1110);
    expect_read(12'h004, 32'h0);
    axi_write(12'h020, 32'h0000_0300, 4'b0010);
    expect_read(12'h020, 32'h300 | (32'd1000 & 32'hFF));

    // Address before data and data before address
    $display("axi_regs_tb: split address and data");
    awvalid = 1'b1;
    awaddr = 12'h028;
    tick(3);
    awvalid = 1'b0;
    awaddr = 12'h020;
    check("bvalid without data", {31'd0, bvalid}, 0);
    wvalid = 1'b1;
    wdata = 32'd333;
    wstrb = 4'hF;
    tick();
    wvalid = 1'b0;
    check("bvalid one cycle after the write", {31'd0, bvalid}, 1);
    tick(3);
    check("bvalid held", {31'd0, bvalid}, 1);
    check("awready while response waits", {31'd0, awready}, 0);
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_read(12'h028, 32'd333);
    wvalid = 1'b1;
    wdata = 32'd444;
    tick(2);
    wvalid = 1'b0;
    wdata = 32'd555;
    awvalid = 1'b1;
    awaddr = 12'h028;
    tick();
    awvalid = 1'b0;
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_read(12'h028, 32'd444);

    // Read data held while the master stalls
    $display("axi_regs_tb: read stall");
    arvalid = 1'b1;
    araddr = 12'h028;
    tick();
    arvalid = 1'b0;
    araddr = 12'h000;
    check("rvalid in the cycle after the address", {31'd0, rvalid}, 1);
    axi_write(12'h02C, {6'd0, 10'd495, 6'd0, 10'd485});
    tick(3);
    check("rdata held", rdata, 444);
    check("arready while data waits", {31'd0, arready}, 0);
    rready = 1'b1;
    tick();
    rready = 1'b0;
    check("rvalid after the transfer", {31'd0, rvalid}, 0);

    // Read and write of one register accepted in the same cycle
    $display("axi_regs_tb: read and write in one cycle");
    axi_write(12'h020, 32'd1100);
    awvalid = 1'b1;
    awaddr = 12'h020;
    wvalid = 1'b1;
    wdata = 32'd1200;
    arvalid = 1'b1;
    araddr = 12'h020;
    check("awready", {31'd0, awready}, 1);
    check("arready", {31'd0, arready}, 1);
    tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    check("read before the write", rdata, 1100);
    tick();
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h020, 32'd1200);
    axi_write(12'h020, 32'd1056);

    // Core status seen in the same cycle
    $display("axi_regs_tb: core status");
    core_free_count = 11'd1312;
    core_init_busy = 1'b1;
    core_psr = 1'b1;
    core_so_latency = 8'd8;
    expect_read(12'h014, 32'd1312);
    expect_read(12'h008, 32'h300);
    expect_read(12'h01C, 32'd8);
    core_init_busy = 1'b0;
    expect_read(12'h008, 32'h200);
    core_psr = 1'b0;

    // Commit counter
    $display("axi_regs_tb: merge count");
    repeat (5) begin
      core_pulse(core_commit_event);
      tick();
    end
    core_commit_event = 1'b1;
    tick(3);
    core_commit_event = 1'b0;
    expect_read(12'h018, 32'd8);

    // Sticky bits, failed lines and interrupt
    $display("axi_regs_tb: store error and failed lines");
    core_fail_line = 9'd36;
    core_pulse(core_store_error_event);
    core_fail_line = 9'd40;
    core_pulse(core_store_error_event);
    core_fail_line = 9'd41;
    core_pulse(core_store_error_event);
    expect_read(12'h008, 32'h1);
    expect_read(12'h010, {7'd0, 9'd41, 7'd0, 9'd36});
    check("irq while disabled", {31'd0, irq}, 0);
    axi_write(12'h00C, 32'h1);
    tick();
    check("irq enabled", {31'd0, irq}, 1);
    axi_write(12'h008, 32'h1, 4'b1110);
    expect_read(12'h008, 32'h1);
    axi_write(12'h008, 32'h6);
    expect_read(12'h008, 32'h1);
    axi_write(12'h008, 32'h1);
    expect_read(12'h008, 32'h0);
    tick();
    check("irq after clear", {31'd0, irq}, 0);
    core_fail_line = 9'd100;
    core_pulse(core_store_error_event);
    expect_read(12'h010, {7'd0, 9'd100, 7'd0, 9'd100});

    // Clear in the same cycle as a new event
    $display("axi_regs_tb: clear against a new event");
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'hF;
    core_fail_line = 9'd200;
    core_store_error_event = 1'b1;
    @(posedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    core_store_error_event = 1'b0;
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_read(12'h008, 32'h1);
    expect_read(12'h010, {7'd0, 9'd200, 7'd0, 9'd100});
    check("irq kept", {31'd0, irq}, 1);
    axi_write(12'h008, 32'h1);
    expect_read(12'h008, 32'h0);

    // Descriptor error
    $display("axi_regs_tb: descriptor error");
    axi_write(12'h00C, 32'h2);
    core_pulse(core_dsc_error_event);
    expect_read(12'h008, 32'h2);
    check("irq on DSC_ERR", {31'd0, irq}, 1);
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h2;
    core_dsc_error_event = 1'b1;
    @(posedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    core_dsc_error_event = 1'b0;
    bready = 1'b1;
    tick();
    bready = 1'b0;
    expect_read(12'h008, 32'h2);
    axi_write(12'h008, 32'h2);
    expect_read(12'h008, 32'h0);

    // Underrun from the panel clock, each pulse counted once
    $display("axi_regs_tb: underrun crossing");
    axi_write(12'h00C, 32'h4);
    panel_pulse();
    expect_read(12'h008, 32'h4);
    check("irq on UNDERRUN", {31'd0, irq}, 1);
    axi_write(12'h008, 32'h4);
    expect_read(12'h008, 32'h0);
    cycles = 0;
    fork
      panel_pulse();
      begin
        repeat (12) begin
          if (dut.underrun_event) cycles++;
          tick();
        end
      end
    join
    check("underrun events per pulse", cycles, 1);
    axi_write(12'h008, 32'h7);
    axi_write(12'h00C, 32'h0);

    // Back-to-back reads
    $display("axi_regs_tb: back-to-back reads");
    axi_read(12'h000, value);
    axi_read(12'h030, value2);
    check("ID", value, 32'h5053_5201);
    check("CONFIG", value2, 4);

    // AXI reset returns the registers to their reset values
    $display("axi_regs_tb: reset in mid-traffic");
    axi_write(12'h004, 32'h1);
    axi_write(12'h00C, 32'h7);
    core_pulse(core_dsc_error_event);
    awvalid = 1'b1;
    awaddr = 12'h020;
    tick();
    rst = 1'b1;
    tick();
    awvalid = 1'b0;
    tick(7);
    check("awready in reset", {31'd0, awready}, 0);
    check("bvalid in reset", {31'd0, bvalid}, 0);
    check("irq in reset", {31'd0, irq}, 0);
    check("so_enable in reset", {31'd0, so_enable}, 0);
    rst = 1'b0;
    expect_read(12'h004, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h018, 32'h0);
    expect_read(12'h020, 32'd1056);
    axi_write(12'h004, 32'h1);
    expect_read(12'h004, 32'h1);

    if (errors == 0) begin
      $display("axi_regs_tb: PASS");
    end else begin
      $display("axi_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Bound the run
  initial begin
    #2ms;
    $error("axi_regs_tb: time-out");
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "axi_regs_tb: %0d errors", errors);
  end

endmodule
