# Release 1.2: metal-only change on the spare cells of both release 1.1 databases

REV_DIR := $(BUILD_DIR)/rev2
REV_SRC := $(REV_DIR)/src
REV_PATCH := eco/rev2/slverr.patch
REV_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(REV_SRC)/rtl/%,$(RTL_FILES))
REV_TB_FILES := $(wildcard tb/*.sv tb/cells/*.sv)
# The patch is mapped without sg13g2_o21ai_1. With every spare kind it takes nine NAND2,
# one more than the two clusters under the AXI4-Lite pins hold, and the ninth came from
# cluster 42, 600 um south; without o21ai its 23 cells fit in those two clusters.
REV_SPARE_MASTERS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_buf_2
REV_INPUTS := eco/rev2/taps.txt eco/rev2/targets.txt eco/rev2/slverr_patch.sv eco/rev2/find_taps.py eco/rev2.mk
REV_REAL_DIR = $(shell readlink -f $(BUILD_DIR))/rev2

.PHONY: rev2-source rev2-synth rev2-compare rev2 rev2-base rev2-eco

rev2: rev2-base rev2-eco
rev2-source: $(REV_SRC)/patched
rev2-synth: $(REV_DIR)/synth.v
rev2-compare: $(REV_DIR)/compare/changes.txt
rev2-base: $(REV_DIR)/base.gds
rev2-eco: $(REV_DIR)/eco.gds

# Copy the release 1.1 RTL and testbench and apply the change to the copy
$(REV_SRC)/patched: $(REV_PATCH) $(RTL_FILES) $(REV_TB_FILES)
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)
	cp -r $(RTL_DIR) $(REV_SRC)/rtl
	cp -r tb $(REV_SRC)/tb
	patch -p1 --no-backup-if-mismatch -d $(REV_SRC) < $(REV_PATCH)
	touch $@

# Synthesize the revised RTL as the base was
$(REV_DIR)/synth.v: $(REV_SRC)/patched $(SDC_FILE) $(SYNTH_SCRIPT)
	BUILD_DIR=$(REV_DIR) RTL_FILES="$(REV_RTL_FILES)" $(SYNTH_RUN) > $(REV_DIR)/synth.log 2>&1 || \
	  (tail -20 $(REV_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(REV_DIR)/synth.log || true

# Compare the revised netlist with release 1.1's, register by register: the points that
# differ must be those that the patch drives, and the unpaired registers its flip-flops
$(REV_DIR)/compare/changes.txt: $(REV_DIR)/synth.v $(BUILD_DIR)/synth.v eco/rev2/changes.txt
	$(call netlist_job,$(BUILD_DIR)/synth.v,$(REV_DIR)/synth.v,$(REV_REAL_DIR)/compare)
	cd $(REV_REAL_DIR)/compare && $(EQUIV_RUN) job.yaml > run.log 2>&1; test $$? -eq 1 || \
	  (echo "rev2: the comparison found no difference or did not finish"; tail run.log; exit 1)
	tclsh tools/eqcheck_changes.tcl $(REV_DIR)/compare/run.log eco/rev2/changes.txt $(REV_DIR)/compare/changes.txt

# Patch one database: taps in its netlist, the patch mapped onto spare masters, then the
# spares reconnected and the touched nets routed again
define rev_patch
$(REV_DIR)/$(1)/patch.v: $(2).v $(2).def $(REV_INPUTS) tools/patch_synth.tcl $(REV_DIR)/compare/changes.txt
	mkdir -p $(REV_DIR)/$(1)
	python3 eco/rev2/find_taps.py --netlist $(2).v --def $(2).def --liberty $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS) \
	  --taps eco/rev2/taps.txt --targets eco/rev2/targets.txt --hold scan_en=0 test_mode=0 \
	  --patch eco/rev2/slverr_patch.sv --out $(REV_DIR)/$(1)/taps.txt --wrapper $(REV_DIR)/$(1)/patch_top.sv
	SPARE_MASTERS="$(REV_SPARE_MASTERS)" PATCH_TOP=slverr_patch_top PATCH_NETLIST=$$@ \
	  PATCH_FILES="eco/rev2/slverr_patch.sv $(REV_DIR)/$(1)/patch_top.sv" \
	  $(PATCH_SYNTH_RUN) > $(REV_DIR)/$(1)/patch_synth.log 2>&1 || (tail -20 $(REV_DIR)/$(1)/patch_synth.log; exit 1)
	@grep -E "FLOW-040|PROOF-001" $(REV_DIR)/$(1)/patch_synth.log

$(REV_DIR)/$(1).odb: $(REV_DIR)/$(1)/patch.v $(2).odb eco/metal_eco.tcl $(ECO_SCRIPTS)
	ECO_START=$(2).odb ECO_OUT=$(REV_DIR)/$(1) PATCH_PREFIX=rev2_ PATCH_NETLIST=$(REV_DIR)/$(1)/patch.v \
	  PATCH_TAPS=$(REV_DIR)/$(1)/taps.txt PATCH_TARGETS=eco/rev2/targets.txt SPARE_LIST=$(BUILD_DIR)/spares.txt \
	  $(3) $(PNR_RUN) -log $(REV_DIR)/$(1).log eco/metal_eco.tcl > /dev/null || (tail -20 $(REV_DIR)/$(1).log; exit 1)
	@grep -E '^(eco|Error)' $(REV_DIR)/$(1).log
endef

$(eval $(call rev_patch,base,$(BUILD_DIR)/final,))
$(eval $(call rev_patch,eco,$(ECO_DIR)/eco2,CAPTURE_BUDGET_NS=$(ECO_CAPTURE_BUDGET_NS)))

$(REV_DIR)/%.gds: $(REV_DIR)/%.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd in_def=$(REV_DIR)/$*.def -rd out_gds=$@ -rd tech_file=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(REV_DIR)/$*_merge.log 2>&1 || (tail $(REV_DIR)/$*_merge.log; exit 1)

# Each revised netlist against the revised RTL, with the stages of the revised RTL's
# synthesis as hints, whose names are those of the release 1.1 netlist's registers
define rev_equiv
	rm -rf $(REV_REAL_DIR)/equiv/$(1)
	mkdir -p $(REV_REAL_DIR)/equiv/$(1)/in
	$(EQUIV_REF_RUN) -o $(REV_REAL_DIR)/equiv/$(1)/in/ref.v --findings $(REV_REAL_DIR)/equiv/$(1)/in/ref.findings \
	  $(REV_RTL_FILES) > $(REV_REAL_DIR)/equiv/$(1)/ref.log 2>&1 || (tail $(REV_REAL_DIR)/equiv/$(1)/ref.log; exit 1)
	cp -r $(REV_DIR)/synth_stages $(REV_REAL_DIR)/equiv/$(1)/in/stages
	tclsh scripts/remove_scan_out.tcl $(2) $(REV_REAL_DIR)/equiv/$(1)/in/final.v
	$(EQUIV_JOB) $(REV_REAL_DIR)/equiv/$(1)/job.yaml rtl in/ref.v in/final.v $(EQUIV_LIBS)
	$(call run_equiv,$(REV_REAL_DIR)/equiv/$(1),rev2-equiv)
endef

.PHONY: rev2-equiv rev2-equiv-base rev2-equiv-eco
rev2-equiv: rev2-equiv-base rev2-equiv-eco

rev2-equiv-base: $(REV_DIR)/base.odb
	$(call rev_equiv,base,$(REV_DIR)/base.v)

rev2-equiv-eco: $(REV_DIR)/eco.odb
	$(call rev_equiv,eco,$(REV_DIR)/eco.v)

# Own layout checks of both revised databases, the spares in use taken from each change's list
.PHONY: rev2-checks rev2-scan-sim rev2-xcheck
rev2-checks: $(REV_DIR)/base.odb $(REV_DIR)/eco.odb
	$(MAKE) --no-print-directory check-utilization CHECK_PLACED=$(REV_DIR)/base.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(REV_DIR)/base.odb
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=$(REV_DIR)/base.odb CHECK_SPEF=$(REV_DIR)/base.spef
	$(MAKE) --no-print-directory check-spares CHECK_PLACED=$(REV_DIR)/base.odb DECAP_LIST= \
	  DECAP_START=$(BUILD_DIR)/decaps.txt USED_SPARES=$(REV_DIR)/base.spares.txt
	$(MAKE) --no-print-directory check-utilization CHECK_PLACED=$(REV_DIR)/eco.odb
	ECO_PINS=1 $(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(REV_DIR)/eco.odb
	$(MAKE) --no-print-directory check-clocks CHECK_CLOCKS=$(REV_DIR)/eco.odb CHECK_SPEF=$(REV_DIR)/eco.spef
	$(MAKE) --no-print-directory check-spares CHECK_PLACED=$(REV_DIR)/eco.odb DECAP_LIST= \
	  DECAP_START=$(ECO_DIR)/decaps.txt USED_SPARES=$(REV_DIR)/eco.spares.txt

# Scan shift through every chain of both revised netlists
rev2-scan-sim: $(REV_DIR)/base.odb $(REV_DIR)/eco.odb
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=build/scan_rev2_base SCAN_SOURCE=$(REV_DIR)/base.v
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=build/scan_rev2_eco SCAN_SOURCE=$(REV_DIR)/eco.v

# Four-state simulation of both revised netlists: no control output unknown after reset
rev2-xcheck: $(REV_DIR)/base.odb $(REV_DIR)/eco.odb
	@for netlist in base eco; do \
	  $(SIM_FOUR_STATE) --top psr_engine_xcheck_tb $(REV_DIR)/$$netlist.v $(filter-out $(BUILD_DIR)/synth.v,$(XCHECK_FILES)) \
	    > $(REV_DIR)/xcheck_$$netlist.log 2>&1 || { tail -20 $(REV_DIR)/xcheck_$$netlist.log; exit 1; }; \
	  echo "rev2-xcheck: $$netlist"; grep '^XCHECK' $(REV_DIR)/xcheck_$$netlist.log; \
	  grep -q '^XCHECK PASS' $(REV_DIR)/xcheck_$$netlist.log || exit 1; \
	done

# Timing of both revised databases and of their starts, in both modes: worst path into each
# clock, and every path through a spare in use
.PHONY: rev2-timing
REV_TIMING_RUNS := $(BUILD_DIR)/final:: $(REV_DIR)/base::$(REV_DIR)/base.spares.txt \
  $(ECO_DIR)/eco2:$(ECO_CAPTURE_BUDGET_NS): $(REV_DIR)/eco:$(ECO_CAPTURE_BUDGET_NS):$(REV_DIR)/eco.spares.txt

rev2-timing: $(REV_DIR)/base.odb $(REV_DIR)/eco.odb
	@for run in $(REV_TIMING_RUNS); do IFS=: read layout budget used <<< "$$run"; \
	  for sdc in $(SDC_FILE) $(SHIFT_SDC_FILE); do \
	  name=$$(basename $$layout)_$$(basename $$sdc .sdc); \
	  echo "rev2-timing: $$layout with $$sdc"; \
	  env LAYOUT=$$layout.odb SPEF=$$layout.spef SDC_FILE=$$sdc USED_SPARES=$$used \
	    $${budget:+CAPTURE_BUDGET_NS=$$budget} \
	    $(PNR_RUN) -log $(REV_DIR)/timing_$$name.log eco/timing.tcl | grep -E '^(timing|Error)' || exit 1; \
	done; done

# Hand-off views of both revised databases, and their committed LEF and Liberty
.PHONY: views-rev2 views-rev2-base views-rev2-eco commit-views-rev2
views-rev2: views-rev2-base views-rev2-eco

views-rev2-base: $(REV_DIR)/base.gds flow/views.tcl flow/corner_rc.tcl
	$(call write_views,rev2_base,$(REV_DIR)/base.odb,$(REV_DIR)/base.spef,$(REV_DIR)/base.gds,$(REV_DIR)/base.v)

views-rev2-eco: $(REV_DIR)/eco.gds flow/views.tcl flow/corner_rc.tcl
	$(call write_views,rev2_eco,$(REV_DIR)/eco.odb,$(REV_DIR)/eco.spef,$(REV_DIR)/eco.gds,$(REV_DIR)/eco.v)

commit-views-rev2: views-rev2
	for set in rev2_base rev2_eco; do mkdir -p views/$$set; \
	  cp $(VIEWS_DIR)/$$set/$(DESIGN).lef $(VIEWS_DIR)/$$set/$(DESIGN)_*.lib views/$$set/; done

# The revised bench on the RTL of release 1.1 must fail its slverr run with a mismatch of
# the response or of ID, and pass on the revised RTL
REV_BENCH_FILES = $(REV_SRC)/tb/psr_model_pkg.sv $(REV_SRC)/tb/psr_tb_pkg.sv $(REV_SRC)/tb/psr_axi_if.sv \
  $(REV_SRC)/tb/psr_engine_tb.sv
.PHONY: rev2-bench-old
rev2-bench-old: $(REV_SRC)/patched
	mkdir -p $(REV_DIR)/bench
	printf '%s\n' $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(RTL_FILES) $(REV_BENCH_FILES) > $(REV_DIR)/bench/old.f
	printf '%s\n' $(SRAM_MODELS) tb/cells/sg13g2_slgcp_1.sv $(REV_RTL_FILES) $(REV_BENCH_FILES) > $(REV_DIR)/bench/new.f
	@echo "rev2-bench-old: slverr on the RTL of release 1.1"
	@if timeout 600 $(REV_BENCH_SIM) -f $(REV_DIR)/bench/old.f +test=slverr > $(REV_DIR)/bench/old.log 2>&1; then \
	  grep '^BENCH' $(REV_DIR)/bench/old.log; echo "rev2-bench-old: the bench passed the RTL of release 1.1"; exit 1; fi
	@grep -m 3 '^MISMATCH' $(REV_DIR)/bench/old.log
	@grep -q '^MISMATCH slverr.*\(answered\|5053520\)' $(REV_DIR)/bench/old.log && echo "rev2-bench-old: failed as expected"
	@echo "rev2-bench-old: slverr on the revised RTL"
	timeout 600 $(REV_BENCH_SIM) -f $(REV_DIR)/bench/new.f +test=slverr > $(REV_DIR)/bench/new.log 2>&1; \
	  status=$$?; grep '^BENCH' $(REV_DIR)/bench/new.log; test $$status -eq 0
	@grep -q '^BENCH PASS' $(REV_DIR)/bench/new.log

# The release 1.1 layout with the change's list of spares in use: the spare check must find
# them still tied
.PHONY: rev2-spares-bad
rev2-spares-bad: $(REV_DIR)/base.odb
	@echo "rev2-spares-bad: release 1.1's layout checked as if the change had used its spares"
	@if $(MAKE) --no-print-directory check-spares CHECK_PLACED=$(BUILD_DIR)/final.odb DECAP_LIST= \
	  USED_SPARES=$(REV_DIR)/base.spares.txt > $(REV_DIR)/spares_bad.log 2>&1; then \
	  grep '^check:' $(REV_DIR)/spares_bad.log; echo "rev2-spares-bad: the check passed its bad input"; exit 1; fi
	@grep 'FAIL' $(REV_DIR)/spares_bad.log | head -4
	@grep -q 'FAIL.*in use and its D is not driven' $(REV_DIR)/spares_bad.log && \
	  grep -q 'FAIL.*of a spare in use is still tied' $(REV_DIR)/spares_bad.log && echo "rev2-spares-bad: failed as expected"

# Sign-off of both revised databases: the function group for landing checks, the layout
# groups with frozen while working, and both whole runs side by side
REV_SIGNOFF_CONFIG := signoff/psr_engine_rev2.toml
REV_ECO_SIGNOFF_CONFIG := signoff/psr_engine_eco_rev2.toml
REV_SIGNOFF_CORES ?= 7
.PHONY: rev2-function rev2-layout-signoff rev2-signoff
rev2-function: $(REV_SRC)/patched
	$(SIGNOFF) run $(REV_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/rev2_function

rev2-layout-signoff: $(REV_DIR)/eco.gds $(REV_DIR)/synth.v
	$(SIGNOFF) run $(REV_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(ECO_LAYOUT_CHECKS) --out build/signoff/rev2_eco_layout

rev2-signoff: $(REV_DIR)/base.gds $(REV_DIR)/eco.gds $(REV_DIR)/synth.v
	$(SIGNOFF) run $(REV_SIGNOFF_CONFIG) -j $(REV_SIGNOFF_CORES) --out build/signoff/rev2_full > build/rev2_full.log 2>&1 & \
	base=$$!; \
	$(SIGNOFF) run $(REV_ECO_SIGNOFF_CONFIG) -j $(REV_SIGNOFF_CORES) --out build/signoff/rev2_eco_full > build/rev2_eco_full.log 2>&1; \
	eco=$$?; wait $$base; base=$$?; \
	tail -n 1 build/rev2_full.log build/rev2_eco_full.log; test $$base -eq 0 && test $$eco -eq 0

# The release 1.1 layouts that make rebuilds, against their digests in the release record
RELEASE_11_DIGESTS := runs/release_1.1.sha256
.PHONY: release-1.1-check release-1.1-digests
release-1.1-check: $(BUILD_DIR)/final.gds $(ECO_DIR)/eco2.odb
	grep -v '^#' $(RELEASE_11_DIGESTS) | sha256sum --check --strict -

release-1.1-digests: $(BUILD_DIR)/final.gds $(ECO_DIR)/eco2.odb
	echo "# Release 1.1 layouts, written by make release-1.1-digests from the build of 804639b" > $(RELEASE_11_DIGESTS)
	sha256sum $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(ECO_DIR)/eco2.def $(ECO_DIR)/eco2.v >> $(RELEASE_11_DIGESTS)


# Pictures of both revised layouts for the README, drawn as those of release 1.1
.PHONY: rev2-pictures
rev2-pictures: $(REV_DIR)/base.odb $(REV_DIR)/eco.odb flow/picture.tcl
	STAGE=rev2/base PICTURE=runs/psr_engine_layout.png PICTURE_UM_PER_PIXEL=5 \
	  $(VIEWER_RUN) -log $(REV_DIR)/picture_base.log flow/picture.tcl > /dev/null
	STAGE=rev2/eco PICTURE=runs/psr_engine_eco_layout.png PICTURE_UM_PER_PIXEL=5 \
	  $(VIEWER_RUN) -log $(REV_DIR)/picture_eco.log flow/picture.tcl > /dev/null

# The change's own checks on bad inputs: the comparison against a plan that leaves out a
# changed point, and the tap finder on a tap that an AOI matches on every random pattern
# but not in its truth table
.PHONY: rev2-bad
rev2-bad: $(REV_DIR)/compare/changes.txt
	@echo "rev2-bad: the change's comparison against a plan without s_axi_rdata[1]"
	@if tclsh tools/eqcheck_changes.tcl $(REV_DIR)/compare/run.log tests/cases/rev2_changes_short.txt \
	  $(REV_DIR)/compare/changes_bad.txt > $(REV_DIR)/changes_bad.log 2>&1; then \
	  cat $(REV_DIR)/changes_bad.log; echo "rev2-bad: the comparison passed its bad plan"; exit 1; fi
	@grep FAIL $(REV_DIR)/changes_bad.log
	@grep -q 'FAIL differs u_axi.s_axi_rdata\[1\].*is not in the plan' $(REV_DIR)/changes_bad.log
	@echo "rev2-bad: a tap that only random patterns match"
	@if python3 eco/rev2/find_taps.py --netlist $(BUILD_DIR)/final.v --def $(BUILD_DIR)/final.def \
	  --liberty $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS) --taps tests/cases/rev2_taps_near.txt --targets eco/rev2/targets.txt \
	  --hold scan_en=0 test_mode=0 --patch eco/rev2/slverr_patch.sv --out $(REV_DIR)/taps_bad.txt \
	  --wrapper $(REV_DIR)/taps_bad.sv > $(REV_DIR)/taps_bad.log 2>&1; then \
	  cat $(REV_DIR)/taps_bad.log; echo "rev2-bad: the tap finder passed its bad tap"; exit 1; fi
	@grep FAIL $(REV_DIR)/taps_bad.log
	@grep -q 'FAIL rare_read: none of .* refuted' $(REV_DIR)/taps_bad.log && echo "rev2-bad: both failed as expected"
