# Two-slice derivative

RTL_DEFINES := PSR_SLICES=2
CAPTURE_BUDGET_NS := 6.85
SIGNOFF_CONFIG := signoff/psr_engine_s2.toml
SIGNOFF_OUT := build/signoff/s2
BASE_VIEWS := s2
VIEW_SETS := s2
VIEW_TARGETS := views-s2
POWER_SOURCES := signoff/psr_engine_s2_power.toml
