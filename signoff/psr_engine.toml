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
sdc = ["constraints/psr_engine.sdc"]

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

# Decks
[decks]
extra_rules = false
