# Wire estimates scaled to the extraction
#
# The platform's wire values (its setRC.tcl) time the design more hopefully than the extraction of the routed
# layout does. Measured on the routed r10 after its second ECO round (r10e2), against its extraction:
# - the placement estimate (one resistance and one capacitance per um for every signal wire) read setup
#   -17.1 ps WNS and -50 ps TNS where the extraction read -59.0 ps and -6,108 ps. Over 482 sampled signal nets the
#   extraction had 1.13 times the estimate's wire capacitance and, on the 227 of them longer than 5 um, 1.30
#   times its resistance per um. With both factors the estimate reads -73.5 ps and -5,342 ps.
# - the global-route estimate (per layer, on r10's global routes) read +2.7 ps where the extraction after
#   detailed routing read -39.2 ps. With the layers' resistance times 1.10 and capacitance times 1.05 it reads
#   -44.9 ps. The placement factors there read -159.1 ps, so the layers get factors of their own.
# Stages that repair on an estimate source this file and call the procedure that fits their estimate. Via
# resistance and the clock's wire stay as the platform and the tree scripts set them.

proc mcr_scaled_rc {kind r_factor c_factor} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach line [split $text "\n"] {
    if {$kind eq "signal" && [regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance [expr {$r * $r_factor}] -capacitance [expr {$c * $c_factor}]
      incr count
    } elseif {$kind eq "layers" && [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $r_factor}] -capacitance [expr {$c * $c_factor}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 930 "wire_rc: no $kind wire values in the platform's setRC.tcl"
  }
  puts "wire_rc: $count $kind wire values scaled, resistance x $r_factor, capacitance x $c_factor"
}

# The placement estimate
proc mcr_placement_rc {} {
  mcr_scaled_rc signal 1.30 1.13
}

# The global-route estimate
proc mcr_global_route_rc {} {
  mcr_scaled_rc layers 1.10 1.05
}
