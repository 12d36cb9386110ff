# Ulysses-MCR

Ulysses-MCR is the receive multicast and broadcast replication engine of one 200 Gb/s port of a 2x200GbE SmartNIC. It stores each frame from the L2 filter once in one of 16 staging slots, reads the frame's group bitmap, and makes one copy decision per cycle: each VF of the group with queue and ring credit gets a copy on the 512-bit egress stream, and each VF without credit gets a counted drop. It is one flat block in ASAP7 at 1.06 GHz (943 ps), with 12 SRAM macros, built twice on the chip. The ECO revision adds one register bit, LOOPBACK_SUPPRESS (CONTROL bit 0), which stops a loopback frame's copy to its own source VF.

![Routed layout of the base revision (r16, the same layout as r17 and r18), standard cells coloured by unit, macros in grey, clock tree in black](runs/routed.png)

## Release 1.1

Release 1.1 is commit 260526c. Run r18 built both revisions from a clean checkout with `make signoff SIGNOFF_THREADS=8` (synthesis to global routing on 4 threads, detailed routing and the ECO stage on 10).

| Revision | Sign-off command | Project checks | Signed off |
|---|---|---|---|
| Base (r18) | SIGNOFF PASS, 28 checks passed | PASS | yes |
| ECO (r18f) | SIGNOFF PASS, 29 checks passed | PASS | yes |

Both revisions are signed off, and no item is pending (`signoff/pending` was removed). r18's base layout is the same database as r16's and r17's at every stage (equal checksums from synthesis to the filled layout), with the same sign-off figures. The ECO revision is the fourth form of the loopback change: the pick loop clears the source VF's bit as it loads the frame, so the change sits on the mask registers' load, which has 273.7 ps of slack, and leaves the decision's qualifiers alone (runs record Loopback ECO at the mask load). The three earlier forms gated the qualifiers and missed setup, by 177.4 ps at best (r17f, release 1.0). The fourth form changes two outcomes that the earlier interface text gave: the suppressed source VF takes no decision cycle, which departs from the requirements' description of the change, and the bit is read once per frame, as the frame enters the loop (section Open).

The same clone then built both revisions' hand-off views with `make views` and `make views-check` for each revision (the two halves of `make views-all`), and both read back at SS, TT and FF.

The run was made in two steps in one clean clone: `make final` at commit e3637fd built the base layout, and `make signoff` at 260526c found it up to date and ran everything after it. The commits between them change no input of the base flow. Later commits change only documents, the ECO's documentation patch and the records.

## Targets and results

Figures come from run r18 (commit 260526c); `runs/signoff.csv` holds both revisions' sign-off figures. Earlier runs and their commits are in the runs table.

| Target | Specification | Base (r18) | ECO (r18f) |
|---|---|---|---|
| Setup, slow corner (SS 0.63 V 100 C) | no violation at 943 ps | +11.0 ps (func), u_credit_bank.port_vf[3] to decode_base[6]; TT +178.3 ps, FF +228.7 ps; shift mode +5.55 ns | +10.6 ps (func), the base's path u_credit_bank.port_vf[3] to decode_base[6]; TT +178.1 ps, FF +228.7 ps; shift mode +5.55 ns |
| Hold | no violation | +4.4 ps at the fast corner (func and shift), +11.2 ps at TT, +14.6 ps at SS | +4.6 ps at the fast corner, +11.3 ps at TT, +14.9 ps at SS |
| The change | one flop and at most 150 gates; at most 300 existing cells moved or resized; clock tree, pins, pin order and outline frozen | | 148 gates and one flop (149 cells added), 0 moved, 0 resized, 0 removed, 453 nets rerouted; frozen check passes with the CONTROL flop as the clock tree's one exception |
| Function | matches the reference model cycle for cycle | bench 16 of 16 on the RTL, both netlists pass gate-level simulation | patched bench 16 of 16 on the patched RTL; gate-level simulation passes on the patched synthesis and the ECO netlist; equivalence with the patched synthesis passes |
| Copy decisions | 1.0 per cycle | 1.000 (bench, workload) | 1.000 |
| Staging write | 200 Gb/s | 334.3 Gb/s (bench, workload) | 334.3 Gb/s |
| Staging read | 1.0 beat per cycle | 1.000 (bench, workload) | 1.000 |
| Latency, group index to first descriptor | at most 7 cycles | 5 cycles (specification, section Latency; the bench compares the copy stream with the model cycle for cycle) | 5 cycles |
| Cells | about 48,000 | 56,477 after synthesis, 62,470 placed with the tree, repair and hold cells | 56,559 in the patched synthesis, 62,619 placed |
| Starting utilization | 54% | 54.23% of the core in cells and macros (`make check-cells`) | 54.23%, the base floorplan |
| Outline | 2:1, east-west; die at most 43,148 um2 | die 293.76 x 146.88 um (43,147.5 um2), 2.000 to 1; core 285.12 x 142.56 um | unchanged (frozen) |
| SLVT share | at most 28% of cells | 7.14%, 4,461 of 62,470 cells | 7.34%, 4,597 of 62,619 cells |
| Clock insertion delay and skew | at most 350 ps and 80 ps | core_clk 304.9 ps and 57.2 ps, axil_clk 301.2 ps and 39.3 ps at the slow corner, macro clock pins included; every mode and corner passes; clock slew at most 70.2 ps | core_clk 305.1 ps and 57.4 ps, axil_clk 301.6 ps and 39.3 ps at the slow corner; every mode and corner passes; clock slew at most 70.2 ps |
| Port skew | sign-off limits | core_clk 26.1 ps (at most 47.15), axil_clk 19.5 ps (at most 94.3) at the slow corner | core_clk 26.2 ps, axil_clk 19.8 ps |
| Static IR drop | at most 3% per rail | 1.78% on VDD, 1.84% on VSS | 1.78% on VDD, 1.84% on VSS |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| Routing | no overflow, no marker | 0 overflow; 0 markers; sign-off DRC clean over the 258 rules it judges, LVS passes | 0 markers after the ECO's incremental route; DRC and LVS pass |
| Scan | every chain shifts | 16 chains, 12,572 flops (`make check-scan`) | 16 chains, 12,573 flops, chain 15 with 282, non-inverting |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | pass on the patched RTL |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | 99.9% of lines, 99.7% of branches |

NUM_VF was set to 96 after the first synthesis: it is the value in the allowed range of 96 to 128 that comes nearest the 48,000-cell estimate. The estimate left out the egress's raw beat FIFO (4,096 flops), which is the main part of the difference. The runs table, Ulysses-MCR runs, and the run records are in `runs/`.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of every unit, the testbench with twelve runs that passes on the RTL and on both netlists, mutants and coverage, constraints for the func and shift modes, the flow from synthesis to GDS (scan swap and stitching, the planned clock tree with the chains relinked leaf by leaf, timing repair at both corners after the tree and after global routing, routing, fill and the GDS), both revisions' sign-off (SIGNOFF PASS for the base and the ECO revision in r18), the ECO's specification, patches, stage and sign-off configuration, the hand-off views of both revisions (`make views-all`) and the integration guide.

The RTL was frozen at commit d927f60 and changed twice since, each time for a reason from the flow's reports. Commit a78f306 lets the egress pointers and counts form both next values, since m_axis_tready chose the pop ahead of the count adders (r10 to r13). Commit 8fbb1a0 reads the credit bank's returned credit a cycle ahead of its add and forwards a take or an add on the same credit in the cycle between, since r14's setup miss ran through the 96-way read, the add and the fan-out in one cycle (runs record Credit-bank gap between global and detailed routing). The credit bank's change is proved against the bank of a78f306 (`make prove-credit-bank`, unbounded, at four VFs) and was read once before it was built (design review, rows C1 to C4).

Open:

- The ECO revision departs from the requirements' description of the change, which has the suppressed copy take its decision cycle like a drop. In the fourth form the source VF's bit is cleared as the frame enters the pick loop, so the source VF takes no decision cycle, each member above it is decided one cycle earlier, and a frame whose last member is its source ends one cycle earlier (design review, rows L1 and L2). The bit is also read once per frame, at its load, so a CONTROL write or a register reset while a frame is in the loop takes effect from the next frame (rows L3 to L5). The interface, the specification, the reference model and the bench's patches state and check the new outcomes. The three forms that kept the decision cycle gated the qualifiers and missed setup on the released base, by 581.7 ps (r14f) and 177.4 ps (r17f), and the cut points measured on r18 leave no other place within 150 gates (runs record Loopback ECO at the mask load). Keeping the decision cycle needs a base revision with slack on the qualifiers for the compare, as the specification's ECO provision asked.
- Not tested in the ECO revision: a CONTROL write while a frame stalls in the loop on a full copy queue, and a register reset while a frame is in the loop (design review, rows L4 and L5).
- The resets run checks that DROP_HI reads 0 after a register reset, but no counter there passes 2^32, so a reset that kept the snapshot would pass too. The limits run preloads a counter near 2^32 for the DROP_LO check at or above NUM_VF, and the same preload would serve the resets run.
- CI takes 35 to 37 minutes on this machine, against its aim of 20 (section CI run time). Global placement in the flow through placement is 41% of it. The CI run on commit 8d9ed61 passed in 46m26s with nothing else running, because synthesis and global placement took about 1.5 times their CPU time of the timing runs (global placement 21m23s), so the machine's speed varies by that much between runs.
- The wire estimates are scaled to the extraction (`flow/scripts/wire_rc.tcl`) by factors measured on r10e2 and fitted on r10's global routes. They leave out coupling on long nets in dense logic, which is why the repair after global routing aims 55 ps past zero; r16's worst slack still fell by 44.3 ps from global routing to sign-off.
- The reworked tree puts SLVT buffers in the trunk, the H-tree and the taps, where the plan names LVT, because LVT alone stalled at 355 to 360 ps.
- The relinked chains are longer than the stock ones; a nearest-first order within each leaf was tried on the tree and not carried into a routed run (runs record Planned clock tree).
- Mutants: the default draw is caught in full. The draw with `--seed 2` catches 30 of 30 and 18 of 20 in control logic (commit 3c8a66b). Its two survivors change nothing at any port. Mutant 102 drops the priority of the pending flag's set over its clear for VF 27, but the clear comes in cycle n+2 after a wrap in cycle n, and another wrap needs four more drops at one a cycle, so the pre-count is 0 at n+1 and at most 1 at n+2 and set and clear never meet. Mutant 103 writes zero to row 0 of the counter file in every core-reset cycle, which the first cycle after reset does anyway, and nothing reads the counter port during reset or before initialization is done.
- The loopback ECO's bench checks a CONTROL write in mid-frame only where the frame's load cycle follows from the latency table (an idle loop, no stall ahead of it).
- The hand-off views of both revisions (`make views` and `make views-check` for each revision in r18) read back at SS, TT and FF, but differ from sign-off by the derates that write_timing_model leaves out (input setup +42.3 ps at SS for the base and +42.1 ps for the ECO revision, median over the ports); the integration guide lists them and what the views do not model.

## Using the repository

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make signoff SIGNOFF_THREADS=8` | both revisions from a clean checkout: the flow to GDS, the base's sign-off with `--record` (`runs/signoff.csv`) and project checks, then `make signoff-eco` |
| `make signoff-eco` | the ECO revision on the base's routed layout: `eco-src`, `eco-synth`, `eco-functional`, the sign-off run of `signoff/ulysses_mcr_eco.toml` with `--record`, and the project checks on its results (four-state on the patched RTL and on the ECO netlist) |
| `signoff run signoff/ulysses_mcr.toml --only lock,design,bench,coverage,mutants` | the test command: the lock, the design description, the twelve bench runs, coverage and the mutants |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, in `build/flow`; `make final` ends with the GDS. NUM_CORES (4) sets the threads up to global routing, ROUTE_THREADS (10) those of detailed routing and the ECO stages |
| `make eco-src` | a copy of the sources with the loopback ECO's patches (`eco/`) applied, and a design description for its bench |
| `make eco-synth` | the patched RTL synthesized as the flow does, into `build/eco/1_synth.v`, the ECO's reference for equivalence |
| `make eco-functional` | the loopback ECO (`flow/scripts/eco_functional.tcl`) on the base's routed database, in the variant `eco_functional`: the CONTROL flop and its decode by the register file's registers, on an axil_clk leaf and into scan chain 15; the head's source VF selected again from the lookahead entries and decoded by the mask registers; an OA31 on each mask register's load leg; threshold swaps on any failing paths (ECO_SWAPS, 300); incremental routing, fill, the final report and GDS |
| `make eco-cut-points` | the slow corner's slack, arrival and loads at each net or pin where the loopback suppression could cut in, on the base's routed layout (`build/eco/cut_points.log`) |
| `make eco`, `make eco0` | the timing ECO stage on the routed database (`flow/scripts/eco.tcl`, two rounds), and a round without edits that must give the layout back |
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
