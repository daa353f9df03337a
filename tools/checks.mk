# Scan shift simulation and equivalence

# Four-state simulation of the routed netlist, on at most four threads
SCAN_SIM_THREADS ?= 4
SCAN_SIM_RUN = $(SIM) sim -DFUNCTIONAL -nospecify --threads $(SCAN_SIM_THREADS) --seed 1

# Reference of the RTL without scan_out, which the RTL ties low and the layout stitches
EQUIV_LIBS = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
EQUIV_REF_RUN = $(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out --threads 4

# Job files and the checker
EQUIV_JOB = tclsh tools/eqcheck_job.tcl
EQUIV_RUN = $(EQUIV) --config
EQUIV_DIFFERENCE := NOT-EQUIVALENT

# Probe test of the RTL, on at most four threads
PROBE_THREADS ?= 4
PROBE_SIM = $(SIM) sim -DFUNCTIONAL -DPSR_PROBES $(foreach define,$(RTL_DEFINES),-D$(define)) --timescale 1ns/1ps --top psr_engine_tb \
  --threads $(PROBE_THREADS) --seed 1
