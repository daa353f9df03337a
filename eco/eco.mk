# ECOs on the routed base

ECO_DIR := $(BUILD_DIR)/eco
ECO_CAPTURE_BUDGET_NS := 6.85
ECO_CHANGE_LIMIT := 3000
ECO_SCRIPTS := eco/eco_common.tcl flow/setup.tcl flow/corner_rc.tcl flow/spares.tcl flow/decaps.tcl flow/route.tcl $(BLOCK_DIR)/routing.tcl $(SDC_FILE)
ECO_SIGNOFF_CONFIG := signoff/psr_engine_eco.toml
ECO_LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,timing,frozen

.PHONY: eco1 eco2 eco-checks eco-clock-wires eco-count eco-count-bad eco-timing eco-scan-sim eco-equiv eco-equiv-bad eco-layout-signoff eco-signoff

eco1: $(ECO_DIR)/eco1.gds
eco2: $(ECO_DIR)/eco2.gds

# The routed base, which the flow builds where it is missing
$(BUILD_DIR)/final.odb:
	$(MAKE) final

$(ECO_DIR):
	mkdir -p $@

# Each ECO opens the database before it and writes its own
define run_eco
	ECO_START=$(1) ECO_OUT=$(ECO_DIR)/$(2) CAPTURE_BUDGET_NS=$(ECO_CAPTURE_BUDGET_NS) \
	  $(PNR_RUN) -log $(ECO_DIR)/$(2).log eco/$(2).tcl > /dev/null || (tail -20 $(ECO_DIR)/$(2).log; exit 1)
	@grep -E '^(eco|Error)' $(ECO_DIR)/$(2).log
endef

$(ECO_DIR)/eco1.odb: $(BUILD_DIR)/final.odb eco/eco1.tcl $(ECO_SCRIPTS) | $(ECO_DIR)
	$(call run_eco,$<,eco1)

$(ECO_DIR)/eco2.odb: $(ECO_DIR)/eco1.odb eco/eco2.tcl $(ECO_SCRIPTS)
	$(call run_eco,$<,eco2)

# Merge the GDS as for the base
$(ECO_DIR)/%.gds: $(ECO_DIR)/%.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(ECO_DIR)/$*.def -rd out_gds=$@ -rd tech_file=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(ECO_DIR)/$*_merge.log 2>&1 || (tail $(ECO_DIR)/$*_merge.log; exit 1)

# Each ECO against its start: a block lists the pairs of DEF files under its build folder,
# start first
ECO_LAST ?= eco2
ECO_PAIRS ?= final.def:eco/eco1.def eco/eco1.def:eco/eco2.def

# Cells added, resized or moved by each ECO
eco-count: $(ECO_DIR)/$(ECO_LAST).odb
	@for pair in $(ECO_PAIRS); do \
	  echo "eco-count: $${pair#*:} against $${pair%%:*}"; \
	  tclsh scripts/eco_changes.tcl $(BUILD_DIR)/$${pair%%:*} $(BUILD_DIR)/$${pair#*:} $(ECO_CHANGE_LIMIT) || exit 1; \
	done

# Clock wires of each ECO: every clock net keeps its connections and wires
eco-clock-wires: $(ECO_DIR)/$(ECO_LAST).odb
	@for pair in $(ECO_PAIRS); do \
	  echo "eco-clock-wires: $${pair#*:} against $${pair%%:*}"; \
	  tclsh scripts/eco_clock_wires.tcl $(BUILD_DIR)/$${pair%%:*} $(BUILD_DIR)/$${pair#*:} || exit 1; \
	done

# The count must fail on 3,001 changed cells
eco-count-bad: | $(ECO_DIR)
	@echo "eco-count-bad: 2,998 cells added, one resized and two moved"
	@if tclsh scripts/eco_changes.tcl tests/cases/eco_changes_start.def tests/cases/eco_changes_over.def \
	  $(ECO_CHANGE_LIMIT) > $(ECO_DIR)/count_bad.log 2>&1; then grep '^check:' $(ECO_DIR)/count_bad.log; \
	  echo "eco-count-bad: the count passed its bad input"; exit 1; fi
	@grep '^check:' $(ECO_DIR)/count_bad.log
	@grep -q 'FAIL eco changes, 3001 cells' $(ECO_DIR)/count_bad.log && echo "eco-count-bad: failed as expected"

# Timing of both ECO databases on their extracted wires, in both modes
eco-timing: $(ECO_DIR)/eco2.odb
	@for eco in eco1 eco2; do for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  echo "eco-timing: $$eco with $$sdc"; \
	  LAYOUT=$(ECO_DIR)/$$eco.odb SPEF=$(ECO_DIR)/$$eco.spef SDC_FILE=$$sdc CAPTURE_BUDGET_NS=$(ECO_CAPTURE_BUDGET_NS) \
	    $(PNR_RUN) -log $(ECO_DIR)/timing_$${eco}_$$(basename $$sdc .sdc).log eco/timing.tcl \
	    | grep -E '^(timing|Error)' || exit 1; \
	done; done

# Own layout checks of the ECO database: utilization, floorplan with the moved bus, clocks
# at the first ECO's budget
eco-checks: $(ECO_DIR)/eco2.odb
	$(MAKE) --no-print-directory check-utilization CHECK_PLACED=$(ECO_DIR)/eco2.odb
	ECO_PINS=1 $(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(ECO_DIR)/eco2.odb
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=$(ECO_DIR)/eco2.odb CHECK_SPEF=$(ECO_DIR)/eco2.spef \
	  CAPTURE_BUDGET_NS=$(ECO_CAPTURE_BUDGET_NS)
	$(MAKE) --no-print-directory check-spares CHECK_PLACED=$(BUILD_DIR)/final.odb
	$(MAKE) --no-print-directory check-spares CHECK_PLACED=$(ECO_DIR)/eco2.odb DECAP_LIST=$(ECO_DIR)/decaps.txt \
	  DECAP_START=$(BUILD_DIR)/decaps.txt

# Scan shift through every chain of the ECO netlist
eco-scan-sim: $(ECO_DIR)/eco2.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=build/scan_eco SCAN_SOURCE=$(ECO_DIR)/eco2.v

# Each ECO netlist against the RTL, and against the netlist of its start, since both ECOs
# change the layout alone
ECO_EQUIV_DIR = $(shell readlink -f $(BUILD_DIR))/eco/equiv

define netlist_job
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/start.v
	cp $(2) $(3)/in/eco.v
	$(EQUIV_JOB) $(3)/job.yaml netlist in/start.v in/eco.v $(EQUIV_LIBS)
endef

eco-equiv: $(ECO_DIR)/eco2.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/eco1.v EQUIV_DIR=$(ECO_EQUIV_DIR)/eco1
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/eco2.v EQUIV_DIR=$(ECO_EQUIV_DIR)/eco2
	$(call netlist_job,$(BUILD_DIR)/final.v,$(ECO_DIR)/eco1.v,$(ECO_EQUIV_DIR)/eco1/start)
	$(call run_equiv,$(ECO_EQUIV_DIR)/eco1/start,eco-equiv)
	$(call netlist_job,$(ECO_DIR)/eco1.v,$(ECO_DIR)/eco2.v,$(ECO_EQUIV_DIR)/eco2/start)
	$(call run_equiv,$(ECO_EQUIV_DIR)/eco2/start,eco-equiv)

# One NAND of the second ECO's netlist turned into a NOR: the comparison with its start must
# find a difference
eco-equiv-bad: $(ECO_DIR)/eco2.odb
	tclsh tests/scan/break_netlist.tcl gate $(ECO_DIR)/eco2.v $(ECO_DIR)/eco2_bad.v
	$(call netlist_job,$(ECO_DIR)/eco1.v,$(ECO_DIR)/eco2_bad.v,$(ECO_EQUIV_DIR)/bad)
	@if ( $(call run_equiv,$(ECO_EQUIV_DIR)/bad,eco-equiv-bad) ); then \
	  echo "eco-equiv-bad: the comparison passed its bad input"; exit 1; fi
	@grep -q $(EQUIV_DIFFERENCE) $(ECO_EQUIV_DIR)/bad/run.log && echo "eco-equiv-bad: failed as expected"

# Sign-off of the ECO database: the layout groups while working, and the whole run
eco-layout-signoff: $(ECO_DIR)/eco2.gds
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(ECO_LAYOUT_CHECKS) --out build/signoff/eco_layout

eco-signoff: $(ECO_DIR)/eco2.gds
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco_full

# A layout built from the RTL of an earlier freeze: the block's patch gives that RTL back on
# a copy, and the block's ECO brings the layout to the present RTL
FROZEN_DIR := $(BUILD_DIR)/frozen
FROZEN_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(FROZEN_DIR)/rtl/%,$(RTL_FILES))

$(FROZEN_DIR)/synth.v: $(RTL_FILES) $(FROZEN_PATCH) $(SDC_FILE) $(SYNTH_SCRIPT) tools/synth_setup.tcl $(BLOCK_DIR)/block.mk
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)/rtl
	cp $(RTL_FILES) $(FROZEN_DIR)/rtl/
	patch -s -d $(FROZEN_DIR)/rtl -p2 < $(FROZEN_PATCH)
	BUILD_DIR=$(FROZEN_DIR) RTL_FILES="$(FROZEN_RTL_FILES)" $(SYNTH_RUN) > $(FROZEN_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FROZEN_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(FROZEN_DIR)/synth.log || true

# Scanout restart fix of the two-slice block, on its routed database
$(ECO_DIR)/restart.odb: $(BUILD_DIR)/route.odb eco/restart.tcl $(ECO_SCRIPTS) | $(ECO_DIR)
	$(call run_eco,$<,restart)
