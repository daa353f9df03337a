--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -66,7 +66,7 @@
   localparam logic [9:0] REG_V_SYNC      = 10'h00B;
   localparam logic [9:0] REG_CONFIG      = 10'h00C;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5053_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h5053_5202;
 
   // Write channel state
   logic        aw_held;
@@ -84,12 +84,16 @@
   logic [9:0]  write_index;
   logic [31:0] write_data;
   logic [3:0]  write_strb;
+  logic        write_unmapped;
+  logic        write_error;
 
   // Read channel state
   logic        ar_take;
   logic        read_response_next;
   logic [9:0]  read_index;
   logic [31:0] read_value;
+  logic        read_unmapped;
+  logic        read_error;
 
   // Registers
   logic [2:0]  status_sticky;
@@ -156,7 +160,18 @@
     end
   end
 
-  assign s_axi_bresp = 2'b00;
+  // Answer SLVERR for a word address past the last register
+  assign write_unmapped = write_index > REG_CONFIG;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_error <= 1'b0;
+    end else if (do_write) begin
+      write_error <= write_unmapped;
+    end
+  end
+
+  assign s_axi_bresp = {write_error, 1'b0};
 
   // Decode the write
   for (genvar i = 0; i < 4; i++) begin : g_byte_mask
@@ -309,6 +324,16 @@
     end
   end
 
-  assign s_axi_rresp = 2'b00;
+  assign read_unmapped = read_index > REG_CONFIG;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_error <= 1'b0;
+    end else if (ar_take) begin
+      read_error <= read_unmapped;
+    end
+  end
+
+  assign s_axi_rresp = {read_error, 1'b0};
 
 endmodule
--- a/tb/psr_engine_tb.sv
+++ b/tb/psr_engine_tb.sv
@@ -30,7 +30,7 @@
   localparam bit [11:0] REG_V_SYNC = 12'h02C;
   localparam bit [11:0] REG_CONFIG = 12'h030;
 
-  localparam bit [31:0] ID_VALUE = 32'h5053_5201;
+  localparam bit [31:0] ID_VALUE = 32'h5053_5202;
   localparam int STORE_ERR = 0;
   localparam int DSC_ERR = 1;
   localparam int UNDERRUN = 2;
@@ -322,6 +322,11 @@
     @(posedge clk_axi);
   endtask
 
+  task automatic wait_panel_reset_end();
+    while (!(rst_panel_n && panel_high_edges >= 1)) @(posedge clk_panel);
+    @(posedge clk_panel);
+  endtask
+
   // model and expected display
   frame_store model;
   panel_timing timing;
@@ -1510,9 +1515,10 @@
   endtask
 
   // run: regs
-  task automatic axi_write_read(bit [11:0] address, bit [31:0] data, int read_delay,
-                                output bit [31:0] read_data, output int order);
-    master.write_read(address, data, read_delay, read_data, order);
+  task automatic axi_write_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
+                                int read_delay, output bit [31:0] read_data, output int order,
+                                input bit at_once = 0);
+    master.write_read(write_address, data, read_address, read_delay, read_data, order, at_once);
   endtask
 
   task automatic check_reset_values(string what);
@@ -1636,7 +1642,7 @@
     order = 1;
     for (int delay = 0; delay < 4 && order != 0; delay++) begin
       axi_read(REG_H_TOTAL, old_value);
-      axi_write_read(REG_H_TOTAL, old_value + 2, delay, value, order);
+      axi_write_read(REG_H_TOTAL, old_value + 2, REG_H_TOTAL, delay, value, order);
       if (order == 0 && value != old_value)
         fail($sformatf("read accepted with the write returned %0d, the value before the write is %0d", value, old_value));
       if (order >= 2 && value != old_value + 2)
@@ -2140,6 +2146,242 @@
   endtask
 
 
+  // run: slverr
+  bit [31:0] register_value [REGISTER_WORDS];
+  bit [31:0] irq_enable_value = 0;
+
+  // Set the value that each register must read from the bench's state. Scanout
+  // stays off through this run, so SO_LATENCY keeps its reset value.
+  function automatic void predict_registers();
+    register_value[register_word(REG_ID)] = ID_VALUE;
+    register_value[register_word(REG_CTRL)] = 32'(scanout_on);
+    register_value[register_word(REG_STATUS)] = (32'(dsc_err_expected) << DSC_ERR) |
+                                                (32'(model.store_err) << STORE_ERR);
+    register_value[register_word(REG_IRQ_EN)] = irq_enable_value;
+    register_value[register_word(REG_FAIL_LINE)] =
+      model.store_err ? {7'd0, 9'(model.fail_last), 7'd0, 9'(model.fail_first)} : 32'd0;
+    register_value[register_word(REG_FREE_COUNT)] = model.free_count();
+    register_value[register_word(REG_MERGE_COUNT)] = 32'(merge_expected);
+    register_value[register_word(REG_SO_LATENCY)] = 0;
+    register_value[register_word(REG_H_TOTAL)] = timing.h_total;
+    register_value[register_word(REG_H_SYNC)] = (timing.h_sync_end << 16) | timing.h_sync_start;
+    register_value[register_word(REG_V_TOTAL)] = timing.v_total;
+    register_value[register_word(REG_V_SYNC)] = (timing.v_sync_end << 16) | timing.v_sync_start;
+    register_value[register_word(REG_CONFIG)] = slices;
+  endfunction
+
+  task automatic check_registers(string what);
+    for (int r = 0; r < REGISTER_WORDS; r++) expect_reg(12'(4 * r), register_value[r], what);
+  endtask
+
+  // Give data whose write leaves register word r as it is: its own value for a
+  // read-write register, ones for a read-only one, and for STATUS ones on every
+  // bit but the sticky bits that are set.
+  function automatic bit [31:0] unchanging_data(int r);
+    case (12'(4 * r))
+      REG_CTRL, REG_IRQ_EN, REG_H_TOTAL, REG_H_SYNC, REG_V_TOTAL, REG_V_SYNC: return register_value[r];
+      REG_STATUS: return ~register_value[r];
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // Offer a write and a read with a growing read delay until both are accepted
+  // in the same cycle. Only H_TOTAL among the listed words is written.
+  task automatic write_read_together(bit [11:0] write_address, bit [11:0] read_address);
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] expected;
+    int order;
+    order = 1;
+    for (int delay = 0; delay < 4 && order != 0; delay++) begin
+      expected = register_listed(read_address) ? register_value[register_word(read_address)] : 0;
+      data = (write_address == REG_H_TOTAL) ? 32'(900 + 2 * delay) : 32'hFFFF_FFFF;
+      axi_write_read(write_address, data, read_address, delay, value, order);
+      if (value != expected)
+        fail($sformatf("read of %03h with a write to %03h %0d cycles before it returned %08h, expected %08h",
+                       read_address, write_address, order, value, expected));
+      if (write_address == REG_H_TOTAL) timing.h_total = data;
+      predict_registers();
+    end
+    if (order != 0)
+      fail($sformatf("write to %03h and read of %03h were never accepted in the same cycle", write_address,
+                     read_address));
+  endtask
+
+  // Offer a write and a read in the cycle after the call's clock edge.
+  task automatic offer_first_cycle(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
+                                   string what);
+    bit [31:0] value;
+    bit [31:0] expected;
+    int order;
+    predict_registers();
+    expected = register_listed(read_address) ? register_value[register_word(read_address)] : 0;
+    axi_write_read(write_address, data, read_address, 0, value, order, 1);
+    if (value != expected)
+      fail($sformatf("read of %03h in the first cycle after the %s returned %08h, expected %08h", read_address,
+                     what, value, expected));
+    if (write_address == REG_H_TOTAL) timing.h_total = data;
+  endtask
+
+  // Reset one domain or all three, then offer a write and a read in the first
+  // AXI cycle after the reset, one of them to a listed register and one not.
+  // The read of H_TOTAL shows whether the AXI registers were reset.
+  task automatic access_after_reset(int kind, bit listed_write);
+    string names [4] = '{"AXI reset", "core reset", "panel reset", "all resets"};
+    bit [11:0] write_address;
+    bit [11:0] read_address;
+    bit [31:0] data;
+    write_address = listed_write ? REG_H_TOTAL : 12'(12'h034 + 12'h104 * kind);
+    read_address = listed_write ? 12'(12'hFFC - 12'h104 * kind) : REG_H_TOTAL;
+    data = listed_write ? 32'(830 + 4 * kind) : 32'hFFFF_FFFF;
+    if (kind == 0 || kind == 3) begin
+      irq_enable_value = 0;
+      merge_expected = 0;
+    end
+
+    // pulse the reset and offer both in the first cycle after its end
+    case (kind)
+      0: begin
+        axi_reset(8);
+        wait_axi_reset_end();
+        offer_first_cycle(write_address, data, read_address, names[kind]);
+      end
+      1: begin
+        core_reset(8);
+        wait_core_reset_end();
+        offer_first_cycle(write_address, data, read_address, names[kind]);
+      end
+      2: begin
+        panel_reset(8);
+        wait_panel_reset_end();
+        @(posedge clk_axi);
+        offer_first_cycle(write_address, data, read_address, names[kind]);
+      end
+      default: begin
+        fork
+          core_reset(8);
+          panel_reset(8);
+          begin
+            axi_reset(8);
+            wait_axi_reset_end();
+            offer_first_cycle(write_address, data, read_address, names[kind]);
+          end
+        join
+      end
+    endcase
+
+    // check every register once the domain is up
+    if (kind == 1 || kind == 3) begin
+      wait_init_done($sformatf("after the %s", names[kind]));
+      underrun_allowed = 0;
+      black_allowed = 0;
+    end
+    predict_registers();
+    check_registers($sformatf("after the %s and a write to %03h", names[kind], write_address));
+    note($sformatf("%s: write to %03h and read of %03h in the first cycle", names[kind], write_address,
+                   read_address));
+  endtask
+
+  task automatic test_slverr();
+    bit [31:0] value;
+    bit [11:0] unmapped [3];
+    int aw_delay [3];
+    int w_delay [3];
+    int words;
+    start_up(16);
+    master.decoy_addresses = 1;
+
+    // check the identifier
+    expect_reg(REG_ID, ID_VALUE, "ID");
+    note($sformatf("ID reads %08h", ID_VALUE));
+
+    // set a known state
+    set_min_timing();
+    irq_enable_value = (1 << STORE_ERR) | (1 << UNDERRUN);
+    axi_write(REG_IRQ_EN, irq_enable_value);
+    send_rect(0, COLUMNS, 0, 2, GRADIENT, 1);
+    quiesce("lines before the sweep");
+    send_descriptor(make_descriptor(1, 9, 0, 1));
+    wait_drivers_idle();
+    repeat (20) @(posedge clk_core);
+    predict_registers();
+    check_registers("before the sweep");
+
+    // sweep every unmapped word
+    note("unmapped words 034 to FFC, with the listed registers in between");
+    words = 0;
+    for (int a = 'h034; a <= 'hFFC; a += 4) begin
+      bit [11:0] address;
+      bit [11:0] listed;
+      bit [3:0] strobe;
+      int r;
+      address = 12'(a | (words % 4));
+      r = words % REGISTER_WORDS;
+      listed = 12'(4 * r + (words / REGISTER_WORDS) % 4);
+      strobe = (words % 5 == 4) ? 4'(words / 5) : 4'hF;
+      axi_write(address, 32'hFFFF_FFFF, strobe);
+      expect_reg(listed, register_value[r], "listed register after an unmapped write");
+      expect_reg(address, 0, "unmapped word");
+      axi_write(listed, unchanging_data(r));
+      words++;
+    end
+    check_registers("after the sweep");
+    expect_irq(0, "after the sweep");
+    note($sformatf("%0d unmapped words written and read", words));
+
+    // check address bits 1:0
+    expect_reg(12'h031, slices, "CONFIG at 031");
+    expect_reg(12'h033, slices, "CONFIG at 033");
+    expect_reg(12'h035, 0, "unmapped word at 035");
+    expect_reg(12'h037, 0, "unmapped word at 037");
+    axi_write(12'h031, 32'h0);
+    axi_write(12'h035, 32'hFFFF_FFFF);
+    axi_write(12'h023, 32'hFFFF_FFFF, 4'h0);
+    check_registers("after writes with address bits 1:0 set");
+
+    // Alternate listed and unmapped writes, so that each response differs
+    // from the one before, with slow B and R channels.
+    note("write address before, with and after its data");
+    unmapped = '{12'h034, 12'h400, 12'hFFC};
+    aw_delay = '{0, 4, 0};
+    w_delay = '{3, 0, 0};
+    for (int o = 0; o < 3; o++) begin
+      foreach (unmapped[i]) begin
+        axi_write(REG_IRQ_EN, irq_enable_value, 4'hF, aw_delay[o], w_delay[o]);
+        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, aw_delay[o], w_delay[o], 2 * i);
+        axi_write(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, aw_delay[o], w_delay[o], 2 * i);
+        axi_write(unmapped[i] | 12'h002, 32'h0, 4'hF, w_delay[o], aw_delay[o]);
+      end
+      axi_read(unmapped[o], value, 4);
+      if (value != 0)
+        fail($sformatf("unmapped word %03h read with a slow R channel returned %08h", unmapped[o], value));
+      expect_reg(REG_CONFIG, slices, "CONFIG with a slow R channel");
+      check_registers($sformatf("after writes with address delay %0d and data delay %0d", aw_delay[o],
+                                w_delay[o]));
+    end
+
+    // write and read together
+    note("write and read accepted in the same cycle");
+    write_read_together(REG_H_TOTAL, 12'h034);
+    write_read_together(12'h038, REG_H_TOTAL);
+    write_read_together(REG_CONFIG, 12'h7FC);
+    write_read_together(12'h03C, REG_ID);
+    write_read_together(12'hFFC, 12'h800);
+    write_read_together(12'h044, 12'h044);
+    check_registers("after writes and reads together");
+
+    // access after each reset
+    note("accesses in the first cycle after each reset");
+    clear_status(1 << DSC_ERR);
+    predict_registers();
+    for (int kind = 0; kind < 4; kind++) begin
+      access_after_reset(kind, 0);
+      access_after_reset(kind, 1);
+    end
+    expect_reg(REG_ID, ID_VALUE, "ID after the resets");
+  endtask
+
+
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test)) test = "regs";
@@ -2156,6 +2398,7 @@
       "fill": test_fill();
       "regs": test_regs();
       "dsc": test_dsc();
+      "slverr": test_slverr();
       default: fail($sformatf("unknown test %s", test));
     endcase
     note($sformatf("%0d display lines checked", lines_checked));
--- a/tb/psr_model_pkg.sv
+++ b/tb/psr_model_pkg.sv
@@ -21,6 +21,24 @@
 
   typedef enum int {MERGE_OK, MERGE_FAIL, MERGE_UNDECIDED} merge_outcome_t;
 
+  // AXI4-Lite responses
+  localparam bit [1:0] RESP_OKAY = 2'b00;
+  localparam bit [1:0] RESP_SLVERR = 2'b10;
+  localparam int REGISTER_WORDS = 13;
+
+  // register words 0 to 12
+  function automatic int register_word(bit [11:0] address);
+    return int'(address[11:2]);
+  endfunction
+
+  function automatic bit register_listed(bit [11:0] address);
+    return register_word(address) < REGISTER_WORDS;
+  endfunction
+
+  function automatic bit [1:0] axi_response(bit [11:0] address);
+    return register_listed(address) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
   // pixel fields
   function automatic int component(pixel_t pixel, int colour);
     return int'((pixel >> (12 - 6 * colour)) & 18'h3F);
@@ -543,6 +561,13 @@
                     $sformatf("word packing of one red step: %h", words[0]));
       end
 
+      // check the response map
+      expect_true(axi_response(12'h000) == RESP_OKAY && axi_response(12'h030) == RESP_OKAY &&
+                  axi_response(12'h033) == RESP_OKAY, "listed registers answer OKAY");
+      expect_true(axi_response(12'h034) == RESP_SLVERR && axi_response(12'h035) == RESP_SLVERR &&
+                  axi_response(12'h800) == RESP_SLVERR && axi_response(12'hFFF) == RESP_SLVERR,
+                  "unmapped words answer SLVERR");
+
       // check segment sizes
       for (int x = 0; x < COLUMNS; x++) line[x] = make_pixel(10, 20, 30);
       expect_true(line_segments(line, slices) == 1, "flat line takes one segment");
--- a/tb/psr_tb_pkg.sv
+++ b/tb/psr_tb_pkg.sv
@@ -27,6 +27,7 @@
     virtual psr_axi_if bus;
     bit busy;
     bit aborted;
+    bit decoy_addresses;
     longint last_write_cycle;
     longint last_read_cycle;
 
@@ -34,10 +35,20 @@
       bus = bus_value;
       busy = 0;
       aborted = 0;
+      decoy_addresses = 0;
       last_write_cycle = 0;
       last_read_cycle = 0;
     endfunction
 
+    // With decoy_addresses, an address bus whose valid is low shows an address
+    // of the other kind, so that a response taken from anything but the
+    // accepted address shows up as a wrong response.
+    function bit [11:0] shown_address(bit [11:0] address, bit valid);
+      if (valid || !decoy_addresses) return address;
+      if (psr_model_pkg::register_listed(address)) return address | 12'h800;
+      return 12'(address % 12'h034);
+    endfunction
+
     task acquire();
       while (busy) @(posedge bus.clk);
       busy = 1;
@@ -52,8 +63,11 @@
       bit b_seen;
       int cycle;
       int b_wait;
+      bit [1:0] expected_resp;
+      bit [1:0] first_resp;
       acquire();
       epoch = bus.reset_epoch;
+      expected_resp = psr_model_pkg::axi_response(address);
       aw_done = 0;
       w_done = 0;
       cycle = 0;
@@ -64,7 +78,7 @@
       // address and data, each after its own delay
       forever begin
         bus.awvalid = !aw_done && cycle >= aw_delay;
-        bus.awaddr = address;
+        bus.awaddr = shown_address(address, bus.awvalid);
         bus.wvalid = !w_done && cycle >= w_delay;
         bus.wdata = data;
         bus.wstrb = strobe;
@@ -85,12 +99,14 @@
       end
       last_write_cycle = core_cycle;
       bus.awvalid = 1'b0;
+      bus.awaddr = shown_address(address, 1'b0);
       bus.wvalid = 1'b0;
       bus.bready = (b_delay == 0);
 
-      // response in the next cycle or the one after
+      // response in the next cycle or the one after, from this write's address
       b_wait = 0;
       b_seen = 0;
+      first_resp = '0;
       while (!aborted) begin
         @(posedge bus.clk);
         b_wait++;
@@ -99,12 +115,15 @@
           break;
         end
         if (b_seen && !bus.bvalid) fail("bvalid fell before bready");
+        if (b_seen && bus.bvalid && bus.bresp != first_resp) fail("bresp changed while bvalid waited for bready");
         if (bus.bvalid && !b_seen) begin
           b_seen = 1;
+          first_resp = bus.bresp;
           if (b_wait > 2) fail($sformatf("B response %0d cycles after the write to %03h was accepted", b_wait, address));
         end
         if (bus.bvalid && bus.bready) begin
-          if (bus.bresp != 2'b00) fail($sformatf("write to %03h answered %0d", address, bus.bresp));
+          if (bus.bresp != expected_resp)
+            fail($sformatf("write to %03h answered %0d, expected %0d", address, bus.bresp, expected_resp));
           break;
         end
         if (b_wait > 1000) begin
@@ -127,8 +146,11 @@
       int r_wait;
       bit r_seen;
       bit [31:0] first_data;
+      bit [1:0] expected_resp;
+      bit [1:0] first_resp;
       acquire();
       epoch = bus.reset_epoch;
+      expected_resp = psr_model_pkg::axi_response(address);
       cycle = 0;
       data = '0;
       aborted = 0;
@@ -152,12 +174,14 @@
       last_read_cycle = core_cycle;
       #(DRIVE);
       bus.arvalid = 1'b0;
+      bus.araddr = shown_address(address, 1'b0);
       bus.rready = (r_delay == 0);
 
-      // data in the cycle after the address was taken, held until rready
+      // data and response in the cycle after the address was taken, held until rready
       r_wait = 0;
       r_seen = 0;
       first_data = '0;
+      first_resp = '0;
       while (!aborted) begin
         @(posedge bus.clk);
         r_wait++;
@@ -167,14 +191,17 @@
         end
         if (r_seen && !bus.rvalid) fail("rvalid fell before rready");
         if (r_seen && bus.rvalid && bus.rdata != first_data) fail("rdata changed while rvalid waited for rready");
+        if (r_seen && bus.rvalid && bus.rresp != first_resp) fail("rresp changed while rvalid waited for rready");
         if (bus.rvalid && !r_seen) begin
           r_seen = 1;
           first_data = bus.rdata;
+          first_resp = bus.rresp;
           if (r_wait != 1) fail($sformatf("R response %0d cycles after the read of %03h was accepted", r_wait, address));
         end
         if (bus.rvalid && bus.rready) begin
           data = bus.rdata;
-          if (bus.rresp != 2'b00) fail($sformatf("read of %03h answered %0d", address, bus.rresp));
+          if (bus.rresp != expected_resp)
+            fail($sformatf("read of %03h answered %0d, expected %0d", address, bus.rresp, expected_resp));
           break;
         end
         if (r_wait > 1000) begin
@@ -190,30 +217,35 @@
       busy = 0;
     endtask
 
-    // Offer a write and a read of one register together; order is the read's
-    // acceptance cycle less the write's.
-    task write_read(bit [11:0] address, bit [31:0] data, int read_delay,
-                    output bit [31:0] read_data, output int order);
+    // Offer a write and a read together; order is the read's acceptance cycle
+    // less the write's. With at_once, the call follows a clock edge and
+    // drives in that cycle.
+    task write_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address, int read_delay,
+                    output bit [31:0] read_data, output int order, input bit at_once = 0);
       int aw_edge;
       int w_edge;
       int ar_edge;
       int edge_count;
       bit b_done;
       bit r_done;
+      bit [1:0] expected_bresp;
+      bit [1:0] expected_rresp;
       acquire();
       aw_edge = -1;
       w_edge = -1;
       ar_edge = -1;
       edge_count = 0;
-      @(posedge bus.clk);
+      expected_bresp = psr_model_pkg::axi_response(write_address);
+      expected_rresp = psr_model_pkg::axi_response(read_address);
+      if (!at_once) @(posedge bus.clk);
       #(DRIVE);
-      bus.awaddr = address;
       bus.wdata = data;
       bus.wstrb = 4'hF;
-      bus.araddr = address;
       bus.awvalid = 1'b1;
       bus.wvalid = 1'b1;
       bus.arvalid = (read_delay == 0);
+      bus.awaddr = write_address;
+      bus.araddr = shown_address(read_address, bus.arvalid);
       while ((aw_edge < 0 || w_edge < 0 || ar_edge < 0) && edge_count < 100) begin
         @(posedge bus.clk);
         edge_count++;
@@ -224,6 +256,8 @@
         bus.awvalid = aw_edge < 0;
         bus.wvalid = w_edge < 0;
         bus.arvalid = ar_edge < 0 && edge_count >= read_delay;
+        bus.awaddr = shown_address(write_address, bus.awvalid);
+        bus.araddr = shown_address(read_address, bus.arvalid);
       end
       bus.bready = 1'b1;
       bus.rready = 1'b1;
@@ -233,10 +267,18 @@
       while ((!b_done || !r_done) && edge_count < 200) begin
         @(posedge bus.clk);
         edge_count++;
-        if (bus.bvalid) b_done = 1;
+        if (bus.bvalid && !b_done) begin
+          b_done = 1;
+          if (bus.bresp != expected_bresp)
+            fail($sformatf("write to %03h with a read of %03h answered %0d, expected %0d", write_address,
+                           read_address, bus.bresp, expected_bresp));
+        end
         if (bus.rvalid && !r_done) begin
           r_done = 1;
           read_data = bus.rdata;
+          if (bus.rresp != expected_rresp)
+            fail($sformatf("read of %03h with a write to %03h answered %0d, expected %0d", read_address,
+                           write_address, bus.rresp, expected_rresp));
         end
         #(DRIVE);
         bus.bready = !b_done;
