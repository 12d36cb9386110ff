# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
# Wire estimates scaled to the extraction (wire_rc.tcl)
source $::env(MCR_FLOW_DIR)/scripts/wire_rc.tcl
mcr_placement_rc
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

# Free the HB delay cells for hold repair
# The platform bars every *xp* cell, and with BUFx2 alone the ingress inputs took 1,620 hold buffers in runs r9
# and r10.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair slew, capacitance and fanout first: each clock gate's enable now reaches one copy of the gate in
# every leaf of its bank, across the die.
repair_design_helper

# Repair setup, then hold with a cap on the buffers it adds
# With the stock tree's 300 ps of skew, hold repair stalled while it kept adding buffers (11,000 for -34 ns of
# hold TNS). The cap stays, at 10% of the instances, so that a tree that misses its skew cannot flood the rows.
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
