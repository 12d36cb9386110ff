# Clock tree slew

source [file join $::env(MCR_ROOT) scripts load_corner.tcl]

# Say whether the constraints limit clock-path slew themselves
set clock_path_limits 0
foreach file [glob [file join $::env(MCR_ROOT) constraints *]] {
  set handle [open $file]
  if {[regexp {set_max_transition[^\n]*-clock_path} [read $handle]]} {
    incr clock_path_limits
  }
  close $handle
}
if {$clock_path_limits == 0} {
  puts "clock_slew: the constraints set no clock-path slew limit (set_max_transition -clock_path), so the Liberty limits apply"
}

# Collect the clock network: clock ports and every leaf pin that a clock reaches
# get_pins without -hierarchical would miss the flat names that carry dots and brackets.
# The outputs of the tree builder's dummy loads drive nothing, so they are counted and left out.
set clock_pins [dict create]
set nets [dict create]
set floating 0
foreach pin [concat [get_pins -hierarchical *] [sta::find_port_pins_matching * 0 0]] {
  if {![sta::is_clock $pin]} continue
  set net [$pin net]
  if {$net ne "NULL"} {
    dict set nets [get_full_name $net] $net
  } elseif {![$pin is_top_level_port]} {
    incr floating
    continue
  }
  dict set clock_pins [get_full_name $pin] 1
}
puts "clock_slew: [dict size $clock_pins] clock network pins on [dict size $nets] nets, $floating unconnected outputs left out"

# Read the slew and its limit (Liberty and SDC, as the timer applies them) at every pin of those nets
set checked 0
set seen [dict create]
set over {}
set worst_slack 1e30
set worst_text ""
set highest_slew 0.0
set highest_text ""
dict for {net_name net} $nets {
  sta::redirect_string_begin
  sta::report_slew_checks $net 100000 0 1 [sta::scenes] max
  set text [sta::redirect_string_end]
  foreach {all pin limit slew} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(-?[0-9.]+)\s+slew\s+(-?[0-9.]+)} $text] {
    if {![dict exists $clock_pins $pin] || [dict exists $seen $pin]} continue
    dict set seen $pin 1
    incr checked
    set slack [expr {$limit - $slew}]
    if {$slack < 0} {
      lappend over "$pin $slew/$limit"
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_text "$pin slew $slew ps, limit $limit ps"
    }
    if {$slew > $highest_slew} {
      set highest_slew $slew
      set highest_text "$pin limit $limit ps"
    }
  }
}

# Check the macro clock pins, for which the timer applies no limit, against their Liberty default
# The fakeram views give default_max_transition at library level only, which OpenSTA leaves unapplied on inputs.
set macro_limits [dict create]
foreach lib $::env(MCR_LIBS) {
  set name [file rootname [file tail $lib]]
  if {[string match *.gz $lib] || [[ord::get_db] findMaster $name] eq "NULL"} continue
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[regexp {time_unit\s*:\s*"1([np])s"} $text -> unit] && [regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
    dict set macro_limits $name [expr {$unit eq "n" ? $value * 1000.0 : $value}]
  }
}
set unchecked {}
foreach pin [dict keys $clock_pins] {
  if {[dict exists $seen $pin]} continue
  set object [sta::find_pin $pin]
  if {$object eq "NULL"} {
    lappend unchecked $pin
    continue
  }
  if {[$object is_top_level_port]} {
    puts [format "clock_slew:   port %-10s %6.1f ps, no Liberty or SDC limit applies" $pin [get_property $object slew_max]]
    dict set seen $pin 1
    continue
  }
  set master [get_property [$object instance] ref_name]
  if {![dict exists $macro_limits $master]} {
    lappend unchecked $pin
    continue
  }
  set limit [dict get $macro_limits $master]
  set slew [get_property $object slew_max]
  dict set seen $pin 1
  incr checked
  if {$slew > $limit} {
    lappend over "$pin $slew/$limit"
  }
  if {$limit - $slew < $worst_slack} {
    set worst_slack [expr {$limit - $slew}]
    set worst_text "$pin slew $slew ps, limit $limit ps"
  }
  if {$slew > $highest_slew} {
    set highest_slew $slew
    set highest_text "$pin limit $limit ps"
  }
}

# Report against the limits
puts [format "clock_slew: %-5s %-7s %6d pins checked  highest %6.1f ps at %s" $mode $corner $checked $highest_slew $highest_text]
puts "clock_slew:   least margin at $worst_text"
if {[llength $unchecked] > 0} {
  puts "clock_slew: FAIL [llength $unchecked] clock network pins have no limit: [lrange $unchecked 0 19]"
  exit 1
}
if {[llength $over] > 0} {
  puts "clock_slew: FAIL [llength $over] pins over their limit, for example [lrange $over 0 4]"
  exit 1
}
puts "clock_slew: $mode $corner PASS"
