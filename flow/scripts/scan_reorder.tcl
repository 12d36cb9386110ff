# Scan chain order by clock leaf
#
# The chains were stitched by location before the clock tree existed, so neighbours in a chain often hang on
# different leaves, and every such link is a hold check across the leaves' skew with no logic in between.
# After the tree, each chain keeps its flops, its first net and its last flop, and takes its flops leaf by
# leaf: the leaves in the order in which the chain first met them, and the flops of a leaf in their old
# order. Only the links between leaves then see skew. The shift order of a chain changes; its length and
# its ports do not.
# The flow sources this file inside a procedure, so the names that the procedures below share are global.

global block
set block [ord::get_db_block]

# The scan flop that a net feeds through its SI pin, directly or through buffers; one at most
proc mcr_next_si {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The net that a port's data uses, past its port buffer
proc mcr_port_side_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

proc mcr_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set length_before 0
set length_after 0
set links_before 0
set links_after 0
set moved 0
for {set index 0} {$index < 16} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    error "scan_reorder: no port scan_in\[$index\]"
  }
  set head [mcr_port_side_net $in_port]
  # Trace the chain
  set members {}
  set net $head
  while {1} {
    set flop [mcr_next_si $net]
    if {$flop eq ""} {
      break
    }
    if {[llength $members] > 20000} {
      error "scan_reorder: chain $index does not end"
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[llength $members] < 2} {
    error "scan_reorder: chain $index has [llength $members] flops"
  }
  # Leaves in the order met, the last flop kept last
  set last [lindex $members end]
  set leaf_order {}
  set leaf_members [dict create]
  foreach flop [lrange $members 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_members $leaf]} {
      lappend leaf_order $leaf
    }
    dict lappend leaf_members $leaf $flop
  }
  set order {}
  foreach leaf $leaf_order {
    lappend order {*}[dict get $leaf_members $leaf]
  }
  lappend order $last
  # Count the links between leaves and their length, before and after
  for {set k 1} {$k < [llength $members]} {incr k} {
    set length_before [expr {$length_before + [mcr_distance [lindex $members $k] [lindex $members [expr {$k - 1}]]]}]
    set length_after [expr {$length_after + [mcr_distance [lindex $order $k] [lindex $order [expr {$k - 1}]]]}]
    if {[[[lindex $members $k] findITerm CLK] getNet] ne [[[lindex $members [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr links_before
    }
    if {[[[lindex $order $k] findITerm CLK] getNet] ne [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr links_after
    }
  }
  # Relink the SI pins; scan_out still hangs on the last flop's QN
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan_reorder: %d links between clock leaves before, %d after; %d scan inputs moved; links %.0f um long before, %.0f um after" \
  $links_before $links_after $moved [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# A buffer left without loads by the relinking goes, and then any buffer that fed only it
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] == 1 \
        && [llength [[$out getNet] getBTerms]] == 0} {
        puts "scan_reorder: [$inst getName] has no load left and is removed"
        set dead [$out getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
        incr removed
        break
      }
    }
  }
}
