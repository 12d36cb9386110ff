# After global placement

source $::env(MCR_FLOW_DIR)/scripts/place_loop_registers.tcl
source $::env(MCR_FLOW_DIR)/scripts/stitch_scan.tcl
