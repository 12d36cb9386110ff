# ECO stage routing

# Read the stage's unrouted database when run on its own
if {![info exists block]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  set block [ord::get_db_block]
}

# Route the nets without wires
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} { lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) }
if {[env_var_exists_and_non_empty dbProcessNode]} { lappend route_args -db_process_node $::env(dbProcessNode) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }

# Lift the non-default rule off the nets that keep their wires, and put it back after routing. Read back, the
# wires of r14's double-spaced tree nets gave 53 spacing markers at the tree's buffers in the router's first
# pass, 23 of them in its first 30%. With the rule lifted that 30% gave none (the trial ended there).
set lifted [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set lifted [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [dict size $lifted] nets with wires route without their non-default rule"

# The router can stop with DRT-1231 on a pin that has no access point, on a net that the round did not touch
# (r12's first round, r14e1). A second detailed_route in the same session then stalled: r14e1 kept 169 markers
# through 40 passes of no work. So the net of each such pin loses its wires, the database is written again, and
# the session ends; make runs this script again in a new session, at most four times.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
dict for {name rule} $lifted {
  [$block findNet $name] setNonDefaultRule $rule
}
if {$failed} {
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error "eco: detailed routing failed: $message"
  }
  foreach {- pin} $pins {
    # The database keeps the escapes of the router's names
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose net has no wires to take off"
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: routing stopped at $pin; [$net getName] loses its wires"
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  error "eco: routing stopped on a pin without access point, route again in a new session"
}

# Fill, supplies and the routed result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
