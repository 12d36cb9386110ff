# Macro placement by query

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Sort the macros by their role, from the instance names
set staging {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[regexp {u_staging.*g_lane\\?\[(\d+)\\?\]\.u_bank([01])\.u_macro$} $name -> lane bank]} {
    dict set staging $lane $bank $inst
  } elseif {[string match *u_group_table.u_macro $name]} {
    set group_table $inst
  } elseif {[string match *u_records.u_macro $name]} {
    set records $inst
  } elseif {[string match *u_counters.u_macro $name]} {
    set counters $inst
  } elseif {[string match *u_vf_config.u_macro $name]} {
    set vf_config $inst
  } else {
    utl::error FLW 910 "place_macros: no place for macro $name"
  }
  dict set size $name [list $width $height]
}
if {[dict size $staging] != 4} {
  utl::error FLW 911 "place_macros: found [dict size $staging] staging lanes, expected 4"
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Staging row, flush with the south edge and centred east-west
# Each lane pair is bank 0 mirrored, the channel, then bank 1, so both pin edges face the channel.
set lane_macro [dict get $staging 0 0]
lassign [dict get $size [$lane_macro getName]] staging_width staging_height
set channel $::env(MCR_LANE_CHANNEL)
set pair_width [expr {2 * $staging_width + $channel}]
lassign [dict get $size [$group_table getName]] group_width group_height
set row_width [expr {4 * $pair_width + $channel + $group_width}]
set row_x [expr {$core_lx + 0.054 * round(($core_ux - $core_lx - $row_width) / 2.0 / 0.054)}]
set row_macros {}
for {set lane 0} {$lane < 4} {incr lane} {
  set pair_x [expr {$row_x + $lane * $pair_width}]
  place [dict get $staging $lane 0] $pair_x $core_ly MY
  place [dict get $staging $lane 1] [expr {$pair_x + $staging_width + $channel}] $core_ly R0
  lappend row_macros [dict get $staging $lane 0] [dict get $staging $lane 1]
}

# Group table at the east end of the row, its pins facing west across a channel
set group_x [expr {$row_x + 4 * $pair_width + $channel}]
place $group_table $group_x $core_ly R0
lappend row_macros $group_table

# North band, flush with the north edge: slot records west, drop counters middle, VF configuration east
# Round each height down to the 48 nm pin pitch, so that the snap keeps the macro inside the core.
proc below_top {top height} {
  return [expr {0.048 * floor(($top - $height) / 0.048 + 1e-6)}]
}
lassign [dict get $size [$records getName]] width height
place $records $row_x [below_top $core_uy $height] R0
lassign [dict get $size [$counters getName]] width height
place $counters [expr {0.054 * round(($core_lx + $core_ux - $width) / 2.0 / 0.054)}] [below_top $core_uy $height] R0
lassign [dict get $size [$vf_config getName]] width height
place $vf_config [expr {$group_x + $group_width - $width}] [below_top $core_uy $height] MY

# Block the slivers that snapping leaves between abutted macros, where a row could not hold a tap
foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
  set left_box [$left getBBox]
  set gap [expr {[[$right getBBox] xMin] - [$left_box xMax]}]
  if {$gap > 0 && $gap < $channel * $dbu / 2} {
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [[$right getBBox] xMin] [$left_box yMax]
    puts "place_macros: blocked a [expr {double($gap) / $dbu}] um sliver east of [$left getName]"
  }
}

# Report the result
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "place_macros: %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
