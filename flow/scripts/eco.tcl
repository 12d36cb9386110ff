# ECO stage on the routed database
#
# The last repairs of slew, capacitance, setup and hold, timed with the extraction of the routed layout,
# then an incremental route of what changed. Reads MCR_ECO_ODB (the flow's 6_final.odb) and MCR_ECO_SPEF (its
# extraction), writes 6_1_fill.odb and 6_1_fill.sdc into RESULTS_DIR, from which the flow's own final report
# and GDS steps run (make eco).
#
# The same stage shrinks any power-grid via whose landing on M6 is wider across the layer than the kit's M6.W.2
# allows (0.64 um), so that a database built with the grid's earlier 20-row stacks can be mended in place.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MCR_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The nets that the round creates or changes are timed on the placement estimate, scaled to the extraction
# (wire_rc.tcl): the unscaled estimate made r10's two rounds read about 60 ps better than their extractions.
source $::env(MCR_FLOW_DIR)/scripts/wire_rc.tcl
mcr_placement_rc
set_wire_rc -clock -layer M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_dont_use $::env(DONT_USE_CELLS)

# Free the HB delay cells for hold repair, as the tree and global-route stages do
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set eco_setup_margin [expr {[info exists ::env(MCR_ECO_SETUP_MARGIN)] ? $::env(MCR_ECO_SETUP_MARGIN) : 5}]
set eco_hold_margin [expr {[info exists ::env(MCR_ECO_HOLD_MARGIN)] ? $::env(MCR_ECO_HOLD_MARGIN) : 5}]
# Share of the failing endpoints that each setup pass works on. With the extraction loaded every move takes
# about 6 s; on run r9 a full share (100) took 35 minutes from -129.9 ps to -25 ps and then stalled there.
set eco_tns_percent [expr {[info exists ::env(MCR_ECO_TNS_PERCENT)] ? $::env(MCR_ECO_TNS_PERCENT) : 10}]

proc eco_report {tag} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "eco: $tag, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# --- Power grid: M6 landings of the M5 to M8 stacks --------------------------------------------------------
# Height across M6 (a horizontal layer) of a via's M6 box, in um, or 0 if it has none
proc m6_height {via} {
  set worst 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set height [expr {([$box yMax] - [$box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      if {$height > $worst} { set worst $height }
    }
  }
  return $worst
}
set m6_limit 0.64
set shrunk 0
foreach via [$block getVias] {
  if {![$via hasParams] || [m6_height $via] <= $m6_limit} {
    continue
  }
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  while {$rows > 1 && [m6_height $via] > $m6_limit} {
    incr rows -1
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  puts [format "eco: via %s now %d rows of cuts, M6 landing %.3f um" [$via getName] $rows [m6_height $via]]
  incr shrunk
}
# Every grid via that still lands wider than the rule stops the stage
set wide 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      if {[m6_height $via] > $m6_limit} { incr wide }
    }
  }
}
puts "eco: $shrunk grid via definitions shrunk, $wide grid vias still land wider than $m6_limit um on M6"
if {$wide > 0} {
  error "eco: $wide grid vias break M6.W.2"
}

# Count the signal nets without wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
set unrouted_at_start [unrouted_nets $block]

# --- Parasitics ------------------------------------------------------------------------------------------------
# Repair estimates the nets that it changes from placement; every other net keeps its extraction.
# Estimates from global routes stop a second round: global routing skips nets that have wires, so the guides
# of nets that the first round changed stay stale, and repair found routes to one pin of two (RSZ-0074).
remove_fillers
estimate_parasitics -placement
# Reduced to one model a net on reading, which keeps each repair move's timing update short
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
}
eco_report "before"

# --- Threshold swaps -----------------------------------------------------------------------------------------
# An LVT cell and its SLVT twin differ only in their implant layers, so a swap leaves every pin and wire as it
# was, the extraction stays valid, and nothing needs routing again. The swaps are made here, before any
# incremental global routing: its callbacks take the wires off every net of a swapped cell (on r14e1, all
# nets of 30 such cells were routed again). repair_timing cannot make them so, because on a routed block it
# starts that routing itself.
set no_repair [expr {[info exists ::env(MCR_ECO_NO_REPAIR)] && $::env(MCR_ECO_NO_REPAIR)}]
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin] && ![string match HB* $twin]} { return "" }
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}
# Flops and the clock tree's cells (mcr_*, and the gates' leaves) keep their threshold: a faster flop takes hold
# slack from the paths that it launches, and the tree keeps its balance.
proc swap_failing_paths {margin} {
  set swapped 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]
            || [string match mcr_* [$inst getName]] || [string match *u_icg* [$inst getName]]} { continue }
        set twin [slvt_twin $inst]
        if {$twin ne ""} { dict set cells [$inst getName] [list $cell $twin] }
      }
    }
    if {[dict size $cells] == 0} { break }
    dict for {name swap} $cells {
      replace_cell {*}$swap
    }
    # Read the extraction again: a swap hands the nets of its cell to the placement estimate, and on r14 that read
    # +0.1 ps after 108 swaps where the extraction of the same wires read -11.1 ps
    set estimated [sta::worst_slack -max -corner slow]
    foreach corner {slow fast} {
      read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
    }
    incr swapped [dict size $cells]
    puts [format "eco: threshold swaps, pass %d: %d cells to SLVT, setup WNS %.1f ps (%.1f ps on the estimate), TNS %.1f ps" \
      $pass [dict size $cells] [sta::worst_slack -max -corner slow] $estimated [sta::total_negative_slack -max -corner slow]]
  }
  return $swapped
}
# The sizing round leaves the swaps out: after swaps the parasitics read again stop repair with EST-0104 (run
# r19f2), and its misses lie on cells that are SLVT already.
set size_only [expr {[info exists ::env(MCR_ECO_SIZE_ONLY)] && $::env(MCR_ECO_SIZE_ONLY)}]
if {!$no_repair && !$size_only} {
  set swapped [swap_failing_paths $eco_setup_margin]
  eco_report "after $swapped threshold swaps"
}

# --- What each net and cell looked like before the repairs ----------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set nets_before [$net getName] [net_pins $net]
}

# --- Repairs -----------------------------------------------------------------------------------------------------
global_route -start_incremental
# The repairs below change footprints and nets, so every net that they touch is routed again; MCR_ECO_RESIZE=1
# turns them on. On r14e1 they added 9 buffers and grew an SDFHx2 to SDFHx4 (moved one row) in the credit bank,
# and the router kept 169 markers around them. MCR_ECO_NO_REPAIR=1 leaves out the threshold swaps too, so that the round
# must give back the layout that it read. MCR_ECO_SKIP_TIMING=1 keeps only the slew and capacitance repair, and
# MCR_ECO_SIZE_ONLY=1 only the setup repair by sizing, which adds no cell.
set resize [expr {[info exists ::env(MCR_ECO_RESIZE)] && $::env(MCR_ECO_RESIZE)}]
if {$no_repair} {
  puts "eco: repairs left out (MCR_ECO_NO_REPAIR)"
} elseif {!$resize} {
  puts "eco: resizing and buffering left out (MCR_ECO_RESIZE)"
} elseif {$size_only} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_percent -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  eco_report "after setup repair by sizing"
  puts "eco: buffers, clones, slew and hold repairs left out (MCR_ECO_SIZE_ONLY)"
} elseif {[info exists ::env(MCR_ECO_SKIP_TIMING)] && $::env(MCR_ECO_SKIP_TIMING)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  eco_report "after slew and capacitance repair"
  puts "eco: timing repairs left out (MCR_ECO_SKIP_TIMING)"
} else {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  eco_report "after slew and capacitance repair"
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_percent -skip_last_gasp -verbose
  eco_report "after setup repair"
  repair_timing -hold -setup_margin 0 -hold_margin $eco_hold_margin -verbose
  eco_report "after hold repair"
}

# Legalize with every untouched cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# --- Changed nets lose their wires, and detailed routing routes them again --------------------------------------
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Route the nets of the flow's remaining routing markers again as well
set marker_nets 0
if {[info exists ::env(MCR_ECO_DRC)] && $::env(MCR_ECO_DRC) ne ""} {
  set report [open $::env(MCR_ECO_DRC)]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} { continue }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name]} {
        dict set touched $name 1
        incr marker_nets
      }
    }
  }
  close $report
}
puts "eco: $marker_nets more nets from the routing markers"

set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set unrouted_now [unrouted_nets $block]
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets lose their wires, $unrouted_now signal nets have none ($unrouted_at_start at the start)"
eco_report "placed"
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# --- Detailed routing, fill and the stage's results -------------------------------------------------------------
# A round that left every wire in place is not routed. On r14's layout, read back unchanged, the router found 53
# spacing markers on M1 and M2 at the buffers of the tree's double-spaced nets, which neither its own last pass
# nor sign-off had reported. It routed the nets around them again and stopped with DRT-1231 on a neighbour's pin.
if {$changed_cells == 0 && $rerouted == 0 && $unrouted_now == $unrouted_at_start} {
  puts "eco: no net needs routing, the wires stay as they were read"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: done"
} elseif {[info exists ::env(MCR_ECO_SKIP_ROUTE)] && $::env(MCR_ECO_SKIP_ROUTE)} {
  # MCR_ECO_SKIP_ROUTE=1 leaves the changed nets unrouted, for a short trial of the steps after routing only
  puts "eco: detailed routing left out (MCR_ECO_SKIP_ROUTE), the result is not routed"
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: done"
} else {
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  source $::env(MCR_FLOW_DIR)/scripts/eco_route.tcl
}
