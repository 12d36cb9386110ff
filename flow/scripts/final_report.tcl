# Resistance of the power layers

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename the clock tree's nets apart from their drivers
# The tree names each net after the buffer that drives it, which the database allows, but a Verilog netlist
# keeps cells and nets in one name space.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final_report: $renamed nets renamed apart from the cells of the same name"
