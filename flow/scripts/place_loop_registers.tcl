# Frame registers by the pick loop

set block [ord::get_db_block]

# Find the mask registers and the frame's source and loopback flag registers
set mask_x 0
set mask_y 0
set mask_count 0
set frame_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pick\.mask\[[0-9]+\]} $name]} {
    lassign [$inst getLocation] x y
    set mask_x [expr {$mask_x + $x}]
    set mask_y [expr {$mask_y + $y}]
    incr mask_count
  } elseif {[regexp {^u_pick\.desc_(src\[[0-9]+\]|lb)\$} $name]} {
    lappend frame_registers $inst
  }
}
if {$mask_count == 0 || [llength $frame_registers] != 8} {
  utl::error FLW 930 "place_loop_registers: found $mask_count mask registers and [llength $frame_registers] frame registers, expected 8"
}

# Put them at the mask registers' centre, a site apart, for detailed placement to legalize
# The loopback ECO tests these registers against the mask in the decision cycle. Global placement puts them by
# the copy queue, where their wire to the loop took 160 ps of the ECO's path on r16, while their own paths into
# the copy queue have most of a cycle to spare.
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set center_x [expr {$mask_x / $mask_count}]
set center_y [expr {$mask_y / $mask_count}]
set index 0
foreach inst $frame_registers {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {$center_x + ($index - 4) * 4 * $site_width}] $center_y
  puts [format "place_loop_registers: %s moved %.1f um to (%.2f, %.2f) um" [$inst getName] \
    [expr {(abs($old_x - $center_x) + abs($old_y - $center_y)) / double($dbu)}] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {$center_y / double($dbu)}]]
  incr index
}
