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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
eco_report "after slew and capacitance repair"
# MCR_ECO_SKIP_TIMING=1 leaves out the timing repairs, for a short trial of the routing steps
if {![info exists ::env(MCR_ECO_SKIP_TIMING)] || !$::env(MCR_ECO_SKIP_TIMING)} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_percent -skip_last_gasp -verbose
  eco_report "after setup repair"
  repair_timing -hold -setup_margin 0 -hold_margin $eco_hold_margin -verbose
  eco_report "after hold repair"
} else {
  puts "eco: timing repairs left out (MCR_ECO_SKIP_TIMING)"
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
puts "eco: $changed_cells cells new, resized or moved; $rerouted nets lose their wires"
eco_report "placed"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} { lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) }
if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
# MCR_ECO_SKIP_ROUTE=1 leaves the changed nets unrouted, for a short trial of the steps after routing only
# The router can stop with DRT-1231 on a pin that has no access point, on a net that the round did not touch
# (r12's first round, at u_ingress.in_data[45]$_DFF_P_/SE, 7 minutes in). The net of each such pin loses its
# wires too and routing starts again, at most eight times.
if {![info exists ::env(MCR_ECO_SKIP_ROUTE)] || !$::env(MCR_ECO_SKIP_ROUTE)} {
  set attempt 1
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 8} {
      error "eco: detailed routing stopped on attempt $attempt: $message"
    }
    foreach {- pin} $pins {
      # The database keeps the escapes of the router's names
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose cell is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose net has no wires to take off"
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco: routing attempt $attempt stopped at $pin; [$net getName] loses its wires"
    }
    incr attempt
  }
} else {
  puts "eco: detailed routing left out (MCR_ECO_SKIP_ROUTE), the result is not routed"
}

# --- Fill, supplies and the stage's results ---------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
