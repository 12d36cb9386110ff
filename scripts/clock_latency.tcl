# Clock insertion delay and skew

source [file join $::env(MCR_ROOT) scripts load_corner.tcl]

# Limits from the specification, section Budgets
set max_insertion_ps 350.0
set max_skew_ps 80.0

# Collect the sinks: register clock pins and every clock pin of the macros
set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
puts "clock_latency: [llength $sinks] sinks, [dict size $macro_masters] macro masters"

# Read the rising arrival at every sink, late for insertion and skew, early for reference
set unclocked {}
set results [dict create]
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {[llength $clocks] != 1 || $late eq "NULL" || $early eq "NULL"} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late_ps [expr {[$late arrival] * 1e12}]
  set early_ps [expr {[$early arrival] * 1e12}]
  set name [get_full_name $pin]
  if {![dict exists $results $clock]} {
    dict set results $clock [dict create count 0 max $late_ps max_pin $name min $late_ps min_pin $name early $early_ps]
  }
  set entry [dict get $results $clock]
  dict incr entry count
  if {$late_ps > [dict get $entry max]} {
    dict set entry max $late_ps
    dict set entry max_pin $name
  }
  if {$late_ps < [dict get $entry min]} {
    dict set entry min $late_ps
    dict set entry min_pin $name
  }
  if {$early_ps < [dict get $entry early]} {
    dict set entry early $early_ps
  }
  dict set results $clock $entry
}

# Report each clock against the limits
set failures 0
if {[llength $unclocked] > 0} {
  puts "clock_latency: FAIL [llength $unclocked] sinks have no single propagated clock, for example [lrange $unclocked 0 4]"
  incr failures
}
foreach clock [lsort [dict keys $results]] {
  set entry [dict get $results $clock]
  set insertion [dict get $entry max]
  set skew [expr {$insertion - [dict get $entry min]}]
  set verdict PASS
  if {$insertion > $max_insertion_ps || $skew > $max_skew_ps} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_latency: %-5s %-7s %-8s %5d sinks  insertion %7.1f ps  skew %6.1f ps  early minimum %7.1f ps  %s" \
    $mode $corner $clock [dict get $entry count] $insertion $skew [dict get $entry early] $verdict]
  puts "clock_latency:   latest [dict get $entry max_pin], earliest [dict get $entry min_pin]"
}
if {[dict size $results] == 0} {
  puts "clock_latency: FAIL no clock reaches a sink"
  incr failures
}
if {$failures > 0} {
  exit 1
}
