Loopback ECO in the decision cycle, on a base that leaves room for it
=====================================================================

The requirements have the suppressed copy take its decision cycle like a drop.
The mask-load form of release 1.1 (runs record Loopback ECO at the mask load)
took no cycle, so the ECO's RTL, model, bench and documents went back to the
decision-time form: the source VF stays in the mask, and consume_credit,
push_copy and count_drop are held low in the cycle whose pick is the frame's
source VF. The bench's loopback run now times that cycle against a drop's, with
the source VF first, in the middle, last and alone in the group. On the
mask-load patches it failed (``source first, suppressed: copy to VF 9 shown at
edge e+12, expected e+13``).

On the released base no form of that test within 150 gates met setup (r14f
-581.7 ps, r17f -177.4 ps): consume_credit kept 55.5 ps of slack, and the
frame's source VF registers sat 115 um from the mask registers, whose wire took
160 ps (r16f4). Run r19 therefore lays out a new base with two provisions
(specification, ECO provision), from the same RTL:

- after global placement, ``place_loop_registers.tcl`` moves the eight
  registers (desc_src[6:0], desc_lb) to the mask registers' centre, about 140
  um from where global placement put them;
- the flow's constraints time every path through consume_credit's decision gate
  100 ps under the clock (``set_max_delay``), and sign-off times them at the
  clock period.

The same run also takes the shift mode's case analysis off scan_en, so that
sign-off times its routed tree (design review, row B2).

Base layout
-----------

``make final`` at commit e3bd781 built r19 in a build folder that started
empty, with synthesis to global routing on 4 threads and detailed routing on
10. Global placement put the eight registers 138 to 145 um from the mask
registers' centre, and the hook moved them there::

   place_loop_registers: u_pick.desc_src\[0\]$_DFFE_PP_ moved 137.5 um to (229.93, 94.11) um

On r19's placement, timed with the functional constraints alone, paths through
consume_credit kept 97.4 ps of slack where r16's kept 55.5 ps, and 126.9 ps
after global routing. The flow's final report read a worst slack of +21.0 ps
with its own constraints.

Sign-off of the routed layout (``-D layout=base``) passed slack in both modes,
now with scan_en timed in shift, but failed on slew::

   FAIL  electrical   9 of 13 items passed, 533 s
           fail slew/func/SS: 4 pins over; worst scan_out_buffer_5/A 0.3393 ns (at most 0.32), _72177_/B 0.3242 ns (at most 0.32)
           fail slew/func/FF: 28 pins over; worst _74369_/A 0.3329 ns (at most 0.32), _74372_/A 0.3329 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 538 s

The run was ended there. The first ECO round (``make eco1``, now with only the
slew and capacitance repair, ``MCR_ECO_SKIP_TIMING=1``) repaired both nets,
changed 29 cells and routed again, and its result (r19e) is the base revision's
layout, which sign-off and the loopback ECO now take.

Trials of the form at global routing
------------------------------------

Each trial ran ``eco_functional.tcl`` on r19's global-route database
(``5_1_grt.odb``), stopped before detailed routing and timed on the placement
estimate alone. Slack is the slow corner's setup WNS.

=======  ===============================================================  =====  ========
Run      Change                                                           Gates  WNS (ps)
=======  ===============================================================  =====  ========
r19t1    r16f5's test without the frame_src carriage, OA31 gates with     130    -121.7
         CONTROL's enable, flop on the axil_clk leaf nearest the loop
r19t2    a buffer takes the frame_src registers' base loads off their     141    -65.6
         QN, and each qualifier gate gets its own last stage
r19t3    strong drivers (INVx6, BUFx6f) on both polarities of frame_src,   148    -32.3
         300 threshold swaps allowed
r19t4    frame_src registers resized to SDFHx4, QN drives the decodes      141    -16.8
r19t5    a copy of the bit tests for the consume gate alone                144    -9.0
r19t6    repair_timing sizing on the failing paths (5 cells sized)        144    -9.3
=======  ===============================================================  =====  ========

In r19t1 the registers' SDFHx2 took 140.8 ps from clock to QN, because QN also
drove the copy descriptor's wire to the copy queue, and the first stage of the
test drove the three qualifier gates over 21 fF. The swaps gained nothing on
the worst path, whose base cells past the consume gate are SLVT already, and
sizing (r19t6) was dropped from the stage. r19t5 is the form that the stage
builds.

The ECO on r19e
---------------

``make eco-functional`` on r19e's routed layout (r19f)::

   eco_functional: frame_src registers 13.4 um from the qualifier gates
   eco_functional: CONTROL flop at (112.67, 87.34) um on mcr_axil_leaf_11, 2.4 um away
   eco_functional: scan chain 15, 282 flops (was 281), new flop ahead of u_regs.request_toggle$_SDFFE_PP0P_
   eco_functional: 144 gates and 1 flop added, 6 existing cells moved, 7 resized, 314 nets touched
   eco_functional: placed, slow corner: setup WNS -1.6 ps, TNS -1.6 ps, hold WNS 24.4 ps, TNS 0.0 ps

Detailed routing stopped on a pin without access point in the stage's session,
as on r17f and r18f, and routed in a new one. On the flow's extraction the
routed layout read -14.9 ps, from the desc_src[6] register through the test,
the consume gate and the credit bank's read-ahead to decode_base[5]: the base
cells past the consume gate (a BUFx2 of 74.6 ps and a NAND2x1 with a 109 ps
slew) lost 13 ps against the placement estimate. The first attempt at this
routing, on r19's layout before the slew round, was killed by the kernel for
memory, because a sign-off run shared the machine with the router (28 GB).

``make eco-functional-size`` then ran the ECO stage's repair with
``MCR_ECO_SIZE_ONLY`` (r19f2): setup repair by sizing, with the functional
constraints, and no buffers, clones, slew or hold repair, so that the ECO adds
no cell. Its first two tries stopped with EST-0104 (inconsistent parasitics)
after the threshold swaps had read the extraction again, so the sizing round
leaves the swaps out. On the placement estimate it went from -14.9 ps to
+10.0 ps, and sign-off read -8.7 ps (below), so routing and extraction took
18.7 ps of it.

Sizing round with a setup margin
--------------------------------

The round now sizes for 30 ps of setup margin (``MCR_ECO_SETUP_MARGIN=30``
in ``ECO_SIZE_SETTINGS``, commit 53a291c), about the loss of r19f2 with 10 ps
in hand. ``make eco-functional-size`` on r19f (r19f4)::

   [INFO RSZ-0051] Resized 30 instances: 4 up, 0 up match, 0 down, 26 VT
   eco: 30 cells new, resized or moved; 0 nets lose their wires, 174 signal nets have none (85 at the start)
   eco: placed, slow corner: setup WNS 30.6 ps, TNS 0.0 ps, hold WNS 26.8 ps, TNS 0.0 ps

Detailed routing finished in the stage's own session with no marker, and the
flow's final report read +4.0 ps, so routing took 26.6 ps this time, against
18.7 ps in r19f2; the difference was not analysed. The worst path
runs from desc_src[5] through the test into decode_base[5]. A first try of the
same settings outside the Makefile (r19f3) stopped in detailed routing at the
end of a session and left no result.

Sign-off
--------

Base revision (r19e, ``signoff/ulysses_mcr.toml`` with ``--record``)::

   PASS  electrical   13 of 13 items passed, 482 s
   PASS  slack        36 of 36 items passed, 484 s
   SIGNOFF PASS ulysses_mcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision, r19f2 (``signoff/ulysses_mcr_eco.toml`` with ``--record``)::

   FAIL  slack        35 of 36 items passed, 149 s
           fail setup/func/SS: -0.008707 ns (at least 0), u_pick.desc_src[4]$_DFFE_PP_/QN to u_credit_bank.decode_base[5]$_DFF_P_/D; 2 of 27376 endpoints miss, by 0.009003 ns in all
   PASS  frozen       7 of 7 items passed, 162 s
   SIGNOFF FAIL ulysses_mcr_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

ECO revision, r19f4. The first run failed only on the setup row that r19f2
had left in ``signoff/pending``::

   FAIL  slack        36 of 37 items passed, 663 s
           fail pending/*: nothing fails under the pending row ulysses_mcr_eco:slack: remove the row

With the row removed, the second run (``--record``) passed::

   PASS  slack        36 of 36 items passed, 317 s
   PASS  frozen       7 of 7 items passed, 160 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ulysses_mcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project checks pass on r19e, r19f2 and r19f4 (``make signoff-own``, and for
the ECO revision with ``check-frozen-parts``: 12 macros and 205,529 supply
shapes unchanged). On r19f4, chain 15 holds 282 flops and does not invert,
SLVT is 8.21% (5,158 of 62,816 cells), and the clock check reads core_clk
309.7 ps with 64.8 ps of skew and axil_clk 293.3 ps with 28.5 ps at the slow
corner.

================================  ====================  ====================  ====================
Figure (sign-off)                 Base (r19e)           ECO (r19f2)           ECO (r19f4)
================================  ====================  ====================  ====================
Setup, func, SS                   +20.6 ps              -8.7 ps               +4.0 ps
Setup, shift, SS (scan_en)        +4,548.7 ps           +4,545.6 ps           +4,545.6 ps
Setup, func, TT and FF            +163.7, +207.6 ps     +163.3, +206.6 ps     +163.2, +207.1 ps
Hold, FF                          +4.8 ps               +4.5 ps               +4.6 ps
Cells placed                      62,671                62,816                62,816
Cells added, moved, resized                             145, 7, 10            145, 8, 34
Nets rerouted (frozen check)                            497                   565
Wire length                       698,034 um            701,912 um            701,897 um
Power, workload                   99.92 mW              99.94 mW              99.94 mW
================================  ====================  ====================  ====================

Against r18, the base's setup at SS rose from +11.0 to +20.6 ps and
consume_credit's paths kept about twice the slack, while the shift mode's worst setup
fell from 5.55 ns to 4.55 ns, now on scan_en's own paths.

r19f4's 34 resized cells are the seven source VF registers (SDFHx4, three of
them SLVT), two mask registers and 25 gates and buffers (four sized up, the
rest swapped to SLVT). The hand-off views of r19e and r19f4 were built with
``make views`` and read back with ``make views-check`` against each revision's
sign-off run: both pass at SS, TT and FF, with the base's median differences
from sign-off +42.3 ps (input setup) and -30.7 ps (output setup) at SS. The
runs were made one by one in the working checkout's build folder. The
release run from a clean clone (r20, below) repeated them up to the ECO's
sizing round. Sign-off's frozen check
held the grid only on M8 and M9 (``check-frozen-parts`` holds the rest), and
the ECO bench's decision-cycle cases assume an always-ready sink.

Release run from a clean clone
------------------------------

``make signoff`` ran from a clean clone of commit a856168 in a build folder
that started empty (r20), on the same thread counts as r19. Its global-route
log matches r19's line by line apart from run times. The databases' bytes match
r19's up to the tree and differ from global routing on, but the routed base's DEF,
netlist and SPEF equal r19's and r19e's apart from their header lines. The base
revision's sign-off gave the same figures as r19e's, all 105 of them except the
simulator's run time::

   SIGNOFF PASS ulysses_mcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone's folder. The run's project
checks on the base passed. Its ECO half rebuilt the loopback stage and the
sizing round with r19f's and r19f4's DEF, netlist and SPEF, apart from their
header lines. The ECO revision's sign-off and project checks had not run when
the session ended, so its figures are r19f4's.

Release run r21
---------------

``make signoff`` ran from a clean clone of commit 6e2e115, in a build folder
that started empty and beside the lock, on the Makefile's thread counts (4 up
to global routing and for sign-off at ``-j 4``, 10 for detailed routing and
the ECO stages). It ran to its end and exited with status 0 after 6h29m
(02:17 to 08:46). Nothing else ran on the machine, and the run was slower
than r20 on the same thread counts: detailed routing took 3,879 s against
2,799 s, global routing 35 minutes against 26.

==========================================  ==========
Step of ``make signoff``                    Time
==========================================  ==========
``make final`` (synthesis to GDS)           2h18m
``make eco1`` (slew and capacitance round)  48m
Base sign-off with ``--record``             54m
Base project checks                         17m
ECO sources, synthesis and loopback stage   43m
Sizing round (``eco-functional-size``)      35m
ECO sign-off with ``--record``              44m
ECO project checks                          12m
==========================================  ==========

The routed base's DEF, netlist and SPEF, and those of the slew and
capacitance round, equal r19's and r19e's apart from their header lines. The
round's first incremental route stopped on DRT-1231, as in r20, and its second
route, with every wire destroyed and the guides kept, routed clean. The base
revision's sign-off gave all 105 figures of r19e's except the simulator's run
time::

   SIGNOFF PASS ulysses_mcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone sat beside the lock, so the lock check ran and passed (r20 counted
27 checks without it). The base's project checks passed with r19e's figures:
16 chains and 12,572 flops shifted, core_clk 307.1 ps with 62.2 ps of skew and
axil_clk 293.2 ps with 28.5 ps at the slow corner, clock slew at most 73.0 ps,
SLVT 7.98%, and four-state on the RTL and the netlist.

The run's ECO half rebuilt the loopback stage, which reads -14.9 ps on the
flow's extraction as r19f did, and the sizing round (+4.0 ps, as r19f4), with
r19f's and r19f4's DEF, netlist and SPEF apart from their header lines. The
ECO revision's sign-off gave all 111 figures of r19f4's except the
simulator's run time (setup +4.0 ps at SS, hold +4.6 ps at FF, 145 cells
added, 42 of the 300 moved or resized)::

   SIGNOFF PASS ulysses_mcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its project checks passed, ``check-frozen-parts`` included: 16 chains and
12,573 flops shifted (chain 15 with 282, non-inverting), core_clk 309.7 ps
with 64.8 ps of skew and axil_clk 293.3 ps with 28.5 ps at the slow corner,
clock slew at most 75.3 ps, SLVT 8.21% (5,158 of 62,816 cells), four-state on
the patched RTL and on the ECO netlist, and 12 macros and 205,529 supply
shapes unchanged from the base.

Both sign-off runs with ``--record`` left ``runs/signoff.csv`` unchanged, since
their figures equal r19e's and r19f4's. ``make signoff`` does not build the
hand-off views, so those of r19e and r19f4 stand for r21's equal layouts.
