# Ulysses-MCR functional mode

set core_period 943
set axil_period 1886
# The flow reads a copy of this file elsewhere, so fall back to the checkout for the shared parts
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.tcl]]} {
  set constraints_dir [file join $::env(MCR_ROOT) constraints]
}
source [file join $constraints_dir clocks.tcl]

# Hold the scan enable low, as it is throughout functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir func_ports.tcl]
