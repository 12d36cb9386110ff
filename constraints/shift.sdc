# Ulysses-MCR scan shift mode

# The top drives the undivided 100 MHz shift clock on both clock ports.
set core_period 10000
set axil_period 10000
# The flow reads a copy of this file elsewhere, so fall back to the checkout for the shared parts
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.tcl]]} {
  set constraints_dir [file join $::env(MCR_ROOT) constraints]
}
source [file join $constraints_dir clocks.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Register interface and its chain
set axil_inputs [get_ports [list {s_axil_*} axil_rst_n {scan_in[15]}] -filter "direction == input"]
set axil_outputs [get_ports [list {s_axil_*} {scan_out[15]}] -filter "direction == output"]
set_input_delay {*}$axil_outside -max 4000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 4000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Every other port on core_clk
# scan_en has no case analysis here, so that its tree to every SE pin is timed against the 4000 ps budget below,
# and the functional paths are timed at the shift clock with it.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat {s_axis_*} {m_axis_*} {cr_*} core_rst_n scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]] -filter "direction == input"]
set core_outputs [get_ports [concat {s_axis_*} {m_axis_*} {cr_*} [lmap chain $core_chains {format {scan_out[%d]} $chain}]] -filter "direction == output"]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
