# PSR frame engine

SHELL := bash
.DEFAULT_GOAL := synth
.SHELLFLAGS := -o pipefail -c

DESIGN := psr_engine
NUM_THREADS ?= 8

# Block: psr_engine at four slices, or the two-slice derivative psr_engine_s2. Each has its
# settings, floorplan, pins, clocks and spare regions in flow/BLOCK and builds into build/BLOCK.
BLOCK ?= psr_engine
export BLOCK_DIR := flow/$(BLOCK)

# A floorplan trial builds from the block's floorplan_TRIAL.tcl into a folder of its own, and
# BUILD_NAME gives a build another folder under build/
TRIAL ?=
BUILD_NAME ?= $(BLOCK)$(if $(TRIAL),_$(TRIAL))
BUILD_DIR := build/$(BUILD_NAME)
export FLOORPLAN_FILE := $(BLOCK_DIR)/floorplan$(if $(TRIAL),_$(TRIAL)).tcl
include $(BLOCK_DIR)/block.mk

# Netlist that the layout is built from, and the stage that the final layout starts from. A
# block that takes a late RTL change by ECO on its routed database sets both.
LAYOUT_NETLIST ?= $(BUILD_DIR)/synth.v
FINAL_FROM ?= route
export LAYOUT_NETLIST FINAL_FROM
BLOCK_FILES := $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clocks.tcl $(BLOCK_DIR)/spares.tcl $(BLOCK_DIR)/routing.tcl

include tools/tools.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
          RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
          RM_IHPSG13_2P_512x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(SRAM_DIR)/$(1)/$(2) $(PLATFORM_DIR)/$(1)/$(2)))

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LEFS := $(foreach m,$(MACROS),$(call kit_view,lef,$(m).lef))
export MACRO_GDS := $(foreach m,$(MACROS),$(call kit_view,gds,$(m).gds))
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib))
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(call kit_view,lib,$(m)_fast_1p32V_m55C.lib))
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.lyt

# Design
export DESIGN NUM_THREADS BUILD_DIR RTL_DEFINES CAPTURE_BUDGET_NS
RTL_DIR ?= rtl
export RTL_FILES := $(RTL_DIR)/psr_pkg.sv $(filter-out $(RTL_DIR)/psr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE := constraints/psr_engine.sdc
export SHIFT_SDC_FILE := constraints/psr_engine_shift.sdc

# ECOs on the routed base
include eco/eco.mk

.PHONY: synth floorplan place cts route final views views-base views-s2 views-eco commit-views timing paths checks check-utilization check-floorplan check-clocks check-gates \
        check-cases clean-flow

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.gds

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/synth_setup.tcl $(BLOCK_DIR)/block.mk | $(BUILD_DIR)
	$(SYNTH_RUN) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(BUILD_DIR)/synth.log || true

# Cell area by unit, from a synthesis that keeps the units, beside the flow's flat netlist
.PHONY: synth-units
synth-units: | $(BUILD_DIR)
	$(SYNTH_UNITS_RUN) > $(BUILD_DIR)/synth_units.log 2>&1 || (tail -20 $(BUILD_DIR)/synth_units.log; exit 1)
	python3 scripts/unit_area.py $(BUILD_DIR)/synth_units.log

$(BUILD_DIR)/floorplan.odb: $(LAYOUT_NETLIST) flow/setup.tcl flow/corner_rc.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
  $(FLOORPLAN_FILE) $(BLOCK_DIR)/pins.tcl $(BLOCK_FILES) $(SDC_FILE)
	$(PNR_RUN) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(BLOCK_FILES)
	$(PNR_RUN) -log $(BUILD_DIR)/place.log flow/place.tcl > /dev/null

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_gates.tcl $(PNR_HOOKS) $(BLOCK_FILES)
	$(PNR_RUN) -log $(BUILD_DIR)/cts.log flow/cts.tcl > /dev/null

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/decaps.tcl flow/clock_gates.tcl $(BLOCK_FILES)
	$(PNR_RUN) -log $(BUILD_DIR)/route.log flow/route.tcl > /dev/null

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/$(FINAL_FROM).odb flow/final.tcl flow/merge_gds.py flow/picture.tcl
	$(PNR_RUN) -log $(BUILD_DIR)/final.log flow/final.tcl > /dev/null
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@ -rd tech_file=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(BUILD_DIR)/merge.log 2>&1 || (tail $(BUILD_DIR)/merge.log; exit 1)
	$(VIEWER_RUN) -log $(BUILD_DIR)/picture.log flow/picture.tcl > /dev/null

# Hand-off views of a layout: GDS, LEF, netlist, SPEF, Liberty at each corner and the SDC
# of each mode, one session each, so that no corner's delays leak into another's model.
# The SDC takes the capture and descriptor budget that the layout was signed off at.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_SESSIONS := slow typ fast func shift
define write_views
	mkdir -p $(VIEWS_DIR)/$(1)
	for session in $(VIEW_SESSIONS); do \
	  VIEW_CORNER=$$session VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEW_DB=$(2) VIEW_SPEF=$(3) CAPTURE_BUDGET_NS=$(6) \
	    CELL_TYP_LIB=$(CELL_TYP_LIB) MACRO_TYP_LIBS="$(MACRO_TYP_LIBS)" \
	    $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/$$session.log flow/views.tcl > /dev/null || exit 1; \
	  grep '^views:' $(VIEWS_DIR)/$(1)/$$session.log; done
	cp $(4) $(VIEWS_DIR)/$(1)/$(DESIGN).gds
	cp $(5) $(VIEWS_DIR)/$(1)/$(DESIGN).v
	cp $(3) $(VIEWS_DIR)/$(1)/$(DESIGN).spef
	@ls $(VIEWS_DIR)/$(1)
endef

views: $(VIEW_TARGETS)

views-base views-s2: $(BUILD_DIR)/final.gds flow/views.tcl flow/corner_rc.tcl
	$(call write_views,$(BASE_VIEWS),$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(BUILD_DIR)/final.gds,$(BUILD_DIR)/final.v,$(CAPTURE_BUDGET_NS))

views-eco: $(ECO_DIR)/eco2.gds flow/views.tcl flow/corner_rc.tcl
	$(call write_views,eco,$(ECO_DIR)/eco2.odb,$(ECO_DIR)/eco2.spef,$(ECO_DIR)/eco2.gds,$(ECO_DIR)/eco2.v,$(ECO_CAPTURE_BUDGET_NS))

# Committed LEF, Liberty and SDC of each layout, which the sign-off compares with fresh ones
commit-views: views
	for set in $(VIEW_SETS); do mkdir -p views/$$set; \
	  cp $(VIEWS_DIR)/$$set/$(DESIGN).lef $(VIEWS_DIR)/$$set/$(DESIGN)_*.lib $(VIEWS_DIR)/$$set/$(DESIGN)_*.sdc \
	    views/$$set/; done

# Timing of a stage, such as the ECO 1 trial: make timing STAGE=route CAPTURE_BUDGET_NS=6.85
STAGE ?= route
timing:
	STAGE=$(STAGE) $(if $(CAPTURE_BUDGET_NS),CAPTURE_BUDGET_NS=$(CAPTURE_BUDGET_NS)) \
	  $(PNR_RUN) -log $(BUILD_DIR)/timing_$(STAGE).log flow/timing.tcl | grep -E '^(timing:|worst|tns)|slack'

# Worst setup and hold path of each clock group, with its largest stage delays
paths: $(BUILD_DIR)/final.gds
	SIGNOFF_MODE=func $(PNR_RUN) -log $(BUILD_DIR)/paths.log flow/paths.tcl | grep '^paths:'

# Own checks of the layout, on the stages as built; a missing stage fails its check
CHECK_PLACED ?= $(BUILD_DIR)/final.odb
CHECK_CLOCKS ?= $(BUILD_DIR)/final.odb
CHECK_SPEF ?= $(BUILD_DIR)/final.spef

checks: check-utilization check-floorplan check-clocks check-spares check-gates

check-utilization:
	LAYOUT=$(CHECK_PLACED) $(PNR_RUN) scripts/utilization.tcl | grep -E '^check:|^Error'

# Spare cells against the place stage's list and the plan, decaps by region; the base's
# decap list is kept for the ECO layouts' checks
SPARE_LIST ?= $(BUILD_DIR)/spares.txt
DECAP_LIST ?= $(BUILD_DIR)/decaps.txt

check-spares:
	LAYOUT=$(CHECK_PLACED) SPARE_LIST=$(SPARE_LIST) DECAP_LIST=$(DECAP_LIST) DECAP_START=$(DECAP_START) \
	  USED_SPARES=$(USED_SPARES) $(PNR_RUN) scripts/check_spares.tcl | grep -E '^check:|^Error'

# Spares and decaps of the AXI4-Lite channel taken out of a copy of the layout: the check must fail
spares-bad: $(BUILD_DIR)/final.odb
	@echo "spares-bad: the spares and decaps of the AXI4-Lite channel removed, a spare flop behind a clock gate"
	LAYOUT=$(BUILD_DIR)/final.odb BAD_LAYOUT=$(BUILD_DIR)/spares_bad.odb $(PNR_RUN) tests/spares/remove_spares.tcl \
	  | grep -E '^spares-bad|^Error'
	@if $(MAKE) --no-print-directory check-spares CHECK_PLACED=$(BUILD_DIR)/spares_bad.odb DECAP_LIST= \
	  > $(BUILD_DIR)/spares_bad.log 2>&1; then grep '^check:' $(BUILD_DIR)/spares_bad.log; \
	  echo "spares-bad: the check passed its bad input"; exit 1; fi
	@grep -m 8 'FAIL' $(BUILD_DIR)/spares_bad.log
	@grep -q 'FAIL.*clk_axi' $(BUILD_DIR)/spares_bad.log && grep -q 'FAIL.*clocked through the clock gate' \
	  $(BUILD_DIR)/spares_bad.log && grep -q 'FAIL decaps in' $(BUILD_DIR)/spares_bad.log && \
	  echo "spares-bad: failed as expected"

# Clock gates by unit and the flip-flops behind them
check-gates:
	LAYOUT=$(CHECK_PLACED) $(PNR_RUN) scripts/clock_gate_report.tcl | grep -E '^check:|^Error'

check-floorplan:
	LAYOUT=$(CHECK_PLACED) $(PNR_RUN) scripts/check_floorplan.tcl | grep -E '^check:|^Error'

check-clocks:
	@for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do for corner in slow fast; do \
	  echo "check: clocks with $$sdc at the $$corner corner"; \
	  SDC_FILE=$$sdc CORNER=$$corner LAYOUT=$(CHECK_CLOCKS) SPEF=$(CHECK_SPEF) \
	    $(PNR_RUN) scripts/clock_report.tcl | grep -E '^check:|^Error' || exit 1; \
	done; done

# Each check must fail on its bad input in tests/cases, with the expected report line
define expect_failure
	@echo "check-cases: $(1)"
	@if $(3) > $(BUILD_DIR)/check_case.log 2>&1; then grep '^check:' $(BUILD_DIR)/check_case.log; \
	  echo "check-cases: the check passed its bad input"; exit 1; fi
	@grep '^check:' $(BUILD_DIR)/check_case.log
	@grep -q '$(2)' $(BUILD_DIR)/check_case.log || (echo "check-cases: no '$(2)' in the report"; exit 1)
endef

check-cases: | $(BUILD_DIR)
	$(call expect_failure,utilization of an overfull row,FAIL utilization,\
	  LAYOUT=tests/cases/utilization_full.def $(PNR_RUN) scripts/utilization.tcl)
	$(call expect_failure,utilization of a sparse row,FAIL utilization,\
	  LAYOUT=tests/cases/utilization_sparse.def $(PNR_RUN) scripts/utilization.tcl)
	$(call expect_failure,floorplan with bank6 upright and a scanout pin on the east edge,is turned R0,\
	  BLOCK=psr_engine BLOCK_DIR=flow/psr_engine LAYOUT=tests/cases/floorplan_turned.def $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call expect_failure,two-slice floorplan with bank6 turned R90 and the link table moved,is turned R90,\
	  BLOCK=psr_engine_s2 BLOCK_DIR=flow/psr_engine_s2 LAYOUT=tests/cases/floorplan_s2_moved.def $(PNR_RUN) scripts/check_floorplan.tcl)
	@grep -q 'FAIL no macro at 2444.64 589.54' $(BUILD_DIR)/check_case.log
	@grep -q 'FAIL pin_edge_cell lies 6.00 um from bank0, pins west' $(BUILD_DIR)/check_case.log
	@if grep -q side_edge_cell $(BUILD_DIR)/check_case.log; then \
	  echo "check-cases: a cell 6 um from a macro's side edge was reported"; exit 1; fi
	@grep -q 'FAIL port so_de on the south edge' $(BUILD_DIR)/check_case.log
	@grep -q 'FAIL port so_data\[1\] on the east edge at 279.72 um, the plan has the east edge at 277.20 um' \
	  $(BUILD_DIR)/check_case.log
	$(call expect_failure,four-slice outline against the two-slice targets,FAIL die is 3160.0 x 1977.0 um,\
	  BLOCK=psr_engine_s2 BLOCK_DIR=flow/psr_engine_s2 LAYOUT=tests/cases/floorplan_turned.def $(PNR_RUN) scripts/check_floorplan.tcl)
	@echo "check-cases: floorplan check of a block without targets"
	@if BLOCK=psr_engine_s3 BLOCK_DIR=flow/psr_engine_s3 LAYOUT=tests/cases/floorplan_s2_moved.def \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_case.log 2>&1; then \
	  echo "check-cases: the check ran without targets"; exit 1; fi
	@grep 'no targets for psr_engine_s3' $(BUILD_DIR)/check_case.log
	$(call expect_failure,spare check with a truncated spare list,unreadable line,\
	  BLOCK=psr_engine_s2 BLOCK_DIR=flow/psr_engine_s2 LAYOUT=tests/cases/floorplan_s2_moved.def \
	  SPARE_LIST=tests/cases/spares_truncated.txt $(PNR_RUN) scripts/check_spares.tcl)
	$(call expect_failure,clock tree behind eight delay cells,FAIL clk_core,\
	  DESIGN=clock_late SDC_FILE=tests/cases/clock_late.sdc CORNER=slow LAYOUT=tests/cases/clock_late.v \
	  $(PNR_RUN) scripts/clock_report.tcl)
	$(call expect_failure,clock pins over a clock-path slew limit of 0.06 ns,FAIL slew .* at u_first/CLK,\
	  DESIGN=clock_late SDC_FILE=tests/cases/clock_slew.sdc CORNER=slow LAYOUT=tests/cases/clock_late.v \
	  $(PNR_RUN) scripts/clock_report.tcl)
	$(call expect_failure,clock gates without a test enable and without loads,FAIL u_held_gate/SCE is not on scan_en,\
	  DESIGN=gate_unscanned LAYOUT=tests/cases/gate_unscanned.v $(PNR_RUN) scripts/clock_gate_report.tcl)
	@grep -q 'FAIL u_idle_gate clocks no register' $(BUILD_DIR)/check_case.log
	$(call expect_failure,clock wires of an ECO that routed two clock nets again,\
	  FAIL 2 clock nets with other wires or connections,\
	  tclsh scripts/eco_clock_wires.tcl tests/cases/clock_wires_start.def tests/cases/clock_wires_moved.def)
	@grep -q 'clknet_leaf_4__000777_, clknet_leaf_7__000767_)' $(BUILD_DIR)/check_case.log
	@grep -q 'FAIL 1 clock nets missing from the ECO (_000740_)' $(BUILD_DIR)/check_case.log
	@grep -q 'FAIL 1 clock nets added by the ECO (_000740_eco)' $(BUILD_DIR)/check_case.log
	@echo "check-cases: each check failed on its bad input"

clean-flow:
	rm -rf $(BUILD_DIR)

# Segment protocol models, outside CI
.PHONY: model bench early layout-signoff xcheck xcheck-bad signoff ci ci-steps ci-s2 ci-function ci-function-both full-signoff signoff-both

model:
	$(MAKE) -C model

# Sign-off groups while working; each run has its own folder
SIGNOFF := signoff
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/early

layout-signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) \
	  --only placement,macros,grid,routing,antenna,timing --out $(SIGNOFF_OUT)/layout

# Four-state simulation of the synthesized netlist: no control output unknown after reset
SRAM_MODELS := $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
XCHECK_FILES := $(BUILD_DIR)/synth.v $(CELL_MODELS) $(SRAM_MODELS) tests/xcheck/psr_engine_xcheck_tb.sv

xcheck: $(BUILD_DIR)/synth.v
	$(SIM_FOUR_STATE) --top psr_engine_xcheck_tb $(XCHECK_FILES) > $(BUILD_DIR)/xcheck.log 2>&1 || \
	  (tail -20 $(BUILD_DIR)/xcheck.log; exit 1)
	@grep '^XCHECK' $(BUILD_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(BUILD_DIR)/xcheck.log

xcheck-bad: $(BUILD_DIR)/synth.v
	@echo "xcheck-bad: panel reset left unknown, the check must fail"
	@if $(SIM_FOUR_STATE) -DXCHECK_BAD_RESET --top psr_engine_xcheck_tb $(XCHECK_FILES) \
	  > $(BUILD_DIR)/xcheck_bad.log 2>&1; then echo "xcheck-bad: the check passed its bad input"; exit 1; fi
	@grep -m 3 '^XCHECK' $(BUILD_DIR)/xcheck_bad.log
	@grep -q 'XCHECK FAIL' $(BUILD_DIR)/xcheck_bad.log && echo "xcheck-bad: failed as expected"

# Probe test: the bench with probes bound into the RTL's clock gates, SRAMs and decoder
# fetches, for rules that no port shows and that the sign-off bench may not reach
.PHONY: probes probes-bad

PROBE_DIR := $(BUILD_DIR)/probes
PROBE_RUNS ?= regs latency dsc fill
PROBE_BENCH := tb/psr_model_pkg.sv tb/psr_tb_pkg.sv tests/probes/psr_probes_pkg.sv tb/psr_axi_if.sv \
  tb/psr_engine_tb.sv tests/probes/psr_probes.sv
probe_files = $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(patsubst $(RTL_DIR)/%,$(1)/%,$(RTL_FILES)) $(PROBE_BENCH)

probes:
	@mkdir -p $(PROBE_DIR)/rtl
	@printf '%s\n' $(call probe_files,$(RTL_DIR)) > $(PROBE_DIR)/rtl/files.f
	PROBE_SIM="$(PROBE_SIM)" tests/probes/run_probes.sh $(PROBE_DIR)/rtl/files.f $(PROBE_DIR)/rtl $(PROBE_RUNS)

# Each fault, in a copy of the RTL, must fail the run that reaches it with the probes' messages
define probe_fault
	@echo "probes-bad: $(2)"
	@tclsh tests/probes/break_rtl.tcl $(1) $(RTL_DIR) $(PROBE_DIR)/$(1)/rtl
	@printf '%s\n' $(call probe_files,$(PROBE_DIR)/$(1)/rtl) > $(PROBE_DIR)/$(1)/files.f
	@if PROBE_SIM="$(PROBE_SIM)" tests/probes/run_probes.sh $(PROBE_DIR)/$(1)/files.f $(PROBE_DIR)/$(1) $(3); then \
	  echo "probes-bad: the probe test passed $(1)"; exit 1; fi
	@for message in '$(strip $(4))' $(if $(5),'$(strip $(5))'); do grep -q "$$message" $(PROBE_DIR)/$(1)/$(3).log || \
	  { echo "probes-bad: no '$$message' in the $(3) run"; exit 1; }; done
	@echo "probes-bad: $(1) failed as expected"
endef

probes-bad:
	$(call probe_fault,gate_open,clock gate of slice 0 held open,latency,\
	  slice 0 ran 256 of 256 cycles while the slice was idle,slice 0 ran 2305 cycles in 1 stretches)
	$(call probe_fault,fixed_order,link table arbiter in a fixed order,latency,where the rotation serves slice 1)
	$(call probe_fault,mask_enable_off,bank arbiters with the mask gate's enable stuck at 0,latency,\
	  bank 5 granted port 1 (slice 0 encoder) where the rotation after port 1 serves port 7,\
	  bank 0 served every pair of ports in one order)
	$(call probe_fault,mask_clock_off,bank arbiters with the mask gate's clock stuck at 0 after reset,dsc,\
	  bank 5 granted port 1 (slice 0 encoder) where the rotation after port 1 serves port 4,\
	  bank 6 served every pair of ports in one order)
	$(call probe_fault,early_demand,demand of slice 1's merge decoder inverted,dsc,past the end of the slice row)
	$(call probe_fault,extra_credit,slice 0's merge decoder starting with an extra credit,dsc,\
	  fetch holds 3 words and takes one more)
	$(call probe_fault,no_gate_cell,clock gate cell replaced by a latch,regs,0 slice clock gates found for 4 slices)
	$(call probe_fault,first_green,slice 0's packer writes its first green component alone as well,latency,\
	  written again in one fill with other values)
	@echo "probes-bad: each fault failed the probe test"

# Scanout restart bench on the RTL in four states. The sign-off runs it in its coverage and
# mutant checks, but its bench check runs the main bench alone.
.PHONY: restart-bench restart-bench-before

RESTART_DIR := $(BUILD_DIR)/restart
RESTART_RUNS := vsync_first hsync_first
RESTART_SIM = $(SIM) sim -DFUNCTIONAL $(foreach define,$(RTL_DEFINES),-D$(define)) --timescale 1ns/1ps \
  --top psr_restart_tb --threads $(PROBE_THREADS) --seed 1
restart_files = $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(1) tests/bench/restart_tb.sv

restart-bench:
	@mkdir -p $(RESTART_DIR)/rtl
	@printf '%s\n' $(call restart_files,$(RTL_FILES)) > $(RESTART_DIR)/rtl/files.f
	RESTART_SIM="$(RESTART_SIM)" tests/bench/run_restart.sh $(RESTART_DIR)/rtl/files.f $(RESTART_DIR)/rtl $(RESTART_RUNS)

# The same bench with the timing generator of a commit before its pipeline was emptied
# while stopped, in a clone with its history: every run must fail on a stopped frame shown
# again
RESTART_BEFORE_REV ?= f69c7e7

restart-bench-before:
	@mkdir -p $(RESTART_DIR)/before
	git show $(RESTART_BEFORE_REV):rtl/timing_gen.sv > $(RESTART_DIR)/before/timing_gen.sv
	@printf '%s\n' $(call restart_files,$(filter-out $(RTL_DIR)/timing_gen.sv,$(RTL_FILES)) \
	  $(RESTART_DIR)/before/timing_gen.sv) > $(RESTART_DIR)/before/files.f
	@if RESTART_SIM="$(RESTART_SIM)" tests/bench/run_restart.sh $(RESTART_DIR)/before/files.f \
	  $(RESTART_DIR)/before $(RESTART_RUNS); then echo "restart-bench-before: the bench passed"; exit 1; fi
	@for run in $(RESTART_RUNS); do grep -q 'the stopped frame is shown again' $(RESTART_DIR)/before/$$run.log || \
	  { echo "restart-bench-before: the $$run run did not fail on the stopped frame"; exit 1; }; done
	@echo "restart-bench-before: failed as expected"

# Landing checks: the flow at full size, own checks and the sign-off groups that CI runs, on
# the four-slice block with its ECOs and on the two-slice block (steps named s2:STEP). The
# two-slice layout and its checks run beside the rest, since its detailed routing leaves
# most cores free; that chain writes build/ci_s2.log, which follows the first's. The
# two-slice checks that need no layout run in the first chain, and those of its layout
# run beside its sign-off groups.
CI_STEPS ?= final checks check-cases spares-bad xcheck xcheck-bad probes probes-bad restart-bench s2:xcheck s2:probes \
  s2:restart-bench scan-sim scan-sim-bad equiv equiv-layout ci-function-both early layout-signoff eco2 eco-checks \
  eco-clock-wires eco-count eco-count-bad eco-scan-sim eco-equiv eco-layout-signoff
CI_S2_STEPS ?= s2:eco-clock-wires s2:eco-count s2:check-utilization s2:check-floorplan s2:check-clocks s2:check-spares \
  s2:check-gates s2:spares-bad s2:scan-sim s2:equiv s2:equiv-layout
CI_S2_SIGNOFF_STEPS ?= s2:early s2:layout-signoff

# The two-slice chain is the longer one, so the first chain runs at a lower priority and
# gives its sign-off runs fewer cores. Sign-off results do not depend on either.
CI_FOUR_NICE ?= 5
CI_FOUR_CORES ?= 5

ci-function:
	$(MAKE) bench FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS)

# The function checks of both blocks side by side, each on half the cores, since neither
# needs a layout
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_CORES ?= 7

ci-function-both:
	$(MAKE) --no-print-directory BLOCK=psr_engine_s2 bench FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	  SIGNOFF_CORES=$(CI_FUNCTION_CORES) > build/ci_function_s2.log 2>&1 & \
	two=$$!; \
	$(MAKE) --no-print-directory BLOCK=psr_engine bench FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	  SIGNOFF_CORES=$(CI_FUNCTION_CORES); \
	four=$$?; wait $$two; two=$$?; \
	echo "ci-function-both: two-slice block"; grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)' build/ci_function_s2.log; \
	test $$four -eq 0 && test $$two -eq 0

# Sign-off from a clean build: the base and both ECOs, every own check, the views and
# every sign-off check of the base and of the layout after both ECOs, then the same for the
# two-slice block
SIGNOFF_STEPS ?= clean-flow final checks check-cases spares-bad xcheck xcheck-bad probes probes-bad restart-bench \
  restart-bench-before scan-sim scan-sim-bad equiv equiv-layout equiv-bad power-sources eco2 eco-checks eco-clock-wires \
  eco-count eco-count-bad eco-scan-sim eco-equiv eco-equiv-bad eco-timing views signoff-both s2:clean-flow s2:final \
  s2:eco-clock-wires s2:eco-count s2:check-utilization s2:check-floorplan s2:check-clocks s2:check-spares \
  s2:check-gates s2:spares-bad s2:xcheck s2:probes s2:restart-bench s2:scan-sim s2:equiv s2:equiv-layout \
  s2:power-sources s2:views s2:full-signoff

full-signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/full

# Both whole sign-off runs side by side, each on half the cores. SIGNOFF_RECORD=--record
# writes the runs' figures to runs/signoff.csv instead of comparing them.
SIGNOFF_BOTH_CORES ?= 7
SIGNOFF_RECORD ?=

signoff-both: $(BUILD_DIR)/final.gds $(ECO_DIR)/eco2.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BOTH_CORES) $(SIGNOFF_RECORD) --out build/signoff/full \
	  > build/signoff_full.log 2>&1 & \
	base=$$!; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_BOTH_CORES) $(SIGNOFF_RECORD) --out build/signoff/eco_full \
	  > build/signoff_eco_full.log 2>&1; \
	eco=$$?; wait $$base; base=$$?; \
	tail -n 1 build/signoff_full.log build/signoff_eco_full.log; test $$base -eq 0 && test $$eco -eq 0

# Run a list of steps, each in make of its own; a step named s2:STEP runs STEP on the
# two-slice block. A failing step that signoff/pending lists as BLOCK/STEP counts as a listed
# miss, as the sign-off command counts its own listed items.
define run_steps
	@passed=0; failed=0; listed=0; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  case $$step in s2:*) block=psr_engine_s2; target=$${step#s2:};; *) block=psr_engine; target=$$step;; esac; \
	  if $(MAKE) --no-print-directory BLOCK=$$block $$target; then passed=$$((passed + 1)); \
	  elif grep -q "^$$block/$$target " signoff/pending; then listed=$$((listed + 1)); \
	    echo "$(1): $$step failed, listed in signoff/pending"; \
	  else failed=$$((failed + 1)); echo "$(1): $$step FAILED"; fi; \
	done; \
	echo "$(1): $$listed failing steps listed in signoff/pending"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff:
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-s2 > build/ci_s2.log 2>&1 & \
	two=$$!; \
	nice -n $(CI_FOUR_NICE) $(MAKE) --no-print-directory ci-steps STEPS="$(CI_STEPS)" \
	  SIGNOFF_CORES=$(CI_FOUR_CORES) CI_FUNCTION_CORES=$(CI_FOUR_CORES); \
	four=$$?; wait $$two; two=$$?; \
	echo "ci: two-slice block, from build/ci_s2.log"; cat build/ci_s2.log; \
	test $$four -eq 0 && test $$two -eq 0

ci-steps:
	$(call run_steps,ci,$(STEPS))

# The two-slice chain: its layout, then its sign-off groups beside its own checks
ci-s2:
	@$(MAKE) --no-print-directory ci-steps STEPS="s2:final" || exit 1; \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_S2_SIGNOFF_STEPS)" > build/ci_s2_signoff.log 2>&1 & \
	signoff=$$!; \
	$(MAKE) --no-print-directory ci-steps STEPS="$(CI_S2_STEPS)"; \
	checks=$$?; wait $$signoff; signoff=$$?; cat build/ci_s2_signoff.log; \
	test $$checks -eq 0 && test $$signoff -eq 0

# Pin positions of a layout, written to the block's pins.tcl, which the floorplan places as they
# are: make pin-positions PIN_LAYOUT=DEF PIN_SOURCE="..." on the layout of a release
.PHONY: pin-positions
pin-positions:
	LAYOUT=$(PIN_LAYOUT) PIN_FILE=$(BLOCK_DIR)/pins.tcl PIN_SOURCE="$(PIN_SOURCE)" $(PNR_RUN) scripts/pin_positions.tcl \
	  | grep -E '^pin_positions|^Error'

# Power of a sign-off run by group, unit and register group, with each group's load rate
POWER_RUN ?= build/signoff/full
.PHONY: power-report
power-report:
	python3 scripts/power_breakdown.py --power $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl --netlist $(POWER_RUN)/layout/final.v \
	  --out $(POWER_RUN)/power_breakdown.txt

# Global route of a stage for a floorplan trial, with the routing stage's settings
.PHONY: groute
groute:
	STAGE=$(STAGE) $(PNR_RUN) -log $(BUILD_DIR)/groute_$(STAGE).log flow/global_route.tcl | grep -E '^trial:|^worst|^tns|GRT-0018|Error'

# Picture of a stage, such as a floorplan trial at placement: make picture STAGE=place
.PHONY: picture
picture:
	STAGE=$(STAGE) PICTURE_UM_PER_PIXEL=3 $(VIEWER_RUN) -log $(BUILD_DIR)/picture_$(STAGE).log flow/picture.tcl > /dev/null

# Small layout picture of each block for the README, made from its final layout
runs/$(BLOCK)_layout.png: $(BUILD_DIR)/final.def flow/picture.tcl
	PICTURE=$@ PICTURE_UM_PER_PIXEL=5 $(VIEWER_RUN) -log $(BUILD_DIR)/readme_picture.log flow/picture.tcl > /dev/null

# Map of the spare clusters and decaps of the final layout
runs/psr_engine_spares.png: $(BUILD_DIR)/final.def scripts/spare_map.py scripts/density_map.py
	python3 scripts/spare_map.py --def $< --lef $(CELL_LEF) $(MACRO_LEFS) --bin 5 --out $@

# The same picture of the layout after both ECOs
runs/psr_engine_eco_layout.png: $(ECO_DIR)/eco2.odb flow/picture.tcl
	STAGE=eco/eco2 PICTURE=$@ PICTURE_UM_PER_PIXEL=5 $(VIEWER_RUN) -log $(ECO_DIR)/readme_picture.log flow/picture.tcl > /dev/null

# Scan and equivalence checks
include tools/checks.mk

.PHONY: scan-sim scan-sim-bad equiv equiv-layout equiv-bad

SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_SOURCE ?= $(BUILD_DIR)/final.v
SCAN_SIM_FILES = $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv

# Copy the flow's outputs first, so that a rebuild of the flow cannot change them under a run
$(SCAN_DIR)/final.v: $(SCAN_SOURCE) $(BUILD_DIR)/synth.v $(BUILD_DIR)/scan_chains.txt
	rm -rf $(SCAN_DIR)/synth_stages
	mkdir -p $(SCAN_DIR)
	cp -r $(BUILD_DIR)/synth_stages $(SCAN_DIR)/synth_stages
	cp -p $(BUILD_DIR)/synth.v $(SCAN_DIR)/synth.v
	cp -p $(BUILD_DIR)/scan_chains.txt $(SCAN_DIR)/stitched.txt
	cp -p $(SCAN_SOURCE) $@

scan-sim: $(SCAN_DIR)/final.v
	tclsh scripts/scan_chains.tcl $< $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/stitched.txt
	printf '%s\n' $< $(SCAN_SIM_FILES) > $(SCAN_DIR)/scan_sim.f
	$(SCAN_SIM_RUN) +incdir+$(SCAN_DIR) -f $(SCAN_DIR)/scan_sim.f --top scan_shift_tb > $(SCAN_DIR)/scan_sim.log 2>&1; \
	  status=$$?; grep -E 'SCAN|rror' $(SCAN_DIR)/scan_sim.log; test $$status -eq 0
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan_sim.log

# Chains 3 and 9 swap their scan inputs halfway: the tracer must reject the crossed
# chains, and the shift with the lengths of the good netlist must fail on both of them
scan-sim-bad: scan-sim
	tclsh tests/scan/break_netlist.tcl chain $(SCAN_DIR)/final.v $(SCAN_DIR)/bad/final.v $(SCAN_DIR)/scan_chains.txt
	@if tclsh scripts/scan_chains.tcl $(SCAN_DIR)/bad/final.v $(SCAN_DIR)/bad/traced.svh $(SCAN_DIR)/stitched.txt \
	  > $(SCAN_DIR)/bad/trace.log; then echo "scan-sim-bad: the tracer passed the broken netlist"; exit 1; fi
	@grep FAIL $(SCAN_DIR)/bad/trace.log
	cp $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/bad/scan_chains.svh
	printf '%s\n' $(SCAN_DIR)/bad/final.v $(SCAN_SIM_FILES) > $(SCAN_DIR)/bad/scan_sim.f
	@if $(SCAN_SIM_RUN) +incdir+$(SCAN_DIR)/bad -f $(SCAN_DIR)/bad/scan_sim.f --top scan_shift_tb \
	  > $(SCAN_DIR)/bad/scan_sim.log 2>&1; then echo "scan-sim-bad: the shift passed the broken netlist"; exit 1; fi
	@grep -m 12 -E 'SCAN chain .*(FAIL|scan_out)|SCAN FAIL' $(SCAN_DIR)/bad/scan_sim.log
	@grep -q 'SCAN FAIL, 2 of 16' $(SCAN_DIR)/bad/scan_sim.log && echo "scan-sim-bad: failed as expected"

# Equivalence in functional mode, in the real folder under the build link: the RTL
# against the routed netlist, and the synthesized netlist against it register by register,
# with the spare flip-flops tied off in the copy, since they have no partner there
EQUIV_NETLIST ?= $(SCAN_DIR)/final.v
EQUIV_DIR ?= $(shell readlink -f build)/$(BLOCK)/scan/equiv

define run_equiv
	cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	  grep -m 4 -E 'Verdict|Found difference|suspect' run.log | sed 's/^\[[^]]*\] \[info\] //'; \
	  echo "$(2): exit $$status"; test $$status -eq 0
endef

# A netlist older than the RTL fails for that reason alone, so name such files first
equiv: $(SCAN_DIR)/final.v
	@for file in $(RTL_FILES); do test $$file -nt $(SCAN_DIR)/synth.v && echo "equiv: $$file is newer than the netlist"; done; true
	rm -rf $(EQUIV_DIR)/rtl
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(EQUIV_REF_RUN) -o $(EQUIV_DIR)/rtl/in/ref.v --findings $(EQUIV_DIR)/rtl/in/ref.findings $(RTL_FILES) \
	  > $(EQUIV_DIR)/rtl/ref.log 2>&1 || (tail $(EQUIV_DIR)/rtl/ref.log; exit 1)
	cp -r $(SCAN_DIR)/synth_stages $(EQUIV_DIR)/rtl/in/stages
	tclsh scripts/remove_scan_out.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/rtl/in/final.v
	$(EQUIV_JOB) $(EQUIV_DIR)/rtl/job.yaml rtl in/ref.v in/final.v $(EQUIV_LIBS)
	$(call run_equiv,$(EQUIV_DIR)/rtl,equiv)

equiv-layout: $(SCAN_DIR)/final.v
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	tclsh scripts/remove_scan_out.tcl $(SCAN_DIR)/synth.v $(EQUIV_DIR)/layout/in/synth.v
	tclsh scripts/remove_scan_out.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/layout/final_scan.v
	tclsh scripts/remove_spare_flops.tcl $(EQUIV_DIR)/layout/final_scan.v $(EQUIV_DIR)/layout/in/final.v
	$(EQUIV_JOB) $(EQUIV_DIR)/layout/job.yaml netlist in/synth.v in/final.v $(EQUIV_LIBS)
	$(call run_equiv,$(EQUIV_DIR)/layout,equiv-layout)

# One NAND of the routed netlist turned into a NOR: both checks must find a difference
equiv-bad: $(SCAN_DIR)/final.v
	tclsh tests/scan/break_netlist.tcl gate $(SCAN_DIR)/final.v $(SCAN_DIR)/bad/gate.v
	@for check in equiv-layout equiv; do \
	  if $(MAKE) --no-print-directory $$check EQUIV_NETLIST=$(SCAN_DIR)/bad/gate.v EQUIV_DIR=$(EQUIV_DIR)_bad; then \
	    echo "equiv-bad: $$check passed its bad input"; exit 1; fi; \
	done
	@grep -q $(EQUIV_DIFFERENCE) $(EQUIV_DIR)_bad/layout/run.log && grep -q $(EQUIV_DIFFERENCE) $(EQUIV_DIR)_bad/rtl/run.log \
	  && echo "equiv-bad: both checks failed as expected"

# Typical corner of the cells and SRAMs, for the hand-off views
CELL_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(call kit_view,lib,$(m)_typ_1p20V_25C.lib))

# Supply feed points for sign-off's IR-drop check, where the top level's TopMetal2 straps
# cross the block's TopMetal1 straps. Writes signoff/psr_engine_power.toml.
.PHONY: power-sources
TOP_STRAP_PITCH_UM ?= 180
TOP_STRAP_OFFSET_UM ?= 60

power-sources: $(BUILD_DIR)/final.def
	LAYOUT=$< SOURCES_TOML=$(POWER_SOURCES) TOP_STRAP_PITCH_UM=$(TOP_STRAP_PITCH_UM) \
	  TOP_STRAP_OFFSET_UM=$(TOP_STRAP_OFFSET_UM) \
	  $(PNR_RUN) -log $(BUILD_DIR)/power_sources.log scripts/power_sources.tcl | grep -E '^power|^Error'
