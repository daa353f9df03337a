// PSR engine testbench: reports and AXI4-Lite master

package psr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Inputs change this long after the clock edge, so that every sample at an edge sees settled values.
  localparam realtime DRIVE = 1.0;

  int errors = 0;
  string test_name = "";
  longint core_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %s at %0.3f ns (core cycle %0d): %s", test_name, $realtime, core_cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  class axi_master;
    virtual psr_axi_if bus;
    bit busy;
    bit aborted;
    bit decoy_addresses;
    longint last_write_cycle;
    longint last_read_cycle;

    function new(virtual psr_axi_if bus_value);
      bus = bus_value;
      busy = 0;
      aborted = 0;
      decoy_addresses = 0;
      last_write_cycle = 0;
      last_read_cycle = 0;
    endfunction

    // With decoy_addresses, an address bus whose valid is low shows an address
    // of the other kind, so that a response taken from anything but the
    // accepted address shows up as a wrong response.
    function bit [11:0] shown_address(bit [11:0] address, bit valid);
      if (valid || !decoy_addresses) return address;
      if (psr_model_pkg::register_listed(address)) return address | 12'h800;
      return 12'(address % 12'h034);
    endfunction

    task acquire();
      while (busy) @(posedge bus.clk);
      busy = 1;
    endtask

    // With at_once, the call follows a clock edge and drives in that cycle.
    task write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
               int aw_delay = 0, int w_delay = 0, int b_delay = 0, bit at_once = 0);
      int epoch;
      bit aw_done;
      bit w_done;
      bit b_seen;
      int cycle;
      int b_wait;
      bit [1:0] expected_resp;
      bit [1:0] first_resp;
      acquire();
      epoch = bus.reset_epoch;
      expected_resp = psr_model_pkg::axi_response(address);
      aw_done = 0;
      w_done = 0;
      cycle = 0;
      aborted = 0;
      if (!at_once) @(posedge bus.clk);
      #(DRIVE);

      // address and data, each after its own delay
      forever begin
        bus.awvalid = !aw_done && cycle >= aw_delay;
        bus.awaddr = shown_address(address, bus.awvalid);
        bus.wvalid = !w_done && cycle >= w_delay;
        bus.wdata = data;
        bus.wstrb = strobe;
        @(posedge bus.clk);
        if (epoch != bus.reset_epoch) begin
          aborted = 1;
          break;
        end
        if (bus.awvalid && bus.awready) aw_done = 1;
        if (bus.wvalid && bus.wready) w_done = 1;
        cycle++;
        #(DRIVE);
        if (aw_done && w_done) break;
        if (cycle > 1000) begin
          fail($sformatf("AXI write to %03h not accepted", address));
          break;
        end
      end
      last_write_cycle = core_cycle;
      bus.awvalid = 1'b0;
      bus.awaddr = shown_address(address, 1'b0);
      bus.wvalid = 1'b0;
      bus.bready = (b_delay == 0);

      // response in the next cycle or the one after, from this write's address
      b_wait = 0;
      b_seen = 0;
      first_resp = '0;
      while (!aborted) begin
        @(posedge bus.clk);
        b_wait++;
        if (epoch != bus.reset_epoch) begin
          aborted = 1;
          break;
        end
        if (b_seen && !bus.bvalid) fail("bvalid fell before bready");
        if (b_seen && bus.bvalid && bus.bresp != first_resp) fail("bresp changed while bvalid waited for bready");
        if (bus.bvalid && !b_seen) begin
          b_seen = 1;
          first_resp = bus.bresp;
          if (b_wait > 2) fail($sformatf("B response %0d cycles after the write to %03h was accepted", b_wait, address));
        end
        if (bus.bvalid && bus.bready) begin
          if (bus.bresp != expected_resp)
            fail($sformatf("write to %03h answered %0d, expected %0d", address, bus.bresp, expected_resp));
          break;
        end
        if (b_wait > 1000) begin
          fail($sformatf("no B response to the write to %03h", address));
          break;
        end
        #(DRIVE);
        if (b_wait >= b_delay) bus.bready = 1'b1;
      end
      #(DRIVE);
      bus.bready = 1'b0;
      bus.awvalid = 1'b0;
      bus.wvalid = 1'b0;
      busy = 0;
    endtask

    task read(bit [11:0] address, output bit [31:0] data, input int r_delay = 0, input bit at_once = 0);
      int epoch;
      int cycle;
      int r_wait;
      bit r_seen;
      bit [31:0] first_data;
      bit [1:0] expected_resp;
      bit [1:0] first_resp;
      acquire();
      epoch = bus.reset_epoch;
      expected_resp = psr_model_pkg::axi_response(address);
      cycle = 0;
      data = '0;
      aborted = 0;
      if (!at_once) @(posedge bus.clk);
      #(DRIVE);
      bus.arvalid = 1'b1;
      bus.araddr = address;
      forever begin
        @(posedge bus.clk);
        if (epoch != bus.reset_epoch) begin
          aborted = 1;
          break;
        end
        cycle++;
        if (bus.arready) break;
        if (cycle > 1000) begin
          fail($sformatf("AXI read of %03h not accepted", address));
          break;
        end
      end
      last_read_cycle = core_cycle;
      #(DRIVE);
      bus.arvalid = 1'b0;
      bus.araddr = shown_address(address, 1'b0);
      bus.rready = (r_delay == 0);

      // data and response in the cycle after the address was taken, held until rready
      r_wait = 0;
      r_seen = 0;
      first_data = '0;
      first_resp = '0;
      while (!aborted) begin
        @(posedge bus.clk);
        r_wait++;
        if (epoch != bus.reset_epoch) begin
          aborted = 1;
          break;
        end
        if (r_seen && !bus.rvalid) fail("rvalid fell before rready");
        if (r_seen && bus.rvalid && bus.rdata != first_data) fail("rdata changed while rvalid waited for rready");
        if (r_seen && bus.rvalid && bus.rresp != first_resp) fail("rresp changed while rvalid waited for rready");
        if (bus.rvalid && !r_seen) begin
          r_seen = 1;
          first_data = bus.rdata;
          first_resp = bus.rresp;
          if (r_wait != 1) fail($sformatf("R response %0d cycles after the read of %03h was accepted", r_wait, address));
        end
        if (bus.rvalid && bus.rready) begin
          data = bus.rdata;
          if (bus.rresp != expected_resp)
            fail($sformatf("read of %03h answered %0d, expected %0d", address, bus.rresp, expected_resp));
          break;
        end
        if (r_wait > 1000) begin
          fail($sformatf("no R response to the read of %03h", address));
          break;
        end
        #(DRIVE);
        if (r_wait >= r_delay) bus.rready = 1'b1;
      end
      #(DRIVE);
      bus.rready = 1'b0;
      bus.arvalid = 1'b0;
      busy = 0;
    endtask

    // Offer a write and a read together; order is the read's acceptance cycle
    // less the write's. With at_once, the call follows a clock edge and
    // drives in that cycle.
    task write_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address, int read_delay,
                    output bit [31:0] read_data, output int order, input bit at_once = 0);
      int aw_edge;
      int w_edge;
      int ar_edge;
      int edge_count;
      bit b_done;
      bit r_done;
      bit [1:0] expected_bresp;
      bit [1:0] expected_rresp;
      acquire();
      aw_edge = -1;
      w_edge = -1;
      ar_edge = -1;
      edge_count = 0;
      expected_bresp = psr_model_pkg::axi_response(write_address);
      expected_rresp = psr_model_pkg::axi_response(read_address);
      if (!at_once) @(posedge bus.clk);
      #(DRIVE);
      bus.wdata = data;
      bus.wstrb = 4'hF;
      bus.awvalid = 1'b1;
      bus.wvalid = 1'b1;
      bus.arvalid = (read_delay == 0);
      bus.awaddr = write_address;
      bus.araddr = shown_address(read_address, bus.arvalid);
      while ((aw_edge < 0 || w_edge < 0 || ar_edge < 0) && edge_count < 100) begin
        @(posedge bus.clk);
        edge_count++;
        if (bus.awvalid && bus.awready) aw_edge = edge_count;
        if (bus.wvalid && bus.wready) w_edge = edge_count;
        if (bus.arvalid && bus.arready) ar_edge = edge_count;
        #(DRIVE);
        bus.awvalid = aw_edge < 0;
        bus.wvalid = w_edge < 0;
        bus.arvalid = ar_edge < 0 && edge_count >= read_delay;
        bus.awaddr = shown_address(write_address, bus.awvalid);
        bus.araddr = shown_address(read_address, bus.arvalid);
      end
      bus.bready = 1'b1;
      bus.rready = 1'b1;
      b_done = 0;
      r_done = 0;
      read_data = '0;
      while ((!b_done || !r_done) && edge_count < 200) begin
        @(posedge bus.clk);
        edge_count++;
        if (bus.bvalid && !b_done) begin
          b_done = 1;
          if (bus.bresp != expected_bresp)
            fail($sformatf("write to %03h with a read of %03h answered %0d, expected %0d", write_address,
                           read_address, bus.bresp, expected_bresp));
        end
        if (bus.rvalid && !r_done) begin
          r_done = 1;
          read_data = bus.rdata;
          if (bus.rresp != expected_rresp)
            fail($sformatf("read of %03h with a write to %03h answered %0d, expected %0d", read_address,
                           write_address, bus.rresp, expected_rresp));
        end
        #(DRIVE);
        bus.bready = !b_done;
        bus.rready = !r_done;
      end
      bus.bready = 1'b0;
      bus.rready = 1'b0;
      if (!b_done || !r_done) fail("write and read together not answered");
      order = ar_edge - ((aw_edge > w_edge) ? aw_edge : w_edge);
      busy = 0;
    endtask
  endclass

endpackage
