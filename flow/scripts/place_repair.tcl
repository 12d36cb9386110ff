# Timing repair after detailed placement

# Read the constraints again, with their scan enable exceptions
read_sdc $::env(MCR_SDC)
# Wire estimates scaled to the extraction (wire_rc.tcl)
source $::env(MCR_FLOW_DIR)/scripts/wire_rc.tcl
mcr_placement_rc
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report both corners
foreach corner {slow fast} {
  puts [format "place_repair: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Connect the supply pins of the cells that repair added
global_connect
