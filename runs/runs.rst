Ulysses-MCR runs
================

Each row is one flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold) after the last repair of the stage reached,
from the flow's own timing with placement parasitics unless the stage says
otherwise. Area is the placed design area (cells and macros). Overflow and DRC
count are blank until global and detailed routing run.

=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========
Run    Change                               Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)
=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========
r0     first full RTL, NUM_VF 128           placement   +3.5       0          -10.7
r1     NUM_VF 96, central credit return     placement   -3.7       -42.1      -11.8                        22,885
r2     decrement off the flag OR, 2:1 core  placement   -1.7       -7.1       -12.9                        22,609
r3     stock clock tree, full hold repair   tree        -25        -267       -164
r4     hold repair capped at 10%            global rt.  -8.3       -49.9      -136.8     1,650                23,958
r5     M6 and M7 routing reserve 5%         global rt.  -8.3       -49.9      -136.8     0                    23,958
r6     detailed routing of r5               route, 1st  -8.3       -49.9      -136.8     0         45,201  23,958
r7     planned tree, new placement          global rt.  -7.6       -7.6       -35.0      0         210     23,470
r8     chains by leaf, SRAM clocks on taps  global rt.  -9.4       -9.4       +14.9      0         275     23,179
r9     clock rule of double spacing only    route       -9.4       -9.4       +14.9      0         1       23,179
r9s    whole sign-off run on r9             sign-off    -145.8     -143,694   -19.7      0         728     23,179
r10    repair after global route, 8-row     global rt.  +2.7       0          +14.4      0                 23,415
       grid vias, scan flops sizable
r10    detailed routing of r10, 40 passes   route       -39.2      -2,905     +2.9       0         1       23,415
r10e1  first ECO round on r10               ECO         -70.1      -9,450     +5.5       0         0       23,424
r10s   whole sign-off run on r10e1          sign-off    -70.1      -9,456     +5.5       0         0
r10e2  second ECO round on r10e1            ECO         -59.0      -6,108     +5.5       0         0       23,424
r10t   whole sign-off run on r10e2          sign-off    -59.0      -6,111     +5.5       0         0
r11    HB hold cells, pins 4 tracks apart   global rt.  -38.8      -38.8      +15.0      0                 23,159
r12    HB hold cells, reworked clock tree   global rt.  -11.6      -11.6      +15.0      0                 23,158
r12    detailed routing of r12              route       -36.8      -3,481     +5.4       0         0       23,158
r13    scaled wire estimates, 2:1 die,      global rt.  +1.1       0          +15.0      0                 23,171
       scan output buffers
r14    egress counts pick on produce        global rt.  +25.2      0          +13.4      0                 23,181
r14    detailed routing of r14              route       -16.1      -167       +7.0       0         0       23,181
r14e1  ECO round on r14                     ECO         -45.2      -4,868                0         169
r14s   whole sign-off run on r14 (routed)   sign-off    -16.1      -167       +7.0       0         0
r14e0  ECO round without edits on r14       ECO         -16.1      -167       +7.0       0         0       23,181
r14e2  ECO round, threshold swaps only      ECO         -8.6       -47        +7.0       0         0       23,181
r14f   loopback ECO stage on r14            ECO         -581.7     -957,320              0         0
r15    credit bank reads ahead              global rt.  +27.7      0          +12.8      0                 23,108
r15    detailed routing of r15              route, 2nd                                             5,561   23,108
r16    repair margin 55 ps at global rt.    global rt.  +55.3      0          +12.8      0                 23,109
r16    detailed routing of r16              route       +11.0      0          +0.9       0         0       23,109
r16s   whole sign-off run on r16 (routed)   sign-off    +11.0      0          +4.4       0         0       23,109
r16f1  loopback ECO from the registers      placement   -245.6     -229,357
r16f2  repeaters on the frame_src wires     placement   -185.2     -121,290
r16f3  frame registers moved to the loop    placement   -373.2     -511,787
r16f4  split decodes, OA21 gating           placement   -175.9     -108,067
r16f5  r16f4 with 300 threshold swaps       placement   -148.7     -95,446
r17    release: make signoff, both revs     sign-off    +11.0      0          +4.4       0         0       23,109
r17f   loopback ECO on r17, routed          sign-off    -177.4     -139,948   +4.7       0         0
r18    release 1.1: make signoff, both      sign-off    +11.0      0          +4.4       0         0       23,109
r18f1  loopback ECO at the mask load        placement   +11.0      0          +0.4
r18f   loopback ECO on r18, routed          sign-off    +10.6      0          +4.6       0         0
r19    frame registers by the loop, flow    route       +21.0      0                     0         0       22,937
       keeps consume_credit 100 ps
r19t1  decision-cycle ECO on r19's global   placement   -121.7     -37,395    +15.0
       route, OA31 gates, no carriage
r19t2  buffer on frame_src's base loads     placement   -65.6      -2,368     +15.0
r19t3  strong frame_src drivers, swaps      placement   -32.3      -259       +15.0
r19t4  frame_src registers SDFHx4           placement   -16.8      -95        +15.0
r19t5  bit tests copied for consume         placement   -9.0       -33        +15.0
r19t6  r19t5 with repair_timing sizing      placement   -9.3       -13        +15.0
r19e   r19 after a slew and capacitance     sign-off    +20.6      0          +4.8       0         0       22,937
       round (eco1)
r19f   loopback ECO on r19e, routed         route       -14.9      -45        +4.5                 0
r19f2  sizing round on r19f                 sign-off    -8.7       -9.0       +4.5       0         0       22,963
r19f4  sizing round on r19f for 30 ps of    sign-off    +4.0       0          +4.6       0         0       22,963
       setup margin (ECO revision)
r20    release 1.2: make signoff from a     sign-off    +20.6      0          +4.8       0         0       22,937
       clean clone of a856168, base
r21    release 1.2: make signoff from a     sign-off    +20.6      0          +4.8       0         0       22,937
       clean clone of 6e2e115, base
r21f   ECO revision of r21                  sign-off    +4.0       0          +4.6       0         0       22,963
=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========

Records, by title: Trial placement at 943 ps (r0 to r2); Clock tree trials
on r1 and r2; Clock tree and global routing (r3 to r6); Planned clock tree (r7
to r9); Repair after routing and the ECO stage (sign-off of r9, the ECO stage on
r9, r10 to global routing); ECO rounds on r10, HB hold cells and the reworked
tree (r10 routed, its ECO rounds and sign-off, r11, the tree trials, r12 to
global routing); Scaled wire estimates, 2:1 die, scan output buffers and the
egress counts (r12 routed, r13, r14 and its sign-off); Credit-bank gap between
global and detailed routing (r14); ECO stage on r14 (r14e0, r14e2); Credit bank
read ahead and the repair margin at global routing (r15, r16); Loopback
suppression ECO on r14 (r14f); Loopback ECO on the signed-off base (r16f1 to
r16f5, r17, r17f); Loopback ECO at the mask load (r18, r18f1, r18f); Loopback
ECO in the decision cycle, on a base that leaves room for it (r19 to r19f4,
r20, r21, r21f). The DRC count
of r6 is the router's markers after its first pass, that of r7 and r8 after
their tenth and that of r9 after its 43rd; none was the last. r9s is the
sign-off run (slack from sign-off's timing, slow and fast corner; DRC count
from the sign-off deck). r10's slack is that of the flow's final report on its
extraction, and its DRC count the router's after its last pass (40). The ECO
rounds' slack (r10e1, r10e2) comes from the flow's final report on each
round's extraction, their DRC count from the round's router. r10s, r10t and r14s
are sign-off runs, with the DRC count of the deck over the rules that it
judges. r11 to r14 give the flow's slack after the repair at global routing,
on global-route parasitics; from r13 on those parasitics are scaled to the
extraction (resistance x1.10, capacitance x1.05), which reads worse than
the platform's values. Routed rows (r12, r14) give the flow's final report
on its extraction, and their DRC count the router's after its last pass.
r14e1's DRC count is the ECO router's after its last pass. r14e0 and r14e2
give the flow's final report on each round's extraction (hold from the
per-corner read of the fast corner); neither round was routed again, since
neither changed a wire. r15's routing was killed in its third pass by the
machine's out-of-memory handler, and its DRC count is the router's after its
second. r16s is the sign-off run of ``make signoff`` on r16's layout. The first
failed only on the stale setup row; the second, after its removal, gave
SIGNOFF PASS with the same figures. r14f gives the flow's final report on the
ECO's extraction and its router's markers after the last pass. r16f1 to r16f5
stop before detailed routing and give the slow corner's setup slack on r16's
extraction, with the scaled placement estimate on the nets that the ECO makes
or changes. r17 is release 1.0's ``make signoff`` from a clean checkout of
ec47e3c: its base layout has r16's database checksums at every stage, and the
row gives its sign-off figures. r17f is the ECO revision that the same run
built on r17's layout, with sign-off's figures and the DRC count of the ECO
router's last pass. r18 is release 1.1's ``make signoff`` from a clean checkout: ``make final`` at
e3637fd built the base layout with r16's checksums at every stage, and the
make signoff at 260526c found it up to date. r18f1 is the ECO stage on r18's
routed base, stopped before detailed routing, on the flow's extraction with the
scaled placement estimate on the nets that it makes or changes (hold from the
flow's extraction at the fast corner, where sign-off reads +4.4 ps on the
base). r18f is the ECO revision that r18 built, with sign-off's figures and the
DRC count of the ECO router's last pass. r19 is a new base from a build folder
that started empty (``make final`` at e3bd781), with the flow's final report on
its own constraints. r19t1 to r19t6 are trials of the ECO stage on r19's
global-route database, timed on the placement estimate. r19e is r19 after the
slew and capacitance round, with sign-off's figures. r19f is the ECO stage on
r19e, routed, on the flow's extraction with the functional constraints, and
r19f2 the sizing round on it. r19f4 is the sizing round again, with a setup
margin of 30 ps, and gives sign-off's figures of the ECO revision. r20 is
``make signoff`` from a clean clone of a856168, with the base revision's
sign-off figures; its ECO half rebuilt r19f4's layout, and its sign-off had not
run when the session ended. r21 is ``make signoff`` from a clean clone of 6e2e115,
run to its end, with the base revision's sign-off figures, and r21f the ECO
revision that the same run built and signed off. For r7 to r9 the slack is the flow's after its
repair at the tree stage, since their global routing ran no repair.
