# Ulysses-MCR sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: the requirements' estimate of about 48,000 cells; sign-off allows 1.5 times it
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop counts each 256x128 at 4 mW and each smaller macro at 1.5 mW
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_32x46 = 1.5
fakeram7_128x64 = 1.5
fakeregfile_128x64 = 1.5

# functional clocks: core 1.06 GHz, register clock its divide-by-two
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress from the L2 filter
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# credit return from the queue manager, the farther neighbour
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# egress to host receive DMA
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite registers, on axil_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# resets, scan ports and clocks in function
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_write_gbps"
min = 200.0

[[goal]]
figure = "bench_read_beats_per_cycle"
min = 1.0

# outline fixed at RTL freeze: die 293.76 x 146.88 um, 2:1 east-west, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43148.0
