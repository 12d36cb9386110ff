# Clock tree setup

# Estimate clock wires on M5 rather than the platform's 51 ohm/um. The tree's nets run on M4 to M7, and M5 has
# the highest resistance of those the router gives them, so the estimate errs long.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their clock nets
# The tree builder would give the macros a tree of their own, clocked well apart from the registers that feed them.
# They go back on the register tree after it is built.
set ::mcr_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    lappend ::mcr_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_setup: [llength $::mcr_macro_clock_pins] macro clock pins held off the tree"
