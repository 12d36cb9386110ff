# Timing repair after the clock tree

source [file join $::env(MCR_FLOW_DIR) scripts macro_clocks.tcl]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report both corners
foreach corner {slow fast} {
  puts [format "post_cts: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Connect the supply pins of the cells that repair added
global_connect
