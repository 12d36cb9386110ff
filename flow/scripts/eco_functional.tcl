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

# --- Register file: CONTROL write and read ---------------------------------------------------------------------
# Each decode gate sits by the registers that it reads, so that their outputs keep short wires: with the decode by
# s_axil_rdata[0] (run r17f), 44 pins on the ar_word, core_wait and load nets broke the slew limit.
set aw_word {}
set ar_word {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend aw_word [inverted "u_regs.aw_word\[$bit\]"]
  lappend ar_word [inverted "u_regs.ar_word\[$bit\]"]
}
set idle [inverted u_regs.busy]
proc decode_gate {master name inputs {place ""}} {
  if {$place eq ""} {
    set nets {}
    foreach {pin net} $inputs { lappend nets $net }
    set place [driver_centroid $nets]
  }
  return [add_gate $master $name $place $inputs]
}

# Return a net that carries another net inverted: an inverter that the base already has on it, or a new one
proc inverse_of {net name place} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INVx} [[$inst getMaster] getName]] && [lsearch $::added $inst] < 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set ::touched [$output getName] 1
        incr ::inverters_found
        return $output
      }
    }
  }
  return [add_gate INVx2_ASAP7_75t_SL $name $place [list A $net]]
}
set inverters_found 0

# Load on start_write && aw_word == 0x002 && w_strb_full
set write_a [decode_gate AND5x2_ASAP7_75t_L u_regs.control_write_a \
  [list A [lindex $aw_word 0] B [lindex $aw_word 2] C [lindex $aw_word 3] D [lindex $aw_word 4] E [lindex $aw_word 5]]]
set write_b [decode_gate AND5x2_ASAP7_75t_L u_regs.control_write_b \
  [list A [lindex $aw_word 6] B [lindex $aw_word 7] C [lindex $aw_word 8] D [lindex $aw_word 9] E $idle]]
set both_held [decode_gate NOR2x2_ASAP7_75t_L u_regs.control_both_held \
  [list A [inverted u_regs.aw_held] B [inverted u_regs.w_held]]]
set strobe [decode_gate NOR2x2_ASAP7_75t_L u_regs.control_write_strobe \
  [list A [inverted u_regs.w_strb_full] B [lindex $aw_word 1]]]
set write_place [driver_centroid [list $write_a $write_b $both_held $strobe]]
set load [add_gate AND4x2_ASAP7_75t_L u_regs.control_load $write_place \
  [list A $write_a B $write_b C $both_held D $strobe]]

# The flop sits at the axil_clk leaf nearest the write decode. next = ~axil_rst & (load ? w_data[0] : CONTROL).
set leaf [nearest_leaf $write_place]
set control [odb::dbInst_create $block [$db findMaster SDFHx4_ASAP7_75t_L] $control_name]
set control_out [odb::dbNet_create $block u_regs.loopback_suppress_n]
[$control findITerm QN] connect $control_out
$control setLocation {*}[centre $leaf]
$control setPlacementStatus PLACED
lappend added $control
set load_n [add_gate INVx2_ASAP7_75t_L u_regs.control_load_n [centre $control] [list A $load]]
set reset [inverse_of [inverted axil_rst] u_regs.control_reset [centre $control]]
set next [add_gate AOI221x1_ASAP7_75t_L u_regs.control_next [centre $control] \
  [list A1 $load A2 [inverted "u_regs.w_data\[0\]"] B1 $load_n B2 $control_out C $reset]]

# Read bit 0 as CONTROL on start_read && ~core_wait && ar_word == 0x002, where it reads 0 now
# The address and core_wait terms are formed by the ar_word registers and travel as one strong net to the read
# flop's corner, where the handshake terms and the flop's value join them.
set read_a [decode_gate AND5x2_ASAP7_75t_L u_regs.control_read_a \
  [list A [lindex $ar_word 0] B [lindex $ar_word 2] C [lindex $ar_word 3] D [lindex $ar_word 4] E [lindex $ar_word 5]]]
set read_b [decode_gate AND5x2_ASAP7_75t_L u_regs.control_read_b \
  [list A [lindex $ar_word 6] B [lindex $ar_word 7] C [lindex $ar_word 8] D [lindex $ar_word 9] \
    E [inverted u_regs.core_wait]]]
set word_1 [inverse_of [lindex $ar_word 1] u_regs.control_read_word_1 [driver_centroid [list [lindex $ar_word 1]]]]
set read_address [decode_gate AND3x4_ASAP7_75t_L u_regs.control_read_address \
  [list A $read_a B $read_b C $word_1] [driver_centroid [list $read_a $read_b]]]
set read_held [add_gate NOR3x1_ASAP7_75t_L u_regs.control_read_held [centre $control] \
  [list A [inverted u_regs.ar_held] B $control_out C $both_held]]
set read_flop [register "u_regs.s_axil_rdata\[0\]"]
set read_data [odb::dbNet_create $block u_regs.control_read_data]
set read_next [[$read_flop findITerm D] getNet]
[$read_flop findITerm D] connect $read_data
add_gate AO32x2_ASAP7_75t_L u_regs.control_read_merge [centre $read_flop] \
  [list A1 $read_address A2 $idle A3 $read_held B1 $read_next B2 $read_next] $read_data

# --- Pick loop: the mask loads without the source VF's bit -------------------------------------------------------
# mask <= la_bitmap & ~source_bit at la_pop, with source_bit the one-hot of la_src below NUM_VF while
# loopback_suppress and la_lb are set. Synthesis merged the lookahead's head select into the loop's registers, so
# la_src, la_lb and la_bitmap have no nets of their own: the stage selects la_src again from the three entries,
# and gates each mask register's load leg (mask_load.tcl) with an OA31 of inverted decodes. The qualifier nets,
# pick_vf, the credit bank and the drop counter keep their logic.
source $::env(MCR_FLOW_DIR)/scripts/mask_load.tcl

set num_vf 0
while {[dict exists $registers "u_pick.mask\[$num_vf\]"]} { incr num_vf }
if {$num_vf != 96} {
  utl::error FLW 948 "eco_functional: $num_vf mask registers, the patch is drawn for 96"
}
set legs {}
set mask_flops {}
for {set bit 0} {$bit < $num_vf} {incr bit} {
  set flop [register "u_pick.mask\[$bit\]"]
  lappend mask_flops $flop
  set leg [mask_load_leg $flop $bit]
  if {$leg eq ""} {
    utl::error FLW 951 "eco_functional: mask\[$bit\] has no load leg"
  }
  if {[lindex $leg 1] != 0} {
    utl::error FLW 952 "eco_functional: mask\[$bit\] takes its load leg inverted"
  }
  lappend legs [lindex $leg 0]
}
proc inst_centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc between {from to fraction} {
  return [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
    [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
}
set decode_place [inst_centroid $mask_flops]

# Each entry's select with the enable and its loopback flag: the pointer's low bit, CONTROL and lb, all inverted
set pointer_n0 [inverted "u_expand.la_rd_ptr\[0\]"]
set pointer_n1 [inverted "u_expand.la_rd_ptr\[1\]"]
set pointer_place [driver_centroid [list $pointer_n0 $pointer_n1]]
set pointer_0 [inverse_of $pointer_n0 u_expand.suppress_pointer_0 $pointer_place]
set pointer_1 [inverse_of $pointer_n1 u_expand.suppress_pointer_1 $pointer_place]
# la_rd_ptr[1]'s QN already drives some twenty loads at close to the slew limit, so the selects read a copy of it
# made from the base's strong inverter on it.
set pointer_copy_n1 [add_gate INVx3_ASAP7_75t_SL u_expand.suppress_pointer_n_1 $pointer_place [list A $pointer_1]]
set control_far [add_gate BUFx12f_ASAP7_75t_SL u_regs.loopback_suppress_far \
  [between [centre $control] $pointer_place 0.33] [list A $control_out]]
set armed {}
foreach entry {0 1 2} low_n [list $pointer_0 $pointer_n0 $pointer_0] {
  set flag_n [inverted "u_expand.g_lookahead\[$entry\].lb"]
  lappend armed [add_gate NOR3x2_ASAP7_75t_SL u_expand.suppress_armed_$entry [driver_centroid [list $flag_n]] \
    [list A $low_n B $control_far C $flag_n]]
}

# la_src inverted, 0 unless the head is armed: (~p1 & ~p0 & armed0 & ~e0) | (~p1 & p0 & armed1 & ~e1) |
# (p1 & ~p0 & armed2 & ~e2), so that a source of 127, which decodes to no VF, stands for no suppression. The
# unused pointer value 3 selects no entry.
set source_n {}
set source {}
for {set bit 0} {$bit < 7} {incr bit} {
  set entries {}
  foreach entry {0 1 2} {
    lappend entries [inverted "u_expand.g_lookahead\[$entry\].src\[$bit\]"]
  }
  set entry_place [driver_centroid $entries]
  set head_n [add_gate AO333x2_ASAP7_75t_SL u_expand.suppress_source_n_$bit $entry_place \
    [list A1 $pointer_copy_n1 A2 [lindex $armed 0] A3 [lindex $entries 0] \
          B1 $pointer_copy_n1 B2 [lindex $armed 1] B3 [lindex $entries 1] \
          C1 $pointer_1 C2 [lindex $armed 2] C3 [lindex $entries 2]]]
  set far_n [add_gate BUFx12f_ASAP7_75t_SL u_pick.suppress_source_far_n_$bit [between $entry_place $decode_place 0.33] \
    [list A $head_n]]
  lappend source_n $far_n
  lappend source [add_gate INVx3_ASAP7_75t_SL u_pick.suppress_source_$bit $decode_place [list A $far_n]]
}

# Decodes beside the mask registers, each high unless la_src has its value: la_src[6:4], la_src[3:2], la_src[1:0]
proc differs {bit value} {
  return [expr {$value ? [lindex $::source_n $bit] : [lindex $::source $bit]}]
}
set group_n {}
for {set group 0} {$group < 6} {incr group} {
  lappend group_n [add_gate OR3x2_ASAP7_75t_SL u_pick.suppress_group_n_$group \
    [inst_centroid [lrange $mask_flops [expr {16 * $group}] [expr {16 * $group + 15}]]] \
    [list A [differs 6 [expr {($group >> 2) & 1}]] B [differs 5 [expr {($group >> 1) & 1}]] C [differs 4 [expr {$group & 1}]]]]
}
set nibble_n {}
set index_n {}
for {set value 0} {$value < 4} {incr value} {
  lappend nibble_n [add_gate OR2x4_ASAP7_75t_SL u_pick.suppress_nibble_n_$value $decode_place \
    [list A [differs 3 [expr {($value >> 1) & 1}]] B [differs 2 [expr {$value & 1}]]]]
  lappend index_n [add_gate OR2x4_ASAP7_75t_SL u_pick.suppress_index_n_$value $decode_place \
    [list A [differs 1 [expr {($value >> 1) & 1}]] B [differs 0 [expr {$value & 1}]]]]
}

# Gate each mask register's load leg beside the cell that takes it
for {set bit 0} {$bit < $num_vf} {incr bit} {
  set iterm [lindex $legs $bit]
  set kept [add_gate OA31x2_ASAP7_75t_SL u_pick.suppress_load_$bit [centre [$iterm getInst]] \
    [list A1 [lindex $group_n [expr {$bit >> 4}]] A2 [lindex $nibble_n [expr {($bit >> 2) & 3}]] \
      A3 [lindex $index_n [expr {$bit & 3}]] B1 [$iterm getNet]]]
  $iterm connect $kept
}
puts "eco_functional: $num_vf mask load legs gated, $inverters_found inverters of the base reused"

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

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Time the new and changed nets on the scaled placement estimate, once the incremental global route has ended:
# inside it the estimate left out the wires' resistance, and on r16 (run r16f1) it read a path with a 115 um wire
# 225 ps better than a new session on the same placement did.
# The extraction is read again first: timed without that, on the same placement, r16f2 read -30.3 ps where a new
# session read -185.2 ps.
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
}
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
report_checks -through [get_nets u_regs.loopback_suppress_far_net] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/eco_functional_suppress.rpt
set mask_paths {}
foreach flop $mask_flops {
  lappend mask_paths [get_property [lindex [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay max -corner slow] 0] slack]
}
puts [format "eco_functional: placed, mask registers' D setup slack %.1f ps at worst" [tcl::mathfunc::min {*}$mask_paths]]
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_functional_slew.rpt
puts [format "eco_functional: placed, worst slew check slack %.1f ps (report eco_functional_slew.rpt)" [sta::max_slew_check_slack]]
foreach pin [list $control_name/D $control_name/QN] {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] 0]
  puts [format "eco_functional: placed, through %s setup slack %.1f ps at %s" $pin [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}


# --- Threshold swaps on the failing paths, outside incremental routing -------------------------------------------
# An LVT cell and its SLVT twin share footprint, pins and wires, so a swap needs no routing; the ECO may change at
# most 300 existing cells in all. MCR_ECO_SWAPS sets how many of them may be swapped (0 leaves the step out).
# Flops and the clock tree keep their threshold, as in the ECO stage.
set swap_budget [expr {[info exists ::env(MCR_ECO_SWAPS)] ? $::env(MCR_ECO_SWAPS) : 0}]
set swap_budget [expr {min($swap_budget, 300 - $moved - $resized)}]
set swapped 0
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}
proc estimate_touched {} {
  foreach name [dict keys $::touched] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} { est::estimate_parasitic_net $net }
  }
}
for {set pass 1} {$pass <= 12 && $swapped < $swap_budget} {incr pass} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [lsearch $added $inst] >= 0
          || [string match mcr_* [$inst getName]] || [string match *u_icg* [$inst getName]]} { continue }
      set twin [slvt_twin $inst]
      if {$twin ne "" && [dict size $cells] + $swapped < $swap_budget} {
        dict set cells [$inst getName] [list [$pin instance] $twin]
      }
    }
  }
  if {[dict size $cells] == 0} { break }
  dict for {name swap} $cells {
    replace_cell {*}$swap
  }
  foreach corner {slow fast} {
    read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
  }
  estimate_touched
  incr swapped [dict size $cells]
  puts [format "eco_functional: threshold swaps, pass %d: %d cells to SLVT, setup WNS %.1f ps, TNS %.1f ps" \
    $pass [dict size $cells] [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
}
if {$swapped > 0} {
  qualifier_report "swapped"
}
incr resized $swapped
puts "eco_functional: $gates gates and 1 flop added, $moved existing cells moved, $resized resized ($swapped to SLVT)"
if {$moved + $resized > 300} {
  utl::error FLW 950 "eco_functional: the change moves or resizes more than 300 cells"
}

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
