# Two-slice derivative

RTL_DEFINES := PSR_SLICES=2
CAPTURE_BUDGET_NS := 6.85
SIGNOFF_CONFIG := signoff/psr_engine_s2.toml
SIGNOFF_OUT := build/signoff/s2
BASE_VIEWS := s2
VIEW_SETS := s2
VIEW_TARGETS := views-s2
POWER_SOURCES := signoff/psr_engine_s2_power.toml

# The layout is built from the RTL of the derivative's freeze, and the scanout restart fix
# goes in by ECO on the routed database
FROZEN_PATCH := eco/restart_frozen.patch
LAYOUT_NETLIST = $(BUILD_DIR)/frozen/synth.v
FINAL_FROM := eco/restart
ECO_LAST := restart
ECO_PAIRS := route.def:eco/restart.def
