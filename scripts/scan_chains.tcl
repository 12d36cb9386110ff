# Scan chain table

set chain_count 16
set out_dir $::env(MCR_CHECK_DIR)
file mkdir $out_dir

read_db $::env(MCR_ODB)
set block [ord::get_db_block]
puts "scan_chains: database $::env(MCR_ODB)"

# Write the netlist without the cells that have no signal pins
if {[info exists ::env(MCR_NETLIST_OUT)] && $::env(MCR_NETLIST_OUT) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(MCR_NETLIST_OUT)
  puts "scan_chains: netlist $::env(MCR_NETLIST_OUT) ([llength $physical] physical-only masters left out)"
}

# Return the input signal term of a one-input cell
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Return the output term that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Count the scan flops that the chains must hold
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Walk each chain back from scan_out to scan_in
# Each SDFH stores SI and drives the next stage from QN, so every flop inverts. Buffers keep the value and inverters flip it.
set failures 0
set chained 0
set table [open [file join $out_dir chains.txt] w]
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    puts "scan_chains: FAIL chain $index has no scan_in or scan_out port net"
    incr failures
    continue
  }
  set in_net [$in_port getNet]
  set net [$out_port getNet]
  set length 0
  set inversions 0
  set status ok
  while {$net ne $in_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set status "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx} $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[single_input $inst] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[single_input $inst] getNet]
    } else {
      set status "stops at [$inst getName] ($master/[[$driver getMTerm] getName])"
      break
    }
    if {$net eq "NULL"} {
      set status "[$inst getName] has an open input"
      break
    }
    if {$length > $scan_flops} {
      set status "loops back on itself"
      break
    }
  }
  if {$status ne "ok"} {
    puts "scan_chains: FAIL chain $index $status after $length flops"
    incr failures
    continue
  }
  incr chained $length
  puts $table "$index $length [expr {$inversions % 2}]"
  puts [format "scan_chains: chain %2d  %5d flops  %s" $index $length [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}
close $table

# Check that every scan flop sits on a chain
puts "scan_chains: $chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} {
  puts "scan_chains: FAIL [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr failures
}
if {$failures > 0} {
  puts "scan_chains: FAIL"
  exit 1
}
puts "scan_chains: PASS"
