# Loopback suppression ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MCR_ECO_ODB)
set ::clock_tree_built 1
# Time with the functional constraints, as sign-off does: the flow's own keep consume_credit's paths 100 ps under
# the clock for this stage's gate.
read_sdc $::env(MCR_ROOT)/constraints/func.sdc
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
# A trial on a database before detailed routing has no extraction, and is timed on the placement estimate alone.
proc read_extraction {} {
  if {$::env(MCR_ECO_SPEF) eq "" || ![file exists $::env(MCR_ECO_SPEF)]} {
    estimate_parasitics -placement
    return
  }
  foreach corner {slow fast} {
    read_spef -reduce -corner $corner $::env(MCR_ECO_SPEF)
  }
}
estimate_parasitics -placement
read_extraction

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

# Carry a net from one place to another through strong buffers, one every 80 um and at least one for a wire
# over 40 um, so that its far loads stay under the slew limit
proc carry {net name from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set count [expr {$length > 40 ? max(1, int($length / 80)) : 0}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set place [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    set net [add_gate BUFx12f_ASAP7_75t_SL ${name}_$index $place [list A $net]]
  }
  puts [format "eco_functional: %s carried %.1f um through %d buffers" $name $length $count]
  return $net
}

# The qualifier gates sit by the loop
set consume_gate [[lindex [dict get $qualifiers consume] 1] getInst]
set loop_place [centre $consume_gate]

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

# The flop sits at the axil_clk leaf nearest the loop, because the loop reads it within a core cycle while the
# register file has a whole axil_clk cycle for its write and read. Its value comes back to the write decode, which
# forms next = ~axil_rst & (load ? w_data[0] : CONTROL) there.
set leaf [nearest_leaf $loop_place]
set control [odb::dbInst_create $block [$db findMaster SDFHx4_ASAP7_75t_L] $control_name]
set control_out [odb::dbNet_create $block u_regs.loopback_suppress_n]
[$control findITerm QN] connect $control_out
$control setLocation {*}[centre $leaf]
$control setPlacementStatus PLACED
lappend added $control
set control_back [carry $control_out u_regs.loopback_suppress_back [centre $control] $write_place]
set load_n [add_gate INVx2_ASAP7_75t_L u_regs.control_load_n $write_place [list A $load]]
set reset [inverse_of [inverted axil_rst] u_regs.control_reset $write_place]
set next [add_gate AOI221x1_ASAP7_75t_L u_regs.control_next $write_place \
  [list A1 $load A2 [inverted "u_regs.w_data\[0\]"] B1 $load_n B2 $control_back C $reset]]
set next_far [carry $next u_regs.control_next_far $write_place [centre $control]]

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
set read_flop [register "u_regs.s_axil_rdata\[0\]"]
set read_held [add_gate NOR3x1_ASAP7_75t_L u_regs.control_read_held [centre $read_flop] \
  [list A [inverted u_regs.ar_held] B $control_back C $both_held]]
set read_data [odb::dbNet_create $block u_regs.control_read_data]
set read_next [[$read_flop findITerm D] getNet]
[$read_flop findITerm D] connect $read_data
add_gate AO32x2_ASAP7_75t_L u_regs.control_read_merge [centre $read_flop] \
  [list A1 $read_address A2 $idle A3 $read_held B1 $read_next B2 $read_next] $read_data

# --- Pick loop: the qualifiers held low while the pick is the frame's source VF ----------------------------------
# suppress = loopback_suppress & frame_lb & (pick_vf == frame_src). Whenever the mask has a set bit, pick_vf is the
# index of its lowest one, so the stage reads the mask and frame_src registers instead of the encoder: the mask bit
# at frame_src is set and no bit under it is set. With an empty mask every decision gate is closed anyway, and a
# source VF at or above NUM_VF selects no group. The base places the frame_src and frame_lb registers (named after
# the desc_src and desc_lb outputs that they drive) beside the mask registers, and its flow leaves consume_credit's
# paths 100 ps for the gate.
#   bit    the mask bit at frame_src, from the four bits of frame_src's nibble, each picked out of 24 nibbles by
#          the decoded group (frame_src[6:4]) and nibble (frame_src[3:2]), then by frame_src[1:0]
#   below  no set bit under frame_src inside its nibble
#   lower  every nibble under frame_src's nibble empty: the groups under its group, and the nibbles under it in
#          its group, from the nibbles' AND of inverted mask bits that the mask test already has
# Each scan flop has only QN, so the mask and frame_src nets carry the inverted values.
set num_vf 0
while {[dict exists $registers "u_pick.mask\[$num_vf\]"]} { incr num_vf }
if {$num_vf != 96} {
  utl::error FLW 948 "eco_functional: $num_vf mask registers, the patch is drawn for 96"
}
set mask_n {}
for {set bit 0} {$bit < $num_vf} {incr bit} {
  lappend mask_n [inverted "u_pick.mask\[$bit\]"]
}
set src_n {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend src_n [inverted "u_pick.desc_src\[$bit\]"]
}
set frame_lb [register u_pick.desc_lb]
set src_place [driver_centroid $src_n]

# Move the base's loads of each frame_src register behind a buffer beside it
# The registers' QN also drives the copy descriptor's wire to the copy queue, which left them 140 ps from clock to
# output on the first trial at global routing, so the decodes read QN on a net of their own.
for {set bit 0} {$bit < 7} {incr bit} {
  set net [lindex $src_n $bit]
  set flop [[net_driver $net] getInst]
  set shielded [odb::dbNet_create $block u_pick.suppress_src_shield_${bit}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $shielded
    }
  }
  dict set touched [$shielded getName] 1
  add_gate BUFx4f_ASAP7_75t_SL u_pick.suppress_src_shield_$bit [centre $flop] [list A $net] $shielded
}
lassign $src_place src_x src_y
lassign $loop_place loop_x loop_y
puts [format "eco_functional: frame_src registers %.1f um from the qualifier gates" \
  [expr {(abs($src_x - $loop_x) + abs($src_y - $loop_y)) / 1000.0}]]

# The enable, inverted: CONTROL from its flop and the frame's flag
set control_loop [carry $control_out u_regs.loopback_suppress_far [centre $control] $loop_place]
set enable_n [add_gate OR2x2_ASAP7_75t_SL u_pick.suppress_enable_n $loop_place \
  [list A [[$frame_lb findITerm QN] getNet] B $control_loop]]

# frame_src in the other polarity, and its decodes
# The registers become SDFHx4, since their QN now drives the decodes directly (run r19t3: an SDFHx2 took 92 ps to
# QN and a buffer another 33 ps). The legalizer may move them a few sites; they keep their clock leaf.
set resized_cells {}
set src {}
for {set bit 0} {$bit < 7} {incr bit} {
  set register_n [lindex $src_n $bit]
  set flop [[net_driver $register_n] getInst]
  $flop swapMaster [$db findMaster SDFHx4_ASAP7_75t_L]
  lappend resized_cells $flop
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
  lappend src [add_gate INVx6_ASAP7_75t_SL u_pick.suppress_src_$bit [centre $flop] [list A $register_n]]
}
proc literal {bit value} {
  return [expr {$value ? [lindex $::src $bit] : [lindex $::src_n $bit]}]
}
# Two copies of each group and nibble decode, one for bits 0 and 1 of the nibble and one for bits 2 and 3, so that
# none drives more than 17 loads
foreach copy {0 1} suffix {{} _b} {
  set group_select_$copy {}
  for {set group 0} {$group < 6} {incr group} {
    lappend group_select_$copy [add_gate AND3x4_ASAP7_75t_SL u_pick.suppress_group_$group$suffix $src_place \
      [list A [literal 6 [expr {($group >> 2) & 1}]] B [literal 5 [expr {($group >> 1) & 1}]] C [literal 4 [expr {$group & 1}]]]]
  }
  set nibble_select_$copy {}
  for {set nibble 0} {$nibble < 4} {incr nibble} {
    lappend nibble_select_$copy [add_gate AND2x4_ASAP7_75t_SL u_pick.suppress_nibble_$nibble$suffix $src_place \
      [list A [literal 3 [expr {($nibble >> 1) & 1}]] B [literal 2 [expr {$nibble & 1}]]]]
  }
}
set group_select $group_select_0
set nibble_select $nibble_select_0
set bit_select {}
for {set index 0} {$index < 4} {incr index} {
  lappend bit_select [add_gate AND2x2_ASAP7_75t_SL u_pick.suppress_bit_$index $src_place \
    [list A [literal 1 [expr {($index >> 1) & 1}]] B [literal 0 [expr {$index & 1}]]]]
}

# Each bit of frame_src's nibble, inverted: AND-OR of the 24 nibbles' bits with their group and nibble decodes
set picked_n {}
for {set index 0} {$index < 4} {incr index} {
  set terms {}
  for {set nibble_index 0} {$nibble_index < 24} {incr nibble_index} {
    lappend terms [list [lindex [set group_select_[expr {$index / 2}]] [expr {$nibble_index / 4}]] \
      [lindex [set nibble_select_[expr {$index / 2}]] [expr {$nibble_index % 4}]] \
      [lindex $mask_n [expr {4 * $nibble_index + $index}]]]
  }
  set partial {}
  for {set first 0} {$first < 24} {incr first 3} {
    set inputs {}
    foreach term [lrange $terms $first [expr {$first + 2}]] letter {A B C} {
      lassign $term group nibble bit
      lappend inputs ${letter}1 $group ${letter}2 $nibble ${letter}3 $bit
    }
    lappend partial [add_gate AO333x2_ASAP7_75t_SL u_pick.suppress_pick_${index}_[expr {$first / 3}] \
      [driver_centroid [lmap term [lrange $terms $first [expr {$first + 2}]] {lindex $term 2}]] $inputs]
  }
  set none_a [add_gate NOR3x2_ASAP7_75t_SL u_pick.suppress_pick_${index}_a [driver_centroid $partial] \
    [list A [lindex $partial 0] B [lindex $partial 1] C [lindex $partial 2]]]
  set none_b [add_gate NOR3x2_ASAP7_75t_SL u_pick.suppress_pick_${index}_b [driver_centroid $partial] \
    [list A [lindex $partial 3] B [lindex $partial 4] C [lindex $partial 5]]]
  set none_c [add_gate NOR2x2_ASAP7_75t_SL u_pick.suppress_pick_${index}_c [driver_centroid $partial] \
    [list A [lindex $partial 6] B [lindex $partial 7]]]
  lappend picked_n [add_gate NAND3x2_ASAP7_75t_SL u_pick.suppress_pick_$index $loop_place \
    [list A $none_a B $none_b C $none_c]]
}

# The mask bit at frame_src (the AND of two AOI22, each 1 unless its selected bit is set), and no set bit under it
# in the nibble: bit k is clear or lies at or above frame_src[1:0]
set at_most_2 [add_gate NAND2x2_ASAP7_75t_SL u_pick.suppress_bit_at_most_2 $src_place \
  [list A [lindex $src 1] B [lindex $src 0]]]
# Two copies of the test, one for the consume gate alone and one for the push and drop gates, so that the consume
# gate's copy drives short wires to one cell each
set first_n {}
foreach copy {consume shared} gates {consume {push drop}} {
  set set_low [add_gate AOI22x1_ASAP7_75t_SL u_pick.suppress_set_low_$copy $loop_place \
    [list A1 [lindex $bit_select 0] A2 [lindex $picked_n 0] B1 [lindex $bit_select 1] B2 [lindex $picked_n 1]]]
  set set_high [add_gate AOI22x1_ASAP7_75t_SL u_pick.suppress_set_high_$copy $loop_place \
    [list A1 [lindex $bit_select 2] A2 [lindex $picked_n 2] B1 [lindex $bit_select 3] B2 [lindex $picked_n 3]]]
  set below_clear [add_gate OA222x2_ASAP7_75t_SL u_pick.suppress_below_$copy $loop_place \
    [list A1 [lindex $picked_n 0] A2 [lindex $bit_select 0] B1 [lindex $picked_n 1] B2 [lindex $src_n 1] \
          C1 [lindex $picked_n 2] C2 $at_most_2]]
  foreach gate $gates {
    dict set first_n $gate [add_gate NAND3x2_ASAP7_75t_SL u_pick.suppress_first_n_$gate $loop_place \
      [list A $set_low B $set_high C $below_clear]]
  }
}

# Nibble empties: the mask test's AND4 of a nibble's four inverted bits where it has one, else a new AND4
proc nibble_empty {nibble_index} {
  set bits [lrange $::mask_n [expr {4 * $nibble_index}] [expr {4 * $nibble_index + 3}]]
  set names [lsort [lmap net $bits {$net getName}]]
  foreach iterm [[lindex $bits 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match AND4x* [[$inst getMaster] getName]] || [lsearch $::added $inst] >= 0} { continue }
    set inputs {}
    foreach pin {A B C D} {
      lappend inputs [[[$inst findITerm $pin] getNet] getName]
    }
    if {[lsort $inputs] eq $names} {
      set output [[$inst findITerm Y] getNet]
      dict set ::touched [$output getName] 1
      return $output
    }
  }
  incr ::nibbles_added
  return [add_gate AND4x1_ASAP7_75t_SL u_pick.suppress_nibble_empty_$nibble_index [driver_centroid $bits] \
    [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]]
}
set nibbles_added 0
set nibble_empty {}
for {set nibble_index 0} {$nibble_index < 24} {incr nibble_index} {
  lappend nibble_empty [nibble_empty $nibble_index]
}
puts "eco_functional: nibble empties, [expr {24 - $nibbles_added}] from the mask test and $nibbles_added new"

# Groups under frame_src's group: group g must be empty unless frame_src[6:4] <= g
set group_empty {}
for {set group 0} {$group < 5} {incr group} {
  set quad [lrange $nibble_empty [expr {4 * $group}] [expr {4 * $group + 3}]]
  lappend group_empty [add_gate AND4x1_ASAP7_75t_SL u_pick.suppress_group_empty_$group [driver_centroid $quad] \
    [list A [lindex $quad 0] B [lindex $quad 1] C [lindex $quad 2] D [lindex $quad 3]]]
}
set group_at_most_1 [add_gate AND2x2_ASAP7_75t_SL u_pick.suppress_group_at_most_1 $src_place \
  [list A [lindex $src_n 6] B [lindex $src_n 5]]]
set group_at_most_2 [add_gate AOI21x1_ASAP7_75t_SL u_pick.suppress_group_at_most_2 $src_place \
  [list A1 [lindex $src 5] A2 [lindex $src 4] B [lindex $src 6]]]
set group_at_most_4 [add_gate OAI21x1_ASAP7_75t_SL u_pick.suppress_group_at_most_4 $src_place \
  [list A1 [lindex $src 5] A2 [lindex $src 4] B [lindex $src 6]]]
set group_at_most [list [lindex $group_select 0] $group_at_most_1 $group_at_most_2 [lindex $src_n 6] $group_at_most_4]
set lower_groups_a [add_gate OA22x2_ASAP7_75t_SL u_pick.suppress_lower_groups_a $loop_place \
  [list A1 [lindex $group_empty 0] A2 [lindex $group_at_most 0] B1 [lindex $group_empty 1] B2 [lindex $group_at_most 1]]]
set lower_groups_b [add_gate OA22x2_ASAP7_75t_SL u_pick.suppress_lower_groups_b $loop_place \
  [list A1 [lindex $group_empty 2] A2 [lindex $group_at_most 2] B1 [lindex $group_empty 3] B2 [lindex $group_at_most 3]]]
set lower_groups_c [add_gate OR2x2_ASAP7_75t_SL u_pick.suppress_lower_groups_c $loop_place \
  [list A [lindex $group_empty 4] B [lindex $group_at_most 4]]]

# Nibbles under frame_src's nibble in its group: nibble n must be empty unless frame_src[3:2] <= n
set nibble_at_most_2 [add_gate NAND2x2_ASAP7_75t_SL u_pick.suppress_nibble_at_most_2 $src_place \
  [list A [lindex $src 3] B [lindex $src 2]]]
set lower_in_group {}
for {set group 0} {$group < 6} {incr group} {
  set base [expr {4 * $group}]
  lappend lower_in_group [add_gate OA222x2_ASAP7_75t_SL u_pick.suppress_lower_nibbles_$group \
    [driver_centroid [lrange $nibble_empty $base [expr {$base + 2}]]] \
    [list A1 [lindex $nibble_empty $base] A2 [lindex $nibble_select 0] \
          B1 [lindex $nibble_empty [expr {$base + 1}]] B2 [lindex $src_n 3] \
          C1 [lindex $nibble_empty [expr {$base + 2}]] C2 $nibble_at_most_2]]
}
set lower_nibbles_a [add_gate AO222x2_ASAP7_75t_SL u_pick.suppress_lower_nibbles_a $loop_place \
  [list A1 [lindex $group_select 0] A2 [lindex $lower_in_group 0] B1 [lindex $group_select 1] B2 [lindex $lower_in_group 1] \
        C1 [lindex $group_select 2] C2 [lindex $lower_in_group 2]]]
set lower_nibbles_b [add_gate AO222x2_ASAP7_75t_SL u_pick.suppress_lower_nibbles_b $loop_place \
  [list A1 [lindex $group_select 3] A2 [lindex $lower_in_group 3] B1 [lindex $group_select 4] B2 [lindex $lower_in_group 4] \
        C1 [lindex $group_select 5] C2 [lindex $lower_in_group 5]]]
set lower_nibbles [add_gate OR2x2_ASAP7_75t_SL u_pick.suppress_lower_nibbles $loop_place \
  [list A $lower_nibbles_a B $lower_nibbles_b]]

set lower_clear [add_gate AND4x2_ASAP7_75t_SL u_pick.suppress_lower_clear $loop_place \
  [list A $lower_groups_a B $lower_groups_b C $lower_groups_c D $lower_nibbles]]
set lower_set {}
foreach gate {consume push drop} {
  dict set lower_set $gate [add_gate INVx2_ASAP7_75t_SL u_pick.suppress_lower_set_$gate $loop_place [list A $lower_clear]]
}

# Gate each decision gate's earlier input, so that the qualifier nets keep their drivers and loads
# Each gate is an AND of its two inputs, so either input may carry the suppression.
foreach gate {consume push drop} {
  lassign [dict get $qualifiers $gate] net driver
  set gate_inst [$driver getInst]
  if {![string match AND2x* [[$gate_inst getMaster] getName]]} {
    utl::error FLW 949 "eco_functional: u_pick.u_${gate}_gate is [[$gate_inst getMaster] getName], not an AND2"
  }
  set chosen ""
  foreach pin {A B} {
    set path [lindex [find_timing_paths -through [get_nets [[[$gate_inst findITerm $pin] getNet] getName]] -path_delay max] 0]
    set slack [get_property $path slack]
    if {$chosen eq "" || $slack > $chosen_slack} {
      set chosen $pin
      set chosen_slack $slack
    }
  }
  set input [$gate_inst findITerm $chosen]
  set decided [[$input getNet] getName]
  # kept = input & ~(first & lower_clear & enable), in one OA31 so that the late first_n meets the gate after
  # one cell
  set kept [add_gate OA31x2_ASAP7_75t_SL u_pick.${gate}_keep [centre $gate_inst] \
    [list A1 [dict get $first_n $gate] A2 [dict get $lower_set $gate] A3 $enable_n B1 [$input getNet]]]
  $input connect $kept
  dict set touched [$kept getName] 1
  puts [format "eco_functional: %s gate input %s (%s, %.1f ps of slack) now through u_pick.%s_keep" \
    $gate $chosen $decided $chosen_slack $gate]
}
puts "eco_functional: $inverters_found inverters of the base reused"

# --- CONTROL flop: on its axil_clk leaf and into an axil_clk chain --------------------------------------------
[$control findITerm D] connect $next_far

# Legalize with every existing cell locked but the resized registers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lsearch $resized_cells $inst] < 0} {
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
read_extraction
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
report_checks -through [get_nets u_pick.suppress_first_n_consume_net] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/eco_functional_suppress.rpt
report_checks -through [get_nets u_pick.suppress_enable_n_net] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/eco_functional_enable.rpt
report_checks -through [get_nets u_pick.suppress_lower_clear_net] -path_delay max -corner slow -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/eco_functional_armed.rpt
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
  read_extraction
  estimate_touched
  incr swapped [dict size $cells]
  puts [format "eco_functional: threshold swaps, pass %d: %d cells to SLVT, setup WNS %.1f ps, TNS %.1f ps" \
    $pass [dict size $cells] [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
}
if {$swapped > 0} {
  qualifier_report "swapped"
}

# Count the existing cells that moved or changed size
proc count_changes {} {
  set moved 0
  set resized 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} { continue }
    lassign [dict get $::cells_before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
  }
  return [list $moved $resized]
}
lassign [count_changes] moved resized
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
