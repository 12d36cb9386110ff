# Ulysses-MCR functional port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Ingress from the L2 filter
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" s_axis_*]

# Egress to host receive DMA
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" m_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" m_axis_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" m_axis_*]

# Credit return from the queue manager
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" cr_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" cr_*]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" cr_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" cr_*]

# AXI4-Lite registers
set_input_delay {*}$axil_outside -max 750 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil_outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$axil_outside -max 750 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil_outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# Resets
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$axil_outside -max 400 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0 [get_ports axil_rst_n]

# Test ports
# Chain 15 holds the axil_clk registers and chains 0 to 14 the core_clk ones, as the stitch script builds them.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_test_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_test_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 400 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$axil_outside -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 450 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_output_delay {*}$axil_outside -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[15]}]
