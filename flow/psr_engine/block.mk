# Four-slice block

RTL_DEFINES :=
CAPTURE_BUDGET_NS := 5.8
SIGNOFF_CONFIG := signoff/psr_engine.toml
SIGNOFF_OUT := build/signoff
BASE_VIEWS := base
VIEW_SETS := base eco
VIEW_TARGETS := views-base views-eco
POWER_SOURCES := signoff/psr_engine_power.toml
