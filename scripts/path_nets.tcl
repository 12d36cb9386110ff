# Nets of the credit-bank paths

set out $::env(MCR_OUT)
file mkdir $out
set block_name [file rootname [file tail $::env(MCR_ODB)]]

# Read the slow corner and the stage's database and constraints
foreach lib $::env(MCR_LIBS) {
  read_liberty $lib
}
read_db $::env(MCR_ODB)
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the parasitics: the extraction, or the global routes with the flow's scaled layer values
# The estimate must come from the guides stored in the database. Guides loaded with read_guides carry no vias,
# and the estimate then leaves every net without wire (GRT-0008).
if {$::env(MCR_PARASITICS) eq "grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(MCR_ROOT)/flow/scripts/wire_rc.tcl
  mcr_global_route_rc
  if {[info exists ::env(MCR_ESTIMATE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(MCR_ESTIMATE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
  set route_kind -global_route
} else {
  read_spef $::env(MCR_PARASITICS)
  set route_kind -detailed_route
}
puts "path_nets: $block_name, parasitics $::env(MCR_PARASITICS)"

proc pin_named {name} {
  get_pins [string map {[ \\[ ] \\]} $name]
}

# Report the worst path and the worst path to each credit-bank endpoint
set start {u_credit_bank.decode_hit[61]$_SDFF_PP0_/CLK}
set end {u_credit_bank.ring_credit[1][67]$_DFFE_PP_/D}
set fields {input_pin slew capacitance fanout net}
report_checks -path_delay max -from [pin_named $start] -to [pin_named $end] -format full_clock_expanded \
  -fields $fields -digits 2 > $out/worst_path.rpt

# Follow the routed path's own pins where a list of them is given
if {[info exists ::env(MCR_THROUGH)]} {
  set handle [open $::env(MCR_THROUGH)]
  set through {}
  foreach name [split [string trim [read $handle]] "\n"] {
    lappend through -through [pin_named $name]
  }
  close $handle
  report_checks -path_delay max -from [pin_named $start] {*}$through -to [pin_named $end] -format full_clock_expanded \
    -fields $fields -digits 2 > $out/worst_path_through.rpt
  puts "path_nets: worst path timed through [expr {[llength $through] / 2}] given pins"
}

set endpoints {
  {u_credit_bank.ring_credit[1][67]$_DFFE_PP_/D}
  {u_credit_bank.queue_credit[0][139]$_DFFE_PP_/D}
  {u_credit_bank.queue_credit[0][71]$_DFFE_PP_/D}
  {u_credit_bank.queue_credit[2][151]$_DFFE_PP_/D}
  {u_credit_bank.eligible[87]$_SDFF_PP0_/D}
}
file delete $out/endpoints.rpt
foreach endpoint $endpoints {
  report_checks -path_delay max -to [pin_named $endpoint] -fields $fields -digits 2 >> $out/endpoints.rpt
}
report_worst_slack -max -digits 2 > $out/worst_slack.rpt
report_tns -digits 2 >> $out/worst_slack.rpt

# Collect the path's nets and cells from the report
set path_report $out/worst_path.rpt
if {[info exists ::env(MCR_THROUGH)]} {
  set path_report $out/worst_path_through.rpt
}
set handle [open $path_report]
set text [read $handle]
close $handle
set nets {}
foreach {match name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
  if {[regexp {^mcr_(core|axil)_} $name]} continue
  lappend nets $name
}
puts "path_nets: [llength $nets] data nets on the worst path"

# Write the data path's pins between the two registers, for the other stage to follow
set pins {}
foreach {match name} [regexp -all -inline -line {[\^v] (\S+) \(} [string range $text 0 [string first "data arrival time" $text]]] {
  lappend pins $name
}
set first [lsearch -exact $pins $start]
set pins [lrange $pins [expr {$first + 1}] end-1]
set handle [open $out/path_pins.txt w]
puts $handle [join $pins "\n"]
close $handle

# Write each net's driver, loads, wire and guides
set table [open $out/nets.tsv w]
puts $table [join {net driver driver_master loads guide_layers wire_layers} \t]
file delete $out/net_reports.rpt
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  set master ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads } else { set driver [$bterm getName]; set master port }
  }

  # Sum the guides' lengths per layer, less one gcell at each end of a box
  set guide_lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr guide_lengths $layer $length
  }
  set guide_text {}
  dict for {layer length} $guide_lengths {
    lappend guide_text "$layer:[format %.2f [expr {$length / 1000.0}]]"
  }

  # Sum the routed wire per layer from the dbWire
  set wire_text {}
  set wire [$net getWire]
  if {$wire ne "NULL" && [catch {
    set wire_lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set layer ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {[llength $last]} {
          dict incr wire_lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last [lrange $point 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getVia]
        catch {set layer [[$via getTopLayer] getName]}
      }
    }
    dict for {layer length} $wire_lengths {
      lappend wire_text "$layer:[format %.2f [expr {$length / 1000.0}]]"
    }
  } message]} {
    puts "path_nets: wire decoding on $name failed: $message"
    set wire_text failed
  }
  puts $table [join [list $name $driver $master $loads [join $guide_text ,] [join $wire_text ,]] \t]
  report_net -digits 3 $name >> $out/net_reports.rpt
  if {[catch {report_wire_length -net $name $route_kind -verbose} message]} {
    puts "path_nets: report_wire_length on $name failed: $message"
  }
}
close $table

# Write every instance's master and location for the comparison between stages
set cells [open $out/cells.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $cells [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
}
close $cells
puts "path_nets: [llength [$block getInsts]] instances written"

# Report the clock crossings as the func mode sees them
if {[info exists ::env(MCR_CROSSINGS)]} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks axil_clk] -group_path_count 100000 \
    -endpoint_path_count 1 -format summary -digits 2 > $out/crossings_core_to_axil.rpt
  report_checks -path_delay max -from [get_clocks axil_clk] -to [get_clocks core_clk] -group_path_count 100000 \
    -endpoint_path_count 1 -format summary -digits 2 > $out/crossings_axil_to_core.rpt
  report_checks -path_delay max -from [get_clocks axil_clk] -to [get_clocks core_clk] -digits 2 -fields $fields \
    > $out/crossing_worst_axil_to_core.rpt
  report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks axil_clk] -digits 2 -fields $fields \
    > $out/crossing_worst_core_to_axil.rpt
}
puts "path_nets: done"
