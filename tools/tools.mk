# Tools of the flow

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_UNITS_RUN = $(SYNTH) tools/synth_units.tcl

# Placement, clock tree and routing
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(NUM_THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Open tools for pictures and the GDS merge
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads $(NUM_THREADS)
KLAYOUT := klayout

# Four-state check of the control outputs after reset
SIM_FOUR_STATE = $(SIM) sim -DFUNCTIONAL -nospecify --seed 1
