# SLVT share, starting utilization and outline

# Limits from the specification, section Floorplan, and the project's requirements
set max_slvt_pct 28.0
set target_utilization_pct 54.0
set utilization_tolerance_pct 1.0
set target_aspect 2.0
set aspect_tolerance 0.02
set failures 0

proc verdict {passed} {
  global failures
  if {$passed} {
    return PASS
  }
  incr failures
  return FAIL
}

# Return true for a master that has no signal pins (taps, fillers, decaps)
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Count the standard cells of the final database by threshold flavour
# Macros and cells without signal pins are left out. The flavour is the master name's suffix (_L, _SL, _R).
read_db $::env(MCR_ODB)
set block [ord::get_db_block]
set flavours [dict create]
set physical 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[physical_only $master]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  incr total
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_pct [expr {$total > 0 ? 100.0 * $slvt / $total : 100.0}]
puts "cell_mix: database $::env(MCR_ODB)"
puts "cell_mix: $total standard cells with signal pins ($physical taps, fillers and decaps left out): [lsort -stride 2 $flavours]"
puts [format "cell_mix: SLVT %d of %d cells, %.2f%% (limit %.0f%%)  %s" $slvt $total $slvt_pct $max_slvt_pct [verdict [expr {$total > 0 && $slvt_pct <= $max_slvt_pct}]]]

# Measure utilization and outline on the floorplan database
# Utilization counts the cells as placed after the scan swap plus the macros, taps left out, over the core area.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(MCR_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDefUnits]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$floorplan getCoreArea]
set die [$floorplan getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization_pct [expr {100.0 * $area / $core_area}]
puts "cell_mix: floorplan $::env(MCR_FLOORPLAN_ODB)"
puts [format "cell_mix: utilization %.2f%% (%.0f um2 of cells and macros in a %.0f um2 core), target %.0f%% within %.1f points  %s" \
  $utilization_pct $area $core_area $target_utilization_pct $utilization_tolerance_pct \
  [verdict [expr {abs($utilization_pct - $target_utilization_pct) <= $utilization_tolerance_pct}]]]

# Check the outline runs east-west at 2:1
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "cell_mix: outline %.3f x %.3f um, aspect %.3f (core %.3f), target %.1f within %.0f%%  %s" \
  $die_width $die_height $aspect $core_aspect $target_aspect [expr {100 * $aspect_tolerance}] \
  [verdict [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}]]]

if {$failures > 0} {
  puts "cell_mix: FAIL"
  exit 1
}
puts "cell_mix: PASS"
