# Macros and power grid against the base

# Return each macro's master, place, orientation and status, and each supply net's special wire shapes
proc frozen_parts {db_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  set block [[$db getChip] getBlock]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  set grid [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set grid [$net getName] [lsort $shapes]
  }
  odb::dbDatabase_destroy $db
  return [list $macros $grid]
}

lassign [frozen_parts $::env(MCR_BASE_ODB)] base_macros base_grid
lassign [frozen_parts $::env(MCR_ODB)] macros grid
set changed 0

# Compare every macro's master, place, orientation and status
dict for {name place} $base_macros {
  if {![dict exists $macros $name]} {
    puts "frozen_parts: macro $name is missing"
    incr changed
  } elseif {[dict get $macros $name] ne $place} {
    puts "frozen_parts: macro $name was $place, is [dict get $macros $name]"
    incr changed
  }
}
foreach name [dict keys $macros] {
  if {![dict exists $base_macros $name]} {
    puts "frozen_parts: macro $name is new"
    incr changed
  }
}

# Compare each supply net's straps, rails and vias, shape by shape
set shapes 0
dict for {name base_shapes} $base_grid {
  incr shapes [llength $base_shapes]
  if {![dict exists $grid $name]} {
    puts "frozen_parts: supply net $name is missing"
    incr changed
    continue
  }
  set now [dict get $grid $name]
  if {$now ne $base_shapes} {
    set lost [llength [lmap shape $base_shapes {expr {[lsearch -exact -sorted $now $shape] < 0 ? $shape : [continue]}}]]
    set new [llength [lmap shape $now {expr {[lsearch -exact -sorted $base_shapes $shape] < 0 ? $shape : [continue]}}]]
    puts "frozen_parts: supply net $name has $lost shapes fewer and $new new"
    incr changed
  }
}
if {[dict size $base_macros] == 0 || $shapes == 0 || $changed > 0} {
  puts "frozen_parts: FAIL, [dict size $base_macros] macros and $shapes grid shapes in the base, $changed changed"
  exit 1
}
puts "frozen_parts: PASS, [dict size $base_macros] macros and $shapes grid shapes on [dict size $base_grid] supply nets unchanged"
