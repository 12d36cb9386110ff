# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip.

![Placed layout, standard cells coloured by unit, macros in grey](runs/placed.png)

The design is **not signed off**. Its function is verified against the reference model. The planned clock tree (trunk from the south-west corner to the die centre, H-tree, one driver for each leaf) is built, and the first full pass (r9) ran from placement through detailed routing, fill and GDS to the whole sign-off run in both modes. What that run failed is listed in `signoff/pending` with its figures. The next run (r10) adds repair after global routing, sizable scan flops and grid vias within the M6 width rule; it met timing at global routing and was still in detailed routing, with one marker left, when this revision was written. An ECO stage on the routed database (`make eco`) is in the flow and has not yet run through on a routed layout.

## Targets and results

Placement figures (run r2) come from commit cd359e2, the stock tree (r4) from commit 821f373, the planned tree (r8) from commit 78cea8a, routing and the whole sign-off run (r9) from commit 496ac86, and r10 from commit 27b8138. Bench, mutant and coverage figures come from `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,coverage,mutants` on commit 903b87b, and the mutants again on commit 3402c08.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | sign-off: -145.8 ps, 1,857 endpoints (routed r9, no repair after global routing); flow timing at global routing after repair: +2.7 ps, TNS 0 (r10) | r9, r10 |
| Hold | no violation | sign-off: -19.7 ps at FF, 129 endpoints, scan inputs (r9); flow timing at global routing after repair: +14.4 ps at the fast corner, 4,731 hold buffers (r10) | r9, r10 |
| Copy decisions | 1.0 per cycle | 1.000 | bench, workload |
| Staging write | 200 Gb/s | 334.2 Gb/s | bench, workload |
| Staging read | 1.0 beat per cycle | 1.000 | bench, workload |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles | specification, Latency; bench compares the copy stream with the model cycle for cycle |
| Cells | about 48,000 | 57,250 at NUM_VF 96 (77,241 at the first synthesis, NUM_VF 128) | r2 |
| Starting utilization | 54% | 54.3% | r2 |
| Outline | 2:1, east-west | 285.12 x 142.56 um core, 2.000 to 1 | r2 |
| SLVT share | at most 28% of cells | 7.7% after placement | r2 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | planned tree: core_clk 447.6 ps and 89.3 ps skew at the slow corner, 318.6 ps and 63.4 ps at the fast one; axil_clk 405.7 ps and 37.1 ps at the slow corner (`make check-clock-latency`, placement parasitics) | r8 |
| Static IR drop | at most 3% per rail | 1.04% on VDD, 1.13% on VSS (sign-off, routed r9, with the 20-row grid vias) | r9 |
| Global routing | no overflow | 0 overflow, 874,188 um; M6 over the staging row 38% on average, 90% at the worst gcell | r10 |
| Detailed routing | no marker | r9: routed, sign-off routing check passes; DRC deck fails M6.W.2 at 728 places in the grid's via landings, 232 slew misses at sign-off. r10: 1 marker after 52 passes, at the s_axis_tdata pins, not finished | r9, r10 |
| Mutants | 26 of 30, 14 of 20 in control | 50 of 50 caught, 1 set aside by rule (scan mode) | bench |
| Coverage | 90% of lines and branches | 99.9% of lines (801 of 802), 99.7% of branches (323 of 324) | bench |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table is in `runs/runs.rst`.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, and the flow from synthesis to GDS: scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree, global and detailed routing, fill and the GDS.

The RTL is frozen at commit d927f60, the last change to `rtl/`: the layouts, the sign-off runs and the figures below rest on it. A later RTL change needs a reason from a report, a review or a failing test.

Open:

- Every item in `signoff/pending`, each with its figure from the whole sign-off run on r9.
- r10: the end of detailed routing, the ECO stage and the whole sign-off run on its result (`runs/05-repair-after-routing.rst`).
- The hold buffers of the s_axis_tdata inputs crowd the west edge (1,620 BUFx2 in 12 by 25 um), where the router's last passes stall in r9 and r10.
- The clock insertion delay of the specification (350 ps) at the slow corner: the tree's depth (two trunk repeaters, three H-tree buffers, a tap and a leaf driver) sets it.
- The relinked chains are longer than the stock ones; a nearest-first order within each leaf was tried on the tree and not carried into a routed run (`runs/04-planned-clock-tree.rst`).
- The ECO revision.
- Mutants: the default draw is caught in full. Before this revision `--seed 2` left two survivors that no port shows (a lost priority of the pending flag's set over its clear in the drop counters, and the initialization write of row 0 during reset); that draw was not run again.
- The bench finds the end of traffic by reading the model's state, not the ports.
- A DROP_LO read of an index at or above NUM_VF sets the DROP_HI snapshot to zero, which no port shows; it is not checked.
- A repeated drop counter read after a register-only reset could meet the next register request; no run covers it.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,mutants` | the test command: the lock, the design description, the twelve bench runs and the mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow`; `make final` ends with the GDS |
| `make eco` | the ECO stage on the routed database (`flow/scripts/eco.tcl`): slew, setup and hold repair on the extraction, the grid vias held to M6.W.2, incremental routing, fill, then the flow's final report and GDS in the variant `eco`; sign-off and the own checks read this result |
| `make ci-place` | the flow through placement, then `check-floorplan` and `check-flow` |
| `make check-floorplan` | utilization, aspect, macro placement and orientation, keep-outs, pin sides, supply straps, routing layers, qualifier nets and scan chains on the placed design |
| `make check-flow` | every mode's constraints on the placed design: names that match nothing, unconstrained endpoints, macro legality and supply connections |
| `make signoff` | the flow to GDS, the ECO stage, the whole sign-off run, then the project's own checks |
| `make signoff-own` | the project's own checks on the final layout: scan shift through every chain, clock insertion delay and skew, clock slew, SLVT share and outline, four-state reset simulation |
| `make layout-image` | the picture of the units and the clock tree (`IMAGE_STAGE=3_place` for the placed design) |
| `bash .ci/run` | what CI runs |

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
