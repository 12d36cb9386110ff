# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip.

![Routed layout of r16, standard cells coloured by unit, macros in grey, clock tree in black](runs/routed.png)

The base revision is signed off: `make signoff` on run r16 gives SIGNOFF PASS in both modes at every corner, and the project's own checks pass: scan shift through all 16 chains (12,572 flops), clock insertion delay and skew at every sink in both modes and all three corners, clock slew, SLVT share, utilization and outline, and the four-state reset simulation. r16 is the flow of commit a400e7e from synthesis to GDS in a clean clone; its sign-off ran after commit 4d31cb7, which removed the last pending row and changes nothing in the flow (runs record Credit bank read ahead and the repair margin at global routing). Setup meets 943 ps with +11.0 ps at the slow corner and hold +4.4 ps at the fast one, and DRC, LVS, IR drop, routing, clocks, electrical, equivalence, gate-level simulation and the function checks pass. The loopback ECO revision is specified, patched and tested at RTL; its stage on a routed layout, tried on r14, adds 30 gates and one flop and routes clean but misses setup by up to 581.7 ps, so the ECO revision is not signed off.

## Targets and results

Figures of the base revision come from run r16: the flow of commit a400e7e (RTL of commit 8fbb1a0), routed in a clean clone, its sign-off run (`make signoff`, `signoff run -j 8 signoff/ulysses_mcr.toml --record`) after commit 4d31cb7 on the same layout, and the own checks of that `make signoff`. `runs/signoff.csv` holds the sign-off figures. Earlier runs and their commits are in the runs table.

| Target | Specification | Measured (r16) |
|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | +11.0 ps (func), u_credit_bank.port_vf[3] to decode_base[6]; TT +178.3 ps, FF +228.7 ps; shift mode +5.55 ns. r14 missed by 16.1 ps |
| Hold | no violation | +4.4 ps at the fast corner (func and shift), +11.2 ps at TT, +14.6 ps at SS |
| Copy decisions | 1.0 per cycle | 1.000 (bench, workload) |
| Staging write | 200 Gb/s | 334.3 Gb/s (bench, workload) |
| Staging read | 1.0 beat per cycle | 1.000 (bench, workload) |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles (specification, section Latency; the bench compares the copy stream with the model cycle for cycle) |
| Cells | about 48,000 | 56,477 after synthesis, 62,470 placed with the tree, repair and hold cells (77,241 at the first synthesis, NUM_VF 128) |
| Starting utilization | 54% | 54.23% of the core in cells and macros (`make check-cells`) |
| Outline | 2:1, east-west; die at most 43,148 um2 | die 293.76 x 146.88 um (43,147.5 um2), 2.000 to 1; core 285.12 x 142.56 um |
| SLVT share | at most 28% of cells | 7.14%, 4,461 of 62,470 cells (`make check-cells`) |
| Clock insertion delay and skew | at most 350 ps and 80 ps | core_clk 304.9 ps and 57.2 ps, axil_clk 301.2 ps and 39.3 ps at the slow corner, macro clock pins included; every mode and corner passes (`make check-clock-latency`); clock slew at most 70.2 ps |
| Port skew | sign-off limits | core_clk 26.1 ps (at most 47.15), axil_clk 19.5 ps (at most 94.3) at the slow corner |
| Static IR drop | at most 3% per rail | 1.78% on VDD, 1.84% on VSS |
| Global routing | no overflow | 0 overflow, 803,687 um; M6 over the staging row 39% on average, 101% at the worst gcell |
| Detailed routing | no marker | 0 markers after 6 passes; sign-off DRC clean over the 258 rules it judges, LVS passes |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control (1 set aside by rule, scan mode) |
| Coverage | 90% of lines and branches | 99.9% of lines (811 of 812), 99.7% of branches (339 of 340) |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table, Ulysses-MCR runs, and the run records are in `runs/`.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, the flow from synthesis to GDS (scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree and after global routing, routing, fill and the GDS), and the base revision's sign-off (r16).

The RTL was frozen at commit d927f60 and changed twice since, each time for a reason from the flow's reports. Commit a78f306 lets the egress pointers and counts form both next values, since m_axis_tready chose the pop ahead of the count adders (r10 to r13). Commit 8fbb1a0 reads the credit bank's returned credit a cycle ahead of its add and forwards a take or an add on the same credit in the cycle between, since r14's setup miss ran through the 96-way read, the add and the fan-out in one cycle (runs record Credit-bank gap between global and detailed routing). The credit bank's change is proved against the bank of a78f306 (`make prove-credit-bank`, unbounded, at four VFs) and was read once before it was built (design review, rows C1 to C4). The RTL is frozen at 8fbb1a0. A later change needs a reason from a report, a review or a failing test.

Open:

- The loopback ECO revision. Its specification, RTL, model and bench are patches in `eco/` that pass the patched bench (16 of 16), coverage and mutants at RTL. The stage that makes it on a routed layout (`make eco-functional`, 30 gates and one flop, no existing cell moved) ran on r14 and routed with 0 markers, but setup on the qualifier paths fails by up to 581.7 ps (runs record Loopback suppression ECO on r14): the ECO's compare waits for the encoded pick_vf, which leaves its encoder at 862 ps, and consume_credit then fans out to the credit bank. A form of the suppression that does not wait for the encoder is needed, and the specification's ECO provision does not give one. Its sign-off configuration (`signoff/ulysses_mcr_eco.toml`) validates but has not run; the ECO revision's views, the integration guide's revisions and the release are not done.
- The ECO stage runs threshold swaps on the routed layout (r14e2: -16.1 to -8.6 ps, no wire changed) and gives the layout back unchanged without edits (r14e0). A round that reroutes nets has not run with the stage as it now stands, and its retry in a new session after DRT-1231 has not met a real router stop.
- The wire estimates are scaled to the extraction (`flow/scripts/wire_rc.tcl`) by factors measured on r10e2 and fitted on r10's global routes. They leave out coupling on long nets in dense logic, which is why the repair after global routing aims 55 ps past zero; r16's worst slack still fell by 44.3 ps from global routing to sign-off.
- The reworked tree puts SLVT buffers in the trunk, the H-tree and the taps, where the plan names LVT, because LVT alone stalled at 355 to 360 ps.
- The relinked chains are longer than the stock ones; a nearest-first order within each leaf was tried on the tree and not carried into a routed run (runs record Planned clock tree).
- Mutants: the default draw is caught in full. The draw with `--seed 2` catches 30 of 30 and 18 of 20 in control logic (commit 3c8a66b). Its two survivors change nothing at any port. Mutant 102 drops the priority of the pending flag's set over its clear for VF 27, but the clear comes in cycle n+2 after a wrap in cycle n, and another wrap needs four more drops at one a cycle, so the pre-count is 0 at n+1 and at most 1 at n+2 and set and clear never meet. Mutant 103 writes zero to row 0 of the counter file in every core-reset cycle, which the first cycle after reset does anyway, and nothing reads the counter port during reset or before initialization is done.
- A DROP_LO read of an index at or above NUM_VF sets the DROP_HI snapshot to zero. The limits run checks DROP_HI after such a read, but no run reaches 2^32 drops on a VF, so the snapshot is zero before the read as well and the check cannot tell a cleared snapshot from a kept one.
- The loopback ECO's bench checks a CONTROL write in mid-frame only where the source VF's decision cycle follows from the latency table (no stall ahead of it).
- The integration guide gives r14's figures and has not been brought to r16. r16's views were built (`make views` on its routed results) and read back (`make views-check`: PASS at SS, TT and FF); they differ from sign-off by the derates that write_timing_model leaves out (input setup +42.3 ps at SS, +27.6 ps at FF, output setup -30.5 ps at SS, median over the ports), as r14's did.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,coverage,mutants` | the test command: the lock, the design description, the twelve bench runs, coverage and the mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow`; `make final` ends with the GDS |
| `make eco` | the ECO stage on the routed database (`flow/scripts/eco.tcl`), in two rounds (variants `eco` and `eco2`, the second reading the first one's extraction): threshold swaps on the extraction first, outside incremental routing, with the extraction read again after each pass; resizing, buffering and hold repair only with `MCR_ECO_RESIZE=1`; then incremental routing of the nets that changed, fill, and the flow's final report and GDS. A round that changes no wire is not routed. A router stop with DRT-1231 takes that net off and routes again in a new session (`flow/scripts/eco_route.tcl`). `-D layout=eco2` or `OWN_RESULTS` judge a round |
| `make eco0` | a round of the ECO stage without edits, which must give back the routed layout (r14: 0 markers, the same slack, every net and fill cell as read) |
| `make eco-synth` | the patched RTL (`eco/rtl.patch` on the revision ECO_BASE_REV, the present one by default) synthesized as the flow does, into `build/eco/1_synth.v` |
| `make eco-functional` | the loopback suppression ECO (`flow/scripts/eco_functional.tcl`) on the base variant's routed database: one CONTROL flop and the compare and qualifier gates, incremental routing, fill, the final report and GDS, in the variant `eco_functional`; `signoff/ulysses_mcr_eco.toml` is to judge it |
| `make prove-credit-bank` | the unbounded proof (PDR, at four VFs) that the credit bank's outputs match those of its frozen revision at every edge after reset |
| `make eco-src` | a copy of the sources with the loopback ECO's patches (`eco/`) applied, and a design description for its bench: `signoff run signoff/ulysses_mcr.toml -D design=build/eco/design.json --only design,bench,coverage` |
| `make views`, `make views-check` | the hand-off views of a routed revision (GDS, abstract LEF, Liberty at SS, TT and FF, SPEF per corner, netlist, mode SDC) in `build/views/REVISION`, and their read-back against sign-off's figures |
| `make ci-place` | the flow through placement, then `check-floorplan` and `check-flow` |
| `make check-floorplan` | utilization, aspect, macro placement and orientation, keep-outs, pin sides, supply straps, routing layers, qualifier nets and scan chains on the placed design |
| `make check-flow` | every mode's constraints on the placed design: names that match nothing, unconstrained endpoints, macro legality and supply connections |
| `make signoff` | the flow to GDS, the whole sign-off run on the routed layout with `--record` (`runs/signoff.csv`), then the project's own checks |
| `make signoff-own` | the project's own checks on the routed layout: scan shift through every chain, clock insertion delay and skew, clock slew, SLVT share and outline, four-state reset simulation |
| `make layout-image` | the picture of the units and the clock tree (`IMAGE_STAGE=3_place` for the placed design) |
| `bash .ci/run` | what CI runs: the lock, the design description, the bench, coverage and the mutants; the patched bench and its coverage on the loopback ECO's sources; the flow through placement with its checks; and the early sign-off of the placed design. It prints each step's verdict |

`build/` holds every result and is not part of the repository. NUM_CORES sets the flow's threads (8 by default).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | one module per file; SRAMs and clock gates behind wrappers |
| `model/` | the cycle-based reference model |
| `tb/` | the top-level testbench and the macro models for simulation |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | ORFS settings and the Tcl hooks by stage |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | the loopback ECO's patches to the specification, RTL, model, bench and run list |
| `runs/` | runs table, run records and the layout picture |
| `scripts/`, `tests/` | the project's own checks for what the sign-off command does not measure, the credit bank's proof, the hand-off view scripts and the timing analysis scripts of the run records |
