# Cut points for the loopback suppression

source [file join $::env(MCR_ROOT) scripts load_corner.tcl]
source [file join $::env(MCR_ROOT) flow scripts qualifier_nets.tcl]
source [file join $::env(MCR_ROOT) flow scripts mask_load.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Index the registers by their RTL names, without the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "cut_points: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc worst_slack {pin} {
  return [get_property $pin slack_max]
}

proc worst_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Return the box that holds some cells, in um
proc extent {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [format "%.0f x %.0f um at (%.0f, %.0f)" [expr {[lindex $xs end] - [lindex $xs 0]}] \
    [expr {[lindex $ys end] - [lindex $ys 0]}] [lindex $xs 0] [lindex $ys 0]]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cut_points: [$net getName] has no driver"
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Report one cut point over some nets: worst slack through them, latest arrival, loads and where they sit
proc report_nets {label nets} {
  set slacks {}
  set arrivals {}
  set load_count 0
  set load_cells {}
  foreach net $nets {
    set pin [sta_pin [driver $net]]
    lappend slacks [worst_slack $pin]
    lappend arrivals [worst_arrival $pin]
    foreach load [loads $net] {
      incr load_count
      lappend load_cells [$load getInst]
    }
  }
  puts [format "cut_points: %-44s nets %3d  slack min %7.1f median %7.1f ps  arrival max %6.1f ps  loads %4d  over %s" \
    $label [llength $nets] [tcl::mathfunc::min {*}$slacks] [median $slacks] [tcl::mathfunc::max {*}$arrivals] \
    $load_count [extent $load_cells]]
}

# Report one cut point over some input pins: slack and arrival at each
proc report_pins {label iterms} {
  set slacks {}
  set arrivals {}
  set cells {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    lappend slacks [worst_slack $pin]
    lappend arrivals [worst_arrival $pin]
    lappend cells [$iterm getInst]
  }
  puts [format "cut_points: %-44s pins %3d  slack min %7.1f median %7.1f ps  arrival max %6.1f ps  cells over %s" \
    $label [llength $iterms] [tcl::mathfunc::min {*}$slacks] [median $slacks] [tcl::mathfunc::max {*}$arrivals] \
    [extent $cells]]
}

set period [get_property [get_clocks core_clk] period]
puts [format "cut_points: core_clk period %.1f ps, worst setup slack %.1f ps" $period [sta::worst_slack -max]]

# The decision's qualifiers
foreach gate {consume push drop} {
  set net [qualifier_net $block $gate]
  if {$net eq "NULL"} {
    error "cut_points: no output net for u_pick.u_${gate}_gate"
  }
  report_nets "qualifier $gate ([$net getName])" [list $net]
}

# Each VF's eligibility flag: its output into the take gates and the pick's hit, and its D input
set flag_nets {}
set flag_d {}
set flags {}
for {set vf 0} {[dict exists $registers "u_credit_bank.eligible\[$vf\]"]} {incr vf} {
  set flop [register "u_credit_bank.eligible\[$vf\]"]
  lappend flags $flop
  lappend flag_nets [[$flop findITerm QN] getNet]
  lappend flag_d [$flop findITerm D]
}
report_nets "eligible\[v\] output, every load" $flag_nets

# Split the flags' loads by the endpoint of their worst path
set classes [dict create]
foreach net $flag_nets {
  foreach load [loads $net] {
    set pin [sta_pin $load]
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    regexp {^([^.]+\.[a-z_]+)} $endpoint -> class
    dict lappend classes $class $load
  }
}
dict for {class iterms} $classes {
  report_pins "eligible\[v\] loads toward $class" $iterms
}
report_pins "eligible\[v\] D" $flag_d

# Drop pre-counters: pick_vf's decode and count_drop meet there
set precount_d {}
dict for {name list} $registers {
  if {[regexp {^u_drop_count\.precount\[} $name]} {
    foreach flop $list {
      lappend precount_d [$flop findITerm D]
    }
  }
}
report_pins "drop pre-counter D" $precount_d

# The mask registers: D, and the load leg from the lookahead
set mask_d {}
set legs {}
set masks {}
for {set bit 0} {[dict exists $registers "u_pick.mask\[$bit\]"]} {incr bit} {
  set flop [register "u_pick.mask\[$bit\]"]
  lappend masks $flop
  lappend mask_d [$flop findITerm D]
  set leg [mask_load_leg $flop $bit]
  if {$leg eq ""} {
    error "cut_points: mask\[$bit\] has no load leg"
  }
  lappend legs [lindex $leg 0]
}
report_pins "mask\[v\] D" $mask_d
report_pins "mask\[v\] load leg (la_bitmap)" $legs

# Registers that a form reads
foreach {label pattern} {
  "frame_src and frame_lb (desc_src, desc_lb)" {^u_pick\.desc_(src\[[0-9]\]|lb)$}
  "lookahead entries' src and lb" {^u_expand\.g_lookahead\[[0-9]\]\.(src\[[0-9]\]|lb)$}
  "la_rd_ptr" {^u_expand\.la_rd_ptr\[[0-9]\]$}
} {
  set insts {}
  dict for {name list} $registers {
    if {[regexp $pattern $name]} { lappend insts {*}$list }
  }
  puts [format "cut_points: %-44s registers %3d over %s" $label [llength $insts] [extent $insts]]
}
puts [format "cut_points: %-44s registers %3d over %s" "mask" [llength $masks] [extent $masks]]
puts [format "cut_points: %-44s registers %3d over %s" "eligible" [llength $flags] [extent $flags]]
puts "cut_points: done"
