# Block timing view at one corner

set corner $::env(MCR_CORNER)
set views_dir $::env(MCR_VIEWS_DIR)

# Read the corner's cells and macros, and the layout
foreach lib $::env(MCR_LIBS) {
  read_liberty $lib
}
read_db $::env(MCR_ODB)
puts "write_views: database $::env(MCR_ODB), corner $corner"

# Read the constraints without input drivers
# write_timing_model counts a port's driving cell into every arc from it, the clock port's too, and the top
# sets its own drivers, so this copy of the mode's constraints leaves set_driving_cell out.
set ::clock_tree_built 1
read_sdc $::env(MCR_MODEL_SDC)
set_propagated_clock [all_clocks]

# Extract when sign-off has no extraction of this database, then read the corner's parasitics
if {$::env(MCR_RCX_RULES) ne ""} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(MCR_RCX_RULES)
  write_spef $::env(MCR_SPEF)
  puts "write_views: extracted with $::env(MCR_RCX_RULES)"
}
read_spef $::env(MCR_SPEF)
puts "write_views: parasitics $::env(MCR_SPEF)"

# Record the constraints as read
write_sdc -no_timestamp [file join $views_dir sdc model_$corner.sdc]

# Report the worst paths between the two clocks
foreach {from to} {axil_clk core_clk core_clk axil_clk} {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    foreach end $ends {
      puts [format "write_views: %s %s to %s %s slack %.1f ps at %s from %s" $corner $from $to $check \
        [get_property $end slack] [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
  }
}

# Write the timing model
set lib_file [file join $views_dir lib ulysses_mcr_$corner.lib]
write_timing_model -library_name ulysses_mcr_$corner -cell_name ulysses_mcr $lib_file
puts "write_views: wrote $lib_file"

# Record the mean insertion delay, from which the port budgets count, with the clock ports driven as at sign-off
# The model is written by now, so the driver no longer enters its arcs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk axil_clk}]
set latency_file [file join $views_dir lib latency_$corner.tcl]
set handle [open $latency_file w]
foreach clock {core_clk axil_clk} {
  set mean [mean_clock_arrival $clock]
  puts $handle [format "set insertion_ps(%s) %.1f" $clock $mean]
  puts [format "write_views: %s %s mean insertion %.1f ps, the port driven by a BUFx4" $corner $clock $mean]
}
close $handle

# Record the flat slack of every input, driven as at sign-off
# Sign-off lists the worst path of each endpoint only, which hides an input whose worst path ends at a register
# that a worse path reaches from elsewhere. The read-back check turns to these figures for such an input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
file mkdir [file join $views_dir flat]
set handle [open [file join $views_dir flat inputs_$corner.tsv] w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk axil_clk}} continue
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    if {[llength $ends] > 0} {
      puts $handle [format "input_%s\t%s\t%.1f" $check $name [get_property [lindex $ends 0] slack]]
      incr count
    }
  }
}
close $handle
puts "write_views: $corner flat slack of $count input checks"
