# Settings of the two-slice block

source $::env(BLOCK_DIR)/clocks.tcl

# Extract the first full pass despite the shorts that detailed routing leaves in the
# crowded band, so that timing, hold repair and sign-off can measure the rest of the layout
set extract_with_faults 1
