# Read-back of the block views at one corner

set corner $::env(MCR_CORNER)
set views_dir $::env(MCR_VIEWS_DIR)
set check_dir $::env(MCR_CHECK_DIR)
set lib_file [file join $views_dir lib ulysses_mcr_$corner.lib]
set lef_file [file join $views_dir lef ulysses_mcr.lef]
set model_sdc [file join $views_dir sdc model_$corner.sdc]
set latency_file [file join $views_dir lib latency_$corner.tcl]
set flat_tsv [file join $views_dir flat inputs_$corner.tsv]
set signoff_tsv $::env(MCR_SIGNOFF_TSV)

proc fail {message} {
  puts "views_check: FAIL $message"
  exit 1
}

# Check that every view is there
foreach file [list $lib_file $lef_file $model_sdc $latency_file $flat_tsv $signoff_tsv] {
  if {![file readable $file]} {
    fail "$corner: $file is missing"
  }
}

# Read the technology, the abstract and the cells' and block's Liberty
read_lef $::env(MCR_TECH_LEF)
if {[catch {read_lef $lef_file} message]} {
  fail "$corner: the abstract does not read: $message"
}
foreach lib $::env(MCR_LIBS) {
  read_liberty $lib
}
if {[catch {read_liberty $lib_file} message]} {
  fail "$corner: the Liberty does not read: $message"
}
set block_cell [get_lib_cells -quiet ulysses_mcr_$corner/ulysses_mcr]
if {$block_cell eq ""} {
  fail "$corner: $lib_file holds no cell ulysses_mcr"
}
puts "views_check: $corner read $lef_file and $lib_file"

# Collect the block's ports from the Liberty, buses whole
set handle [open $lib_file]
set text [read $handle]
close $handle
set ranges [dict create]
foreach {all name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set ranges $name "\[$from:$to\]"
}
set ports {}
foreach {all name type direction} [regexp -all -inline {bus\("([^"]+)"\) \{\s*bus_type : ([^;]+);\s*direction : (\w+);} $text] {
  lappend ports [list $name $direction [dict get $ranges [string trim $type]]]
}
foreach {all name direction} [regexp -all -inline {pin\("([^"\[]+)"\) \{\s*direction : (\w+);} $text] {
  if {$name ni {VDD VSS}} {
    lappend ports [list $name $direction ""]
  }
}

# Check the abstract against the Liberty
set master [[ord::get_db] findMaster ulysses_mcr]
if {$master eq "NULL"} {
  fail "$corner: the abstract defines no macro ulysses_mcr"
}
set lef_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr lef_pins
  }
}
set lib_pins 0
foreach port $ports {
  if {[lindex $port 2] eq ""} {
    incr lib_pins
  } else {
    regexp {\[(\d+):(\d+)\]} [lindex $port 2] all from to
    incr lib_pins [expr {abs($from - $to) + 1}]
  }
}
if {$lef_pins != $lib_pins} {
  fail "$corner: the abstract has $lef_pins signal pins and the Liberty $lib_pins"
}
puts [format "views_check: %s %d signal pins in both, outline %.2f x %.2f um" $corner $lib_pins \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

# Write a wrapper that places the block as a macro, every port on a port of its own
set wrapper [file join $check_dir wrapper_$corner.v]
set handle [open $wrapper w]
puts $handle "module mcr_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction $range $name;"
}
puts $handle "  ulysses_mcr u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design mcr_wrapper

# Constrain the wrapper from the block's own constraints as the views' session read them
# Clocks, uncertainty, derates on every cell and net, case analysis and loads apply to the wrapper's ports as
# written. Sign-off counts each budget from the register nearest the mean clock arrival. The wrapper's clock ports
# get sign-off's driver, so the budget plus the mean insertion delay, counted from the clock's edge, is the same
# external delay.
source $latency_file
set handle [open $model_sdc]
set budgets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load) } $line]
      || [regexp {^set_timing_derate (-early|-late) \S+$} $line]} {
    eval $line
  } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]} \
      $line all command value clock side port]} {
    if {$command eq "set_input_delay"} {
      set value [expr {$value + $insertion_ps($clock)}]
    } else {
      set value [expr {$value - $insertion_ps($clock)}]
    }
    $command $value -clock $clock $side -add_delay [get_ports $port]
    incr budgets
  }
}
close $handle
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
if {[llength [all_clocks]] != 2 || $budgets == 0} {
  fail "$corner: $model_sdc gives [llength [all_clocks]] clocks and $budgets port budgets"
}
puts "views_check: $corner [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] {, }],\
 $budgets port budgets counted from insertion delays of [format %.1f $insertion_ps(core_clk)] ps (core_clk) and\
 [format %.1f $insertion_ps(axil_clk)] ps (axil_clk)"

# Set the tolerances, views minus sign-off, as shares of the mean insertion delay and in ps around the median
# The views carry no on-chip variation of the block's inside: write_timing_model sets the derates aside, so the
# arcs hold the clock tree, the input logic and the launch at nominal delay, with no reconvergence credit. Sign-off
# derates them by 5% and counts each budget from the derated arrival at a reference register. Both scale with the
# insertion delay, so the median difference of each kind must lie in a band of it, and every port near the median.
set insertion [expr {max($insertion_ps(core_clk), $insertion_ps(axil_clk))}]
set bands [dict create \
  input_setup  {0.10 0.20 12.0} \
  input_hold   {0.10 0.20 12.0} \
  output_setup {-0.15 -0.07 6.0} \
  output_hold  {-0.02 0.05 6.0}]

# Read sign-off's port slacks: outputs by endpoint, inputs as the worst endpoint started from them
set signoff [dict create]
set handle [open $signoff_tsv]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields tag side check flag slack endpoint startpoint
  set slack [expr {$slack * 1000.0}]
  if {$check eq "output setup" || $check eq "output hold"} {
    set key "output_[lindex $check 1] $endpoint"
  } elseif {[string first / $startpoint] < 0} {
    set key "input_$check $startpoint"
  } else {
    continue
  }
  if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
    dict set signoff $key $slack
  }
}
close $handle
puts "views_check: $corner [dict size $signoff] port figures from $signoff_tsv"

# Read the views' own flat figures of the inputs
set flat [dict create]
set handle [open $flat_tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] kind port slack
  dict set flat "$kind $port" $slack
}
close $handle
if {[dict size $flat] == 0} {
  fail "$corner: $flat_tsv holds no figure"
}

# Compare every port figure
# For an input whose own flat figure lies below sign-off's by more than 10 ps, sign-off listed another startpoint at
# the endpoint of the input's worst path, and the flat figure stands in.
set report [open [file join $check_dir compare_$corner.tsv] w]
puts $report "kind\tport\tviews_ps\treference_ps\treference\tdifference_ps"
set failures 0
foreach kind {input_setup input_hold output_setup output_hold} {
  lassign [dict get $bands $kind] low_share high_share spread
  set delay [expr {[string match *setup $kind] ? "max" : "min"}]
  set missing {}
  set stand_ins 0
  set rows {}
  dict for {key signoff_slack} $signoff {
    lassign $key key_kind port
    if {$key_kind ne $kind} continue
    set reference_slack $signoff_slack
    set source sign-off
    if {[dict exists $flat $key] && [dict get $flat $key] < $signoff_slack - 10.0} {
      set reference_slack [dict get $flat $key]
      set source flat
      incr stand_ins
    }
    if {[string match input* $kind]} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend missing $port
      continue
    }
    set views_slack [get_property [lindex $ends 0] slack]
    lappend rows [list $port $views_slack $reference_slack $source [expr {$views_slack - $reference_slack}]]
  }
  set count [llength $rows]
  if {$count == 0} {
    puts "views_check: $corner $kind has no port to compare"
    incr failures
    continue
  }
  set sorted [lsort -real [lmap row $rows {lindex $row 4}]]
  set median [lindex $sorted [expr {$count / 2}]]
  set low [expr {$low_share * $insertion}]
  set high [expr {$high_share * $insertion}]
  set outside {}
  set worst_views 1e9
  set worst_reference 1e9
  foreach row $rows {
    lassign $row port views_slack reference_slack source difference
    puts $report [format "%s\t%s\t%.1f\t%.1f\t%s\t%.1f" $kind $port $views_slack $reference_slack $source $difference]
    set worst_views [expr {min($worst_views, $views_slack)}]
    set worst_reference [expr {min($worst_reference, $reference_slack)}]
    if {abs($difference - $median) > $spread} {
      lappend outside [format "%s (%.1f)" $port $difference]
    }
  }
  set verdict PASS
  if {[llength $missing] > 0 || [llength $outside] > 0 || $median < $low || $median > $high} {
    set verdict FAIL
    incr failures
  }
  puts [format "views_check: %s %-12s %4d ports  worst %7.1f ps (sign-off %7.1f)  difference median %6.1f ps in %.1f to %.1f, range %6.1f to %6.1f within %.0f  %s" \
    $corner $kind $count $worst_views $worst_reference $median $low $high [lindex $sorted 0] [lindex $sorted end] $spread $verdict]
  if {$stand_ins > 0} {
    puts "views_check:   $stand_ins inputs compared with the flat figure, because sign-off lists another startpoint at their worst endpoint"
  }
  if {[llength $missing] > 0} {
    puts "views_check:   [llength $missing] ports have a sign-off figure and no path in the views, for example [lrange $missing 0 4]"
  }
  if {[llength $outside] > 0} {
    puts "views_check:   [llength $outside] ports lie more than $spread ps from the median, for example [lrange $outside 0 4]"
  }
}
close $report
if {$failures > 0} {
  fail "$corner: $failures comparisons out of tolerance or empty"
}
puts "views_check: $corner PASS"
