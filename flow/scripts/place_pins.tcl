# Pin placement by side

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^(${pattern})" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Clocks and resets at the south-west corner, where the clock spine ends
set_io_pin_constraint -pin_names [port_names {core_clk|axil_clk|core_rst_n|axil_rst_n}] -region bottom:0.5-4

# Register interface and scan on the south edge, west end
set_io_pin_constraint -pin_names [port_names {s_axil_|scan_}] -region bottom:5-40

# Ingress west, egress east, credit return north
set_io_pin_constraint -pin_names [port_names {s_axis_}] -region left:*
set_io_pin_constraint -pin_names [port_names {m_axis_}] -region right:*
set_io_pin_constraint -pin_names [port_names {cr_}] -region top:*

place_pins -hor_layers M4 -ver_layers M5
