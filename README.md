# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip.

![Routed layout of r14, standard cells coloured by unit, macros in grey, clock tree in black](runs/routed.png)

The design is **not signed off**. Its function is verified against the reference model. Run r14 (commit a78f306, from synthesis) was routed with 0 markers and run through the whole sign-off, which ends SIGNOFF OPEN. 27 checks pass, among them DRC, LVS, IR drop, routing, clocks, electrical, hold, power, gate-level simulation, equivalence and the function checks. The one open item is setup: it misses by 16.1 ps at the slow corner on 37 endpoints of the credit bank, and `signoff/pending` lists it with its figure. The scan outputs now leave through port buffers, every port register meets the port skew, and the die is 2:1. The project's own checks all pass on r14: scan shift through every chain, clock insertion delay and skew (core_clk 301.4 ps and 55.3 ps at the slow corner), clock slew, SLVT share, utilization, the 2:1 outline and the four-state reset simulation. The ECO stage did not mend r14: its round read -45.2 ps on its extraction and left 169 routing markers, so the sign-off judges r14's routed layout before the ECO stage.

## Targets and results

Placement figures (run r2) come from commit cd359e2, the stock tree (r4) from commit 821f373, the planned tree (r8) from commit 78cea8a, the sign-off run on r9 from commit 496ac86, r10 and its ECO rounds from commits 2e6d798 and a542cbd, the tree trial t2 and r12 from commit e76d6c0, and r14, its sign-off run and its own checks from commit a78f306 (the flow of d5c88a3 with the RTL change; the ECO stage of 2da14d5). The sign-off run on r14 is `signoff run signoff/ulysses_mcr.toml -j 10 -D flow=build/flow_r14/results/asap7/ulysses_mcr -D layout=base --record` on commit bbc1c68, with r14's results in a folder of their own; `runs/signoff.csv` holds its figures. The own checks on r14 read the flow's extraction (`make signoff-own` with OWN_RESULTS on r14's routed results). Bench, mutant and coverage figures come from that sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | sign-off: -16.1 ps, 37 endpoints, TNS -0.167 ns, credit bank (r14, routed, before the ECO stage); earlier -59.0 ps (r10e2) | r14 |
| Hold | no violation | sign-off: +7.0 ps at the fast corner (r14) | r14 |
| Copy decisions | 1.0 per cycle | 1.000 | bench, workload |
| Staging write | 200 Gb/s | 334.2 Gb/s | bench, workload |
| Staging read | 1.0 beat per cycle | 1.000 | bench, workload |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles | specification, Latency; bench compares the copy stream with the model cycle for cycle |
| Cells | about 48,000 | 56,130 after synthesis, 63,012 in the routed layout with the tree, repair and hold cells (r14; 77,241 at the first synthesis, NUM_VF 128) | r14 |
| Starting utilization | 54% | 54.16% of the core in cells and macros (r14, `make check-cells`) | r14 |
| Outline | 2:1, east-west | die 293.76 x 146.88 um (43,147 um2), 2.000 to 1; core 285.12 x 142.56 um, 2.000 to 1 (r14, `make check-cells`) | r14 |
| SLVT share | at most 28% of cells | 8.17% (r14, `make check-cells`) | r14 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | routed r14, extracted: core_clk 301.4 ps and 55.3 ps skew at the slow corner, axil_clk 296.9 ps and 30.2 ps; every mode and corner passes (`make check-clock-latency`) | r14 |
| Static IR drop | at most 3% per rail | 1.78% on VDD, 1.85% on VSS (sign-off, r14) | r14 |
| Global routing | no overflow | 0 overflow, 819,285 um; M6 over the staging row 38% on average, 90% at the worst gcell | r14 |
| Detailed routing | no marker | r14: 0 markers after 8 passes; sign-off DRC clean over the 258 rules it judges (90 of the die's 450 windows), LVS passes | r14 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught, 20 of 20 in control, 1 set aside by rule (scan mode) | r14 sign-off |
| Coverage | 90% of lines and branches | 99.9% of lines (800 of 801), 99.7% of branches (327 of 328) | r14 sign-off |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table is in `runs/runs.rst`.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, and the flow from synthesis to GDS: scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree, global and detailed routing, fill and the GDS.

The RTL was frozen at commit d927f60 and changed once since, at commit a78f306, for a reason from the flow's reports: u_egress.raw_count[3] was the worst setup endpoint at every stage before the ECO on r10, at global routing on r11 and r12, and after the tree on r13 (-51.0 ps), because m_axis_tready chose the pop ahead of the count adders. The egress pointers and counts now form both next values and let produce pick one. The behaviour is meant to stay the same: the bench, which compares with the model cycle for cycle, passes on it, as do the netlist equivalence, mutants and coverage (r14 sign-off); no proof between the two RTL versions was run. The RTL is frozen again at a78f306. A later change needs a reason from a report, a review or a failing test.

Open:

- Setup at the slow corner, the one item in `signoff/pending`: -16.1 ps on 37 credit-bank endpoints of r14's routed layout (`runs/07-estimates-die-egress.rst`).
- The ECO stage does not mend r14. Its router stopped with DRT-1231 on a scan-enable pin that the round had not touched (also on r12), and the retry in the same session, which commit 2da14d5 added, left 169 markers on r14e1 (and routed slowly on r12e1). The round's extraction read -45.2 ps. Routing again in a fresh session, or taking the nearby scan-enable nets off before the first attempt, was not tried.
- The wire estimates are scaled to the extraction (`flow/scripts/wire_rc.tcl`) by factors measured on r10e2 and fitted on r10's global routes; they fit this design and its extraction, and the global-route pair matches the worst slack but not the total.
- The reworked tree puts SLVT buffers in the trunk, the H-tree and the taps, where the plan names LVT, because LVT alone stalled at 355 to 360 ps.
- The relinked chains are longer than the stock ones; a nearest-first order within each leaf was tried on the tree and not carried into a routed run (`runs/04-planned-clock-tree.rst`).
- The ECO revision.
- Mutants: the default draw is caught in full. The draw with `--seed 2` catches 30 of 30 and 18 of 20 in control logic (commit 3c8a66b). Its two survivors change nothing at any port. Mutant 102 drops the priority of the pending flag's set over its clear for VF 27, but the clear comes in cycle n+2 after a wrap in cycle n, and another wrap needs four more drops at one a cycle, so the pre-count is 0 at n+1 and at most 1 at n+2 and set and clear never meet. Mutant 103 writes zero to row 0 of the counter file in every core-reset cycle, which the first cycle after reset does anyway, and nothing reads the counter port during reset or before initialization is done.
- A DROP_LO read of an index at or above NUM_VF sets the DROP_HI snapshot to zero. The limits run checks DROP_HI after such a read, but no run reaches 2^32 drops on a VF, so the snapshot is zero before the read as well and the check cannot tell a cleared snapshot from a kept one.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,mutants` | the test command: the lock, the design description, the twelve bench runs and the mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow`; `make final` ends with the GDS |
| `make eco` | the ECO stage on the routed database (`flow/scripts/eco.tcl`), in two rounds: slew, setup and hold repair on the extraction, the grid vias held to M6.W.2, the nets of the router's last markers rerouted, incremental routing, fill, then the flow's final report and GDS, in the variants `eco` and `eco2`; the second round reads the first one's extraction. A router stop with DRT-1231 takes the named pin's net off and routes again in the same session. The stage does not mend r14 (169 markers left), so sign-off and the own checks read the routed layout before it; `-D layout=eco2` or `OWN_RESULTS` judge a round |
| `make ci-place` | the flow through placement, then `check-floorplan` and `check-flow` |
| `make check-floorplan` | utilization, aspect, macro placement and orientation, keep-outs, pin sides, supply straps, routing layers, qualifier nets and scan chains on the placed design |
| `make check-flow` | every mode's constraints on the placed design: names that match nothing, unconstrained endpoints, macro legality and supply connections |
| `make signoff` | the flow to GDS, the whole sign-off run on the routed layout, then the project's own checks |
| `make signoff-own` | the project's own checks on the routed layout: scan shift through every chain, clock insertion delay and skew, clock slew, SLVT share and outline, four-state reset simulation |
| `make layout-image` | the picture of the units and the clock tree (`IMAGE_STAGE=3_place` for the placed design) |
| `bash .ci/run` | what CI runs: the lock, the design description, the bench, coverage and the mutants, the flow through placement with its checks, and the early sign-off of the placed design |

`build/` holds every result and is not part of the repository. NUM_CORES sets the flow's threads (8 by default).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | one module per file; SRAMs and clock gates behind wrappers |
| `model/` | the cycle-based reference model |
| `tb/` | the top-level testbench and the macro models for simulation |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | ORFS settings and the Tcl hooks by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | runs table, run records and the layout picture |
| `scripts/`, `tests/` | the project's own checks for what the sign-off command does not measure |
