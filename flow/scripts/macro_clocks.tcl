# SRAM clock pins on the register tree

# Collect the leaf nets of each ungated clock tree
# A leaf net is driven by a tree buffer and reaches register clock pins. Walking through buffers only keeps
# the search out of the gated branches.
set block [ord::get_db_block]
set leaf_drivers [dict create]
foreach root_name [lsort -unique [lmap pin $::mcr_macro_clock_pins {lindex $pin 2}]] {
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
            dict lappend leaf_drivers $root_name.all [list $inst [$out getNet]]
          }
        }
      } elseif {[string match S*DF* $master_name] || [string match DFF* $master_name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      dict lappend leaf_drivers $root_name [$net getName]
    }
  }
  puts "post_cts: $root_name has [llength [dict get $leaf_drivers $root_name]] leaf nets"
}

# Hang each SRAM clock pin on the nearest leaf net of its own clock
foreach pin $::mcr_macro_clock_pins {
  lassign $pin inst_name mterm_name root_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net ""
  set best_distance 1e12
  foreach driver [dict get $leaf_drivers $root_name.all] {
    lassign $driver buffer net
    if {[lsearch -exact [dict get $leaf_drivers $root_name] [$net getName]] < 0} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts [format "post_cts: %s/%s on %s, %.1f um from its driver" $inst_name $mterm_name [$best_net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
