// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int PATTERN_BITS = 136;
  localparam int REPORTED_MISMATCHES = 4;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_panel = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axi_n = 1'b1;
  logic        rst_panel_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [17:0] so_data;
  logic        so_de;
  logic        so_hsync;
  logic        so_vsync;

  psr_engine dut (.*);

  // Shift clocks, in phase
  always #(SHIFT_PERIOD_NS / 2) begin
    clk_core = ~clk_core;
    clk_axi = ~clk_axi;
    clk_panel = ~clk_panel;
  end

  // Build the pattern of one chain: alternating bits, pairs, a walking one, a walking
  // zero, the chain number and 64 bits of a chain's own LFSR sequence
  function automatic bit pattern_bit(int chain, int index);
    logic [15:0] lfsr;
    if (index < 16) return index % 2 == 0;
    if (index < 32) return (index / 2) % 2 == 0;
    if (index < 48) return index == 40;
    if (index < 64) return index != 56;
    if (index < 72) return chain[index - 64];
    lfsr = 16'hace1 ^ 16'(chain * 16'h1021);
    for (int step = 72; step <= index; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];
  int unknown [CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;
    $display("SCAN shift with scan_en = 1 and test_mode = 1, clocks at %0.0f ns", SHIFT_PERIOD_NS);
    $display("SCAN %0d chains, the longest %0d flops, %0d pattern bits, %0d shift cycles",
             CHAINS, longest, PATTERN_BITS, cycles);

    // Shift the patterns in, a cycle at a time: compare each output just before the
    // falling edge and change the inputs on it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("SCAN chain %0d, cycle %0d: scan_out is %b, pattern bit %0d is %b",
                       chain, cycle, scan_out[chain], index, expected);
            end
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
      if (cycle > 0 && cycle % 200 == 0) $display("SCAN %0d of %0d cycles shifted", cycle, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("SCAN chain %2d: %4d flops, %0d bits out after %0d cycles, pass",
                 chain, CHAIN_LENGTH[chain], checked[chain], CHAIN_LENGTH[chain]);
      end else begin
        failed_chains++;
        $error("SCAN chain %2d: %4d flops, %0d of %0d bits wrong (%0d unknown), FAIL",
               chain, CHAIN_LENGTH[chain], mismatches[chain], checked[chain], unknown[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS, %0d chains shifted their pattern", CHAINS);
    end else begin
      $error("SCAN FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
