# PSR frame engine at two slices, sign-off configuration

include = ["signoff/psr_engine_s2.limits.toml", "signoff/psr_engine_s2_power.toml"]
design = "design_s2.json"

# clk_axi is clk_core divided by two outside the block, with aligned edges
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/psr_engine_s2/synth.v"
def = "build/psr_engine_s2/final.def"
gds = "build/psr_engine_s2/final.gds"

# The layout is routed from the RTL of the derivative's freeze, and the scanout restart fix
# goes in by ECO on that routed database, which keeps its ports, pins, outline and clock tree
[frozen]
start = "build/psr_engine_s2/route.def"
keep = ["ports", "clock_tree", "pins", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/psr_engine.sdc"]
vars = { CAPTURE_BUDGET_NS = "6.85" }

[[mode]]
name = "shift"
sdc = ["constraints/psr_engine_shift.sdc"]

# Scan ports in functional mode
# The tester drives them only in shift. In func they are timed at a fifth of each chain's
# clock period, like the tester's 10 ns of a 50 ns shift cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Restarts of scanout within a few AXI4-Lite cycles, which the locked bench does not make
[[extra_bench]]
top = "psr_restart_tb"
files = ["tests/bench/restart_tb.sv"]
plusargs = ["+timing=vsync_first", "+timing=hsync_first"]
defines = { PSR_SLICES = "2" }
timescale = "1ns/1ps"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan, inserted in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Decks
[decks]
extra_rules = false

# Reserved and ignored inputs
[[allow]]
what = "unread_input"
names = ["dsc_data[10]", "dsc_data[11]", "dsc_data[12]", "dsc_data[13]", "dsc_data[14]", "dsc_data[15]",
         "dsc_data[26]", "dsc_data[27]", "dsc_data[28]", "dsc_data[29]", "dsc_data[30]", "dsc_data[31]",
         "dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[44]", "dsc_data[45]", "dsc_data[46]",
         "dsc_data[47]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]",
         "dsc_data[62]", "dsc_data[63]"]
reason = "reserved descriptor bits, ignored as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word-aligned and the protection bits are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field uses these bits"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bit 0 of every AXI4-Lite response is 0, since the slave answers only OKAY (2'b00) or SLVERR (2'b10)"

# Crossings to and from the panel clock
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.so_enable", "u_scanout.line_ack", "u_timing.line_req", "u_timing.panel_underrun",
        "vsync_level", "u_capture.psr_level"]
reason = "scanout enable, the two sides of the four-phase line handshake, the underrun pulse, the stretched source vertical sync and the PSR level each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.h_total", "u_axi.h_sync_start", "u_axi.h_sync_end", "u_axi.v_total",
        "u_axi.v_sync_start", "u_axi.v_sync_end"]
reason = "the timing generator copies the timing registers only while its synchronized scanout enable is low"

[[crossing]]
scheme = "qualified"
from = ["u_timing.line_req_num"]
reason = "the line number is held stable while the request is high and is taken once the synchronized request is seen"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_panel_n"]
modes = ["func"]
reason = "each reset port is sampled by its domain's two-stage reset synchronizer; test mode bypasses it"

# Committed hand-off views, compared with the ones that make views builds
[[rebuilt]]
committed = "views/s2/psr_engine.lef"
built = "build/psr_engine_s2/views/s2/psr_engine.lef"

[[rebuilt]]
committed = "views/s2/psr_engine_*.lib"
built = "build/psr_engine_s2/views/s2/psr_engine_*.lib"

[[rebuilt]]
committed = "views/s2/psr_engine_*.sdc"
built = "build/psr_engine_s2/views/s2/psr_engine_*.sdc"
