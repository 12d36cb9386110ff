# Instance boxes by unit, for the layout picture

read_db $::env(MCR_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(MCR_BOXES) w]
set die [$block getDieArea]
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Write one line per instance: kind, unit, box in um
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    set kind flop
  } else {
    set kind logic
  }
  regexp {^(u_[a-z_]+)} $name unit
  if {![info exists unit] || ![regexp {^u_} $name]} {
    set unit top
  }
  set box [$inst getBBox]
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $unit [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  unset unit
}
# Write the clock tree above the leaves: one line from each tree buffer's output to each load
foreach net [$block getNets] {
  if {![regexp {^mcr_(core|axil)_(trunk|align|h[0-9]|tap)} [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    puts $out [format "clock,%s,%.3f,%.3f,%.3f,%.3f" [$net getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
close $out
puts "unit_map: wrote $::env(MCR_BOXES)"
