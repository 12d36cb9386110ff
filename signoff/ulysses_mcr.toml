# Ulysses-MCR sign-off configuration

include = "signoff/ulysses_mcr.limits.toml"
design = "$design"
# 67,000 cells and 12 macros, flat: every tool's time-out four times the default
patience = 4

# axil_clk is core_clk divided by two at the top, so the two keep a fixed phase
related_clocks = [["core_clk", "axil_clk"]]

[vars]
design = "design.json"
# The flow's results: synthesis in the base variant, and the routed layout after the first ECO round (make eco1),
# which repairs slew and capacitance only; -D layout=base judges the flow's routed layout.
flow = "build/flow/results/asap7/ulysses_mcr"
layout = "eco"

[files]
synth = "$flow/base/1_2_yosys.v"
odb = "$flow/$layout/6_final.odb"
gds = "$flow/$layout/6_final.gds"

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
