# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 16
set axil_chains $::env(MCR_SCAN_AXIL_CHAINS)

# Sort the scan flops by the clock that reaches them
set domain_flops [dict create core_clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
    utl::error FLW 920 "stitch_scan: [$inst getName] samples on the falling edge, which the chains do not support"
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 921 "stitch_scan: [$inst getName] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set location [$inst getLocation]
  dict lappend domain_flops $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

# Order each domain along vertical serpentine columns, then cut the order into its chains
# Chains 0 to 14 take core_clk and chain 15 takes axil_clk, as the constraints assume.
set core [$block getCoreArea]
set column_width [expr {([$core xMax] - [$core xMin]) / 32}]
set chains {}
foreach {clock first count} [list core_clk 0 [expr {$chain_count - $axil_chains}] axil_clk [expr {$chain_count - $axil_chains}] $axil_chains] {
  set keyed {}
  foreach flop [dict get $domain_flops $clock] {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $ordered $start $end] {
      lappend members [lindex $entry 2]
    }
    dict set chains [expr {$first + $index}] [list $clock $members]
  }
}

# Return the net that a port's data really uses, past a port buffer
proc port_side_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

# Return the input term that feeds an output port: the port buffer's input, or the tie that holds the port low
proc port_feed {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        foreach other [$driver getITerms] {
          if {[$other isInputSignal]} {
            return $other
          }
        }
      }
      return $iterm
    }
  }
  return NULL
}

# The buffer that port buffering gave the other outputs, for the scan outputs, which a tie drives
set port_buffer_master NULL
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set feed [port_feed $bterm]
  if {$feed ne "NULL" && [$feed isInputSignal]} {
    set port_buffer_master [[$feed getInst] getMaster]
    break
  }
}
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 922 "stitch_scan: no output port has a buffer to copy"
}

# Put a cell at its port's place, pulled into the core; detailed placement legalises it
proc place_beside_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Link scan_in, the flops' QN to the next SI, and the last QN to scan_out
dict for {index chain} $chains {
  lassign $chain clock members
  set previous [port_side_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set feed [port_feed $out_port]
  if {$feed ne "NULL" && [$feed isInputSignal]} {
    set tie_net [$feed getNet]
    $feed connect $previous
    foreach iterm [$tie_net getITerms] {
      if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
  } else {
    # A tie held the port low (or nothing drove it), and port buffering passes over a port that a constant
    # drives: the last flop reaches the port through a buffer of its own beside the port, like every other
    # output. The tie goes once it drives nothing else.
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      if {$feed ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$feed getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    $out_port connect $port_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_beside_port $buffer $out_port
    puts "stitch_scan: scan_out\[$index\] gets [$buffer getName]"
  }
  puts [format "stitch_scan: chain %2d  %-8s %5d flops" $index $clock [llength $members]]
}

# Connect the supply pins of the cells that repair added
global_connect
