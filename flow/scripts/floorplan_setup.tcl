# Floorplan setup

source $::env(MCR_FLOW_DIR)/scripts/scan_cells.tcl
source $::env(MCR_FLOW_DIR)/scripts/qualifier_nets.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Protect the pick loop's qualifier nets
# Buffer removal would merge consume_credit into push_copy, and the ECO gates each of the three nets.
foreach gate {consume push drop} {
  set net [qualifier_net $block $gate]
  if {$net eq "NULL"} {
    utl::error FLW 900 "floorplan_setup: the $gate qualifier gate did not survive synthesis"
  }
  $net setDoNotTouch 1
}

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 core at the starting utilization
set utilization $::env(MCR_CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# Rows come in groups of eight (2.16 um), the common pitch of the rows and of the macros' M4 pins,
# so that macros can sit flush with the south and north core edges.
set row_group [expr {8 * $row_height}]
# Keep the core at exactly 2:1 and take the height, in whole row groups, whose area comes nearest the utilization.
set core_height 0.0
set best_error 1.0
set groups [expr {int(sqrt($core_area / 2.0) / $row_group)}]
foreach count [list [expr {$groups - 1}] $groups [expr {$groups + 1}] [expr {$groups + 2}]] {
  set height [expr {$row_group * $count}]
  set width [expr {$site_width * round(2.0 * $height / $site_width)}]
  set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}

# Leave a margin between die and core for the pins, twice as wide on the east and west sides as on the
# north and south, so that the die is 2:1 like the core (run r10's margins of 1.35 and 2.16 um gave a die
# of 1.960 to 1). The east-west margin is a whole number of sites.
set margin_y $row_group
set margin_x [expr {$site_width * round(2.0 * $margin_y / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan_setup: %d flops to swap, cells %.1f um2 after the swap, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "floorplan_setup: core %.3f x %.3f um at %.1f%% utilization" $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "floorplan_setup: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
