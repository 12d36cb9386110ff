# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip. The ECO revision adds one register bit, LOOPBACK_SUPPRESS (CONTROL bit 0), which stops a loopback frame's copy to its own source VF.

![Routed layout of the base revision (r19e), standard cells coloured by unit, macros in grey, clock tree in black](runs/routed.png)

## Release 1.2

Run r21 is one `make signoff` from a clean clone of commit 6e2e115, in a build folder that started empty, with the Makefile's thread counts (4 up to global routing and for sign-off, 10 for detailed routing and the ECO stages). It built the base layout (`make final`, then `make eco1`), ran the base's sign-off with `--record` and its project checks, then built the ECO revision (`make signoff-eco`: the patched sources and their synthesis, the loopback stage and its sizing round), ran its sign-off with `--record` and its project checks, `check-frozen-parts` included. It ran to its end in 6h29m and exited with status 0. Later commits change only documents and records.

| Revision | Sign-off command | Project checks | Signed off |
|---|---|---|---|
| Base (r21) | SIGNOFF PASS, 28 checks passed | PASS | yes |
| ECO (r21f) | SIGNOFF PASS, 29 checks passed | PASS | yes |

The base revision is the routed layout after one ECO round that repairs slew and capacitance only (`make eco1`, 29 cells changed), because the routed layout has 4 pins over the slew limit at the slow corner and 28 at the fast one. The ECO revision is the loopback stage on that layout, followed by a round that sizes cells up on its paths with less than 30 ps of setup slack without adding any, since the stage alone misses setup by 14.9 ps on the flow's extraction. The shift mode times scan_en, whose worst path (4,548.7 ps of slack at SS) is the mode's worst. The base layout places the frame's source VF registers beside the pick loop's mask and leaves consume_credit's paths 100 ps for the loopback ECO's gate (specification, ECO provision), so that the ECO keeps the source VF's decision cycle, as the requirements describe. Both revisions' DEF, netlist and SPEF equal those of runs r19e and r19f4 apart from their header lines, so the hand-off views built from those runs (`make views-all`) and the integration guide's figures stand for r21's layouts.

The stages of the earlier ECO form, which cleared the source VF's bit at the mask load, stay in the tree outside the build: `flow/scripts/mask_load.tcl` runs with `flow/scripts/eco_functional.tcl` at commit 260526c.

## Targets and results

Base figures come from run r21's sign-off and project checks, ECO figures from those of its ECO revision (r21f); `runs/signoff.csv` holds both revisions' sign-off figures. Earlier runs and their commits are in the runs table.

| Target | Specification | Base (r21) | ECO (r21f) |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | +20.6 ps (func), u_credit_bank.port_vf[3] to decode_base[2]; TT +163.7 ps, FF +207.6 ps; shift mode +4,548.7 ps, from scan_en | +4.0 ps (func), u_pick.desc_src[5] through the loopback test to u_credit_bank.decode_base[5]; TT +163.2 ps, FF +207.1 ps; shift mode +4,545.6 ps, from scan_en |
| Hold | no violation | +4.8 ps at the fast corner (func and shift), +15.0 ps at TT, +20.7 ps at SS | +4.6 ps at the fast corner (func and shift), +15.4 ps at TT, +20.9 ps at SS |
| The change | one flop and at most 150 gates; at most 300 existing cells moved or resized; macros, clock tree and power grid frozen | | 144 gates and one flop (145 cells added), 8 moved, 34 resized, 0 removed (42 of the 300), 565 nets rerouted; frozen check passes (clock tree with the CONTROL flop as its one exception, pins, pin order, outline, M8 and M9), and `check-frozen-parts` finds the 12 macros and 205,529 supply shapes unchanged |
| Function | matches the reference model cycle for cycle | bench 16 of 16 on the RTL, both netlists pass gate-level simulation | patched bench 16 of 16, including the decision-cycle cases, gate-level simulation on the patched synthesis and the ECO netlist, and equivalence with the patched synthesis pass |
| Copy decisions | 1.0 per cycle | 1.000 (bench, workload) | 1.000 |
| Staging write | 200 Gb/s | 334.3 Gb/s (bench, workload) | 334.3 Gb/s |
| Staging read | 1.0 beat per cycle | 1.000 (bench, workload) | 1.000 |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles (specification, section Latency; the bench compares the copy stream with the model cycle for cycle) | 5 cycles |
| Cells | about 48,000 (sign-off allows 72,000 after synthesis) | 56,477 after synthesis, 62,671 placed with the tree, repair and hold cells | 57,576 in the patched synthesis, 62,816 placed |
| Starting utilization | 54% | 54.23% of the core in cells and macros (`make check-cells`) | the base floorplan |
| Outline | 2:1, east-west; die at most 43,148 um2 | die 293.76 x 146.88 um (43,147.5 um2), 2.000 to 1; core 285.12 x 142.56 um | unchanged (frozen) |
| SLVT share | at most 28% of cells | 7.98%, 5,003 of 62,671 cells | 8.21%, 5,158 of 62,816 cells |
| Clock insertion delay and skew | at most 350 ps and 80 ps | core_clk 307.1 ps and 62.2 ps, axil_clk 293.2 ps and 28.5 ps at the slow corner, macro clock pins included; every mode and corner passes; clock slew at most 73.0 ps | core_clk 309.7 ps and 64.8 ps, axil_clk 293.3 ps and 28.5 ps at the slow corner; every mode and corner passes; clock slew at most 75.3 ps |
| Port skew | sign-off limits | 35.0 ps at the slow corner (at most 47.15) | 35.6 ps |
| Static IR drop | at most 3% per rail | 1.84% on the worst rail | 1.84% on the worst rail |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| Routing | no overflow, no marker | 0 markers after the slew round's incremental route; sign-off DRC clean, LVS passes | 0 markers after both rounds' incremental routes; DRC and LVS pass |
| Scan | every chain shifts | 16 chains, 12,572 flops (`make check-scan`) | 16 chains, 12,573 flops, chain 15 with 282, non-inverting |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | pass on the patched RTL |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | 99.9% of lines, 99.7% of branches; mutants 30 of 30 and 20 of 20 in control |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table, Ulysses-MCR runs, and the run records are in `runs/`.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, the flow from synthesis to GDS (scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree and after global routing, routing, fill and the GDS), the base revision's sign-off (SIGNOFF PASS in r21), the ECO's specification, patches, stage, sign-off configuration and sign-off (SIGNOFF PASS in r21f), both revisions' hand-off views (`make views-all`) and the integration guide.

The RTL was frozen at commit d927f60 and changed twice since, each time for a reason from the flow's reports. Commit a78f306 lets the egress pointers and counts form both next values, since m_axis_tready chose the pop ahead of the count adders (r10 to r13). Commit 8fbb1a0 reads the credit bank's returned credit a cycle ahead of its add and forwards a take or an add on the same credit in the cycle between, since r14's setup miss ran through the 96-way read, the add and the fan-out in one cycle (runs record Credit-bank gap between global and detailed routing). The credit bank's change is proved against the bank of a78f306 (`make prove-credit-bank`, unbounded, at four VFs) and was read once before it was built (design review, rows C1 to C4).

Open:

- Not tested in the ECO revision: a CONTROL write while a frame stalls in the loop on a full copy queue, a register reset while a frame is in the loop (design review, rows L4 and L5), and sink backpressure in the bench's decision-cycle cases, which assume one-beat copies and an always-ready sink. That bench case's edges were set from the base pipeline's latency, so a change of that latency would also fail it.
- The resets run checks that DROP_HI reads 0 after a register reset, but no counter there passes 2^32, so a reset that kept the snapshot would pass too. The limits run preloads a counter near 2^32 for the DROP_LO check at or above NUM_VF, and the same preload would serve the resets run.
- CI misses its aim of 20 minutes (section CI run time). The landing CI run on commit 6e2e115 passed in 32m20s. The one on commit 2c2e5cf passed in 27m25s, 41% of it in the global placement of the flow through placement. The CI run on commit 8d9ed61 passed in 46m26s with nothing else running, because synthesis and global placement took about 1.5 times their CPU time of the timing runs (global placement 21m23s), so the machine's speed varies by that much between runs.
- The wire estimates are scaled to the extraction (`flow/scripts/wire_rc.tcl`) by factors measured on r10e2 and fitted on r10's global routes. They leave out coupling on long nets in dense logic, which is why the repair after global routing aims 55 ps past zero; r16's worst slack still fell by 44.3 ps from global routing to sign-off.
- The reworked tree puts SLVT buffers in the trunk, the H-tree and the taps, where the plan names LVT, because LVT alone stalled at 355 to 360 ps.
- The relinked chains are longer than the stock ones; a nearest-first order within each leaf was tried on the tree and not carried into a routed run (runs record Planned clock tree).
- Mutants: the default draw is caught in full. The draw with `--seed 2` catches 30 of 30 and 18 of 20 in control logic (commit 3c8a66b). Its two survivors change nothing at any port. Mutant 102 drops the priority of the pending flag's set over its clear for VF 27, but the clear comes in cycle n+2 after a wrap in cycle n, and another wrap needs four more drops at one a cycle, so the pre-count is 0 at n+1 and at most 1 at n+2 and set and clear never meet. Mutant 103 writes zero to row 0 of the counter file in every core-reset cycle, which the first cycle after reset does anyway, and nothing reads the counter port during reset or before initialization is done.
- The power grid's rails and straps on M1, M2 and M5 share those layers with signal wires, which sign-off's frozen check holds together, so the ECO's configuration holds M8 and M9 and the project's `check-frozen-parts` compares every supply shape and every macro's place with the base.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_THREADS=8` | both revisions from a clean checkout: the flow to GDS and its slew and capacitance round (`eco1`, the base layout), the base's sign-off with `--record` (`runs/signoff.csv`) and project checks, then `make signoff-eco` |
| `make signoff-eco` | the ECO revision on the base layout: `eco-src`, `eco-synth`, `eco-functional`, `eco-functional-size`, the sign-off run of `signoff/ulysses_mcr_eco.toml` with `--record`, and the project checks on its results (four-state on the patched RTL and on the ECO netlist, and `check-frozen-parts`) |
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,coverage,mutants` | the test command: the lock, the design description, the twelve bench runs, coverage and the mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow`; `make final` ends with the GDS. NUM_CORES (4) sets the threads up to global routing, ROUTE_THREADS (10) those of detailed routing and the ECO stages |
| `make eco-src` | a copy of the sources with the loopback ECO's patches (`eco/`) applied, and a design description for its bench |
| `make eco-synth` | the patched RTL synthesized as the flow does, into `build/eco/1_synth.v`, the ECO's reference for equivalence |
| `make eco-functional` | the loopback ECO (`flow/scripts/eco_functional.tcl`) on the base layout, in the variant `eco_functional`: the CONTROL flop on the axil_clk leaf nearest the loop with its decodes by the register file's registers; the test of the mask against the frame's source VF registers (resized to SDFHx4, their base loads behind a buffer) and an OA31 on each decision gate's earlier input; threshold swaps on any failing paths (ECO_SWAPS, 300); incremental routing, fill, the final report and GDS. `make eco-functional-size` then sizes cells up or swaps them to SLVT on every path with less than 30 ps of setup slack (variant `eco_functional2`, the ECO revision) |
| `make eco-cut-points` | the slow corner's slack, arrival and loads at each net or pin where the loopback suppression could cut in, on the base's routed layout (`build/eco/cut_points.log`) |
| `make eco1`, `make eco`, `make eco0` | the ECO stage on the routed database (`flow/scripts/eco.tcl`): `eco1` repairs slew and capacitance only and gives the base layout; `eco` adds a second round with timing repair; `eco0` is a round without edits that must give the layout back |
| `make views-all` | both revisions' hand-off views in `build/views/base` and `build/views/eco` (GDS, abstract LEF, Liberty at SS, TT and FF each from a session of its own, SPEF per corner, netlist, mode SDC), each read back against its own sign-off run; `make views` and `make views-check` do one revision |
| `make prove-credit-bank` | the unbounded proof (PDR, at four VFs) that the credit bank's outputs match those of its frozen revision at every edge after reset |
| `make ci-place` | the flow through placement, then `check-floorplan` and `check-flow` |
| `make signoff-own` | the project's own checks on a routed layout: scan shift through every chain, clock insertion delay and skew, clock slew, SLVT share and outline, four-state reset simulation on the RTL and on the netlist |
| `make layout-image` | the picture of the units and the clock tree (`IMAGE_STAGE=3_place` for the placed design) |
| `bash .ci/run` | what CI runs: the lock, the design description, the bench, coverage and the mutants; the patched bench and its coverage on the ECO's sources; the flow through placement with its checks; and the early sign-off of the placed design |

`build/` holds every result and is not part of the repository.

### CI run time

CI misses its aim of 20 minutes. The CI timing run on commit fc7040b passed (exit status 0) in 35m05s, 15m05s over the aim, from a clean clone with an empty HOME and CI_THREADS at 8. Another flow run used 4 threads beside it on the same 15-core machine (load average 8 to 9). The flow through placement takes 84% of the time, and its global placement alone 41%. The summary lines of `.ci/run` give each step's time and the total, and the items below come from the sign-off reports (`build/ci/*/report.json`), the bench logs and the ORFS stage logs of the run.

| Step | Largest items | CI timing run on commit fc7040b | CI timing run on commit 669a70d |
|---|---|---|---|
| Function checks | whole step (checks side by side on 8 threads) | 3m21s | 4m07s |
| | mutants (30 of 30 and 20 of 20 in control logic caught), the longest check | 198 s | 244 s |
| | coverage, bench (about 30 s of Verilator build, then twelve runs with 12 s of simulation in all, the longest r4 at 3.1 s) | 49 s, 47 s | 60 s, 54 s |
| Loopback ECO sources | whole step | 0m59s | 1m11s |
| | coverage, bench (thirteen runs) | 58 s, 52 s | 70 s, 65 s |
| Flow through placement | whole step | 29m24s | 29m28s |
| | synthesis (Yosys 1m57s on one thread) | 2m12s | 2m19s |
| | floorplan (macros, taps and grid included) | 1m54s | 2m07s |
| | global placement (3_3) | 14m19s | 16m45s |
| | repair after global placement (3_4) | 2m23s | 2m03s |
| | detailed placement and its setup repair (3_5) | 3m02s | 3m00s |
| | `check-floorplan` and `check-flow` | 5m16s | 2m46s |
| Early sign-off | whole step | 1m21s | 1m14s |
| | sdc, constrained and exceptions, side by side | 80 s | 72 s |
| Total | | 35m05s | 36m00s |

Global placement runs timing-driven and routability-driven. Its routability mode takes 1481 of its 1846 iterations in 17 rounds, never reaches its congestion target and goes back to the 14th round's minimum (weighted congestion 1.058). It kept about two of its 8 threads busy on average (194% CPU), so more threads would gain little there.

Commit 669a70d checks the supply grids in the first mode's run of `check-flow` alone. `check_power_grid` took 78 s of each mode's 100 s run, and the grids do not depend on the constraints, so the other two runs repeated it. On the placed design of the first run, `check-flow` took 148.6 s instead of about 290 s. The CI timing run on commit 669a70d passed with 46 placement checks instead of 50 (the four repeated grid lines) and the same placed database (equal SHA-1). Its total was 36m00s, because the other flow run moved to detailed routing on 10 threads as it started (load average 12 to 13) and global placement took 2m26s longer.

These changes would cut time further without removing a check. They are not applied.

- Run the function and ECO sign-off steps (4m20s) beside synthesis and floorplan (4m06s, about one thread), with the sign-off at `-j 7` while they share the 8 threads. This would save up to 4 minutes.
- Run the early sign-off beside `check-floorplan` and `check-flow`, which also use about one thread each. This would save up to 1m20s.
- Run the three modes of `check-flow` side by side, to save about 40 s.

Even with all of them, CI would take about 27 minutes on this machine, so the aim of 20 minutes needs a faster global placement. Settings that stop the routability rounds earlier would change the placed design, which must stay the one that the signed-off flow builds. That is a change to the flow, with its own closure and sign-off, not to CI.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | one module per file; SRAMs and clock gates behind wrappers |
| `model/` | the cycle-based reference model |
| `tb/` | the top-level testbench and the macro models for simulation |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | ORFS settings and the Tcl hooks by stage, the timing ECO and the loopback ECO |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `eco/` | the loopback ECO's patches to the specification, RTL, model, bench and run list |
| `runs/` | runs table, run records, sign-off figures and the layout picture |
| `scripts/`, `tests/` | the project's own checks for what the sign-off command does not measure, the credit bank's proof, the hand-off view scripts and the timing analysis scripts of the run records |
