// PSR engine testbench

`timescale 1ns/1ps

// Hooks of the probe test, which binds probes into the design. Without
// PSR_PROBES they expand to nothing, so the bench stays at the ports.
`ifdef PSR_PROBES
`define PROBE(call) psr_probes_pkg::call;
`else
`define PROBE(call)
`endif

module psr_engine_tb;

  import psr_model_pkg::*;
  import psr_tb_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_EN = 12'h00C;
  localparam bit [11:0] REG_FAIL_LINE = 12'h010;
  localparam bit [11:0] REG_FREE_COUNT = 12'h014;
  localparam bit [11:0] REG_MERGE_COUNT = 12'h018;
  localparam bit [11:0] REG_SO_LATENCY = 12'h01C;
  localparam bit [11:0] REG_H_TOTAL = 12'h020;
  localparam bit [11:0] REG_H_SYNC = 12'h024;
  localparam bit [11:0] REG_V_TOTAL = 12'h028;
  localparam bit [11:0] REG_V_SYNC = 12'h02C;
  localparam bit [11:0] REG_CONFIG = 12'h030;

  localparam bit [31:0] ID_VALUE = 32'h5053_5202;
  localparam int STORE_ERR = 0;
  localparam int DSC_ERR = 1;
  localparam int UNDERRUN = 2;
  localparam int INIT_BUSY = 8;
  localparam int PSR_BIT = 9;

  localparam realtime PANEL_HALF = 15.015;
  localparam realtime PANEL_PHASE = 3.377;
  localparam int INIT_CYCLES = 512;

  // content kinds
  localparam int FLAT = 0;
  localparam int RANDOM = 1;
  localparam int TOGGLE = 2;
  localparam int GRADIENT = 3;
  localparam int SPARSE = 4;
  localparam int TUNED = 5;
  localparam int PANEL = 6;
  localparam int SCROLL = 7;

  // clocks
  real core_period = 10.526;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_panel = 1'b0;
  longint core_cycle = 0;
  longint axi_cycle = 0;
  longint panel_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.526;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(PANEL_PHASE);
    forever begin
      #(PANEL_HALF);
      clk_panel = ~clk_panel;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    psr_tb_pkg::core_cycle <= core_cycle + 1;
  end
  always @(posedge clk_axi) axi_cycle <= axi_cycle + 1;
  always @(posedge clk_panel) panel_cycle <= panel_cycle + 1;

  // ports
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_panel_n = 1'b0;
  logic cap_valid = 1'b0;
  logic cap_ready;
  logic [35:0] cap_data = '0;
  logic cap_vsync = 1'b0;
  logic cap_psr = 1'b0;
  logic dsc_valid = 1'b0;
  logic dsc_ready;
  logic [63:0] dsc_data = '0;
  logic irq;
  logic [17:0] so_data;
  logic so_de;
  logic so_hsync;
  logic so_vsync;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  psr_axi_if axi (.clk(clk_axi));
  axi_master master = new(axi);

  // Copy the AXI inputs at each falling core clock edge. The master writes the interface
  // from a class, and a two-state simulator can miss such a write where only gates read the
  // port, as in a flattened netlist. The master drives 1 ns after a rising edge, so the copy
  // still reaches the port ahead of the edge that samples it.
  logic [$bits(axi.awvalid)-1:0] axi_awvalid = '0;
  logic [$bits(axi.awaddr)-1:0] axi_awaddr = '0;
  logic [$bits(axi.awprot)-1:0] axi_awprot = '0;
  logic [$bits(axi.wvalid)-1:0] axi_wvalid = '0;
  logic [$bits(axi.wdata)-1:0] axi_wdata = '0;
  logic [$bits(axi.wstrb)-1:0] axi_wstrb = '0;
  logic [$bits(axi.bready)-1:0] axi_bready = '0;
  logic [$bits(axi.arvalid)-1:0] axi_arvalid = '0;
  logic [$bits(axi.araddr)-1:0] axi_araddr = '0;
  logic [$bits(axi.arprot)-1:0] axi_arprot = '0;
  logic [$bits(axi.rready)-1:0] axi_rready = '0;

  always @(negedge clk_core) begin
    axi_awvalid <= axi.awvalid;
    axi_awaddr <= axi.awaddr;
    axi_awprot <= axi.awprot;
    axi_wvalid <= axi.wvalid;
    axi_wdata <= axi.wdata;
    axi_wstrb <= axi.wstrb;
    axi_bready <= axi.bready;
    axi_arvalid <= axi.arvalid;
    axi_araddr <= axi.araddr;
    axi_arprot <= axi.arprot;
    axi_rready <= axi.rready;
  end

  psr_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .clk_panel     (clk_panel),
    .rst_panel_n   (rst_panel_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .cap_vsync     (cap_vsync),
    .cap_psr       (cap_psr),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_data      (dsc_data),
    .s_axi_awvalid (axi_awvalid),
    .s_axi_awready (axi.awready),
    .s_axi_awaddr  (axi_awaddr),
    .s_axi_awprot  (axi_awprot),
    .s_axi_wvalid  (axi_wvalid),
    .s_axi_wready  (axi.wready),
    .s_axi_wdata   (axi_wdata),
    .s_axi_wstrb   (axi_wstrb),
    .s_axi_bvalid  (axi.bvalid),
    .s_axi_bready  (axi_bready),
    .s_axi_bresp   (axi.bresp),
    .s_axi_arvalid (axi_arvalid),
    .s_axi_arready (axi.arready),
    .s_axi_araddr  (axi_araddr),
    .s_axi_arprot  (axi_arprot),
    .s_axi_rvalid  (axi.rvalid),
    .s_axi_rready  (axi_rready),
    .s_axi_rdata   (axi.rdata),
    .s_axi_rresp   (axi.rresp),
    .irq           (irq),
    .so_data       (so_data),
    .so_de         (so_de),
    .so_hsync      (so_hsync),
    .so_vsync      (so_vsync)
  );

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog: every run ends well inside this simulated time.
  realtime watchdog_ns = 30.0e6;
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_ns / 1000.0));
    finish_bench();
  end

  // reset windows
  // A domain is in reset from the second edge after its port falls until the
  // second edge after it rises, so samples from the third edge after the fall
  // through the second after the rise see reset values. In test mode the port
  // resets the domain directly, which moves both ends two edges earlier.
  int core_low_edges = 0;
  int core_high_edges = 1000000;
  int axi_low_edges = 0;
  int axi_high_edges = 1000000;
  int panel_low_edges = 0;
  int panel_high_edges = 1000000;
  bit core_reset_acted = 0;
  bit axi_reset_acted = 0;
  bit panel_reset_acted = 0;
  longint core_reset_end_cycle = 0;
  int core_reset_epoch = 0;

  int reset_lead;
  assign reset_lead = test_mode ? 2 : 0;

  function automatic bit in_reset_window(bit port, int low_edges, int high_edges, int lead);
    return (!port && low_edges >= 3 - lead) || (port && high_edges <= 2 - lead);
  endfunction

  bit core_window;
  bit axi_window;
  bit panel_window;
  assign core_window = in_reset_window(rst_core_n, core_low_edges, core_high_edges, reset_lead);
  assign axi_window = in_reset_window(rst_axi_n, axi_low_edges, axi_high_edges, reset_lead);
  assign panel_window = in_reset_window(rst_panel_n, panel_low_edges, panel_high_edges, reset_lead);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 3) core_reset_acted <= 1;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
      if (core_high_edges == 1) core_reset_end_cycle <= core_cycle + 1;
    end
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
      if (axi_low_edges >= 3) axi_reset_acted <= 1;
    end else begin
      axi_high_edges <= axi_high_edges + 1;
      axi_low_edges <= 0;
    end
  end

  always @(posedge clk_panel) begin
    if (!rst_panel_n) begin
      panel_low_edges <= panel_low_edges + 1;
      panel_high_edges <= 0;
      if (panel_low_edges >= 3) panel_reset_acted <= 1;
    end else begin
      panel_high_edges <= panel_high_edges + 1;
      panel_low_edges <= 0;
    end
  end

  always @(negedge rst_core_n) core_reset_epoch++;

  // core ports stay closed through reset and the directory clear
  always @(posedge clk_core) begin
    if (core_reset_acted && (core_window || (rst_core_n && core_high_edges + reset_lead <= INIT_CYCLES))) begin
      if (cap_ready) fail("cap_ready high while the core is in reset or clearing the directory");
      if (dsc_ready) fail("dsc_ready high while the core is in reset or clearing the directory");
    end
  end

  // AXI outputs stay low through reset
  always @(posedge clk_axi) begin
    if (axi_reset_acted && axi_window) begin
      if (axi.awready || axi.wready || axi.arready || axi.bvalid || axi.rvalid)
        fail($sformatf("AXI handshake output high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi.awready, axi.wready, axi.arready, axi.bvalid, axi.rvalid));
      if (irq) fail("irq high while the AXI domain is in reset");
    end
  end

  // reset drivers
  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int cycles);
    @(posedge clk_axi);
    #(DRIVE);
    rst_axi_n = 1'b0;
    repeat (cycles) @(posedge clk_axi);
    #(DRIVE);
    rst_axi_n = 1'b1;
  endtask

  task automatic panel_reset_pulse(int cycles);
    @(posedge clk_panel);
    #(DRIVE);
    rst_panel_n = 1'b0;
    repeat (cycles) @(posedge clk_panel);
    #(DRIVE);
    rst_panel_n = 1'b1;
  endtask

  // Wait for the edge that ends a domain's reset (the second after the port rose).
  task automatic wait_core_reset_end();
    while (!(rst_core_n && core_high_edges >= 1)) @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_axi_reset_end();
    while (!(rst_axi_n && axi_high_edges >= 1)) @(posedge clk_axi);
    @(posedge clk_axi);
  endtask

  task automatic wait_panel_reset_end();
    while (!(rst_panel_n && panel_high_edges >= 1)) @(posedge clk_panel);
    @(posedge clk_panel);
  endtask

  // model and expected display
  frame_store model;
  panel_timing timing;
  int slices = 0;
  bit scanout_on = 0;
  bit dsc_err_expected = 0;
  bit underrun_allowed = 0;
  longint merge_expected = 0;

  // Each line keeps the versions that scanout may still show, newest first.
  class line_version;
    pixel_t pixel [COLUMNS];
    int serial;
    line_version older;
  endclass

  line_version newest [LINES];
  int version_serial = 0;
  int last_shown [LINES];
  bit black_allowed = 0;
  int lines_checked = 0;

  function automatic void push_version(int y);
    line_version version;
    version = new();
    version.pixel = model.pixel[y];
    version.serial = ++version_serial;
    version.older = newest[y];
    newest[y] = version;
  endfunction

  function automatic void reset_display();
    for (int y = 0; y < LINES; y++) begin
      newest[y] = null;
      last_shown[y] = 0;
      push_version(y);
    end
  endfunction

  // Keep only the newest version of every line.
  function automatic void settle_display();
    for (int y = 0; y < LINES; y++) newest[y].older = null;
    black_allowed = 0;
  endfunction

  function automatic void check_line(int v, pixel_t seen [COLUMNS]);
    line_version version;
    line_version match;
    int allowed;
    bit all_black;
    match = null;
    allowed = 0;
    version = newest[v];
    while (version != null && match == null) begin
      bit same;
      same = 1;
      for (int x = 0; x < COLUMNS && same; x++) same = version.pixel[x] == seen[x];
      if (same) match = version;
      allowed++;
      version = version.older;
    end
    lines_checked++;
    if (match != null) begin
      if (match.serial < last_shown[v]) fail($sformatf("display line %0d went back to an older version", v));
      last_shown[v] = match.serial;
      return;
    end
    all_black = 1;
    for (int x = 0; x < COLUMNS && all_black; x++) all_black = seen[x] == '0;
    if (all_black && black_allowed) return;
    for (int x = 0; x < COLUMNS; x++) begin
      if (seen[x] != newest[v].pixel[x]) begin
        fail($sformatf("display line %0d column %0d: expected %05h, seen %05h (%0d versions allowed)",
                       v, x, newest[v].pixel[x], seen[x], allowed));
        break;
      end
    end
  endfunction

  // panel monitor
  bit monitor_on = 0;
  bit monitor_locked = 0;
  bit monitor_restart_ok = 1;
  bit monitor_off_expected = 1;
  bit monitor_de_prev = 0;
  bit monitor_vs_prev = 0;
  int monitor_h = 0;
  int monitor_v = 0;
  int monitor_gap = 1000000;
  int monitor_count = 0;
  int monitor_frames = 0;
  int monitor_line_done = -1;
  int monitor_line_start = -1;
  longint monitor_line0_cycle = 0;
  longint monitor_vsync_cycle = 0;
  realtime monitor_line0_time = 0;
  realtime monitor_vsync_time = 0;
  realtime monitor_line_start_time = 0;
  int monitor_vsync_rises = 0;
  pixel_t monitor_pixels [COLUMNS];
  longint line_start_cycle [LINES];
  event line_started;

  always @(posedge clk_panel) begin
    if (monitor_on && panel_reset_acted) monitor_sample(so_de, so_hsync, so_vsync, so_data);
  end

  function automatic void monitor_sample(bit de, bit hs, bit vs, pixel_t data);
    bit expected_de;
    bit expected_hs;
    bit expected_vs;
    if (panel_window || monitor_off_expected) begin
      if (de || hs || vs || data != '0)
        fail($sformatf("so_* not low (de %b hsync %b vsync %b data %05h) with %s", de, hs, vs, data,
                       panel_window ? "the panel in reset" : "scanout disabled"));
      monitor_locked = 0;
      monitor_count = 0;
      monitor_gap = 1000000;
      monitor_de_prev = 0;
      monitor_vs_prev = 0;
      return;
    end
    if (!de && data != '0) fail($sformatf("so_data %05h with so_de low", data));
    if (vs && !monitor_vs_prev) begin
      monitor_vsync_time = $realtime;
      monitor_vsync_cycle = panel_cycle;
      monitor_vsync_rises++;
    end

    // a line after a whole blank line is line 0 of a new frame
    if (de && !monitor_de_prev && monitor_gap >= timing.h_total) begin
      if (!monitor_locked) monitor_restart_ok = 0;
      monitor_locked = 1;
      monitor_h = 0;
      monitor_v = 0;
      monitor_frames++;
      monitor_line_done = -1;
      monitor_line0_time = $realtime;
      monitor_line0_cycle = panel_cycle;
    end
    if (de && !monitor_de_prev && monitor_locked) begin
      monitor_line_start = monitor_v;
      monitor_line_start_time = $realtime;
      if (monitor_v < LINES) line_start_cycle[monitor_v] = core_cycle;
      ->line_started;
    end

    if (monitor_locked) begin
      expected_de = timing.de(monitor_h, monitor_v);
      expected_hs = timing.hsync(monitor_h);
      expected_vs = timing.vsync(monitor_v);
      if (de != expected_de || hs != expected_hs || vs != expected_vs) begin
        if (monitor_restart_ok) monitor_locked = 0;
        else fail($sformatf("panel timing at line %0d pixel %0d: de hsync vsync %b%b%b, expected %b%b%b",
                            monitor_v, monitor_h, de, hs, vs, expected_de, expected_hs, expected_vs));
      end
    end

    if (de) begin
      if (monitor_count < COLUMNS) monitor_pixels[monitor_count] = data;
      monitor_count++;
      monitor_gap = 0;
    end else if (monitor_gap < 1000000) begin
      monitor_gap++;
    end
    if (!de && monitor_de_prev) begin
      if (monitor_locked && monitor_count == COLUMNS) begin
        check_line(monitor_v, monitor_pixels);
        monitor_line_done = monitor_v;
      end else if (!monitor_restart_ok) begin
        fail($sformatf("display line of %0d pixels", monitor_count));
      end
      monitor_count = 0;
    end
    monitor_de_prev = de;
    monitor_vs_prev = vs;

    if (monitor_locked) begin
      monitor_h++;
      if (monitor_h == timing.h_total) begin
        monitor_h = 0;
        monitor_v++;
        if (monitor_v == timing.v_total) monitor_v = 0;
      end
    end
  endfunction

  // content
  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Columns below tune_width[s] of slice s toggle and the rest are flat.
  int tune_width [4] = '{0, 0, 0, 0};

  // SCROLL is the TOGGLE frame moved up by scroll_shift lines, with flat lines below it.
  int scroll_shift = 0;
  int scroll_rows = 0;

  function automatic pixel_t content_pixel(int kind, int seed, int x, int y);
    bit [31:0] hash;
    if (kind == PANEL) kind = (y % 16 == 5) ? GRADIENT : (y % 16 == 13) ? SPARSE : FLAT;
    if (kind == SCROLL) begin
      if (y < scroll_rows) begin
        kind = TOGGLE;
        y = y + scroll_shift;
      end else begin
        kind = FLAT;
        seed = 3;
      end
    end
    hash = mix(32'(x) ^ (32'(y) << 10) ^ (32'(seed) << 20) ^ 32'h9E37_79B9);
    case (kind)
      FLAT: return make_pixel(seed + y, 3 * seed + 2 * y, 5 * seed + y / 4);
      RANDOM: return pixel_t'(hash[17:0]);
      TOGGLE: return ((x + y + seed) % 2) ? make_pixel(32, 32 + seed, 32) : make_pixel(0, seed, 0);
      GRADIENT: return make_pixel(x / 13 + y, x / 17 + seed, 63 - x / 13);
      SPARSE: return (hash[4:0] == 0) ? pixel_t'(hash[31:14]) : make_pixel(seed, 20, 40);
      TUNED: begin
        int slice_width;
        slice_width = COLUMNS / slices;
        if (x % slice_width < tune_width[x / slice_width])
          return ((x + y) % 2) ? make_pixel(32, 32, 32) : make_pixel(0, seed, 0);
        return make_pixel(seed, 10, 20);
      end
      default: return '0;
    endcase
  endfunction

  function automatic void content_line(int kind, int seed, int y, output pixel_t line [COLUMNS]);
    for (int x = 0; x < COLUMNS; x++) line[x] = content_pixel(kind, seed, x, y);
  endfunction

  function automatic int content_segments(int kind, int seed, int y);
    pixel_t line [COLUMNS];
    content_line(kind, seed, y, line);
    return line_segments(line, slices);
  endfunction

  // Choose tune_width so that a TUNED line takes exactly target segments.
  function automatic bit tune_line(int target, int seed, int y);
    int remaining;
    int slice_width;
    int per_slice;
    slice_width = COLUMNS / slices;
    remaining = target - 1;
    for (int s = 0; s < 4; s++) tune_width[s] = 0;
    for (int s = 0; s < slices; s++) begin
      per_slice = (remaining + (slices - s) - 1) / (slices - s);
      for (int w = 0; w <= slice_width; w += 2) begin
        tune_width[s] = w;
        if (slice_segments_of(s, seed, y) >= per_slice) break;
      end
      remaining -= slice_segments_of(s, seed, y);
    end
    return content_segments(TUNED, seed, y) == target;
  endfunction

  function automatic int slice_segments_of(int s, int seed, int y);
    pixel_t line [COLUMNS];
    content_line(TUNED, seed, y, line);
    return overflow_segments(slice_row_bits(line, slices, s), slices);
  endfunction

  // capture and descriptor drivers
  class rect_job;
    bit [63:0] descriptor;
    pixel_t pixel [$];
    longint not_before;
  endclass

  rect_job descriptor_jobs [$];
  rect_job capture_jobs [$];
  int dsc_gap_percent = 0;
  int cap_gap_percent = 0;
  bit capture_hold = 0;
  bit drivers_flush = 0;
  longint pending_beats = 0;
  int descriptors_accepted = 0;
  int beats_accepted = 0;
  longint last_descriptor_cycle = 0;
  int cap_ready_idle_run = 0;

  initial begin : descriptor_driver
    int gap;
    gap = 0;
    forever begin
      @(posedge clk_core);
      if (dsc_valid && dsc_ready) begin
        descriptors_accepted++;
        last_descriptor_cycle = core_cycle;
        if (descriptor_valid(dsc_data)) pending_beats += descriptor_beats(dsc_data);
        void'(descriptor_jobs.pop_front());
        gap = (dsc_gap_percent > 0 && $urandom_range(99) < dsc_gap_percent) ? $urandom_range(6, 1) : 0;
        #(DRIVE);
        dsc_valid = 1'b0;
      end else begin
        #(DRIVE);
      end
      if (drivers_flush) begin
        descriptor_jobs.delete();
        dsc_valid = 1'b0;
      end else if (!dsc_valid && descriptor_jobs.size() > 0 && descriptor_jobs[0].not_before <= core_cycle) begin
        if (gap > 0) begin
          gap--;
        end else begin
          dsc_valid = 1'b1;
          dsc_data = descriptor_jobs[0].descriptor;
        end
      end
    end
  end

  initial begin : capture_driver
    int index;
    int gap;
    index = 0;
    gap = 0;
    forever begin
      @(posedge clk_core);
      if (cap_valid && cap_ready) begin
        beats_accepted++;
        if (pending_beats <= 0) fail("capture beat accepted with no descriptor waiting for pixels");
        pending_beats--;
        index += 2;
        if (index >= capture_jobs[0].pixel.size()) begin
          void'(capture_jobs.pop_front());
          index = 0;
        end
        gap = (cap_gap_percent > 0 && $urandom_range(99) < cap_gap_percent) ? $urandom_range(4, 1) : 0;
        #(DRIVE);
        cap_valid = 1'b0;
      end else begin
        #(DRIVE);
      end
      if (drivers_flush) begin
        capture_jobs.delete();
        index = 0;
        cap_valid = 1'b0;
      end else if (!cap_valid && !capture_hold && capture_jobs.size() > 0 &&
                   capture_jobs[0].not_before <= core_cycle) begin
        if (gap > 0) begin
          gap--;
        end else begin
          cap_valid = 1'b1;
          cap_data = {capture_jobs[0].pixel[index + 1], capture_jobs[0].pixel[index]};
        end
      end
    end
  end

  // cap_ready may lag the last beat by one cycle, because cap_valid is registered at the pin
  always @(posedge clk_core) begin
    if (core_reset_acted && rst_core_n && cap_ready && pending_beats == 0) begin
      cap_ready_idle_run++;
      if (cap_ready_idle_run == 2) fail("cap_ready high with no descriptor waiting for pixels");
    end else begin
      cap_ready_idle_run = 0;
    end
  end

  task automatic flush_drivers();
    drivers_flush = 1;
    repeat (2) @(posedge clk_core);
    drivers_flush = 0;
    pending_beats = 0;
  endtask

  // Queue a rectangle and merge it into the model, line by line.
  task automatic send_rect(int x0, int x1, int y0, int y1, int kind, int seed,
                           longint not_before = 0, bit expect_fail = 0);
    rect_job job;
    bit [63:0] descriptor;
    descriptor = make_descriptor(x0, x1, y0, y1);
    job = new();
    job.descriptor = descriptor;
    job.not_before = not_before;
    descriptor_jobs.push_back(job);
    if (!descriptor_valid(descriptor)) begin
      dsc_err_expected = 1;
      return;
    end
    for (int y = y0; y < y1; y++) begin
      pixel_t line [COLUMNS];
      merge_outcome_t outcome;
      content_line(kind, seed, y, line);
      for (int x = x0; x < x1; x++) job.pixel.push_back(line[x]);
      outcome = model.merge_rectangle_line(y, x0, x1, line, scanout_on);
      if (outcome == MERGE_UNDECIDED) fail($sformatf("test built line %0d that the store rule leaves open", y));
      if (outcome != MERGE_FAIL) begin
        push_version(y);
        merge_expected++;
      end
    end
    capture_jobs.push_back(job);
  endtask

  task automatic send_descriptor(bit [63:0] descriptor);
    rect_job job;
    job = new();
    job.descriptor = descriptor;
    job.not_before = 0;
    descriptor_jobs.push_back(job);
    if (!descriptor_valid(descriptor)) dsc_err_expected = 1;
  endtask

  task automatic wait_drivers_idle(int limit = 2000000);
    int waited;
    waited = 0;
    while ((descriptor_jobs.size() > 0 || capture_jobs.size() > 0 || dsc_valid || cap_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("capture stalled: %0d descriptors and %0d rectangles not taken, %0d beats owed",
                     descriptor_jobs.size(), capture_jobs.size(), pending_beats));
  endtask

  // AXI4-Lite master
  int irq_rises = 0;
  bit irq_prev = 0;

  assign axi.rst_n = rst_axi_n;

  always @(posedge clk_axi) begin
    if (axi_reset_acted && irq && !irq_prev) irq_rises++;
    irq_prev = irq;
  end

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0, int b_delay = 0, bit at_once = 0);
    master.write(address, data, strobe, aw_delay, w_delay, b_delay, at_once);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input int r_delay = 0, input bit at_once = 0);
    master.read(address, data, r_delay, at_once);
  endtask

  task automatic axi_acquire();
    master.acquire();
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] mask = '1);
    bit [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // Read STATUS and compare the sticky bits with the expected ones.
  task automatic check_status(string what);
    bit [31:0] value;
    bit [2:0] expected;
    axi_read(REG_STATUS, value);
    expected = {underrun_allowed ? value[UNDERRUN] : 1'b0, dsc_err_expected, model.store_err};
    if (value[2:0] != expected)
      fail($sformatf("%s: STATUS reads %08h, sticky bits expected %03b", what, value, expected));
    if (model.store_err)
      expect_reg(REG_FAIL_LINE, {7'd0, 9'(model.fail_last), 7'd0, 9'(model.fail_first)}, {what, ", FAIL_LINE"});
  endtask

  // common steps
  task automatic apply_resets(int cycles);
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        #(DRIVE);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cycles) @(posedge clk_axi);
        #(DRIVE);
        rst_axi_n = 1'b1;
      end
      begin
        repeat (cycles) @(posedge clk_panel);
        #(DRIVE);
        rst_panel_n = 1'b1;
      end
    join
  endtask

  task automatic wait_init_done(string what);
    bit [31:0] value;
    int polls;
    polls = 0;
    value = 32'h100;
    while (value[INIT_BUSY] && polls < 400) begin
      axi_read(REG_STATUS, value);
      polls++;
    end
    if (value[INIT_BUSY]) fail($sformatf("%s: INIT_BUSY still set after %0d reads", what, polls));
  endtask

  task automatic start_up(int reset_cycles);
    bit [31:0] value;
    timing = new();
    monitor_on = 1;
    apply_resets(reset_cycles);
    wait_axi_reset_end();
    wait_init_done("start-up");
    axi_read(REG_CONFIG, value);
    slices = int'(value[2:0]);
    if (slices < 2 || slices > 4 || COLUMNS % slices != 0 || 8 % slices != 0) begin
      fail($sformatf("CONFIG reads %08h, no slice count that the model takes", value));
      slices = 4;
    end
    model = new(slices);
    merge_expected = 0;
    dsc_err_expected = 0;
    reset_display();
    note($sformatf("out of reset, %0d slices", slices));
    `PROBE(after_reset(slices))
  endtask

  task automatic set_timing(int h_total, int h_start, int h_end, int v_total, int v_start, int v_end);
    axi_write(REG_H_TOTAL, h_total);
    axi_write(REG_H_SYNC, (h_end << 16) | h_start);
    axi_write(REG_V_TOTAL, v_total);
    axi_write(REG_V_SYNC, (v_end << 16) | v_start);
    timing.h_total = h_total;
    timing.h_sync_start = h_start;
    timing.h_sync_end = h_end;
    timing.v_total = v_total;
    timing.v_sync_start = v_start;
    timing.v_sync_end = v_end;
  endtask

  // Use the shortest legal frame, with vertical sync in the line where a frame starts.
  task automatic set_min_timing();
    set_timing(808, 802, 806, 482, 481, 482);
  endtask

  task automatic scanout_enable(bit on);
    if (on) begin
      monitor_restart_ok = 1;
      monitor_off_expected = 0;
      axi_write(REG_CTRL, 1);
      scanout_on = 1;
    end else begin
      monitor_restart_ok = 1;
      axi_write(REG_CTRL, 0);
      repeat (12) @(posedge clk_panel);
      monitor_off_expected = 1;
      scanout_on = 0;
      // let a fill that was under way finish
      repeat (3000) @(posedge clk_core);
    end
  endtask

  task automatic wait_panel(int cycles);
    repeat (cycles) @(posedge clk_panel);
  endtask

  task automatic wait_lines(int lines);
    wait_panel(lines * timing.h_total);
  endtask

  // Wait until the monitor has checked line last of a frame that started after now.
  task automatic wait_frame_line(int last, realtime after = -1.0);
    realtime start;
    longint limit;
    start = (after < 0) ? $realtime : after;
    limit = panel_cycle + longint'(timing.h_total) * (timing.v_total + last + 4);
    while (!(monitor_frames > 0 && monitor_line0_time >= start && monitor_line_done >= last) && panel_cycle < limit)
      @(posedge clk_panel);
    if (panel_cycle >= limit) fail($sformatf("display did not reach line %0d of a new frame", last));
  endtask

  realtime vsync_time = 0;

  task automatic pulse_vsync();
    @(posedge clk_core);
    vsync_time = $realtime;
    #(DRIVE);
    cap_vsync = 1'b1;
    @(posedge clk_core);
    #(DRIVE);
    cap_vsync = 1'b0;
  endtask

  // Restart the panel frame with a source vertical sync and check lines 0 to count - 1.
  task automatic show_lines(int count);
    realtime start;
    monitor_restart_ok = 1;
    start = $realtime;
    pulse_vsync();
    wait_frame_line(count - 1, start);
    monitor_restart_ok = 0;
  endtask

  task automatic wait_merges(string what, int limit = 600000);
    bit [31:0] value;
    longint start;
    start = core_cycle;
    axi_read(REG_MERGE_COUNT, value);
    while (value != 32'(merge_expected) && core_cycle - start < limit) begin
      repeat (20) @(posedge clk_core);
      axi_read(REG_MERGE_COUNT, value);
    end
    if (value != 32'(merge_expected))
      fail($sformatf("%s: MERGE_COUNT reads %0d, expected %0d", what, value, merge_expected));
  endtask

  // Wait for every queued rectangle to be stored, then check the store from the registers.
  task automatic quiesce(string what);
    wait_drivers_idle();
    wait_merges(what);
    wait_lines(2);
    settle_display();
    expect_reg(REG_FREE_COUNT, model.free_count(), {what, ", FREE_COUNT"});
    check_status(what);
    `PROBE(after_quiesce(what, scanout_on))
  endtask

  task automatic clear_status(bit [2:0] bits);
    axi_write(REG_STATUS, bits);
    if (bits[STORE_ERR]) model.clear_status();
    if (bits[DSC_ERR]) dsc_err_expected = 0;
  endtask

  // runs
  task automatic run_model_check();
    model_check check;
    int total;
    total = 0;
    for (int s = 2; s <= 4; s += 2) begin
      check = new();
      check.run(s);
      note($sformatf("model self-check at %0d slices: %0d checks, %0d failed", s, check.checks, check.failures));
      total += check.failures;
    end
    if (total > 0) fail($sformatf("model self-check: %0d checks failed", total));
  endtask

  // run: blank
  task automatic test_blank();
    start_up(16);
    set_min_timing();
    scanout_enable(1);
    wait_frame_line(3);
    expect_reg(REG_FREE_COUNT, SEGMENTS, "blank frame after reset, FREE_COUNT");
    note("blank frame shown, updating the full screen with flat lines");
    send_rect(0, COLUMNS, 0, LINES, FLAT, 9);
    quiesce("full-screen flat update");
    expect_reg(REG_FREE_COUNT, SEGMENTS - LINES, "flat frame, FREE_COUNT");
    show_lines(4);
  endtask

  // run: workload
  task automatic test_workload();
    bit [31:0] value;
    longint base;
    longint first_cycle;
    longint last_cycle;
    longint first_count;
    longint last_count;
    longint count;
    real mean;
    start_up(16);
    set_min_timing();
    scanout_enable(1);
    wait_frame_line(3);
    expect_reg(REG_FREE_COUNT, SEGMENTS, "blank frame after reset, FREE_COUNT");

    // measure the full-screen update from MERGE_COUNT
    note("full-screen update while scanout runs");
    base = merge_expected;
    send_rect(0, COLUMNS, 0, LINES, PANEL, 4);
    first_count = -1;
    first_cycle = 0;
    last_cycle = 0;
    last_count = 0;
    count = 0;
    while (count < LINES && core_cycle < 100000000) begin
      axi_read(REG_MERGE_COUNT, value);
      count = longint'(value) - base;
      if (first_count < 0 && count >= 1) begin
        first_count = count;
        first_cycle = master.last_read_cycle;
      end
      if (count != last_count) begin
        last_count = count;
        last_cycle = master.last_read_cycle;
      end
    end
    if (last_count <= first_count) begin
      fail($sformatf("MERGE_COUNT did not advance during the full-screen update (%0d lines)", last_count));
      mean = 0.0;
    end else begin
      mean = real'(last_cycle - first_cycle) / real'(last_count - first_count);
    end
    note($sformatf("%0d line commits in %0d core cycles", last_count - first_count, last_cycle - first_cycle));
    $display("FIGURE merge_line_cycles %0d", int'(mean + 0.5));
    $display("FIGURE slices %0d", slices);
    quiesce("full-screen update");

    // rectangles over the upper lines, later ones covering earlier ones
    note("rectangle updates while scanout runs");
    send_rect(0, COLUMNS, 0, 8, GRADIENT, 1);
    send_rect(100, 300, 2, 12, RANDOM, 2);
    send_rect(600, COLUMNS, 4, 10, TOGGLE, 3);
    send_rect(0, 2, 0, 16, FLAT, 4);
    send_rect(798, COLUMNS, 0, 16, FLAT, 5);
    send_rect(198, 602, 6, 9, SPARSE, 6);
    send_rect(0, COLUMNS, 12, 14, RANDOM, 7);
    send_rect(400, 402, 1, 15, RANDOM, 8);
    quiesce("rectangle updates");
    show_lines(16);
  endtask

  // run: latency
  task automatic test_latency();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] value;
    int kinds [4] = '{TOGGLE, SPARSE, GRADIENT, RANDOM};
    int samples;
    start_up(16);
    set_min_timing();
    send_rect(0, COLUMNS, 0, 8, RANDOM, 3);
    for (int y = 8; y < 40; y++) send_rect(0, COLUMNS, y, y + 1, kinds[(y / 2) % 4], y);
    quiesce("stored lines for scanout");
    scanout_enable(1);
    wait_frame_line(2);
    axi_read(REG_SO_LATENCY, first);
    wait_frame_line(4, monitor_line0_time);
    axi_read(REG_SO_LATENCY, second);
    note($sformatf("SO_LATENCY reads %0d and %0d", first, second));
    if (first != second) fail($sformatf("SO_LATENCY differs between uncontended requests: %0d and %0d", first, second));
    if (first < 1 || first > 8) fail($sformatf("SO_LATENCY %0d, the specification gives 8 core cycles", first));
    if (first[31:8] != 0) fail($sformatf("SO_LATENCY unlisted bits set: %08h", first));
    $display("FIGURE scanout_latency_cycles %0d", first[7:0]);

    // Lines of different sizes leave each bank's arbiter pointing at different
    // slices, so every slice gets to be served first at some line start.
    note("SO_LATENCY of every line request");
    samples = 0;
    monitor_restart_ok = 1;
    pulse_vsync();
    wait_line_start(0);
    monitor_restart_ok = 0;
    for (int v = 0; v < 39; v++) begin
      `PROBE(watch_fill(v + 2, int'(timing.h_total * 2.0 * PANEL_HALF / core_period)))
      repeat (400) @(posedge clk_core);
      axi_read(REG_SO_LATENCY, value);
      samples++;
      if (value != first) fail($sformatf("SO_LATENCY %0d for the request of line %0d, %0d before", value, v + 1, first));
      wait_line_start(v + 1);
    end
    `PROBE(fills_done())
    note($sformatf("%0d line requests at %0d core cycles", samples, first));
    link_order_lines();
  endtask

  // Even lines toggle in one slice only, so that slice's scanout decoder
  // takes the last link grant of the line. In the odd line after it every
  // scanout decoder asks for its first link entry in the same cycle.
  task automatic link_order_lines();
    note("lines that meet at the link table");
    scanout_enable(0);
    for (int y = 0; y < 2 * slices; y++) begin
      for (int s = 0; s < slices; s++) tune_width[s] = (y % 2 == 1 || s == y / 2) ? COLUMNS / slices : 0;
      send_rect(0, COLUMNS, y, y + 1, TUNED, 20 + y);
    end
    quiesce("lines that meet at the link table");
    `PROBE(order_begin())
    scanout_enable(1);
    wait_frame_line(2 * slices - 1);
    show_lines(2 * slices);
    `PROBE(order_end())
  endtask

  // run: fill
  task automatic test_fill();
    start_up(16);
    set_min_timing();
    send_rect(0, COLUMNS, 0, 24, TOGGLE, 1);
    quiesce("complex lines before scanout");
    scanout_enable(1);
    note("rewriting complex lines while scanout fills every line");
    for (int round = 0; round < 24; round++)
      send_rect(0, COLUMNS, (round * 4) % 24, (round * 4) % 24 + 4, (round % 2) ? RANDOM : TOGGLE, round + 2);
    quiesce("merges during scanout");
    show_lines(6);
    check_status("after the fill run");
    commit_against_scanout(2);
    same_line_back_to_back(5);
  endtask

  // FREE_COUNT and MERGE_COUNT sampled in turn as often as the bus allows.
  // Nothing else may use the bus while this runs.
  bit free_poll_on = 0;
  bit free_poll_running = 0;
  longint free_poll_cycle [$];
  int free_poll_value [$];
  longint commit_seen_cycle = -1;

  task automatic free_poll();
    bit [31:0] value;
    free_poll_running = 1;
    free_poll_cycle.delete();
    free_poll_value.delete();
    commit_seen_cycle = -1;
    while (free_poll_on) begin
      axi_read(REG_FREE_COUNT, value);
      free_poll_cycle.push_back(master.last_read_cycle);
      free_poll_value.push_back(int'(value));
      if (value > SEGMENTS) fail($sformatf("FREE_COUNT reads %0d, more than the store holds", value));
      axi_read(REG_MERGE_COUNT, value);
      if (commit_seen_cycle < 0 && value == 32'(merge_expected)) commit_seen_cycle = master.last_read_cycle;
    end
    free_poll_running = 0;
  endtask

  task automatic free_poll_start();
    free_poll_on = 1;
    fork
      free_poll();
    join_none
  endtask

  task automatic free_poll_stop();
    free_poll_on = 0;
    while (free_poll_running) @(posedge clk_core);
  endtask

  // Wait for the retired copies to be freed, so that FREE_COUNT equals the model's count.
  task automatic wait_free_settled(string what);
    bit [31:0] value;
    int polls;
    polls = 0;
    axi_read(REG_FREE_COUNT, value);
    while (value != model.free_count() && polls < 400) begin
      repeat (20) @(posedge clk_core);
      axi_read(REG_FREE_COUNT, value);
      polls++;
    end
    if (value != model.free_count())
      fail($sformatf("%s: FREE_COUNT reads %0d, expected %0d", what, value, model.free_count()));
  endtask

  // One flat update of line y over a large old copy, released delay cycles
  // before the scanout request for y. Gives the version shown in that frame
  // and the commit seen on MERGE_COUNT, relative to the request.
  task automatic commit_trial(int y, int delay, int seed, output bit shown_new, output longint commit_offset);
    longint base;
    longint request;
    longint free_cycle;
    int line_cycles;
    int start_free;
    int old_size;
    int serial;
    send_rect(0, COLUMNS, y, y + 1, RANDOM, seed);
    wait_merges("old copy for the commit trial");
    wait_free_settled("old copy for the commit trial");
    old_size = model.size[y];
    start_free = model.free_count();

    // restart the frame and release the update one line ahead of the request
    line_cycles = int'(timing.h_total * 2.0 * PANEL_HALF / core_period);
    monitor_restart_ok = 1;
    pulse_vsync();
    wait_line_start(y - 2);
    monitor_restart_ok = 0;
    base = core_cycle;
    send_rect(0, COLUMNS, y, y + 1, FLAT, seed, base + line_cycles - delay);
    serial = newest[y].serial;
    if (old_size <= model.size[y]) fail("commit trial: the old copy is not larger than the new one");
    free_poll_start();
    while (!(monitor_line_done == y && core_cycle > base + line_cycles)) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    free_poll_stop();
    wait_merges("commit trial");
    shown_new = last_shown[y] == serial;
    request = line_start_cycle[y - 1];
    commit_offset = commit_seen_cycle - request;

    // The old copy comes back to the free list only after scanout has decoded
    // the line, at least 600 components a slice after the request.
    free_cycle = -1;
    foreach (free_poll_cycle[i])
      if (free_cycle < 0 && free_poll_value[i] > start_free) free_cycle = free_poll_cycle[i];
    note($sformatf("release %0d cycles ahead: line %0d shown %s, commit seen at %0d and old copy freed at %0d cycles from the request",
                   delay, y, shown_new ? "new" : "old", commit_offset, free_cycle - request));
    if (commit_seen_cycle < 0) fail("commit trial: MERGE_COUNT did not count the commit while the line was shown");
    if (free_cycle < 0)
      fail($sformatf("commit trial on line %0d: the old copy was not freed after scanout left the line", y));
    else if (!shown_new && free_cycle < request + 580)
      fail($sformatf("line %0d shown old, but its old copy was freed %0d cycles after the request", y,
                     free_cycle - request));
    settle_display();
  endtask

  // Commit a line right as scanout reads it. The first trial finds how long
  // the merge takes, a bisection finds the release time where the panel turns
  // from the new copy to the old one, and trials one cycle either side of it
  // repeat the race.
  task automatic commit_against_scanout(int y);
    bit shown_new;
    bit seen_old;
    bit seen_new;
    longint commit_offset;
    int early;
    int late;
    int seed;
    note($sformatf("commits of line %0d against the scanout read of that line", y));
    seed = 70;
    seen_old = 0;
    seen_new = 0;
    early = 2200;
    commit_trial(y, early, seed++, shown_new, commit_offset);
    if (!shown_new) fail($sformatf("line %0d committed long before its request was shown old", y));
    early = early + int'(commit_offset) + 40;
    late = early - 96;
    while (early - late > 1) begin
      int middle;
      middle = (early + late) / 2;
      commit_trial(y, middle, seed++, shown_new, commit_offset);
      if (shown_new) early = middle;
      else late = middle;
      if (shown_new) seen_new = 1;
      else seen_old = 1;
    end
    note($sformatf("commit meets the scanout read at a release %0d cycles before the request", late));
    for (int d = late - 1; d <= late + 1; d++) begin
      commit_trial(y, d, seed++, shown_new, commit_offset);
      if (shown_new) seen_new = 1;
      else seen_old = 1;
    end
    if (!seen_new || !seen_old) fail("commit trials did not reach both sides of the scanout read");
    show_lines(y + 1);
    expect_reg(REG_FREE_COUNT, model.free_count(), "after the commit trials, FREE_COUNT");
    check_status("after the commit trials");
  endtask

  // Two one-line updates of one line, the second waiting while the first is merged.
  task automatic same_line_back_to_back(int y);
    note($sformatf("two updates of line %0d back to back", y));
    free_poll_start();
    send_rect(0, COLUMNS, y, y + 1, RANDOM, 90);
    send_rect(0, 600, y, y + 1, FLAT, 91);
    wait_drivers_idle();
    repeat (3000) @(posedge clk_core);
    wait_lines(2);
    free_poll_stop();
    quiesce("two updates of one line");
    show_lines(y + 1);
    check_status("after two updates of one line");
  endtask

  // run: reserve
  task automatic test_reserve();
    int y;
    int target;
    bit [31:0] value;
    start_up(16);
    set_min_timing();
    axi_write(REG_IRQ_EN, 1 << STORE_ERR);
    scanout_enable(1);

    // fill the store up to the no-error bound with scanout running
    send_rect(0, COLUMNS, 0, 4, FLAT, 7);
    y = 8;
    while (SEGMENTS - RESERVE - model.used - content_segments(TOGGLE, 1, y) >= 2) begin
      send_rect(0, COLUMNS, y, y + 1, TOGGLE, 1);
      y++;
    end
    target = SEGMENTS - RESERVE - model.used;
    if (!tune_line(target, 11, 4)) fail($sformatf("no tuned line of %0d segments", target));
    note($sformatf("lines 8 to %0d in %0d segments, line 4 takes %0d more up to the no-error bound",
                   y - 1, model.used, target));
    send_rect(0, COLUMNS, 4, 5, TUNED, 11);
    quiesce("frame at the no-error bound");
    if (model.used + RESERVE != SEGMENTS) fail($sformatf("bound not reached: %0d segments in use", model.used));

    // fill to an exact fit with scanout stopped, then overflow by one segment
    scanout_enable(0);
    while (SEGMENTS - model.used - content_segments(TOGGLE, 1, y) >= 2) begin
      send_rect(0, COLUMNS, y, y + 1, TOGGLE, 1);
      y++;
    end
    target = SEGMENTS - model.used;
    if (!tune_line(target, 12, 5)) fail($sformatf("no tuned line of %0d segments", target));
    note($sformatf("scanout stopped: line 5 takes the last %0d segments", target));
    send_rect(0, COLUMNS, 5, 6, TUNED, 12);
    quiesce("exact fit");
    expect_reg(REG_FREE_COUNT, 0, "exact fit, FREE_COUNT");
    send_rect(0, COLUMNS, 6, 7, FLAT, 8);
    if (!model.store_err || model.fail_first != 6) fail("model does not fail line 6 of a full store");
    quiesce("one segment over a full store");
    expect_irq(1, "storage error enabled");

    // certain failure with scanout running: failed lines keep their content
    scanout_enable(1);
    send_rect(0, COLUMNS, 0, 3, TOGGLE, 2);
    quiesce("lines over the certain-failure bound");
    note($sformatf("failed lines %0d to %0d", model.fail_first, model.fail_last));
    clear_status(1 << STORE_ERR);
    expect_irq(0, "storage error cleared");
    send_rect(0, COLUMNS, 3, 4, TOGGLE, 2);
    quiesce("failure after the error was cleared");
    axi_read(REG_FAIL_LINE, value);
    if (value != {7'd0, 9'd3, 7'd0, 9'd3}) fail($sformatf("FAIL_LINE reads %08h after one failure on line 3", value));
    show_lines(8);
  endtask

  // run: scroll
  task automatic test_scroll();
    int lines;
    int old_size [LINES];
    int new_size [LINES];
    int first_fail;
    start_up(16);
    set_min_timing();

    // old frame: flat lines, then complex lines filling most of the store
    scroll_shift = 4;
    send_rect(0, COLUMNS, 0, scroll_shift, FLAT, 3);
    lines = scroll_shift;
    while (model.used + content_segments(TOGGLE, 5, lines) <= SEGMENTS - 60) begin
      send_rect(0, COLUMNS, lines, lines + 1, TOGGLE, 5);
      lines++;
    end
    scroll_rows = lines - scroll_shift;
    quiesce("old frame");
    note($sformatf("old frame of %0d lines in %0d segments", lines, model.used));

    // predict the first failure with the top-down rule
    for (int y = 0; y < LINES; y++) begin
      old_size[y] = model.size[y];
      new_size[y] = model.size[y];
    end
    for (int y = 0; y < lines; y++)
      new_size[y] = (y < scroll_rows) ? old_size[y + scroll_shift] : 1;
    first_fail = -1;
    for (int k = 0; k < LINES && first_fail < 0; k++)
      if (top_down_demand(old_size, new_size, k) > SEGMENTS) first_fail = k;

    // new frame of the same size, moved up, with scanout stopped so that every line is decided
    send_rect(0, COLUMNS, 0, lines, SCROLL, 5);
    if (!model.store_err || model.fail_first != first_fail)
      fail($sformatf("model fails line %0d, the top-down rule line %0d", model.fail_first, first_fail));
    note($sformatf("scroll fails lines %0d to %0d, %0d lines stale", model.fail_first, model.fail_last,
                   model.failures));
    quiesce("scroll over a frame of equal size");
    scanout_enable(1);
    show_lines(12);
  endtask

  // run: psr

  task automatic pulse_vsync_at(realtime at);
    if (at > $realtime) #(at - $realtime);
    @(posedge clk_core);
    vsync_time = $realtime;
    #(DRIVE);
    cap_vsync = 1'b1;
    @(posedge clk_core);
    #(DRIVE);
    cap_vsync = 1'b0;
  endtask

  task automatic wait_line_start(int line);
    longint limit;
    limit = panel_cycle + longint'(timing.h_total) * (timing.v_total + 2);
    do @(line_started); while (monitor_line_start != line && panel_cycle < limit);
  endtask

  function automatic real panel_cycles(realtime span);
    return span / (2.0 * PANEL_HALF);
  endfunction

  task automatic test_psr();
    bit [31:0] value;
    int frames;
    real latency;
    real lock;
    real enable_delay;
    realtime call_time;
    realtime start;
    start_up(16);
    set_min_timing();
    send_rect(0, COLUMNS, 0, 6, GRADIENT, 2);
    quiesce("lines to show");
    scanout_enable(1);
    wait_frame_line(2);

    // source vertical sync in the active area, outside self refresh
    wait_line_start(3);
    wait_panel(100);
    monitor_restart_ok = 1;
    pulse_vsync();
    start = vsync_time;
    wait_frame_line(3, start);
    latency = panel_cycles(monitor_vsync_time - start);
    lock = panel_cycles(monitor_line0_time - start) - timing.h_total;
    note($sformatf("vertical sync in line 3: frame start %0.1f panel cycles later", latency));
    if (latency < 0.5 || latency > 16.0)
      fail($sformatf("frame start %0.1f panel cycles after a vertical sync in the active area", latency));

    // vertical sync ignored in self refresh
    cap_psr = 1'b1;
    repeat (10) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (!value[PSR_BIT]) fail("STATUS.PSR low with cap_psr high");
    wait_line_start(5);
    frames = monitor_frames;
    pulse_vsync();
    wait_lines(3);
    if (monitor_frames != frames) fail("frame restarted by a vertical sync in self refresh");
    note("vertical sync ignored in self refresh");

    // exit, then the source's first vertical sync in the active area
    #(DRIVE);
    cap_psr = 1'b0;
    repeat (10) @(posedge clk_core);
    axi_read(REG_STATUS, value);
    if (value[PSR_BIT]) fail("STATUS.PSR high with cap_psr low");
    wait_panel(100);
    monitor_restart_ok = 1;
    pulse_vsync();
    start = vsync_time;
    wait_frame_line(3, start);
    check_lock(start, lock, $sformatf("line %0d after self refresh", monitor_line_start));

    // vertical sync in blanking, halfway through the line that fetches line 0
    monitor_restart_ok = 1;
    pulse_vsync();
    frames = monitor_frames;
    wait_panel(int'(latency) + timing.h_total / 2);
    pulse_vsync();
    start = vsync_time;
    wait_frame_line(2, start);
    if (monitor_frames != frames + 1) fail($sformatf("%0d frame starts for two vertical syncs in one line",
                                                   monitor_frames - frames));
    check_lock(start, lock, "blanking");

    // vertical sync at frame start: the same panel edge as the start from SO_EN
    scanout_enable(0);
    @(posedge clk_axi);
    call_time = $realtime;
    monitor_restart_ok = 1;
    monitor_off_expected = 0;
    axi_write(REG_CTRL, 1);
    wait_frame_line(0, call_time);
    enable_delay = panel_cycles(monitor_vsync_time - call_time);
    note($sformatf("frame start %0.1f panel cycles after the SO_EN write began", enable_delay));
    for (int offset = -2; offset <= 2; offset++) begin
      scanout_enable(0);
      @(posedge clk_axi);
      call_time = $realtime;
      monitor_restart_ok = 1;
      monitor_off_expected = 0;
      frames = monitor_frames;
      fork
        axi_write(REG_CTRL, 1);
        pulse_vsync_at(call_time + (enable_delay - latency + offset) * 2.0 * PANEL_HALF);
      join
      start = vsync_time;
      wait_frame_line(1, start);
      if (monitor_frames != frames + 1) fail($sformatf("%0d frame starts for SO_EN and a vertical sync together",
                                                     monitor_frames - frames));
      if (offset >= 0) check_lock(start, lock, $sformatf("frame start, offset %0d", offset));
    end
  endtask

  // Line 0 must follow the vertical sync by one line plus the lock latency.
  task automatic check_lock(realtime start, real lock, string what);
    real seen;
    seen = panel_cycles(monitor_line0_time - start) - timing.h_total;
    note($sformatf("vertical sync at %s: line 0 after %0.1f panel cycles plus one line", what, seen));
    if (seen < lock - 1.5 || seen > lock + 1.5)
      fail($sformatf("vertical sync at %s: line 0 %0.1f panel cycles plus one line after it, expected %0.1f",
                     what, seen, lock));
  endtask

  task automatic expect_irq(bit level, string what);
    repeat (6) @(posedge clk_axi);
    if (irq !== level) fail($sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  // run: regs
  task automatic axi_write_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                int read_delay, output bit [31:0] read_data, output int order,
                                input bit at_once = 0);
    master.write_read(write_address, data, read_address, read_delay, read_data, order, at_once);
  endtask

  task automatic check_reset_values(string what);
    expect_reg(REG_ID, ID_VALUE, {what, ", ID"});
    expect_reg(REG_CTRL, 0, {what, ", CTRL"});
    expect_reg(REG_STATUS, 0, {what, ", STATUS"}, 32'hFFFF_FEFF);
    expect_reg(REG_IRQ_EN, 0, {what, ", IRQ_EN"});
    expect_reg(REG_FAIL_LINE, 0, {what, ", FAIL_LINE"});
    expect_reg(REG_H_TOTAL, 1056, {what, ", H_TOTAL"});
    expect_reg(REG_H_SYNC, (968 << 16) | 840, {what, ", H_SYNC"});
    expect_reg(REG_V_TOTAL, 525, {what, ", V_TOTAL"});
    expect_reg(REG_V_SYNC, (492 << 16) | 490, {what, ", V_SYNC"});
    expect_reg(REG_CONFIG, slices, {what, ", CONFIG"});
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [11:0] rw_address [6];
    bit [31:0] rw_mask [6];
    bit [31:0] rw_reset [6];
    int order;
    longint release_cycle;
    longint busy_cycles;
    int lost;
    int early;
    int late;
    run_model_check();

    // reset values, and INIT_BUSY through the directory clear
    timing = new();
    monitor_on = 1;
    apply_resets(16);
    wait_axi_reset_end();
    release_cycle = core_reset_end_cycle;
    axi_read(REG_STATUS, value);
    if (!value[INIT_BUSY]) fail("INIT_BUSY low straight after the core reset");
    while (value[INIT_BUSY] && core_cycle - release_cycle < 4 * INIT_CYCLES) axi_read(REG_STATUS, value);
    busy_cycles = master.last_read_cycle - release_cycle;
    note($sformatf("INIT_BUSY read low %0d core cycles after the core reset ended", busy_cycles));
    if (busy_cycles < INIT_CYCLES || busy_cycles > INIT_CYCLES + 64)
      fail($sformatf("directory clear took about %0d core cycles, the specification gives 512", busy_cycles));
    axi_read(REG_CONFIG, value);
    slices = int'(value[2:0]);
    if (slices != 2 && slices != 4) begin
      fail($sformatf("CONFIG reads %08h", value));
      slices = 4;
    end
    model = new(slices);
    reset_display();
    `PROBE(after_reset(slices))
    check_reset_values("after reset");
    expect_reg(REG_FREE_COUNT, SEGMENTS, "after reset, FREE_COUNT");
    expect_reg(REG_MERGE_COUNT, 0, "after reset, MERGE_COUNT");
    expect_reg(REG_SO_LATENCY, 0, "after reset, SO_LATENCY");
    if (irq !== 1'b0) fail("irq high after reset");

    // unmapped and read-only registers
    note("unmapped and read-only registers");
    for (int a = 'h34; a < 'h100; a += 'h1C) expect_reg(12'(a), 0, "unmapped register");
    expect_reg(12'hFFC, 0, "unmapped register");
    expect_reg(12'h800, 0, "unmapped register");
    axi_write(12'h040, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    axi_write(REG_ID, 32'h0);
    axi_write(REG_FAIL_LINE, 32'hFFFF_FFFF);
    axi_write(REG_FREE_COUNT, 32'h0);
    axi_write(REG_MERGE_COUNT, 32'h1234);
    axi_write(REG_SO_LATENCY, 32'hFF);
    axi_write(REG_CONFIG, 32'h0);
    check_reset_values("after writes to unmapped and read-only registers");
    expect_reg(REG_FREE_COUNT, SEGMENTS, "FREE_COUNT after a write");
    expect_reg(REG_MERGE_COUNT, 0, "MERGE_COUNT after a write");
    expect_reg(REG_SO_LATENCY, 0, "SO_LATENCY after a write");
    expect_reg(12'h001, ID_VALUE, "address bits 1:0 ignored");
    expect_reg(12'h003, ID_VALUE, "address bits 1:0 ignored");

    // read-write registers, whole words and single byte lanes
    note("read-write registers and byte strobes");
    rw_address = '{REG_CTRL, REG_IRQ_EN, REG_H_TOTAL, REG_H_SYNC, REG_V_TOTAL, REG_V_SYNC};
    rw_mask = '{32'h1, 32'h7, 32'h7FF, 32'h07FF_07FF, 32'h3FF, 32'h03FF_03FF};
    rw_reset = '{32'h0, 32'h0, 32'd1056, (32'd968 << 16) | 32'd840, 32'd525, (32'd492 << 16) | 32'd490};
    for (int i = 0; i < 6; i++) begin
      bit [31:0] shadow;
      shadow = rw_reset[i];
      for (int pattern = 0; pattern < 3; pattern++) begin
        bit [31:0] data;
        data = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'h5A5A_A5A5 : 32'h0000_0000;
        if (rw_address[i] == REG_CTRL) data = data & 32'hFFFF_FFFE;
        axi_write(rw_address[i], data);
        shadow = data & rw_mask[i];
        expect_reg(rw_address[i], shadow, "read-write register");
      end
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] data;
        bit [31:0] lanes;
        data = $urandom();
        if (rw_address[i] == REG_CTRL) data[0] = 1'b0;
        lanes = 32'hFF << (8 * lane);
        axi_write(rw_address[i], data, 4'b0001 << lane);
        shadow = ((shadow & ~lanes) | (data & lanes)) & rw_mask[i];
        expect_reg(rw_address[i], shadow, $sformatf("byte lane %0d", lane));
      end
      axi_write(rw_address[i], 32'hFFFF_FFFF, 4'b0000);
      expect_reg(rw_address[i], shadow, "write with no strobe");
      axi_write(rw_address[i] | 12'h002, rw_reset[i]);
      expect_reg(rw_address[i], rw_reset[i], "write with address bits 1:0 set");
    end
    axi_write(REG_IRQ_EN, 6, 4'h1, 0, 3);
    expect_reg(REG_IRQ_EN, 6, "write data after the address");
    axi_write(REG_IRQ_EN, 1, 4'h1, 4, 0);
    expect_reg(REG_IRQ_EN, 1, "write address after the data", 32'hFFFF_FFFF);
    axi_write(REG_IRQ_EN, 5, 4'hF, 0, 0, 5);
    axi_read(REG_IRQ_EN, value, 6);
    if (value != 5) fail($sformatf("IRQ_EN reads %0d after a write with a slow B channel", value));
    axi_write(REG_IRQ_EN, 0);

    // write and read of one register accepted in the same cycle
    note("write and read accepted together");
    axi_write(REG_H_TOTAL, 900);
    order = 1;
    for (int delay = 0; delay < 4 && order != 0; delay++) begin
      axi_read(REG_H_TOTAL, old_value);
      axi_write_read(REG_H_TOTAL, old_value + 2, REG_H_TOTAL, delay, value, order);
      if (order == 0 && value != old_value)
        fail($sformatf("read accepted with the write returned %0d, the value before the write is %0d", value, old_value));
      if (order >= 2 && value != old_value + 2)
        fail($sformatf("read accepted %0d cycles after the write returned %0d, not %0d", order, value, old_value + 2));
    end
    if (order != 0) fail("write and read were never accepted in the same cycle");
    axi_write(REG_H_TOTAL, 1056);

    // STATUS write-one-to-clear, strobes, read-only bits and the interrupt
    note("status bits and interrupt");
    send_descriptor(make_descriptor(1, 9, 0, 1));
    wait_drivers_idle();
    repeat (20) @(posedge clk_core);
    expect_reg(REG_STATUS, 1 << DSC_ERR, "invalid descriptor", 32'h0000_0007);
    expect_irq(0, "DSC_ERR set, interrupt disabled");
    axi_write(REG_IRQ_EN, 1 << DSC_ERR);
    expect_irq(1, "DSC_ERR set and enabled");
    axi_write(REG_IRQ_EN, (1 << STORE_ERR) | (1 << UNDERRUN));
    expect_irq(0, "DSC_ERR set, other bits enabled");
    axi_write(REG_IRQ_EN, 7);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
    expect_reg(REG_STATUS, 1 << DSC_ERR, "W1C without its byte strobe", 32'h0000_0007);
    axi_write(REG_STATUS, 32'h0000_0005);
    expect_reg(REG_STATUS, 1 << DSC_ERR, "W1C of other bits", 32'h0000_0007);
    axi_write(REG_STATUS, 32'hFFFF_FF02, 4'b0001);
    expect_reg(REG_STATUS, 0, "W1C", 32'h0000_0007);
    expect_irq(0, "status cleared");
    cap_psr = 1'b1;
    repeat (10) @(posedge clk_core);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 1 << PSR_BIT, "PSR bit with cap_psr high");
    #(DRIVE);
    cap_psr = 1'b0;
    repeat (10) @(posedge clk_core);
    expect_reg(REG_STATUS, 0, "PSR bit with cap_psr low");
    dsc_err_expected = 0;

    // DSC_ERR written one as its event sets it: a sweep over the relative timing
    note("clear racing the event");
    axi_write(REG_IRQ_EN, 1 << DSC_ERR);
    lost = 0;
    early = 0;
    late = 0;
    for (int delay = 0; delay < 40; delay++) begin
      int rises;
      longint relative;
      axi_write(REG_STATUS, 1 << DSC_ERR);
      repeat (8) @(posedge clk_axi);
      rises = irq_rises;
      fork
        begin
          repeat (20) @(posedge clk_core);
          axi_write(REG_STATUS, 1 << DSC_ERR);
        end
        begin
          repeat (delay) @(posedge clk_core);
          send_descriptor(make_descriptor(0, 0, 0, 1));
        end
      join
      wait_drivers_idle();
      repeat (12) @(posedge clk_axi);
      axi_read(REG_STATUS, value);
      relative = last_descriptor_cycle - master.last_write_cycle;
      if (value[DSC_ERR]) late++;
      else if (irq_rises != rises) early++;
      else begin
        lost++;
        fail($sformatf("DSC_ERR lost: invalid descriptor %0d core cycles from the clear", relative));
      end
    end
    note($sformatf("event before the clear %0d times, kept %0d times", early, late));
    if (early == 0 || late == 0) fail("clear and event never crossed in the sweep");
    axi_write(REG_STATUS, 7);
    axi_write(REG_IRQ_EN, 0);

    // underrun while the core is held in reset, with scanout running
    note("underrun");
    set_min_timing();
    axi_write(REG_IRQ_EN, 1 << UNDERRUN);
    scanout_enable(1);
    wait_frame_line(1);
    black_allowed = 1;
    monitor_restart_ok = 0;
    #(DRIVE);
    rst_core_n = 1'b0;
    repeat (3 * 2400) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    axi_read(REG_STATUS, value);
    if (!value[UNDERRUN]) fail("UNDERRUN not set by lines that were never filled");
    expect_irq(1, "underrun enabled");
    wait_init_done("after the underrun");
    wait_lines(2);
    axi_write(REG_STATUS, 1 << UNDERRUN);
    expect_irq(0, "underrun cleared");
    wait_lines(3);
    expect_reg(REG_STATUS, 0, "after the store came back", 32'h0000_0007);
    black_allowed = 0;
  endtask

  // one line merged with nothing else running
  task automatic merge_line_alone();
    fork
      `PROBE(busy_window("merge of one line alone", 3000))
      begin
        repeat (100) @(posedge clk_core);
        send_rect(0, COLUMNS, 20, 21, RANDOM, 40);
      end
    join
    quiesce("one line merged alone");
  endtask

  // run: dsc
  task automatic test_dsc();
    bit [63:0] invalid [$];
    int accepted;
    bit [63:0] reserved;
    start_up(16);
    set_min_timing();

    // invalid descriptors
    invalid = '{make_descriptor(3, 11, 0, 1), make_descriptor(2, 11, 0, 1), make_descriptor(10, 10, 0, 1),
                make_descriptor(20, 10, 0, 1), make_descriptor(0, 802, 0, 1), make_descriptor(0, 1022, 0, 1),
                make_descriptor(0, 8, 5, 5), make_descriptor(0, 8, 9, 3), make_descriptor(0, 8, 0, 481),
                make_descriptor(0, 8, 480, 482)};
    foreach (invalid[i]) begin
      send_descriptor(invalid[i]);
      wait_drivers_idle();
      repeat (30) @(posedge clk_core);
      expect_reg(REG_STATUS, 1 << DSC_ERR, $sformatf("invalid descriptor %016h", invalid[i]), 32'h7);
      clear_status(1 << DSC_ERR);
      expect_reg(REG_STATUS, 0, "DSC_ERR cleared", 32'h7);
    end
    note($sformatf("%0d invalid descriptors discarded", invalid.size()));

    // reserved bits are ignored, and the largest rectangle edges are valid
    reserved = 64'hFE00_FE00_FC00_FC00;
    send_rect(0, COLUMNS, 15, 16, RANDOM, 1);
    descriptor_jobs[descriptor_jobs.size() - 1].descriptor |= reserved;
    send_rect(798, COLUMNS, 479, LINES, FLAT, 2);
    quiesce("descriptors with reserved bits and edge columns");
    merge_line_alone();

    // queue of four
    capture_hold = 1;
    accepted = descriptors_accepted;
    send_rect(0, 64, 8, 12, FLAT, 3);
    send_rect(32, 96, 9, 13, GRADIENT, 4);
    send_rect(64, 128, 10, 14, RANDOM, 5);
    send_rect(0, 200, 11, 12, TOGGLE, 6);
    send_rect(100, 300, 8, 10, SPARSE, 7);
    repeat (300) @(posedge clk_core);
    if (descriptors_accepted - accepted != 4)
      fail($sformatf("%0d descriptors taken while no pixels were sent, the queue holds four",
                     descriptors_accepted - accepted));
    capture_hold = 0;
    quiesce("queue of four");

    // merges of one line in a row start from the previous result
    send_rect(0, 64, 14, 15, RANDOM, 8);
    send_rect(32, 96, 14, 15, GRADIENT, 9);
    send_rect(40, 42, 14, 15, FLAT, 10);
    send_rect(0, COLUMNS, 13, 14, SPARSE, 11);
    send_rect(190, 210, 13, 14, TOGGLE, 12);
    quiesce("merges of one line in a row");

    // random gaps on both channels, invalid descriptors in between
    note("random valid gaps");
    dsc_gap_percent = 50;
    cap_gap_percent = 30;
    for (int i = 0; i < 12; i++) begin
      int x0;
      int width;
      int y0;
      x0 = 2 * $urandom_range(390);
      width = 2 * $urandom_range(((COLUMNS - x0) / 2 > 60) ? 60 : (COLUMNS - x0) / 2, 1);
      y0 = $urandom_range(12);
      send_rect(x0, x0 + width, y0, y0 + $urandom_range(3, 1), $urandom_range(4), i + 10);
      if (i % 4 == 1) send_descriptor(make_descriptor(x0 + 1, x0 + 9, 0, 2));
    end
    send_rect(198, 202, 0, 16, RANDOM, 30);
    send_rect(0, 2, 3, 5, FLAT, 31);
    quiesce("rectangles with random gaps");
    dsc_gap_percent = 0;
    cap_gap_percent = 0;
    clear_status(1 << DSC_ERR);
    scanout_enable(1);
    show_lines(16);
  endtask

  // run: resets
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b0;
    drivers_flush = 1;
    model.clear();
    for (int y = 0; y < LINES; y++) push_version(y);
    black_allowed = 1;
    underrun_allowed = 1;
    repeat (cycles) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    drivers_flush = 0;
    pending_beats = 0;
  endtask

  // Scanout stops with the AXI reset, which also restores the default panel timing.
  task automatic axi_reset(int cycles);
    monitor_restart_ok = 1;
    @(posedge clk_axi);
    #(DRIVE);
    rst_axi_n = 1'b0;
    repeat (cycles) @(posedge clk_axi);
    #(DRIVE);
    rst_axi_n = 1'b1;
    axi_reset_done();
  endtask

  task automatic axi_reset_done();
    fork
      begin
        wait_panel(12);
        monitor_off_expected = 1;
      end
    join_none
    scanout_on = 0;
    timing.set_defaults();
    dsc_err_expected = 0;
    model.clear_status();
  endtask

  task automatic panel_reset(int cycles);
    monitor_restart_ok = 1;
    panel_reset_pulse(cycles);
  endtask

  // Poll MERGE_COUNT until it stops moving, and take it as the new expected count.
  task automatic rebase_merge_count(longint low, longint high, string what);
    bit [31:0] value;
    bit [31:0] previous;
    int still;
    wait_drivers_idle();
    axi_read(REG_MERGE_COUNT, previous);
    still = 0;
    while (still < 3000) begin
      repeat (50) @(posedge clk_core);
      still += 50;
      axi_read(REG_MERGE_COUNT, value);
      if (value != previous) still = 0;
      previous = value;
    end
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: MERGE_COUNT reads %0d, expected %0d to %0d", what, value, low, high));
    merge_expected = value;
  endtask

  task automatic wait_merge_count_at_least(longint count);
    bit [31:0] value;
    longint start;
    start = core_cycle;
    value = 0;
    while (longint'(value) < count && core_cycle - start < 200000) begin
      repeat (10) @(posedge clk_core);
      axi_read(REG_MERGE_COUNT, value);
    end
  endtask

  task automatic restore_scanout();
    set_min_timing();
    scanout_enable(1);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] kept [6];
    bit [11:0] kept_address [6];
    bit [31:0] merge_before;
    int fill_panel;
    int fill_core;
    int offsets [$];

    // all three at their minimum length together, from the start state
    start_up(8);
    check_reset_values("after minimum resets together");
    expect_reg(REG_FREE_COUNT, SEGMENTS, "after minimum resets, FREE_COUNT");
    expect_irq(0, "after minimum resets");
    set_min_timing();
    axi_write(REG_IRQ_EN, 3);
    send_rect(0, COLUMNS, 0, 8, GRADIENT, 1);
    quiesce("lines before the resets");
    scanout_enable(1);
    wait_frame_line(1);

    // core reset alone in mid-merge, then a descriptor and a read in the first cycle after it
    note("core reset in mid-traffic");
    send_rect(0, COLUMNS, 8, 16, TOGGLE, 2);
    wait_merge_count_at_least(merge_expected - 6);
    kept_address = '{REG_CTRL, REG_IRQ_EN, REG_H_TOTAL, REG_H_SYNC, REG_V_TOTAL, REG_V_SYNC};
    foreach (kept_address[i]) axi_read(kept_address[i], kept[i]);
    axi_read(REG_MERGE_COUNT, merge_before);
    core_reset(8);
    wait_core_reset_end();
    send_rect(0, 64, 1, 3, RANDOM, 3);
    fork
      axi_read(REG_STATUS, value, 0, 1);
    join
    if (!value[INIT_BUSY]) fail("INIT_BUSY low in the first cycle after the core reset");
    wait_init_done("after the core reset");
    axi_read(REG_MERGE_COUNT, value);
    if (value < merge_before || value > merge_before + 8)
      fail($sformatf("MERGE_COUNT %0d after the core reset, %0d before it", value, merge_before));
    merge_expected = longint'(value) + 2;
    foreach (kept_address[i]) expect_reg(kept_address[i], kept[i], "register kept through the core reset");
    quiesce("after the core reset");
    clear_status(1 << UNDERRUN);
    underrun_allowed = 0;
    show_lines(4);
    check_status("core reset recovered");

    // AXI reset alone with a write in flight and a merge running
    note("AXI reset in mid-traffic");
    send_rect(0, COLUMNS, 4, 10, TOGGLE, 4);
    wait_merge_count_at_least(merge_expected - 5);
    fork
      axi_write(REG_IRQ_EN, 7, 4'hF, 0, 0, 60);
    join_none
    repeat (6) @(posedge clk_axi);
    axi_reset(8);
    wait_axi_reset_end();
    axi_read(REG_CTRL, value, 0, 1);
    if (value != 0) fail($sformatf("CTRL reads %08h in the first cycle after the AXI reset", value));
    check_reset_values("after the AXI reset");
    expect_irq(0, "after the AXI reset");

    // AXI reset after the write data was taken and before its address came
    fork
      axi_write(REG_IRQ_EN, 7, 4'hF, 40, 0, 0);
    join_none
    repeat (6) @(posedge clk_axi);
    axi_reset(8);
    wait_axi_reset_end();
    axi_write(REG_IRQ_EN, 2, 4'hF, 0, 6);
    expect_reg(REG_IRQ_EN, 2, "write with late data after an AXI reset that dropped held data");
    axi_write(REG_IRQ_EN, 0);
    rebase_merge_count(0, 5, "merges that continued through the AXI reset");
    quiesce("merges continued through the AXI reset");
    restore_scanout();
    axi_write(REG_IRQ_EN, 3);
    show_lines(10);

    // panel reset alone in mid-line with a merge running
    note("panel reset in mid-traffic");
    send_rect(0, COLUMNS, 10, 12, RANDOM, 5);
    @(line_started);
    wait_panel(300);
    panel_reset(8);
    wait_frame_line(3, $realtime);
    quiesce("after the panel reset");

    // all three at minimum length together in mid-traffic
    note("all resets together in mid-traffic");
    send_rect(0, COLUMNS, 2, 4, GRADIENT, 6);
    repeat (500) @(posedge clk_core);
    fork
      core_reset(8);
      axi_reset(8);
      panel_reset(8);
    join
    wait_axi_reset_end();
    wait_init_done("after all resets");
    check_reset_values("after all resets");
    expect_reg(REG_FREE_COUNT, SEGMENTS, "after all resets, FREE_COUNT");
    rebase_merge_count(0, 0, "after all resets");
    underrun_allowed = 0;

    // panel reset in each phase of the line handshake
    note("panel reset across the line handshake");
    send_rect(0, COLUMNS, 0, 4, RANDOM, 7);
    quiesce("lines for the handshake sweep");
    restore_scanout();
    wait_frame_line(0);
    fill_core = 3 * COLUMNS / slices + 20;
    fill_panel = int'(fill_core * core_period / (2.0 * PANEL_HALF));
    offsets = '{0, 1, 2, 3, 4, 6};
    for (int d = -12; d <= 16; d += 2) offsets.push_back(fill_panel + d);
    offsets.push_back(fill_panel + 40);
    foreach (offsets[i]) begin
      realtime start;
      @(line_started);
      wait_panel(offsets[i]);
      start = $realtime;
      panel_reset(8);
      wait_frame_line(1, start);
    end
    check_status("panel resets across the handshake");

    // core reset in each phase of the line handshake
    note("core reset across the line handshake");
    offsets = '{0, 2, 4, 6, 9, fill_core - 40, fill_core - 10, fill_core, fill_core + 10, fill_core + 40};
    foreach (offsets[i]) begin
      @(line_started);
      repeat (offsets[i]) @(posedge clk_core);
      core_reset(8);
      wait_axi_reset_end();
      wait_init_done("core reset in the handshake");
      send_rect(0, 64, 0, 2, RANDOM, 20 + i);
      quiesce("core reset in the handshake");
      clear_status(1 << UNDERRUN);
      underrun_allowed = 0;
      show_lines(2);
      check_status($sformatf("core reset %0d cycles into a line", offsets[i]));
    end

    // resets in each cycle of a core-to-AXI event
    note("resets across core-to-AXI events");
    scanout_enable(0);
    for (int d = 0; d < 8; d++) begin
      int accepted;
      accepted = descriptors_accepted;
      send_descriptor(make_descriptor(0, 0, 0, 1));
      while (descriptors_accepted == accepted) @(posedge clk_core);
      repeat (d) @(posedge clk_core);
      if (d % 2 == 0) begin
        #(DRIVE);
        monitor_restart_ok = 1;
        rst_axi_n = 1'b0;
        repeat (2 * 8) @(posedge clk_core);
        #(DRIVE);
        rst_axi_n = 1'b1;
        axi_reset_done();
        wait_axi_reset_end();
        expect_reg(REG_STATUS, 0, "after an AXI reset across DSC_ERR", 32'hFFFF_FEFD);
        check_reset_values("after an AXI reset across DSC_ERR");
      end else begin
        core_reset(8);
        wait_axi_reset_end();
        wait_init_done("core reset across DSC_ERR");
        expect_reg(REG_STATUS, 0, "after a core reset across DSC_ERR", 32'hFFFF_FEFD);
      end
      axi_write(REG_STATUS, 7);
      dsc_err_expected = 0;
      underrun_allowed = 0;
      send_descriptor(make_descriptor(2, 1, 0, 1));
      wait_drivers_idle();
      repeat (30) @(posedge clk_core);
      expect_reg(REG_STATUS, 1 << DSC_ERR, "DSC_ERR after the reset", 32'h7);
      clear_status(1 << DSC_ERR);
      rebase_merge_count(0, 1 << 30, "after a reset across an event");
      send_rect(0, 16, 5, 7, FLAT, 40 + d);
      quiesce("merge count after a reset across an event");
    end

    // AXI resets while commits cross to MERGE_COUNT
    send_rect(0, 32, 20, 28, SPARSE, 50);
    for (int i = 0; i < 6; i++) begin
      repeat (397) @(posedge clk_core);
      axi_reset(8);
    end
    rebase_merge_count(0, 8, "commits across AXI resets");
    quiesce("commits across AXI resets");
    send_rect(0, 32, 28, 30, SPARSE, 51);
    quiesce("merge count after AXI resets");

    // In test mode each port resets its domain without the synchronizer.
    note("resets in test mode");
    send_rect(0, COLUMNS, 0, 4, GRADIENT, 60);
    quiesce("lines before the test-mode resets");
    restore_scanout();
    wait_frame_line(0);
    @(posedge clk_core);
    #(DRIVE);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    core_reset(8);
    wait_core_reset_end();
    axi_read(REG_STATUS, value);
    if (!value[INIT_BUSY]) fail("INIT_BUSY low after a core reset in test mode");
    wait_init_done("after a core reset in test mode");
    expect_reg(REG_FREE_COUNT, SEGMENTS, "after a core reset in test mode, FREE_COUNT");
    send_rect(0, 64, 1, 2, RANDOM, 61);
    quiesce("merge after a core reset in test mode");
    clear_status(1 << UNDERRUN);
    underrun_allowed = 0;
    show_lines(3);
    axi_write(REG_IRQ_EN, 5);
    axi_reset(8);
    wait_axi_reset_end();
    check_reset_values("after an AXI reset in test mode");
    rebase_merge_count(0, 0, "after an AXI reset in test mode");
    restore_scanout();
    wait_frame_line(0);
    @(line_started);
    wait_panel(200);
    panel_reset(8);
    wait_frame_line(2, $realtime);
    repeat (4) @(posedge clk_core);
    #(DRIVE);
    test_mode = 1'b0;
    check_status("after the test-mode resets");
  endtask


  // run: slverr
  bit [31:0] register_value [REGISTER_WORDS];
  bit [31:0] irq_enable_value = 0;

  // Set the value that each register must read from the bench's state. Scanout
  // stays off through this run, so SO_LATENCY keeps its reset value.
  function automatic void predict_registers();
    register_value[register_word(REG_ID)] = ID_VALUE;
    register_value[register_word(REG_CTRL)] = 32'(scanout_on);
    register_value[register_word(REG_STATUS)] = (32'(dsc_err_expected) << DSC_ERR) |
                                                (32'(model.store_err) << STORE_ERR);
    register_value[register_word(REG_IRQ_EN)] = irq_enable_value;
    register_value[register_word(REG_FAIL_LINE)] =
      model.store_err ? {7'd0, 9'(model.fail_last), 7'd0, 9'(model.fail_first)} : 32'd0;
    register_value[register_word(REG_FREE_COUNT)] = model.free_count();
    register_value[register_word(REG_MERGE_COUNT)] = 32'(merge_expected);
    register_value[register_word(REG_SO_LATENCY)] = 0;
    register_value[register_word(REG_H_TOTAL)] = timing.h_total;
    register_value[register_word(REG_H_SYNC)] = (timing.h_sync_end << 16) | timing.h_sync_start;
    register_value[register_word(REG_V_TOTAL)] = timing.v_total;
    register_value[register_word(REG_V_SYNC)] = (timing.v_sync_end << 16) | timing.v_sync_start;
    register_value[register_word(REG_CONFIG)] = slices;
  endfunction

  task automatic check_registers(string what);
    for (int r = 0; r < REGISTER_WORDS; r++) expect_reg(12'(4 * r), register_value[r], what);
  endtask

  // Give data whose write leaves register word r as it is: its own value for a
  // read-write register, ones for a read-only one, and for STATUS ones on every
  // bit but the sticky bits that are set.
  function automatic bit [31:0] unchanging_data(int r);
    case (12'(4 * r))
      REG_CTRL, REG_IRQ_EN, REG_H_TOTAL, REG_H_SYNC, REG_V_TOTAL, REG_V_SYNC: return register_value[r];
      REG_STATUS: return ~register_value[r];
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Offer a write and a read with a growing read delay until both are accepted
  // in the same cycle. Only H_TOTAL among the listed words is written.
  task automatic write_read_together(bit [11:0] write_address, bit [11:0] read_address);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] expected;
    int order;
    order = 1;
    for (int delay = 0; delay < 4 && order != 0; delay++) begin
      expected = register_listed(read_address) ? register_value[register_word(read_address)] : 0;
      data = (write_address == REG_H_TOTAL) ? 32'(900 + 2 * delay) : 32'hFFFF_FFFF;
      axi_write_read(write_address, data, read_address, delay, value, order);
      if (value != expected)
        fail($sformatf("read of %03h with a write to %03h %0d cycles before it returned %08h, expected %08h",
                       read_address, write_address, order, value, expected));
      if (write_address == REG_H_TOTAL) timing.h_total = data;
      predict_registers();
    end
    if (order != 0)
      fail($sformatf("write to %03h and read of %03h were never accepted in the same cycle", write_address,
                     read_address));
  endtask

  // Offer a write and a read in the cycle after the call's clock edge.
  task automatic offer_first_cycle(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                   string what);
    bit [31:0] value;
    bit [31:0] expected;
    int order;
    predict_registers();
    expected = register_listed(read_address) ? register_value[register_word(read_address)] : 0;
    axi_write_read(write_address, data, read_address, 0, value, order, 1);
    if (value != expected)
      fail($sformatf("read of %03h in the first cycle after the %s returned %08h, expected %08h", read_address,
                     what, value, expected));
    if (write_address == REG_H_TOTAL) timing.h_total = data;
  endtask

  // Reset one domain or all three, then offer a write and a read in the first
  // AXI cycle after the reset, one of them to a listed register and one not.
  // The read of H_TOTAL shows whether the AXI registers were reset.
  task automatic access_after_reset(int kind, bit listed_write);
    string names [4] = '{"AXI reset", "core reset", "panel reset", "all resets"};
    bit [11:0] write_address;
    bit [11:0] read_address;
    bit [31:0] data;
    write_address = listed_write ? REG_H_TOTAL : 12'(12'h034 + 12'h104 * kind);
    read_address = listed_write ? 12'(12'hFFC - 12'h104 * kind) : REG_H_TOTAL;
    data = listed_write ? 32'(830 + 4 * kind) : 32'hFFFF_FFFF;
    if (kind == 0 || kind == 3) begin
      irq_enable_value = 0;
      merge_expected = 0;
    end

    // pulse the reset and offer both in the first cycle after its end
    case (kind)
      0: begin
        axi_reset(8);
        wait_axi_reset_end();
        offer_first_cycle(write_address, data, read_address, names[kind]);
      end
      1: begin
        core_reset(8);
        wait_core_reset_end();
        offer_first_cycle(write_address, data, read_address, names[kind]);
      end
      2: begin
        panel_reset(8);
        wait_panel_reset_end();
        @(posedge clk_axi);
        offer_first_cycle(write_address, data, read_address, names[kind]);
      end
      default: begin
        fork
          core_reset(8);
          panel_reset(8);
          begin
            axi_reset(8);
            wait_axi_reset_end();
            offer_first_cycle(write_address, data, read_address, names[kind]);
          end
        join
      end
    endcase

    // check every register once the domain is up
    if (kind == 1 || kind == 3) begin
      wait_init_done($sformatf("after the %s", names[kind]));
      underrun_allowed = 0;
      black_allowed = 0;
    end
    predict_registers();
    check_registers($sformatf("after the %s and a write to %03h", names[kind], write_address));
    note($sformatf("%s: write to %03h and read of %03h in the first cycle", names[kind], write_address,
                   read_address));
  endtask

  task automatic test_slverr();
    bit [31:0] value;
    bit [11:0] unmapped [3];
    int aw_delay [3];
    int w_delay [3];
    int words;
    start_up(16);
    master.decoy_addresses = 1;

    // check the identifier
    expect_reg(REG_ID, ID_VALUE, "ID");
    note($sformatf("ID reads %08h", ID_VALUE));

    // set a known state
    set_min_timing();
    irq_enable_value = (1 << STORE_ERR) | (1 << UNDERRUN);
    axi_write(REG_IRQ_EN, irq_enable_value);
    send_rect(0, COLUMNS, 0, 2, GRADIENT, 1);
    quiesce("lines before the sweep");
    send_descriptor(make_descriptor(1, 9, 0, 1));
    wait_drivers_idle();
    repeat (20) @(posedge clk_core);
    predict_registers();
    check_registers("before the sweep");

    // sweep every unmapped word
    note("unmapped words 034 to FFC, with the listed registers in between");
    words = 0;
    for (int a = 'h034; a <= 'hFFC; a += 4) begin
      bit [11:0] address;
      bit [11:0] listed;
      bit [3:0] strobe;
      int r;
      address = 12'(a | (words % 4));
      r = words % REGISTER_WORDS;
      listed = 12'(4 * r + (words / REGISTER_WORDS) % 4);
      strobe = (words % 5 == 4) ? 4'(words / 5) : 4'hF;
      axi_write(address, 32'hFFFF_FFFF, strobe);
      expect_reg(listed, register_value[r], "listed register after an unmapped write");
      expect_reg(address, 0, "unmapped word");
      axi_write(listed, unchanging_data(r));
      words++;
    end
    check_registers("after the sweep");
    expect_irq(0, "after the sweep");
    note($sformatf("%0d unmapped words written and read", words));

    // check address bits 1:0
    expect_reg(12'h031, slices, "CONFIG at 031");
    expect_reg(12'h033, slices, "CONFIG at 033");
    expect_reg(12'h035, 0, "unmapped word at 035");
    expect_reg(12'h037, 0, "unmapped word at 037");
    axi_write(12'h031, 32'h0);
    axi_write(12'h035, 32'hFFFF_FFFF);
    axi_write(12'h023, 32'hFFFF_FFFF, 4'h0);
    check_registers("after writes with address bits 1:0 set");

    // Alternate listed and unmapped writes, so that each response differs
    // from the one before, with slow B and R channels.
    note("write address before, with and after its data");
    unmapped = '{12'h034, 12'h400, 12'hFFC};
    aw_delay = '{0, 4, 0};
    w_delay = '{3, 0, 0};
    for (int o = 0; o < 3; o++) begin
      foreach (unmapped[i]) begin
        axi_write(REG_IRQ_EN, irq_enable_value, 4'hF, aw_delay[o], w_delay[o]);
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, aw_delay[o], w_delay[o], 2 * i);
        axi_write(REG_CONFIG, 32'hFFFF_FFFF, 4'hF, aw_delay[o], w_delay[o], 2 * i);
        axi_write(unmapped[i] | 12'h002, 32'h0, 4'hF, w_delay[o], aw_delay[o]);
      end
      axi_read(unmapped[o], value, 4);
      if (value != 0)
        fail($sformatf("unmapped word %03h read with a slow R channel returned %08h", unmapped[o], value));
      expect_reg(REG_CONFIG, slices, "CONFIG with a slow R channel");
      check_registers($sformatf("after writes with address delay %0d and data delay %0d", aw_delay[o],
                                w_delay[o]));
    end

    // write and read together
    note("write and read accepted in the same cycle");
    write_read_together(REG_H_TOTAL, 12'h034);
    write_read_together(12'h038, REG_H_TOTAL);
    write_read_together(REG_CONFIG, 12'h7FC);
    write_read_together(12'h03C, REG_ID);
    write_read_together(12'hFFC, 12'h800);
    write_read_together(12'h044, 12'h044);
    check_registers("after writes and reads together");

    // access after each reset
    note("accesses in the first cycle after each reset");
    clear_status(1 << DSC_ERR);
    predict_registers();
    for (int kind = 0; kind < 4; kind++) begin
      access_after_reset(kind, 0);
      access_after_reset(kind, 1);
    end
    expect_reg(REG_ID, ID_VALUE, "ID after the resets");
  endtask


  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "regs";
    test_name = test;
    note($sformatf("core clock period %0.3f ns", core_period));
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "blank": test_blank();
      "reserve": test_reserve();
      "scroll": test_scroll();
      "psr": test_psr();
      "resets": test_resets();
      "fill": test_fill();
      "regs": test_regs();
      "dsc": test_dsc();
      "slverr": test_slverr();
      default: fail($sformatf("unknown test %s", test));
    endcase
    note($sformatf("%0d display lines checked", lines_checked));
    `PROBE(report())
    finish_bench();
  end

endmodule
