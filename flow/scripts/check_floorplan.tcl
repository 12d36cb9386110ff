# Floorplan and scan checks on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MCR_ODB)
read_sdc $::env(MCR_SDC)
puts "check_floorplan: [file tail $::env(MCR_ODB)]"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set checks 0

proc result {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Sum the areas of cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Starting utilization, 54% within 1.5 points, with taps left out
set target [expr {100.0 * $::env(MCR_CORE_UTILIZATION)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [near $utilization $target 1.5] [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within 1.5 points" $utilization $cell_area $macro_area $core_area $target]

# Aspect ratio, 2:1 running east-west
set aspect [expr {$core_width / $core_height}]
result aspect [near $aspect 2.0 0.02] [format "core %.3f x %.3f um, %.3f to 1" $core_width $core_height $aspect]

# Macro roles from the instance names
set staging {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_staging.*g_lane\\?\[(\d+)\\?\]\.u_bank([01])\.u_macro$} $name -> lane bank]} {
    dict set staging $lane $bank $inst
  } elseif {[string match *u_group_table.u_macro $name]} {
    set role(group_table) $inst
  } elseif {[string match *u_records.u_macro $name]} {
    set role(records) $inst
  } elseif {[string match *u_counters.u_macro $name]} {
    set role(counters) $inst
  } elseif {[string match *u_vf_config.u_macro $name]} {
    set role(vf_config) $inst
  }
}
result macro_count [expr {[llength $macros] == 12 && [dict size $staging] == 4 && [array size role] == 4}] "[llength $macros] macros, [dict size $staging] staging lanes, [array size role] others"

# Return which edge of a macro its clock pin lies on
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk}} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
    }
  }
  return none
}

# Lane pairs: bank 0 mirrored, pins facing the channel, flush south, back to back from the west
set channel $::env(MCR_LANE_CHANNEL)
set previous_east ""
for {set lane 0} {$lane < 4 && [dict size $staging] == 4} {incr lane} {
  set bank0 [dict get $staging $lane 0]
  set bank1 [dict get $staging $lane 1]
  set box0 [$bank0 getBBox]
  set box1 [$bank1 getBBox]
  set gap [um [expr {[$box1 xMin] - [$box0 xMax]}]]
  set facing [expr {[pin_edge $bank0] eq "east" && [pin_edge $bank1] eq "west"}]
  result lane${lane}_facing $facing "bank 0 [$bank0 getOrient] pins [pin_edge $bank0], bank 1 [$bank1 getOrient] pins [pin_edge $bank1], channel [format %.3f $gap] um (want $channel within 0.5)"
  result lane${lane}_channel [near $gap $channel 0.5] [format "%.3f um" $gap]
  set flush [expr {[$box0 yMin] == [$core yMin] && [$box1 yMin] == [$core yMin]}]
  result lane${lane}_flush_south $flush [format "y %.3f and %.3f, core edge %.3f" [um [$box0 yMin]] [um [$box1 yMin]] [um [$core yMin]]]
  if {$previous_east ne ""} {
    result lane${lane}_back_to_back [near [um [expr {[$box0 xMin] - $previous_east}]] 0.0 0.1] [format "%.3f um from lane %d" [um [expr {[$box0 xMin] - $previous_east}]] [expr {$lane - 1}]]
  }
  set previous_east [$box1 xMax]
}

# Group table east of the row, flush south; the north band macros flush north in their thirds
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[info exists role(group_table)]} {
  set box [$role(group_table) getBBox]
  result group_table [expr {$previous_east ne "" && [$box xMin] > $previous_east && [$box yMin] == [$core yMin]}] [format "at %.3f %.3f, [pin_edge $role(group_table)] pins" [um [$box xMin]] [um [$box yMin]]]
}
foreach {name third} {records 0 counters 1 vf_config 2} {
  if {![info exists role($name)]} continue
  set box [$role($name) getBBox]
  set centre [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]] / $core_width}]
  set gap [um [expr {[$core yMax] - [$box yMax]}]]
  set placed [expr {$gap >= 0 && $gap < $row_height && int($centre * 3) == $third}]
  result north_$name $placed [format "x %.3f, %.3f um below the north edge (flush is under one row), in third %d" [um [$box xMin]] $gap [expr {int($centre * 3)}]]
}

# Keep-outs: no row reaches into the halo of a macro, so no cell can be legalized there
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "      row [$row getName] reaches into the keep-out of [$macro getName]"
      }
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders rows inside a macro halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Pin sides
set side_rules {
  {^s_axis_}                              left   {}
  {^m_axis_}                              right  {}
  {^cr_}                                  top    {}
  {^(s_axil_|scan_)}                      bottom 45
  {^(core_clk|axil_clk|core_rst_n|axil_rst_n)$} bottom 5
}
foreach {pattern side west_limit} $side_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    switch $side {
      left   { set ok [expr {[$box xMin] == [$die xMin]}] }
      right  { set ok [expr {[$box xMax] == [$die xMax]}] }
      top    { set ok [expr {[$box yMax] == [$die yMax]}] }
      bottom { set ok [expr {[$box yMin] == [$die yMin] && $x <= $west_limit}] }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  set where [expr {$west_limit eq "" ? $side : "$side, west of $west_limit um"}]
  result "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] off the $where edge [lrange $wrong 0 3]"
}

# Supply pins on M8 and M9, and no strap on M6 or M7 over the staging row
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result supply_pins [expr {[llength $supply_layers] > 0 && [llength [lsearch -all -inline -not -regexp $supply_layers {^M[89]$}]] == 0}] "supply pins on [join $supply_layers {, }]"
set row_top [$core yMin]
dict for {lane banks} $staging {
  dict for {bank inst} $banks {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE RING}} continue
      if {[[$box getTechLayer] getName] ni {M6 M7}} continue
      if {[$box yMin] < $row_top && [$box yMax] > [$core yMin]} {
        incr straps
      }
    }
  }
}
result staging_row_straps [expr {$straps == 0}] "$straps supply straps on M6 or M7 over the staging row"

# Routing layers for signals
set lowest $::env(MIN_ROUTING_LAYER)
set highest $::env(MAX_ROUTING_LAYER)
result routing_layers [expr {$highest eq "M7" && $lowest in {M1 M2}}] "signals on $lowest to $highest, supply on M8 and M9"

# Qualifier nets kept through synthesis and placement
source $::env(MCR_FLOW_DIR)/scripts/qualifier_nets.tcl
set missing {}
set qualifier_names {}
foreach gate {consume push drop} {
  set net [qualifier_net $block $gate]
  if {$net eq "NULL"} {
    lappend missing $gate
  } else {
    lappend qualifier_names [$net getName]
  }
}
set distinct [llength [lsort -unique $qualifier_names]]
result qualifier_nets [expr {[llength $missing] == 0 && $distinct == 3}] "nets [join $qualifier_names {, }], missing: [expr {[llength $missing] ? $missing : {none}}]"

# Return the next scan flop or scan output on a chain net, through any buffers or inverters
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      return [list port $index]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          set found [chain_next [$other getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# Trace the 16 chains from their inputs
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
set lengths {}
set mixed {}
set broken {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set next [chain_next [$bterm getNet] 0]
  set length 0
  set domains {}
  while {[lindex $next 0] eq "flop" && $length <= $scan_flops} {
    set inst [lindex $next 1]
    incr length
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      dict set domains [get_name $clock] 1
    }
    set next [chain_next [[$inst findITerm QN] getNet] 0]
  }
  if {$next ne [list port $index]} {
    lappend broken $index
  }
  if {[dict size $domains] != 1} {
    lappend mixed $index
  }
  dict set lengths $index [list [join [dict keys $domains] +] $length]
  incr traced $length
}
result chains [expr {[llength $broken] == 0 && $traced == $scan_flops}] "16 chains traced, $traced of $scan_flops scan flops linked, broken: [expr {[llength $broken] ? $broken : {none}}]"
result chain_domains [expr {[llength $mixed] == 0}] "chains with other than one clock domain: [expr {[llength $mixed] ? $mixed : {none}}]"

# Balance: within a domain the lengths differ by one flop at most, and no chain is 10% above an even share
set longest 0
set per_domain {}
dict for {index entry} $lengths {
  lassign $entry clock length
  dict lappend per_domain $clock $length
  set longest [expr {max($longest, $length)}]
  puts [format "      chain %2d  %-8s %5d flops" $index $clock $length]
}
set spread_ok 1
dict for {clock values} $per_domain {
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
    set spread_ok 0
  }
}
set share [expr {double($scan_flops) / 16}]
result chain_balance [expr {$spread_ok && $longest <= 1.1 * $share}] [format "longest chain %d flops, even share %.1f, shift %.2f us at 100 MHz" $longest $share [expr {$longest * 0.01}]]

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
