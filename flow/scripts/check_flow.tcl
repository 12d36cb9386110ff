# Constraint, macro and supply checks on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MCR_ODB)
puts "check_flow: [file tail $::env(MCR_ODB)] with [file tail $::env(MCR_SDC)]"

set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Read the constraints; a name that matches nothing is counted by the caller from the STA-0366 warnings
set ::clock_tree_built 0
read_sdc $::env(MCR_SDC)

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [sta::redirect_string_end]]
set listed [lsearch -all -inline -regexp [split $unconstrained "\n"] {^\s+\S}]
result unconstrained_endpoints [expr {[llength $listed] == 0}] "[llength $listed] listed[expr {[llength $listed] ? ": [lrange [lmap line $listed {string trim $line}] 0 5]" : ""}]"

# Check that each macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!($inside && $on_grid && $fixed)} {
    lappend illegal "[$inst getName] (inside $inside, grid $on_grid, [$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macros [expr {[llength $macros] == 12 && [llength $illegal] == 0}] "[llength $macros] macros, illegal: [expr {[llength $illegal] ? [lrange $illegal 0 3] : {none}}]"

# Check that every supply pin of every instance is on a supply net
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_connections [expr {[llength $open_supply] == 0}] "[llength $open_supply] supply pins unconnected [lrange $open_supply 0 3]"

# Check each supply net's grid, unless another mode's run checks it
if {[info exists ::env(MCR_GRID)] && $::env(MCR_GRID) == 0} {
  puts "check_flow: supply grids are checked in the first mode's run"
} else {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      result grid_$net_name 0 "no net $net_name"
      continue
    }
    set status [catch {check_power_grid -net $net_name} message]
    result grid_$net_name [expr {$status == 0}] [expr {$status ? $message : "every instance reaches the grid"}]
  }
}

if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: all checks passed"
