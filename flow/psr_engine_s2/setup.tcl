# Settings of the two-slice block

source $::env(BLOCK_DIR)/clocks.tcl
