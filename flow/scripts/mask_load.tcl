# Load legs of the pick loop's mask registers

# Synthesis merges the lookahead's head select into each mask register's D logic, so la_bitmap has no net of its
# own. The load leg of mask[bit] is the net nearest D whose fan-in holds only lookahead entries' bitmap[bit]
# registers and la_rd_ptr: D equals it while la_pop is high and ignores it otherwise.

proc mask_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Return 2 when a net's fan-in holds only entries' bitmap[bit] registers (at least one) and la_rd_ptr, 1 when it
# holds only la_rd_ptr, and 0 otherwise
proc lookahead_only {net bit} {
  set key "[$net getName] $bit"
  if {[info exists ::lookahead_memo($key)]} {
    return $::lookahead_memo($key)
  }
  set ::lookahead_memo($key) 0
  set result 0
  set driver [mask_net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential]} {
      if {[regexp "^u_expand\\.g_lookahead\\\[\[0-9\]+\\\]\\.bitmap\\\[$bit\\\]\\\$" $name]} {
        set result 2
      } elseif {[string match {u_expand.la_rd_ptr\[*} $name]} {
        set result 1
      }
    } else {
      set result 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
          set result 0
          break
        }
        set part [lookahead_only $input $bit]
        if {$part == 0} {
          set result 0
          break
        }
        set result [expr {max($result, $part)}]
      }
    }
  }
  set ::lookahead_memo($key) $result
  return $result
}

# Return 1 for a cell that inverts every input, 0 for one that inverts none, and fail on any other
proc cell_inverts {master} {
  if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} { return 1 }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA)} $master]} { return 0 }
  utl::error FLW 960 "mask_load: cannot tell the polarity of $master"
}

# Return the input pin that takes mask[bit]'s load leg and the leg's polarity at D (0 when D follows it), or an
# empty list. Fails when the D logic has a second leg from the bitmap registers within six cells of D.
proc mask_load_leg {flop bit} {
  set queue [list [list [$flop findITerm D] 0 0]]
  set found {}
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry iterm parity depth
    set net [$iterm getNet]
    if {[dict exists $visited [$net getName]] || $depth > 6} { continue }
    dict set visited [$net getName] 1
    set kind [lookahead_only $net $bit]
    if {$kind == 2} {
      if {[llength $found] > 0} {
        utl::error FLW 961 "mask_load: mask\[$bit\] has two load legs, [$net getName] and [[[lindex $found 0] getNet] getName]"
      }
      set found [list $iterm $parity]
      continue
    }
    if {$kind == 1} { continue }
    set driver [mask_net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} { continue }
    set inst [$driver getInst]
    set inverts [cell_inverts [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list $input [expr {$parity ^ $inverts}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
