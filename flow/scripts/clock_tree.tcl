# Clock tree of the plan: trunk, H-tree and one driver for each leaf
#
# Both clocks enter at the south-west corner. For each clock this builds
#   a trunk up the west side and along the middle to the die centre, with a repeater at least every
#   MCR_TRUNK_STEP um,
#   an H-tree of six halvings below the centre (64 tap boxes of 35.6 x 17.8 um), buffered at the two
#   upper halvings and then at every second one,
#   in each tap box one tap buffer for every MCR_TAP_LEAVES leaves at most, and taps of their own for
#   the SRAM clock pins,
#   and one leaf driver for every cluster of at most MCR_LEAF_SINKS sinks.
# A leaf driver is a buffer for ungated registers, or a copy of the register bank's clock gate for gated
# ones, so that each leaf has one clock gate at most and every register sits at the same
# depth: the trunk repeaters, four H-tree buffers, a tap buffer and a leaf driver. SRAM clock pins hang on
# taps of their own, one stage earlier. The axil_clk tree has
# the same repeaters at the same places, pruned to the boxes that hold axil_clk sinks.
# The stock tree builder is not run: clock_tree_synthesis is replaced by a report below.
# The flow sources this file inside a procedure, so the names that the procedures below share are global.

global block db dbu core_box keepouts levels cell_count pin_caps
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc mcr_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set leaf_sinks [mcr_env MCR_LEAF_SINKS 16]
set levels [mcr_env MCR_HTREE_LEVELS 6]
# The trunk, the H-tree and the taps use SLVT buffers, about 230 cells. With LVT the eight stages from the
# port to a register took 355 ps at SS on the flow's estimate, against 309 ps with SLVT. The leaf drivers
# stay LVT.
set trunk_master_name [mcr_env MCR_TRUNK_BUF BUFx16f_ASAP7_75t_SL]
# Repeaters at equal steps, so that no trunk wire is longer than the step. The 145 um run from the west side
# to the centre gave 20 ps of wire and a 65 ps slew at the H-tree root on minimum-width M7.
set trunk_step [mcr_env MCR_TRUNK_STEP 150]
# Buffers of the H-tree levels that have one, from the centre down; the taps are sized by their load.
# Level 1 splits the centre's net, which otherwise runs 107 um to each of four loads. The lowest buffers sit
# at level 5 and drive the taps of two boxes: at level 4 the densest four boxes put 18 taps on one buffer.
set level_master_names [mcr_env MCR_HTREE_BUFS "0 BUFx16f_ASAP7_75t_SL 1 BUFx16f_ASAP7_75t_SL 2 BUFx24_ASAP7_75t_SL 5 BUFx16f_ASAP7_75t_SL"]
# Taps: at most so many leaves and so much input capacitance (fF) each, sized by that capacitance.
# A tap of 24 leaves drove about 55 fF with an 80 ps slew and was 40 ps later than a light one.
set tap_leaves [mcr_env MCR_TAP_LEAVES 8]
set tap_load [mcr_env MCR_TAP_LOAD 30]
set tap_master_names [mcr_env MCR_TAP_BUFS "8 BUFx6f_ASAP7_75t_SL 1000 BUFx12f_ASAP7_75t_SL"]
# Each SRAM clock pin is 25 fF
set macro_tap_pins [mcr_env MCR_MACRO_TAP_PINS 2]
set macro_tap_names [mcr_env MCR_MACRO_TAP_BUFS "30 BUFx16f_ASAP7_75t_SL 1000 BUFx24_ASAP7_75t_SL"]
# Leaf drivers by load: {most sinks, master} pairs, so that a light leaf is not much faster than a full one
# BUFx12 took 42 ps for 16 sinks at SS, BUFx12f about 30 ps
set leaf_buffer_names [mcr_env MCR_LEAF_BUFS "1000 BUFx12f_ASAP7_75t_L"]
set leaf_gate_names [mcr_env MCR_LEAF_ICGS "4 ICGx2_ASAP7_75t_L 10 ICGx3_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L"]

proc mcr_sized {table count} {
  foreach {limit name} $table {
    if {$count <= $limit} {
      return $name
    }
  }
  error "clock_tree: no size for $count loads in $table"
}

# Input capacitance (fF) of a master's pin, from the first Liberty that has it
set pin_caps [dict create]
proc mcr_pin_cap {master_name pin_name} {
  if {![dict exists $::pin_caps $master_name/$pin_name]} {
    set port [lindex [get_lib_pins $master_name/$pin_name] 0]
    dict set ::pin_caps $master_name/$pin_name [get_property $port capacitance]
  }
  return [dict get $::pin_caps $master_name/$pin_name]
}

# Sum of the input capacitance of {object x y kind} leaves: a driver's input or an SRAM clock pin
proc mcr_leaf_load {leaves} {
  set load 0.0
  foreach leaf $leaves {
    lassign $leaf object x y kind
    if {$kind eq "pin"} {
      set load [expr {$load + [mcr_pin_cap [[[$object getInst] getMaster] getName] [[$object getMTerm] getName]]}]
    } else {
      set load [expr {$load + [mcr_pin_cap [[$object getMaster] getName] [[[mcr_pin $object in] getMTerm] getName]]}]
    }
  }
  return $load
}

proc mcr_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_tree: no master $name"
  }
  return $master
}

# Keep-out boxes: every macro with its halo and one more micron
set keepouts {}
set halo [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a point out of the macros, by the shortest way in x or y, and into the core
proc mcr_free_point {x y} {
  lassign $::core_box cx0 cy0 cx1 cy1
  set margin [expr {round(1.0 * $::dbu)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best ""
        foreach move $moves {
          lassign $move dx dy
          set nx [expr {$x + $dx}]
          set ny [expr {$y + $dy}]
          if {$nx < $cx0 + $margin || $nx > $cx1 - $margin || $ny < $cy0 + $margin || $ny > $cy1 - $margin} {
            continue
          }
          set length [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $nx $ny]
          }
        }
        if {$best ne ""} {
          lassign $best length x y
          set moved 1
        }
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {max($cx0 + $margin, min($cx1 - $margin, $x))}]
  set y [expr {max($cy0 + $margin, min($cy1 - $margin, $y))}]
  return [list $x $y]
}

set cell_count 0
proc mcr_place_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [mcr_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "clock_tree: cannot create $name"
  }
  lassign [mcr_free_point $x $y] px py
  set master [$inst getMaster]
  $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr ::cell_count
  return $inst
}

proc mcr_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "clock_tree: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# Buffer pins by master
proc mcr_pin {inst kind} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [$inst findITerm [dict get {in CLK out GCLK} $kind]]
  }
  return [$inst findITerm [dict get {in A out Y} $kind]]
}

proc mcr_is_register_clock {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match *DF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Split sinks into k clusters of nearly equal size, halving across the wider spread each time
proc mcr_clusters {sinks k} {
  if {$k <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set xspread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$xspread >= $yspread ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set k1 [expr {$k / 2}]
  set n1 [expr {int(round([llength $sinks] * double($k1) / $k))}]
  return [concat [mcr_clusters [lrange $sorted 0 [expr {$n1 - 1}]] $k1] \
    [mcr_clusters [lrange $sorted $n1 end] [expr {$k - $k1}]]]
}

proc mcr_box_of_path {path} {
  lassign $::core_box x0 y0 x1 y1
  set level 0
  foreach bit [split $path ""] {
    if {$level % 2 == 0} {
      set mid [expr {($x0 + $x1) / 2}]
      if {$bit} { set x0 $mid } else { set x1 $mid }
    } else {
      set mid [expr {($y0 + $y1) / 2}]
      if {$bit} { set y0 $mid } else { set y1 $mid }
    }
    incr level
  }
  return [list $x0 $y0 $x1 $y1]
}

# Mean position of {object x y ...} entries
proc mcr_centroid {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    set sx [expr {$sx + [lindex $entry 1]}]
    set sy [expr {$sy + [lindex $entry 2]}]
  }
  return [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
}

# Tap box of a point, as the path of halvings that leads to it
proc mcr_box_path {x y} {
  set path ""
  for {set level 0} {$level < $::levels} {incr level} {
    lassign [mcr_box_of_path $path] x0 y0 x1 y1
    if {$level % 2 == 0} {
      append path [expr {$x >= ($x0 + $x1) / 2}]
    } else {
      append path [expr {$y >= ($y0 + $y1) / 2}]
    }
  }
  return $path
}

set summary {}
foreach clock {core_clk axil_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "clock_tree: no port $clock"
  }
  set root_net [$bterm getNet]
  set tag [dict get {core_clk core axil_clk axil} $clock]
  # Rows apart, so that the two trees' buffers do not land on one spot
  set offset [expr {[dict get {core_clk 0 axil_clk 1} $clock] * round(1.62 * $dbu)}]

  # Sinks: {iterm x y group}, group "free" or the clock gate's name
  set sinks {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[[$inst findITerm CLK] getNet] ne $root_net} {
        error "clock_tree: [$inst getName] hangs on $clock other than by CLK"
      }
      lappend gates $inst
      continue
    }
    if {![$master isBlock] && ![mcr_is_register_clock $iterm]} {
      error "clock_tree: $clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a register, a clock gate nor a macro"
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y [expr {[$master isBlock] ? "macro" : "free"}]]
  }
  set gated_count 0
  foreach gate $gates {
    set gclk [$gate findITerm GCLK]
    foreach iterm [[$gclk getNet] getITerms] {
      if {$iterm eq $gclk} {
        continue
      }
      if {![mcr_is_register_clock $iterm]} {
        error "clock_tree: [$gate getName] drives [[$iterm getInst] getName], which is not a register clock"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y [$gate getName]]
      incr gated_count
    }
  }
  puts "clock_tree: $clock has [llength $sinks] sinks, $gated_count behind [llength $gates] clock gates"

  # Take every sink off its net; the gates' own nets stay for their first leaf
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }

  # Sinks by tap box
  set boxes [dict create]
  foreach sink $sinks {
    dict lappend boxes [mcr_box_path [lindex $sink 1] [lindex $sink 2]] $sink
  }

  # Trunk: repeaters at equal steps along the route up the west side and east to the centre, the first by the port
  lassign [[$bterm getBBox] xMin] port_x
  lassign $core_box cx0 cy0 cx1 cy1
  set centre_x [expr {($cx0 + $cx1) / 2}]
  set centre_y [expr {($cy0 + $cy1) / 2}]
  set start_y [expr {$cy0 + round(1.0 * $dbu)}]
  set rise [expr {$centre_y - $start_y}]
  set trunk_length [expr {$rise + $centre_x - $port_x}]
  set repeaters [expr {int(ceil(double($trunk_length) / ($trunk_step * $dbu)))}]
  set net $root_net
  set trunk_nets {}
  for {set index 0} {$index < $repeaters} {incr index} {
    set along [expr {$trunk_length * $index / $repeaters}]
    if {$along <= $rise} {
      set x [expr {$port_x + $offset}]
      set y [expr {$start_y + $along}]
    } else {
      set x [expr {$port_x + $along - $rise}]
      set y [expr {$centre_y + $offset}]
    }
    set repeater [mcr_place_cell $trunk_master_name mcr_${tag}_trunk_$index $x $y]
    [mcr_pin $repeater in] connect $net
    set net [mcr_new_net mcr_${tag}_trunk_$index]
    [mcr_pin $repeater out] connect $net
    lappend trunk_nets [$net getName]
  }
  set upper_net $net

  # H-tree nodes by path, from the root down; a node exists when its box holds sinks.
  # A level without a buffer passes its parent's net on, so that the buffer above drives an H.
  set node_paths [list ""]
  set parent_nets [dict create "" $upper_net]
  set htree_nets {}
  for {set level 0} {$level < $levels} {incr level} {
    set next_paths {}
    foreach path $node_paths {
      set has_sinks 0
      foreach box_path [dict keys $boxes] {
        if {[string range $box_path 0 [expr {[string length $path] - 1}]] eq $path} {
          set has_sinks 1
          break
        }
      }
      if {!$has_sinks} {
        continue
      }
      set net [dict get $parent_nets $path]
      if {[dict exists $level_master_names $level]} {
        lassign [mcr_box_of_path $path] bx0 by0 bx1 by1
        set node [mcr_place_cell [dict get $level_master_names $level] mcr_${tag}_h${level}_$path \
          [expr {($bx0 + $bx1) / 2 + $offset}] [expr {($by0 + $by1) / 2 + $offset}]]
        [mcr_pin $node in] connect $net
        set net [mcr_new_net mcr_${tag}_h${level}_$path]
        [mcr_pin $node out] connect $net
        lappend htree_nets [list $level [$net getName]]
      }
      dict set parent_nets ${path}0 $net
      dict set parent_nets ${path}1 $net
      lappend next_paths ${path}0 ${path}1
    }
    set node_paths $next_paths
  }

  # Leaf drivers in each tap box, then the box's tap buffers
  set leaf_count 0
  set tap_count 0
  set gate_copies 0
  set largest 0
  set most_leaves 0
  set gate_used [dict create]
  foreach box_path [lsort [dict keys $boxes]] {
    set feed_net [dict get $parent_nets $box_path]
    set groups [dict create]
    foreach sink [dict get $boxes $box_path] {
      dict lappend groups [lindex $sink 3] $sink
    }
    # Leaves: {driver x y}
    set leaves {}
    set macro_pins {}
    foreach group [lsort [dict keys $groups]] {
      set members [dict get $groups $group]
      # SRAM clock pins hang on taps of their own, one stage ahead of the registers that feed them, since
      # each SRAM input needs 50 ps of hold
      if {$group eq "macro"} {
        set macro_pins $members
        continue
      }
      set k [expr {([llength $members] + $leaf_sinks - 1) / $leaf_sinks}]
      foreach cluster [mcr_clusters $members $k] {
        lassign [mcr_centroid $cluster] x y
        if {$group eq "free"} {
          set driver [mcr_place_cell [mcr_sized $leaf_buffer_names [llength $cluster]] mcr_${tag}_leaf_$leaf_count $x $y]
          set leaf_net [mcr_new_net mcr_${tag}_leaf_$leaf_count]
          [mcr_pin $driver out] connect $leaf_net
        } else {
          set gate [$block findInst $group]
          if {![dict exists $gate_used $group]} {
            # The register bank's own gate drives its first leaf, on its own output net
            dict set gate_used $group 1
            set driver $gate
            $driver swapMaster [mcr_master [mcr_sized $leaf_gate_names [llength $cluster]]]
            lassign [mcr_free_point $x $y] px py
            $driver setLocation [expr {$px - [[$driver getMaster] getWidth] / 2}] [expr {$py - [[$driver getMaster] getHeight] / 2}]
            set leaf_net [[$driver findITerm GCLK] getNet]
            $leaf_net setSigType CLOCK
          } else {
            set driver [mcr_place_cell [mcr_sized $leaf_gate_names [llength $cluster]] ${group}_leaf_$gate_copies $x $y]
            foreach pin {ENA SE} {
              [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set leaf_net [mcr_new_net mcr_${tag}_gated_$gate_copies]
            [$driver findITerm GCLK] connect $leaf_net
            incr gate_copies
          }
        }
        foreach sink $cluster {
          [lindex $sink 0] connect $leaf_net
        }
        set largest [expr {max($largest, [llength $cluster])}]
        lappend leaves [list $driver $x $y cell]
        incr leaf_count
      }
    }
    # Taps: one buffer for every tap_leaves leaves, each sized by its share, then the SRAM pins' own taps
    set shares {}
    if {[llength $leaves] > 0} {
      set k [expr {max(([llength $leaves] + $tap_leaves - 1) / $tap_leaves, int(ceil([mcr_leaf_load $leaves] / $tap_load)))}]
      foreach share [mcr_clusters $leaves $k] {
        lappend shares [list $tap_master_names $share]
      }
    }
    if {[llength $macro_pins] > 0} {
      set k [expr {([llength $macro_pins] + $macro_tap_pins - 1) / $macro_tap_pins}]
      foreach share [mcr_clusters $macro_pins $k] {
        lappend shares [list $macro_tap_names [lmap sink $share {list {*}[lrange $sink 0 2] pin}]]
      }
    }
    set copy 0
    foreach entry $shares {
      lassign $entry sizes share
      lassign [mcr_centroid $share] x y
      set tap [mcr_place_cell [mcr_sized $sizes [mcr_leaf_load $share]] mcr_${tag}_tap_${box_path}_$copy $x $y]
      [mcr_pin $tap in] connect $feed_net
      set tap_net [mcr_new_net mcr_${tag}_tap_${box_path}_$copy]
      [mcr_pin $tap out] connect $tap_net
      foreach leaf $share {
        if {[lindex $leaf 3] eq "pin"} {
          [lindex $leaf 0] connect $tap_net
        } else {
          [mcr_pin [lindex $leaf 0] in] connect $tap_net
        }
      }
      set most_leaves [expr {max($most_leaves, [llength $share])}]
      incr copy
      incr tap_count
    }
  }
  puts "clock_tree: $clock [llength $htree_nets] H-tree buffers, $tap_count taps of at most $most_leaves leaves, $leaf_count leaves ($gate_copies clock gate copies) of at most $largest sinks"
  dict set summary $clock [list trunk $trunk_nets htree $htree_nets]
}
puts "clock_tree: $cell_count cells added"

# Align the two clocks: delay the earlier one at its trunk until the mean register arrivals are within
# MCR_ALIGN_PS at the slow corner, with clocks propagated over placement parasitics
set align_ps [mcr_env MCR_ALIGN_PS 8]
set align_master_name [mcr_env MCR_ALIGN_BUF BUFx4f_ASAP7_75t_L]
proc mcr_mean_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set sum [expr {$sum + [$path arrival]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_tree: no arrival at the registers of $clock_name"
  }
  return [expr {$sum / $count * 1e12}]
}
set_propagated_clock [all_clocks]
set align_count 0
set align_step 0.0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set core_mean [mcr_mean_arrival core_clk]
  set axil_mean [mcr_mean_arrival axil_clk]
  puts [format "clock_tree: mean register arrival, core_clk %.1f ps, axil_clk %.1f ps" $core_mean $axil_mean]
  set difference [expr {$core_mean - $axil_mean}]
  # The last delay buffer's worth, from the change it made
  if {$round > 0} {
    set align_step [expr {abs($difference - $last_difference)}]
  }
  set last_difference $difference
  # Stop within the tolerance, or where one more delay buffer would leave the clocks further apart
  if {abs($difference) <= $align_ps || ($round > 0 && abs($difference) < $align_step / 2.0)} {
    break
  }
  set early_tag [expr {$core_mean < $axil_mean ? "core" : "axil"}]
  # A delay buffer between the first trunk repeater and the net it drives
  set first [$block findInst mcr_${early_tag}_trunk_0]
  set first_out [[mcr_pin $first out] getNet]
  set delay [mcr_place_cell $align_master_name mcr_${early_tag}_align_$align_count \
    [lindex [$first getLocation] 0] [expr {[lindex [$first getLocation] 1] + round(2.0 * $dbu)}]]
  set delay_net [mcr_new_net mcr_${early_tag}_align_$align_count]
  [mcr_pin $first out] disconnect
  [mcr_pin $first out] connect $delay_net
  [mcr_pin $delay in] connect $delay_net
  [mcr_pin $delay out] connect $first_out
  incr align_count
}
unset_propagated_clock [all_clocks]
puts "clock_tree: $align_count delay buffers align the clocks"

# The flow's clock_tree_synthesis call finds the tree built
rename ::clock_tree_synthesis ::mcr_stock_clock_tree_synthesis
proc ::clock_tree_synthesis {args} {
  puts "clock_tree: the project's tree is built, the stock builder is not run (arguments $args)"
}
