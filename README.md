# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip.

![Routed layout of r10 after its second ECO round, standard cells coloured by unit, macros in grey, clock tree in black](runs/routed.png)

The design is **not signed off**. Its function is verified against the reference model. The planned clock tree (trunk from the south-west corner to the die centre, H-tree, one driver for each leaf) is built. Run r10 was routed, mended by two rounds of the ECO stage and run through the whole sign-off, which ends SIGNOFF OPEN: DRC, LVS, IR drop, routing, hold, power and the function checks pass, and what fails is listed in `signoff/pending` with its figure. Setup misses by 59.0 ps at the slow corner, four scan outputs have no port buffer, one ingress register exceeds the port skew, and the project's own checks fail the clock insertion delay and the die's aspect. The flow now has HB hold cells and a reworked clock tree (run r12, through global routing).

## Targets and results

Placement figures (run r2) come from commit cd359e2, the stock tree (r4) from commit 821f373, the planned tree (r8) from commit 78cea8a, the sign-off run on r9 from commit 496ac86, r10 to its global routing from commit 27b8138, r10 routed and its first ECO round (r10e1) with the whole sign-off run on it from commit 2e6d798, the second ECO round (r10e2) with the whole sign-off run on it from commit a542cbd, and r12 to global routing from commit e76d6c0. Sign-off's figures of the last run are in `runs/signoff.csv`, which `signoff run --record` writes. Bench, mutant and coverage figures come from `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,coverage,mutants` on commit 903b87b, and the mutants again on commit 3402c08.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | sign-off: -59.0 ps, 513 endpoints, TNS -6.111 ns, credit bank (r10e2; -70.1 ps after r10e1); flow timing at global routing after repair: -11.6 ps (r12) | r10e2, r12 |
| Hold | no violation | sign-off: +5.5 ps at the fast corner (r10e2) | r10e2 |
| Copy decisions | 1.0 per cycle | 1.000 | bench, workload |
| Staging write | 200 Gb/s | 334.2 Gb/s | bench, workload |
| Staging read | 1.0 beat per cycle | 1.000 | bench, workload |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles | specification, Latency; bench compares the copy stream with the model cycle for cycle |
| Cells | about 48,000 | 57,250 at NUM_VF 96 (77,241 at the first synthesis, NUM_VF 128) | r2 |
| Starting utilization | 54% | 54.3% | r2 |
| Outline | 2:1, east-west | core 285.12 x 142.56 um, 2.000 to 1; die 287.82 x 146.88 um, 1.960 to 1, which `make check-cells` fails at its 2% tolerance | r2, r10e2 |
| SLVT share | at most 28% of cells | 8.46% (r10e2, `make check-cells`) | r10e2 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | routed r10e2, extracted: core_clk 409.0 ps and 114.9 ps skew at the slow corner, axil_clk 358.1 ps and 41.3 ps (`make check-clock-latency`); reworked tree, flow estimate after the tree: core_clk 308.6 ps and 50.7 ps, axil_clk 304.5 ps and 25.0 ps (tree trial t2) | r10e2, t2 |
| Static IR drop | at most 3% per rail | 1.78% on VDD, 1.84% on VSS (sign-off, r10e2) | r10e2 |
| Global routing | no overflow | 0 overflow, 832,891 um; M6 over the staging row 39% on average, 90% at the worst gcell | r12 |
| Detailed routing | no marker | r10: 1 marker after 40 passes; r10e1 and r10e2: 0 markers; sign-off DRC deck clean over the 258 rules it judges, LVS passes | r10, r10e2 |
| Mutants | 26 of 30, 14 of 20 in control | 50 of 50 caught, 1 set aside by rule (scan mode) | bench |
| Coverage | 90% of lines and branches | 99.9% of lines (801 of 802), 99.7% of branches (323 of 324) | bench |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table is in `runs/runs.rst`.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, and the flow from synthesis to GDS: scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree, global and detailed routing, fill and the GDS.

The RTL is frozen at commit d927f60, the last change to `rtl/`: the layouts, the sign-off runs and the figures below rest on it. A later RTL change needs a reason from a report, a review or a failing test.

Open:

- Every item in `signoff/pending`, each with its figure from the whole sign-off run on r10e2 or the project's own checks (`runs/06-eco-rounds-hold-cells-tree.rst`).
- r12's detailed routing, ECO and sign-off.
- Four scan outputs have no port buffer: the scan stitch joins a scan_out port straight to its chain's last QN net, which also feeds logic, wherever a tie drove the port, and it should put a buffer there.
- u_egress.raw_count[3] is reached from m_axis_tready through about 400 ps of logic with no register at the port, and it misses setup at every stage before the ECO.
- An ECO round times the nets that its repairs create or resize from estimates, which read 70 ps (r10e1) and 60 ps (r10e2) too hopeful against the extraction.
- The reworked tree puts SLVT buffers in the trunk, the H-tree and the taps, where the plan names LVT, because LVT alone stalled at 355 to 360 ps.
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
| `make eco` | the ECO stage on the routed database (`flow/scripts/eco.tcl`), in two rounds: slew, setup and hold repair on the extraction, the grid vias held to M6.W.2, the nets of the router's last markers rerouted, incremental routing, fill, then the flow's final report and GDS, in the variants `eco` and `eco2`; the second round reads the first one's extraction, and sign-off and the own checks read its result |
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
