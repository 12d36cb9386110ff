# Ulysses-MCR sign-off configuration, loopback suppression ECO

include = "signoff/ulysses_mcr.limits.toml"
design = "build/eco/design.json"
# 67,000 cells and 12 macros, flat: every tool's time-out four times the default
patience = 4

# axil_clk is core_clk divided by two at the top, so the two keep a fixed phase
related_clocks = [["core_clk", "axil_clk"]]

[vars]
flow = "build/flow/results/asap7/ulysses_mcr"

# The ECO's routed layout after its sizing round, and the patched sources synthesized as the flow does (make
# eco-synth)
[files]
synth = "build/eco/1_synth.v"
odb = "$flow/eco_functional2/6_final.odb"
gds = "$flow/eco_functional2/6_final.gds"

# The ECO against the base layout that it was made on
# Macros, clock tree and power grid stay as they are. M8 and M9 carry only the grid. Its rails and straps on M1,
# M2 and M5 share those layers with signal wires that the ECO routes, and the stage moves the few cells that it
# resizes, so the project's check-frozen-parts holds the macros' places and every supply shape.
[frozen]
start = "$flow/eco/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["u_regs.loopback_suppress$_SDFFE_PP0P_"]
reason = "the CONTROL flop (LOOPBACK_SUPPRESS) is the ECO's one new register, a sink added to an axil_clk leaf"

[[goal]]
figure = "cells_added"
max = 151

[[goal]]
figure = "cells_moved_or_resized"
value = "cells_moved + cells_resized"
max = 300

# Functional mode first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram model ORs writes, fakeram7_128x64 ships an empty stub and the fakeregfile model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the 16 chains after global placement"

# Register slave ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores address bits 1:0"
