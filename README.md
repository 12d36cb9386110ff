# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip.

![Placed layout, standard cells coloured by unit, macros in grey](runs/placed.png)

The design is **not signed off**. Its function is verified against the reference model, and it is placed within the timing target. A first pass with the stock clock tree reached global routing without overflow, but misses the clock insertion, skew and hold targets; detailed routing, GDS and the whole sign-off run are the next work.

## Targets and results

Placement figures (run r2) come from commit cd359e2, clock tree and global routing (r4, r5) from commit 821f373, and the bench figures from commit d927f60 (`signoff run signoff/ulysses_mcr.toml --only lock,design,bench,mutants,coverage`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | WNS -1.7 ps, TNS -7.1 ps after placement (flow timing, placement parasitics) | r2 |
| Hold | no violation | -12.9 ps before the clock tree (r2); -166.9 ps after the stock tree with capped repair (r4) | r2, r4 |
| Copy decisions | 1.0 per cycle | 1.000 | bench, workload |
| Staging write | 200 Gb/s | 333.1 Gb/s | bench, workload |
| Staging read | 1.0 beat per cycle | 1.000 | bench, workload |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles | specification, Latency; bench compares the copy stream with the model cycle for cycle |
| Cells | about 48,000 | 57,250 at NUM_VF 96 (77,241 at the first synthesis, NUM_VF 128) | r2 |
| Starting utilization | 54% | 54.3% | r2 |
| Outline | 2:1, east-west | 285.12 x 142.56 um core, 2.000 to 1 | r2 |
| SLVT share | at most 28% of cells | 7.7% after placement | r2 |
| Clock insertion delay and skew | at most 350 ps and 80 ps | core_clk 241 to 536 ps, 295 ps skew; axil_clk 175 to 353 ps, 178 ps skew (stock tree, slow corner, placement parasitics) | r4 |
| Static IR drop | at most 3% per rail | not run yet | open |
| Global routing | no overflow | 0 overflow; M6 over the staging row 36% on average | r5 |
| Detailed routing | no marker | 45,201 markers after the first pass, mostly on M2 and M3; not finished | r6 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | bench |
| Coverage | 90% of lines and branches | 99.9% of lines (801 of 802), 99.7% of branches (323 of 324) | bench |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table is in `runs/runs.rst`.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table (`doc/design_review.rst`), the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL, mutants and coverage, constraints for the func and shift modes, and the flow through placement with scan swap and stitching.

Open:

- The clock tree as planned (trunk on M7 and M6 to the die centre, then an H-tree): the stock builder pads the ungated branch to meet the deep gated ones and misses insertion delay, skew and hold (`runs/02-clock-tree-trials.rst`, `runs/03-tree-and-global-route.rst`). Hold repair is capped and its failure caught in `flow/scripts/post_cts.tcl` until the tree is rebuilt.
- Detailed routing (cut off after its first pass, run r6), fill, GDS, and the whole sign-off run in both modes.
- The project's own checks for clock insertion delay and skew, clock slew, SLVT share, the scan shift simulation and the four-state simulation exist under `scripts/` and `tests/` and are not yet run on a final layout.
- The ECO revision.
- Mutants: the default draw and `--seed 3` are caught in full. `--seed 2` leaves two survivors that no port shows: a lost priority of the pending flag's set over its clear in the drop counters, which needs a VF to carry again in the cycle its previous carry is written (the pre-count rules it out), and the initialization write of row 0 during reset, which the initialization overwrites before any read.
- The bench finds the end of traffic by reading the model's state, not the ports.
- A DROP_LO read of an index at or above NUM_VF sets the DROP_HI snapshot to zero, which no port shows; it is not checked.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,mutants` | the test command: the lock, the design description, the twelve bench runs and the mutants |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow` |
| `make ci-place` | the flow through placement, then `check-floorplan` and `check-flow` |
| `make check-floorplan` | utilization, aspect, macro placement and orientation, keep-outs, pin sides, supply straps, routing layers, qualifier nets and scan chains on the placed design |
| `make check-flow` | every mode's constraints on the placed design: names that match nothing, unconstrained endpoints, macro legality and supply connections |
| `make layout-image` | the picture of the placed design |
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
