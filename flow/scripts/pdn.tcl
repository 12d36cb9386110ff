# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5, M8 and M9, block pins on M8 and M9
# M6 and M7 carry no straps, so the signals crossing the staging row keep every M6 track but the vias.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the cuts of the M5 to M8 stack and of the M8 to M9 vias, because pdngen's default arrays break the via spacing rules.
# The stack's landings on M6 run along the M8 strap: with the strap's 20 rows of cuts they were 1.574 um tall, and the
# kit's M6.W.2 allows 0.64 um across an M6 shape (728 markers in the GDS of run r9). Eight rows give 0.614 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -macro -cells {fakeram_256x128 fakeram_32x46 fakeram7_128x64 fakeregfile_128x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] \
  -voltage_domains CORE -name sram
add_pdn_connect -grid sram -layers {M4 M5}
