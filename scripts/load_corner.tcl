# Design load for one corner and mode

set corner $::env(MCR_CORNER)
set mode $::env(MCR_MODE)

# Read the corner's cells and macros
foreach lib $::env(MCR_LIBS) {
  read_liberty $lib
}
read_db $::env(MCR_ODB)
puts "load: database $::env(MCR_ODB)"

# Read the mode's constraints as after the tree, so that clocks are propagated
set ::clock_tree_built 1
read_sdc [file join $::env(MCR_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]

# Read the layout's parasitics, or estimate them from placement
if {[info exists ::env(MCR_SPEF)] && $::env(MCR_SPEF) ne ""} {
  read_spef $::env(MCR_SPEF)
  set parasitics "extracted, from $::env(MCR_SPEF)"
} else {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "load: corner $corner, mode $mode, parasitics $parasitics"
