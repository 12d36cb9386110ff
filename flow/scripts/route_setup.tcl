# Global routing capacity

# Keep the platform's 25% reserve on M2 to M5, but none on M6 and M7.
# Over the staging row M6 is the only east-west layer, and the crossing fills single gcells over lanes 2 and 3.
# The M5 to M8 via stacks under every M8 strap take another 8% of M6, so the stock reserve overflowed there,
# and a 5% reserve left 140 tracks over north of the row once the clock taps and the chains relinked by
# clock leaf came in.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The clock tree's trunk, H-tree and taps on M6 and M7; leaf nets, which reach registers, route as signals
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Double spacing for the trunk and the three upper H-tree levels
# The kit's width tables allow no double width on M2 to M7 (only 5 times the minimum and up), and a rule of
# double width left 225 rect-only markers on these nets after ten passes of detailed routing, so the rule
# widens the spacing only.
create_ndr -name MCR_CLOCK_2S -spacing {*2}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^mcr_(core|axil)_(trunk_|h0_|h1_|h2_)} [$net getName]]} {
    assign_ndr -ndr MCR_CLOCK_2S -net [$net getName]
  }
}

# The global-route estimate, scaled to the extraction (wire_rc.tcl)
source $::env(MCR_FLOW_DIR)/scripts/wire_rc.tcl
mcr_global_route_rc

# Repair after global routing aims 55 ps past zero. Run r14's worst path lost 52.5 ps from the scaled global-route
# estimate to the extraction (+36.5 to -16.1 ps), mostly as coupling on its long fan-out nets, which the estimate's
# one capacitance per layer leaves out. The placement and tree stages keep a margin of zero.
set ::env(SETUP_SLACK_MARGIN) 55
