# Gate-level simulation and workload activity

# One bench run on a netlist, from X or from a two-state start
GATESIM_RUN := tools/gatesim_run.sh
GATESIM_STARTS ?= x random:1 random:2 random:3 ones

# Activity of the workload on the routed netlist. A VCD of the whole workload outgrows the
# disk (8 GB in its first 0.2 ms of 4.3 ms), so the simulator counts toggles into SAIF instead.
POWER_SIM_RUN = $(SIM) sim -DFUNCTIONAL -nospecify --seed 1 --threads 1 \
  --activity $(1) --activity-scope psr_engine_tb.dut

# Power and grid analysis, on two threads
POWER_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads 2
