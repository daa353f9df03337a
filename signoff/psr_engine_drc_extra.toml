# The kit's extra DRC rules on the base layout, or on the layout after both ECOs
# They take over an hour on this die, so the main configurations leave them out and this
# one runs them alone: signoff run signoff/psr_engine_drc_extra.toml --only drc
# (base) or the same with -D layout=eco/eco2 (after both ECOs)

include = ["signoff/psr_engine.limits.toml"]
design = "design.json"
name = "psr_engine"

[vars]
layout = "final"

[files]
synth = "build/psr_engine/synth.v"
def = "build/psr_engine/$layout.def"
gds = "build/psr_engine/$layout.gds"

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

[decks]
extra_rules = true
