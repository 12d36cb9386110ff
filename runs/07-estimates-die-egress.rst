Scaled wire estimates, 2:1 die, scan output buffers and the egress counts (r12 routed, r12e1, r13, r14)
=======================================================================================================

Wire estimates against the extraction
-------------------------------------

Every repair before routing, and every net that an ECO round creates or
resizes, is timed on an estimate. On r10 these estimates were far more
hopeful than the extraction. Measured on r10e2's final database, with
the same netlist and placement each time:

=============================================  ==========  ===========
Parasitics (slow corner)                       Setup WNS   Setup TNS
=============================================  ==========  ===========
extraction (the flow's final report)           -59.0 ps    -6,108 ps
placement estimate, platform values            -17.1 ps    -50 ps
placement estimate, R x 1.30, C x 1.13         -73.5 ps    -5,342 ps
placement estimate, R x 1.5, C x 1.2           -144.2 ps   -45,890 ps
=============================================  ==========  ===========

The factors come from 482 sampled signal nets (every 50th net with two
or more pins and a plain name). Their wire capacitance is 1.13 times
the estimate's in the extraction. On the 227 nets longer than 5 um, the
summed resistance is 1.30 times the estimate's per um (41.9 against
32.3 ohm/um). The worst extracted path, decode_hit[76] into
ring_credit[0][275], reads +72.5 ps on the unscaled estimate. Nearly all
of the difference sits in the credit bank's long nets of 17 to 23 loads
(the OA22 behind wire23643: 97 ps estimated, 141 ps extracted).

The global-route estimate works per layer, and the placement factors
overshoot there. On r10's global routes, against the -39.2 ps that r10
read after detailed routing:

=============================================  ==========  ===========
Layer values (r10, global routes)              Setup WNS   Setup TNS
=============================================  ==========  ===========
platform values                                +2.7 ps     0
R x 1.10, C x 1.00                             -26.6 ps    -28 ps
R x 1.00, C x 1.10                             -22.0 ps    -84 ps
R x 1.10, C x 1.05                             -44.9 ps    -72 ps
R x 1.30, C x 1.13                             -159.1 ps   -8,136 ps
=============================================  ==========  ===========

The flow now scales the platform's values in every repair that runs on
an estimate (flow/scripts/wire_rc.tcl, commit d5c88a3). The placement
and tree repairs and the ECO stage use 1.30 and 1.13 on the signal wire.
The repair after global routing uses 1.10 and 1.05 on each layer. Via
resistance and the clock wire stay as they were. The factors fit one
design and one extraction. The global-route pair matches WNS but not
TNS, since the routed TNS (-2,905 ps) comes from many endpoints that the
global routes do not predict one by one.

Die outline and scan output buffers (commit bb5e82c)
----------------------------------------------------

- The die margins are now 4.32 um east and west and 2.16 um north and
  south, so that the die keeps the core's 2:1. r13 and r14: core
  285.12 x 142.56 um, die 293.76 x 146.88 um (43,147 um2), 2.000 to 1.
- Port buffering passes over the 16 scan outputs, because a tie drives
  each one until the chains are stitched. The stitch now puts a buffer of
  the other output ports' kind (BUFx2) beside each scan output, driven by
  the chain's last flop. Before, four of them were driven by a flop that
  also feeds logic (r10).

r12 routed
----------

Detailed routing of r12 (reworked tree, HB hold cells, r10's placement),
10 threads: 61 minutes, 30.3 GB, markers after each pass 24,333, 6,352,
5,076, 219, 12, 1, 1 and 0. The flow's final report on the extraction
read -36.8 ps setup (TNS -3,481 ps) at the slow corner and +5.4 ps hold at
the fast corner, with 36 slew misses. The worst path is a crossing from
u_regs.gt_reg_group[0] (axil_clk) to u_regs.core_result[0] (core_clk).

The project's clock check (``make check-clock-latency`` on r12's routed
database and the flow's extraction) passes in both modes at every
corner. core_clk: 305.3 ps insertion and 56.3 ps skew over its 12,286
sinks at the slow corner (r10e2: 409.0 ps and 114.9 ps). axil_clk:
305.9 ps and 28.4 ps.

r12e1: an ECO round on r12
--------------------------

The round ran with the scaled placement estimate (commit d5c88a3). Its
first attempt stopped in detailed routing after 7 minutes::

   [ERROR DRT-1231] Pin u_ingress.in_data\[45\]$_DFF_P_/SE does not have access point

net16045 (51 scan-enable pins) had kept its wires. The ECO stage now
takes the wires off the net of each pin that the router names so, and
routes again, at most eight times (commit 2da14d5). The second attempt,
in the same session, went past that pin, but its markers fell only from
9,098 to 4,035 and 3,896 in its first three passes (r10e1: 4,357, 331,
218). It was stopped after 17 minutes, to free the memory for r14's
detailed routing, and has no extraction.

======================================  ==========  ===========  ==========  =====
Step (flow timing, extraction)          Setup WNS   Setup TNS    Hold WNS    Slew
======================================  ==========  ===========  ==========  =====
before (equals the final report)        -36.8 ps    -3,481.1 ps  +5.4 ps     36
slew repair                             -36.8 ps    -1,258.7 ps  +5.4 ps     0
setup repair (288 cells changed)        -12.4 ps    -12.4 ps     +5.4 ps     0
======================================  ==========  ===========  ==========  =====

r13: full flow with the scaled estimates and the 2:1 die
--------------------------------------------------------

r13 ran from synthesis to global routing, 4 threads. It started at
commit bb5e82c, and the scripts that d5c88a3 changes were in place before
the stages that read them, so it ran d5c88a3's flow:

======================================  ==========  ==========  ==========
Stage (slow setup, fast hold)           Setup WNS   Setup TNS   Hold WNS
======================================  ==========  ==========  ==========
placement repair                        -9.6 ps     -39.6 ps    -11.7 ps
after the tree and its repair           -51.0 ps    -51.0 ps    +14.2 ps
after global routing and its repair     +1.1 ps     0           +15.0 ps
======================================  ==========  ==========  ==========

After the tree one endpoint failed, u_egress.raw_count[3]. The repair
at global routing then met it. The tree's repair took 28 minutes for setup.
At global routing: 824,283 um, 0 overflow, M6 over the staging row at
39% on average and 90% at the worst gcell, design area 23,171 um2.

The egress counts (commit a78f306)
----------------------------------

m_axis_tready has an input budget of 450 ps of the 943 ps period. It
reaches produce, and produce chose the pop of three pointers and counts
(raw_rp, fifo_count, raw_count) ahead of their adders: about 330 ps of logic after the port on r12's
global routes::

   m_axis_tready (in)               761.57   (450 ps budget after the tree)
   _76559_/Y (OR2x6)                810.49
   ...  u_egress.u_tail_gate.enable 868.29
   _76565_/Y (XNOR2x2)              941.14
   ...
   u_egress.raw_count[3]$_SDFF_PP0_/D       slack -11.6 ps (r12, global route)

It was the worst setup endpoint at every stage before the ECO on r10,
at global routing on r11 and r12, and after the tree on r13 (-51.0 ps).
The RTL now forms each of these values with and without the pop, and
produce picks one of the two. The behaviour is meant to stay the same:
the bench, which compares the egress stream with the model cycle for
cycle, passes on it, and no equivalence proof between the two RTL
versions was run. On that commit, ``signoff run --only
bench,design`` and ``--only mutants,coverage,lock`` pass (16 of 16
bench items; mutants 2 of 2; coverage 3 of 3).

r14: full flow at the egress change
-----------------------------------

r14 ran from synthesis at the RTL change (flow as at d5c88a3), 4 threads, to
global routing, and then through detailed routing and the ECO stage at
a78f306 on 12 threads:

======================================  ==========  ==========  ==========
Stage (slow setup, fast hold)           Setup WNS   Setup TNS   Hold WNS
======================================  ==========  ==========  ==========
placement repair                        -3.6 ps     -32.4 ps    -12.6 ps
after the tree and its repair           -2.9 ps     -15.5 ps    +9.9 ps
after global routing and its repair     +25.2 ps    0           +13.4 ps
routed, the flow's final report         -16.1 ps    -167.1 ps   +7.0 ps
ECO round r14e1, own timing             -2.7 ps     -5.6 ps     +7.0 ps
ECO round r14e1, its extraction         -45.2 ps    -4,868 ps
======================================  ==========  ==========  ==========

The tree's repair took 16 minutes (r13: 37). At global routing: 819,285
um, 0 overflow, M6 over the staging row at 38% on average and 90% at the
worst gcell, design area 23,181 um2.

Detailed routing of r14 took 44 minutes on 12 threads (31.5 GB), with
markers of 23,167, 6,417, 4,908, 371, 5, 4, 4 and 0 after each pass. The
final report read no slew or capacitance miss. The worst setup path on
the extraction runs from u_credit_bank.decode_hit[61] into
u_credit_bank.ring_credit[1][67]: the credit bank's decode fans out over
long nets, as on r10. The egress endpoint is no longer among the misses.

The ECO round r14e1 (``make eco1``, 12 threads) changed 41 cells and read
-2.7 ps on its own timing. Its router stopped once with DRT-1231, at
u_ingress.buffer[625]$_DFF_P_/SE (net15888 lost its wires). The second
attempt, in the same session, fell from 1,709 markers to 169 in five
passes and then stayed at 169 for the other 35. The markers sit mostly
between x = 160 and 200 um and y = 90 and 130 um, 75 of them with VSS or
VDD, on M2 to M4. The round's extraction read -45.2 ps (TNS -4,868 ps),
worse than the routed layout it started from. Both attempts to route
again in one session (r12e1 and r14e1) went badly, so the retry of commit
2da14d5 does not serve as it stands. A router run in a fresh session, or
taking the scan-enable nets beside every changed cell off before the
first attempt, was not tried.

Whole sign-off on r14
~~~~~~~~~~~~~~~~~~~~~

The ECO result is not judged. ``signoff run signoff/ulysses_mcr.toml
-D flow=build/flow_r14/results/asap7/ulysses_mcr -D layout=base
--record`` judged r14's routed layout. A first run (-j 8, at commit
a78f306) ended SIGNOFF FAIL only because the pending rows of electrical
and clocks had nothing left under them. With those rows removed, the run
again (-j 10, at commit bbc1c68) ended SIGNOFF OPEN, 27 checks passing and
slack open (figures in ``runs/signoff.csv``):

- slack: setup -16.1 ps at the slow corner in func mode, 37 of 27,334
  endpoints, TNS -0.167 ns, u_credit_bank.decode_hit[61] into
  u_credit_bank.ring_credit[1][67]. The typical corner has +188.4 ps. Hold
  is +7.0 ps.
  The worst path, from sign-off's timing report (func, slow corner)::

     u_credit_bank.decode_hit[61]$_SDFF_PP0_/CLK (SDFHx1)      0.2767 ns
     .../QN                                                    0.3466
     place15575/Y (BUFx6f)     18 loads, 34.7 fF               0.3769
     _77151_/Y (OR2x2)         wire and cell 159.6 ps          0.5366
     ...  eight gates of the credit update
     place10729/Y (BUFx6f)     21 loads, 40.3 fF               1.0276
     _88953_/Y (AO32x1)        wire and cell 105.1 ps          1.1327
     _88958_/Y (AO32x1)                                        1.1629 arrival
     u_credit_bank.ring_credit[1][67]$_DFFE_PP_/CLK            1.1803 (leaf_419)
     slack                                                     -0.0161 ns

  Two stages, behind the two long nets of 18 and 21 loads, take 265 ps of
  the path, as on r10.
- the worst setup and hold slack in each mode and corner:

  =====  ======  ==========  ==========  =====================================================
  Mode   Corner  Setup       Hold        Worst hold path
  =====  ======  ==========  ==========  =====================================================
  func   SS      -16.1 ps    +29.4 ps    s_axil_araddr[2] to u_regs.ar_word[0]
  func   TT      +188.4 ps   +17.2 ps    s_axil_araddr[2] to u_regs.ar_word[0]
  func   FF      +250.1 ps   +7.0 ps     u_ingress.wr_data[104] to the staging SRAM's wd_in[104]
  shift  SS      +5,528 ps   +29.4 ps    as in func
  shift  TT      +5,650 ps   +17.2 ps    as in func
  shift  FF      +5,707 ps   +7.0 ps     as in func
  =====  ======  ==========  ==========  =====================================================

  The shift mode's setup counts from its 100 MHz shift clock.
- electrical: slew, capacitance and every port buffer pass, the 16 scan
  outputs included.
- clocks: every port register is within the port skew. For core_clk at
  the slow corner the largest offset is 30.5 ps (core_rst_n_port) against
  47.15 ps, over 1,282 port registers. Clock slew is at most 35.0 ps at the
  typical corner, against 60 ps.
- drc: 0 markers over the 258 rules that it judges, on 90 of the die's
  450 windows; the GDS matches the database. LVS passes.
- ir: 1.78% on VDD and 1.85% on VSS (12.9 mV, at u_slot_ctrl.u_records),
  with ideal supplies on the 24 M9 pin shapes of each rail.
- function: bench 16 of 16; mutants 30 of 30 caught (20 of 20 in
  control, 1 set aside by rule); coverage 99.9% of lines (800 of 801) and
  99.7% of branches (327 of 328); gate-level simulation, equivalence,
  crossings, structure and the RTL checks pass.

``make signoff-own`` on r14's routed results, with the flow's extraction,
passed every check:

- scan: 12,554 of 12,554 scan flops on the 16 chains, and the shift
  simulation of the final netlist passes on every chain; each scan output
  now leaves through its port buffer.
- clock insertion and skew, both modes, every corner. Slow corner: core_clk
  301.4 ps and 55.3 ps over 12,286 sinks, axil_clk 296.9 ps and 30.2 ps.
  Fast corner: 209.8 ps and 36.0 ps, 197.2 ps and 16.7 ps.
- clock slew: at most 66.0 ps (mcr_core_h5_11000/A at the slow corner),
  against the 320 ps of Liberty, over 15,089 pins.
- cells: SLVT 8.17% (5,149 of 63,012 cells), utilization 54.16%, outline
  293.76 x 146.88 um, 2.000 to 1.
- four-state reset simulation.

Left open
---------

- Setup at the slow corner on r14: -16.1 ps, 37 endpoints, in the credit
  bank.
- The ECO stage: its router's retry in one session, and the 169 markers
  that r14e1 kept.
- The ECO's own timing against its extraction: r14e1 read -2.7 ps and its
  extraction -45.2 ps, though with 169 markers left the extraction does
  not judge the estimate alone.
