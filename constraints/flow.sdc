# Ulysses-MCR implementation constraints

set core_period 943
set axil_period 1886
# The flow reads a copy of this file elsewhere, so fall back to the checkout for the shared parts
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.tcl]]} {
  set constraints_dir [file join $::env(MCR_ROOT) constraints]
}
source [file join $constraints_dir clocks.tcl]

# scan_en has no case analysis here, so that repair sees the shift paths (hold) together with the functional ones.

source [file join $constraints_dir func_ports.tcl]

# Scan enable
# scan_en is constant in functional operation and changes only around the 10 ns shift, where the shift
# constraints give it 4000 ps and sign-off times its routed tree. Give its setup about 9.4 ns here (ten core or
# five register cycles) and keep its hold on the launch edge, so that repair does not rebuild its 13,000-pin tree
# for a functional period it never runs at.
set_multicycle_path 10 -setup -end -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 9 -hold -end -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 5 -setup -end -from [get_ports scan_en] -to [get_clocks axil_clk]
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks axil_clk]

# Loopback ECO provision
# Paths through consume_credit's decision gate get 100 ps less than the clock here, so that the ECO's
# suppression gate fits ahead of it on the routed layout. Sign-off times them at the clock period.
set_max_delay [expr {$core_period - 100}] -through [get_pins {u_pick.u_consume_gate/*/Y}]
