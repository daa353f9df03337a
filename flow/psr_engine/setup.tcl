# Settings of the four-slice block

source $::env(BLOCK_DIR)/clocks.tcl

# Extract only a layout without opens or shorts
set extract_with_faults 0
