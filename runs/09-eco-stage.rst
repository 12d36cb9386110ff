ECO stage on r14: a round without edits, and threshold swaps (r14e0, r14e2)
============================================================================

Each round below read r14's routed database and extraction (the base
variant: setup -16.1 ps and TNS -167 ps at the slow corner, hold +7.0 ps at
the fast corner, 0 routing markers) and ran on 4 threads
(``NUM_CORES=4 ECO_THREADS=4``). r14e1 is the earlier round with the stage's
full repair.

A round without edits (r14e0)
-----------------------------

``MCR_ECO_NO_REPAIR=1`` leaves out every repair, and ``make -o final eco0``
runs such a round in the variant eco0. With the stage as it was, the round
removed the fill, legalized nothing, took no wires off and then called the
detailed router on the unchanged layout. After its first pass the router
reported 53 markers::

   [INFO DRT-0199]   Number of violations = 53.
   Viol/Layer          M1     M2
   Metal Spacing       11     42

Every one of them lies on a net of the clock tree's upper part (the trunk,
h0, h1 and h2 nets of both clocks, which carry the double-spacing rule), at
one of the tree's buffers, against a supply rail or a neighbouring signal
wire. Neither the router's last pass on r14 nor sign-off reported them. The
second pass kept the same 53, and the third stopped where r14e1 had
stopped::

   [ERROR DRT-1231] Pin u_ingress.buffer\[625\]$_DFF_P_/SE does not have access point

That pin sits at (19.9, 58.6) um, 2 to 3 um from the markers of
mcr_core_h2_00_net and mcr_axil_h2_00_net at (21.6, 55.9) and (23.0, 57.2)
um, and no cell that r14e1 changed lies within 15 um of it. While working on
those markers the router took up the scan-enable net net15888 and found no
access point on one of its pins. r14e1 also routed all 24 upper tree nets
again (compared on its DEF). The run was stopped in the stage's same-session
retry, after 54 minutes and 30.1 GB.

The stage now leaves detailed routing out when no cell changed, no net lost
its wires and no net without wires was added. Run so, r14e0 gave r14 back
exactly: all 173,192 components (fill included), the routing of all 65,040
nets and the special nets are the same in both DEFs, and the final report
reads the same slack.

Why r14e1 lost 29 ps and stopped
--------------------------------

- Wires of unchanged geometry were taken off. An LVT cell and its SLVT twin
  differ only in their implant layers (compared on the kit's LEFs), yet a
  swap made while incremental global routing is open marks every net of the
  cell dirty, and ``global_route -end_incremental`` destroys their wires. In
  a trial on r14, an AND2x2 swapped outside that window kept the wires of its
  three nets, and one swapped inside lost all three. repair_timing on a routed
  block opens the same incremental routing itself. This is why r14e1 reported
  ``0 nets lose their wires`` for its 41 cells: they had gone already.
- Repair changed footprints and nets in the densest part of the credit bank:
  9 slew buffers (inside the 10% margin, with no violation at zero margin),
  an SDFHx2 grown to SDFHx4 and moved by one row, and 4 pin swaps. The
  router kept 169 markers there.
- After a swap, the nets of the swapped cell are timed on the placement
  estimate. With 108 swaps and no wire changed, the round read +0.1 ps where
  the extraction of the same wires reads -11.1 ps. ``read_spef`` with and
  without ``-reduce`` read the same -11.12 ps on that result, so the reduced
  models are not the cause.
- The 53 markers of the tree nets bring the router to pins far from any
  change.

Fix
---

- Threshold swaps come first, before any incremental routing is opened. The
  LVT cells on the worst 100 paths with less than 5 ps of setup slack are
  swapped to their SLVT twins with ``replace_cell``, flops and clock tree
  cells excepted, and the extraction is read again after each pass.
- Resizing, buffering and hold repair run only with ``MCR_ECO_RESIZE=1``.
- A round that changed no wire is not routed.
- Before detailed routing, the nets that keep their wires lose their
  non-default rule, which is put back afterwards. In a trial on r14 with the
  18 double-spaced tree nets so lifted, the router's first pass had found no
  marker by 30% of its tiles, where the unchanged layout had 23. That trial
  stopped there, 13 minutes in, when it was ended to give its memory to r15's
  detailed routing, which the machine's out-of-memory handler had just killed.
- When the router stops on a pin without access point (DRT-1231), the stage
  no longer retries in the same session. It takes that net's wires off,
  writes ``6_0_eco_unrouted.odb`` and ends, and make routes again in a new
  session (``flow/scripts/eco_route.tcl``), at most four times.

The round with threshold swaps (r14e2)
--------------------------------------

``make -o final eco1`` ran the round in the variant eco::

   eco: threshold swaps, pass 1: 105 cells to SLVT, setup WNS -11.1 ps (0.1 ps on the estimate), TNS -53.6 ps
   eco: threshold swaps, pass 2: 7 cells to SLVT, setup WNS -8.6 ps (-8.6 ps on the estimate), TNS -46.8 ps
   eco: no net needs routing, the wires stay as they were read

A third pass found no LVT cell left on a failing path. The final report on
the new extraction read -8.56 ps and TNS -46.8 ps over 11 endpoints, the
round's own figures to within 0.1 ps. The DEF differs from r14 in the
masters of 112 cells and of 64 fill cells (filler placement takes the fill's
threshold from its neighbours), with no cell moved and no wire changed. The
SLVT count rises by 112 cells.

Results
-------

==================================  ========  ===========  ===========  =========  ========  ========
Round (r14, 4 threads)              Markers   Setup WNS    Setup TNS    Hold WNS   Time      Peak
==================================  ========  ===========  ===========  =========  ========  ========
r14, routed (base)                  0         -16.1 ps     -167 ps      +7.0 ps
r14e1, full repair (earlier)        169       -45.2 ps     -4,868 ps    +7.0 ps
r14e0, stage as it was              53        not reached                          54 min    30.1 GB
r14e0, fixed stage                  0         -16.1 ps     -167 ps      +7.0 ps    8 min     3.4 GB
r14e2 trial, extraction not reread  0         -11.1 ps     -49 ps       +7.0 ps    10 min    3.4 GB
r14e2, 112 swaps                    0         -8.6 ps      -47 ps       +7.0 ps    13 min    3.4 GB
==================================  ========  ===========  ===========  =========  ========  ========

Slack is that of the final report's extraction at the slow corner (setup),
and the fast-corner hold of that extraction read once for each corner. The
final report itself reads the extraction once for all corners and gives
+3.3 ps of hold for r14, r14e0 and r14e2 alike. Markers are the router's
after its last pass; the rounds that are not routed keep r14's 0. Time is
the round with its final report and GDS, peak memory that of the largest
process.

Left open
---------

- The swaps stop at -8.6 ps (11 endpoints): the failing paths that remain
  hold only SLVT cells, flops and clock tree cells. Swapping the flops costs
  hold at the fast corner and was not tried. Closing the rest needs sizing
  or buffering, and so routing.
- No round that routes has run with the fixed stage. The lifted rule is
  shown for 30% of one pass only, a tree net that the router takes up then
  routes without double spacing, and why the router flags wires that it wrote
  clean is not known.
- The retry in a new session has not run on a real stop. Only its make loop
  was tried, on made-up logs.
- The placement estimate of the nets that repair really changes was not
  measured again.
- Leakage after the swaps, and sign-off on r14e2, were not checked.
