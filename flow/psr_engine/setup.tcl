# Settings of the four-slice block

source $::env(BLOCK_DIR)/clocks.tcl
