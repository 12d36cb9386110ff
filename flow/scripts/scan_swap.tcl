# Scan flop swap

source $::env(MCR_FLOW_DIR)/scripts/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops first, because the loop below destroys instances
set plain {}
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name ne ""} {
    lappend plain [list $inst $twin_name]
  }
}

# Stop on a flop that has no scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && [scan_twin $master_name] eq ""} {
    utl::error FLW 901 "scan_swap: [$inst getName] ($master_name) has no scan twin"
  }
}

# Rebuild each flop on its twin under the same name, and tie its scan enable
# dbInst swapMaster refuses masters with more pins, so each flop is destroyed and created again.
foreach entry $plain {
  lassign $entry inst twin_name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

puts "scan_swap: [llength $plain] flops now scan flops"
