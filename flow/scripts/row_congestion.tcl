# M6 use over the staging row

# Find the row from the macros that stand on the south core edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_x_min 1e12
set row_x_max 0
set row_y_max 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] > 5000} {
    continue
  }
  set row_x_min [expr {min($row_x_min, [$box xMin])}]
  set row_x_max [expr {max($row_x_max, [$box xMax])}]
  set row_y_max [expr {max($row_y_max, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set pitch [$layer getPitch]

# Collect the M6 guides that run over the row
set spans {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMin] >= $row_y_max || [$box xMax] <= $row_x_min || [$box xMin] >= $row_x_max} {
      continue
    }
    # Skip the single gcells where a net only passes M6 in a via stack
    if {[$box dx] <= [$box dy]} {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

# Count crossings of each whole gcell row at columns 5 um apart
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "row_congestion: the design has no global routing grid"
}
set band_edges {}
foreach y [$grid getGridY] {
  if {$y >= [$core yMin] && $y <= $row_y_max} {
    lappend band_edges $y
  }
}
set bands [expr {[llength $band_edges] - 1}]
set columns [expr {($row_x_max - $row_x_min) / 5000}]
array set use {}
foreach span $spans {
  lassign $span x_low x_high y_low y_high
  for {set band 0} {$band < $bands} {incr band} {
    if {$y_low >= [lindex $band_edges $band+1] || $y_high <= [lindex $band_edges $band]} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$row_x_min + 2500 + 5000 * $column}]
      if {$x_low <= $x && $x_high >= $x} {
        incr use($band,$column)
      }
    }
  }
}
set worst 0.0
set total_use 0
set total_tracks 0.0
for {set band 0} {$band < $bands} {incr band} {
  set tracks [expr {double([lindex $band_edges $band+1] - [lindex $band_edges $band]) / $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set count [expr {[info exists use($band,$column)] ? $use($band,$column) : 0}]
    set worst [expr {max($worst, $count / $tracks)}]
    incr total_use $count
    set total_tracks [expr {$total_tracks + $tracks}]
  }
}
puts [format "row_congestion: staging row %.1f to %.1f um by %.1f um, %d east-west M6 guides over it" \
  [expr {double($row_x_min) / $units}] [expr {double($row_x_max) / $units}] [expr {double($row_y_max) / $units}] [llength $spans]]
puts [format "row_congestion: M6 use over the row, mean %.0f%%, worst gcell %.0f%%" \
  [expr {100.0 * $total_use / max($total_tracks, 1)}] [expr {100.0 * $worst}]]
