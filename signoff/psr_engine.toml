# PSR frame engine sign-off configuration

include = "signoff/psr_engine.limits.toml"
design = "design.json"

[files]
synth = "build/psr_engine/synth.v"
def = "build/psr_engine/final.def"
gds = "build/psr_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/psr_engine.sdc"]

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
