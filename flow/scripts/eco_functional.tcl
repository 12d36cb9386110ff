# Loopback suppression ECO on the routed database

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
source $::env(MCR_FLOW_DIR)/scripts/wire_rc.tcl
mcr_placement_rc
set_wire_rc -clock -layer M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(MCR_FLOW_DIR)/scripts/qualifier_nets.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set control_name {u_regs.loopback_suppress$_SDFFE_PP0P_}

# Read the extraction, with the placement estimate ready for the nets that the ECO makes or changes
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
}

# Find the qualifier nets and their decision gates
set qualifiers {}
foreach gate {consume push drop} {
  set net [qualifier_net $block $gate]
  if {$net eq "NULL"} {
    utl::error FLW 940 "eco_functional: no output net for u_pick.u_${gate}_gate"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  dict set qualifiers $gate [list $net $driver]
  puts "eco_functional: $gate qualifier [$net getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [expr {[llength [$net getITerms]] - 1}] loads"
}

proc qualifier_report {tag} {
  foreach gate {consume push drop} {
    set name [[lindex [dict get $::qualifiers $gate] 0] getName]
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts "eco_functional: $tag, $name: no $delay path at $corner"
        continue
      }
      puts [format "eco_functional: %s, %s %s slack %.1f ps at %s (%s corner)" $tag $name \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $corner]
    }
  }
  foreach corner {slow fast} {
    puts [format "eco_functional: %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
qualifier_report "before"

# Index the registers by their RTL names, without the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]] $inst
  }
}
if {[dict exists $registers [string map {\\ {}} [regsub {\$[^$]*$} $control_name {}]]]} {
  utl::error FLW 941 "eco_functional: the database already holds the CONTROL flop"
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    utl::error FLW 942 "eco_functional: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

# Each scan flop has only QN, so these nets carry the register's value inverted
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Return the net ahead of the buffers that drive a net
proc unbuffered {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean place of the cells that drive some nets
proc driver_centroid {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [centre [[net_driver $net] getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# Return the axil_clk leaf nearest a place: the tree's leaf buffers that drive flops directly
proc nearest_leaf {place} {
  lassign $place x0 y0
  set leaf NULL
  set leaf_distance 0
  foreach inst [$::block getInsts] {
    if {![string match mcr_axil_leaf_* [$inst getName]]} { continue }
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks == 0} { continue }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$leaf eq "NULL" || $distance < $leaf_distance} {
      set leaf $inst
      set leaf_distance $distance
    }
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 944 "eco_functional: no axil_clk leaf buffer"
  }
  return $leaf
}

# Add a cell at a place, its inputs on the given nets, its output on a given net or on a new one named after it
set added {}
set touched [dict create]
proc add_gate {master name place inputs {output ""}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 943 "eco_functional: cannot make $name from $master"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block ${name}_net]
  }
  [$inst findITerm Y] connect $output
  dict set ::touched [$output getName] 1
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

# Record every cell's master and place before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# --- Pick loop: suppress = loopback_suppress & frame_lb & (pick_vf == frame_src) --------------------------------
# Take pick_vf where the drop counter registers it, ahead of any repair buffers
set pick_vf {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend pick_vf [unbuffered [[[register "u_drop_count.carry_vf\[$bit\]"] findITerm D] getNet]]
}
puts "eco_functional: pick_vf on [join [lmap net $pick_vf {$net getName}] {, }]"

set consume_gate [[lindex [dict get $qualifiers consume] 1] getInst]
set loop_place [centre $consume_gate]

# Make the CONTROL flop first, so that the loop can read it
# Synthesis names the frame_src and frame_lb registers after the descriptor outputs that they drive (desc_src,
# desc_lb). Every axil_clk leaf lies far from the decision gates, so the flop sits at the leaf nearest the frame_lb
# register, and the two meet in one gate there.
set frame_lb [register u_pick.desc_lb]
set leaf [nearest_leaf [centre $frame_lb]]
set control [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $control_name]
set control_out [odb::dbNet_create $block u_regs.loopback_suppress_n]
[$control findITerm QN] connect $control_out
$control setLocation {*}[centre $leaf]
$control setPlacementStatus PLACED
lappend added $control

# Compare with the frame's source VF, each bit beside the cell that drives pick_vf
# frame_src is held inverted, so XOR gives 1 on equal bits.
set matches {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend matches [add_gate XOR2x2_ASAP7_75t_SL u_pick.suppress_match_$bit [driver_centroid [lindex $pick_vf $bit]] \
    [list A [lindex $pick_vf $bit] B [inverted "u_pick.desc_src\[$bit\]"]]]
}
set match_low [add_gate AND4x1_ASAP7_75t_SL u_pick.suppress_match_low [driver_centroid [lrange $matches 0 3]] \
  [list A [lindex $matches 0] B [lindex $matches 1] C [lindex $matches 2] D [lindex $matches 3]]]
set match_high [add_gate AND3x1_ASAP7_75t_SL u_pick.suppress_match_high [driver_centroid [lrange $matches 4 6]] \
  [list A [lindex $matches 4] B [lindex $matches 5] C [lindex $matches 6]]]
set enable [add_gate NOR2x2_ASAP7_75t_SL u_pick.suppress_enable [centre $frame_lb] \
  [list A [[$frame_lb findITerm QN] getNet] B $control_out]]
set keep [add_gate NAND3x2_ASAP7_75t_SL u_pick.suppress_keep $loop_place \
  [list A $match_low B $match_high C $enable]]

# Gate each qualifier behind its decision gate, with a gate of the same size for the same loads
# The qualifier nets are dont_touch from the floorplan on, so that buffer removal keeps them apart; the flag is
# lifted for the edit, and the decided nets get it too.
foreach gate {consume push drop} {
  lassign [dict get $qualifiers $gate] net driver
  $net setDoNotTouch 0
  set decided [odb::dbNet_create $block u_pick.${gate}_decided]
  $driver connect $decided
  dict set touched [$decided getName] 1
  add_gate [[[$driver getInst] getMaster] getName] u_pick.${gate}_keep [centre [$driver getInst]] \
    [list A $decided B $keep] $net
  $net setDoNotTouch 1
  $decided setDoNotTouch 1
}

# --- Register file: CONTROL write and read ---------------------------------------------------------------------
# Load w_data[0] on start_write && aw_word == 0x002 && w_strb_full, hold otherwise, clear on axil_rst
set aw_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend aw_word [inverted "u_regs.aw_word\[$bit\]"]
}
set idle [inverted u_regs.busy]
set write_inputs [list {*}$aw_word $idle [inverted u_regs.aw_held] [inverted u_regs.w_held] [inverted u_regs.w_strb_full]]
set write_place [driver_centroid $write_inputs]
set address_low [add_gate AND4x1_ASAP7_75t_L u_regs.control_write_low $write_place \
  [list A [lindex $aw_word 0] B [lindex $aw_word 2] C [lindex $aw_word 3] D [lindex $aw_word 4]]]
set address_high [add_gate AND4x1_ASAP7_75t_L u_regs.control_write_high $write_place \
  [list A [lindex $aw_word 5] B [lindex $aw_word 6] C [lindex $aw_word 7] D [lindex $aw_word 8]]]
set address_top [add_gate AND2x2_ASAP7_75t_L u_regs.control_write_top $write_place \
  [list A [lindex $aw_word 9] B $idle]]
set held [add_gate NOR2x1_ASAP7_75t_L u_regs.control_write_held $write_place \
  [list A [inverted u_regs.aw_held] B [inverted u_regs.w_held]]]
set strobe [add_gate NOR2x1_ASAP7_75t_L u_regs.control_write_strobe $write_place \
  [list A [inverted u_regs.w_strb_full] B [lindex $aw_word 1]]]
set load [add_gate AND5x1_ASAP7_75t_L u_regs.control_load $write_place \
  [list A $address_low B $address_high C $address_top D $held E $strobe]]
set load_n [add_gate INVx1_ASAP7_75t_L u_regs.control_load_n [centre $control] [list A $load]]
set next_n [add_gate AOI22x1_ASAP7_75t_L u_regs.control_next_n [centre $control] \
  [list A1 $load A2 [inverted "u_regs.w_data\[0\]"] B1 $load_n B2 $control_out]]
set next [add_gate AND2x2_ASAP7_75t_L u_regs.control_next [centre $control] \
  [list A [inverted axil_rst] B $next_n]]

# Read bit 0 as CONTROL on ~core_wait && start_read && ar_word == 0x002, where it reads 0 now
set ar_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend ar_word [inverted "u_regs.ar_word\[$bit\]"]
}
set read_flop [register "u_regs.s_axil_rdata\[0\]"]
set read_place [centre $read_flop]
set read_low [add_gate AND4x1_ASAP7_75t_L u_regs.control_read_low $read_place \
  [list A [lindex $ar_word 0] B [lindex $ar_word 2] C [lindex $ar_word 3] D [lindex $ar_word 4]]]
set read_high [add_gate AND4x1_ASAP7_75t_L u_regs.control_read_high $read_place \
  [list A [lindex $ar_word 5] B [lindex $ar_word 6] C [lindex $ar_word 7] D [lindex $ar_word 8]]]
set read_top [add_gate AND3x1_ASAP7_75t_L u_regs.control_read_top $read_place \
  [list A [lindex $ar_word 9] B [inverted u_regs.core_wait] C $idle]]
set read_free [add_gate OR2x2_ASAP7_75t_L u_regs.control_read_free $read_place \
  [list A [inverted u_regs.aw_held] B [inverted u_regs.w_held]]]
set read_held [add_gate NOR3x1_ASAP7_75t_L u_regs.control_read_held $read_place \
  [list A [inverted u_regs.ar_held] B [lindex $ar_word 1] C $control_out]]
set read_select [add_gate AND5x1_ASAP7_75t_L u_regs.control_read $read_place \
  [list A $read_low B $read_high C $read_top D $read_free E $read_held]]
set read_data [odb::dbNet_create $block u_regs.control_read_data]
set read_next [[$read_flop findITerm D] getNet]
[$read_flop findITerm D] connect $read_data
add_gate OR2x2_ASAP7_75t_L u_regs.control_read_merge $read_place [list A $read_next B $read_select] $read_data

# --- CONTROL flop: on its axil_clk leaf and into an axil_clk chain --------------------------------------------
[$control findITerm D] connect $next

# Legalize with every existing cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock the flop from the leaf nearest its legal place
set leaf [nearest_leaf [centre $control]]
set leaf_net [[$leaf findITerm Y] getNet]
[$control findITerm CLK] connect $leaf_net
dict set touched [$leaf_net getName] 1
lassign [centre $control] control_x control_y
lassign [centre $leaf] leaf_x leaf_y
puts [format "eco_functional: CONTROL flop at (%.2f, %.2f) um on %s, %.1f um away" \
  [expr {$control_x / 1000.0}] [expr {$control_y / 1000.0}] [$leaf getName] \
  [expr {(abs($leaf_x - $control_x) + abs($leaf_y - $control_y)) / 1000.0}]]

# Return a chain's flops from scan_out back to scan_in, through buffers and inverters
proc chain_flops {index} {
  set in_net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {$net ne $in_net} {
    set inst [[net_driver $net] getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

# Take the axil_clk chains' nearest flop on the same leaf, and put the new flop ahead of it
set axil_first [expr {16 - $::env(MCR_SCAN_AXIL_CHAINS)}]
set next_flop NULL
for {set index $axil_first} {$index < 16} {incr index} {
  foreach flop [chain_flops $index] {
    if {[[$flop findITerm CLK] getNet] ne $leaf_net} { continue }
    lassign [centre $flop] x y
    set distance [expr {abs($x - $control_x) + abs($y - $control_y)}]
    if {$next_flop eq "NULL" || $distance < $next_distance} {
      set next_flop $flop
      set next_distance $distance
      set chain $index
    }
  }
}
if {$next_flop eq "NULL"} {
  utl::error FLW 945 "eco_functional: no axil_clk chain flop on [$leaf getName]"
}
set chain_length [llength [chain_flops $chain]]
set scan_before [[$next_flop findITerm SI] getNet]
[$control findITerm SI] connect $scan_before
[$control findITerm SE] connect [[$next_flop findITerm SE] getNet]
[$next_flop findITerm SI] connect $control_out
foreach net [list $scan_before $control_out [[$next_flop findITerm SE] getNet]] {
  dict set touched [$net getName] 1
}
puts "eco_functional: scan chain $chain, [llength [chain_flops $chain]] flops (was $chain_length), new flop ahead of [$next_flop getName]"

global_connect
check_placement -verbose

# --- Figures -----------------------------------------------------------------------------------------------------
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { continue }
  lassign [dict get $cells_before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
}
set gates [expr {[llength $added] - 1}]
puts "eco_functional: $gates gates and 1 flop added, $moved existing cells moved, $resized resized, [dict size $touched] nets touched"
if {$gates > 150 || $moved + $resized > 300} {
  utl::error FLW 946 "eco_functional: the change exceeds 150 gates or 300 moved and resized cells"
}

# Time the new and changed nets on the scaled placement estimate
set estimated 0
foreach name [dict keys $touched] {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    set net [lindex [get_nets -quiet $name] 0]
  }
  if {$net eq "" || $net eq "NULL"} {
    utl::error FLW 947 "eco_functional: the timer has no net $name"
  }
  est::estimate_parasitic_net $net
  incr estimated
}
puts "eco_functional: $estimated nets timed on the placement estimate"

qualifier_report "placed"
foreach gate {consume push drop} {
  report_checks -through [get_nets [[lindex [dict get $qualifiers $gate] 0] getName]] -path_delay max -corner slow \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_functional_${gate}.rpt
}
foreach net $pick_vf {
  set driver [net_driver $net]
  lassign [centre [$driver getInst]] x y
  puts [format "eco_functional: pick_vf %s from %s at (%.1f, %.1f) um, %d loads" [$net getName] [[$driver getInst] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [$net getITerms]] - 1}]]
}
foreach pin [list $control_name/D $control_name/QN] {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] 0]
  puts [format "eco_functional: placed, through %s setup slack %.1f ps at %s" $pin [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# --- Changed nets lose their wires, and detailed routing routes them --------------------------------------------
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_functional: $rerouted nets lose their wires"
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb

if {[info exists ::env(MCR_ECO_SKIP_ROUTE)] && $::env(MCR_ECO_SKIP_ROUTE)} {
  puts "eco: detailed routing left out (MCR_ECO_SKIP_ROUTE), the result is not routed"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: done"
} else {
  source $::env(MCR_FLOW_DIR)/scripts/eco_route.tcl
}
