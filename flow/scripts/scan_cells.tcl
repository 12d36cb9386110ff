# Scan twins of the plain flops

# Return the scan flop that replaces a plain flop master, or an empty string.
# DFFHQN and DFFLQN have SDFH and SDFL twins of the same drive and threshold flavour.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive flavour]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}
