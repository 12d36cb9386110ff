# Timing repair after the clock tree

source [file join $::env(MCR_FLOW_DIR) scripts macro_clocks.tcl]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

# Repair setup, then hold with a cap on the buffers it adds
# The stock tree leaves about 300 ps of skew, and hold repair then stalls while it keeps adding buffers (11,000
# for -34 ns of hold TNS). Stop it at 10% of the instances and carry the rest as hold misses to sign-off.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "post_cts: hold repair stopped, $message"
}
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
