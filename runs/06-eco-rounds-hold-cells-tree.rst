ECO rounds on r10, HB hold cells and the reworked tree (r10e1, r10e2, r11, r12)
================================================================================

r10 routed
----------

Detailed routing of r10 ran again from its global routes on 12 threads, with
the flow now stopping the router after 40 passes (commit 6abb0a0). It took
1 h 50 min and 32.3 GB, and ended with the marker that r10's first attempt
had kept from pass 35::

   violation type: Metal Spacing
     srcs: net:VDD net:net19768
     bbox = (5.2470, 101.2330) - (5.2560, 101.2670) on Layer M3

net19768 joins two of the BUFx2 hold buffers of the ingress inputs (hold19781
to hold16877), 5 um from the west edge. The flow's final report on the
extraction read a setup WNS of -39.2 ps (TNS -2,905.5 ps) at the slow corner,
a hold WNS of +2.9 ps at the fast corner, and 62 slew misses.

r10e1: first ECO round
----------------------

``make eco`` read r10's final database and extraction, and also took the
wires off the nets that the router's last report names (commit 2e6d798):

======================================  ==========  ===========  ==========  =====
Step (flow timing, extraction)          Setup WNS   Setup TNS    Hold WNS    Slew
======================================  ==========  ===========  ==========  =====
before (equals the final report)        -39.2 ps    -2,905.5 ps  +2.9 ps     62
slew repair (27 buffers in 24 nets)     -34.3 ps    -1,354.3 ps  +2.9 ps     0
setup repair (146 resized, 3 buffers)   +0.2 ps     0            +2.9 ps     0
hold repair (4 buffers)                 +0.2 ps     0            +5.5 ps     0
extraction of the routed result         -70.1 ps    -9,450.4 ps  +5.5 ps     0
======================================  ==========  ===========  ==========  =====

Incremental detailed routing took 24 minutes on 12 threads. Its markers
after each pass were 4,357, 331, 218, 18, 1, 1 and 0: the M3 marker of r10 is
gone. The round's own timing was 70 ps too hopeful. Its worst path on the
extraction runs through wire23644, a BUFx24 that slew repair inserted in this
round, into 19 loads of the credit bank::

   wire23644/Y (BUFx24_ASAP7_75t_L)     19 loads, 42.0 fF
   _77208_/B1 (OA222x2)   slew 265.1 ps, 87.9 ps in the wire before it
   ...
   u_credit_bank.ring_credit[0][275]$_DFFE_PP_/D              slack -70.09 ps

The round times the nets that its repairs create from estimates, and those
came out far shorter than the routed wires. The whole sign-off run on this
result (``signoff run signoff/ulysses_mcr.toml -j 11 --record``, commit
2e6d798, figures in ``runs/signoff.csv``) failed four checks and passed the
other 24:

- slack: setup -70.1 ps at the slow corner, 717 of 27,332 endpoints, TNS
  -9.456 ns. Hold passes (+5.5 ps at the fast corner).
- electrical: the port_buffers item. scan_out[1], [6], [11] and [12] are
  driven straight by the last flop of their chain, which also feeds logic.
  r10's placed database already has them so. The scan stitch joins a
  scan_out port straight to its chain's last QN net wherever no port buffer
  drives the port (a tie held it low until then), and only where slew repair
  later put a buffer in between is the port apart from the logic. Slew,
  capacitance and fanout pass.
- clocks: the port_skew item. One ingress register
  (u_ingress.buffer[1367]) is clocked 52.6 ps after the mean arrival, against
  at most 47.15 ps.
- drc: the deck is clean. The check fails only because signoff/pending still
  held the M6.W.2 row, which this revision removes.

LVS, IR drop, routing, power, gate-level simulation, equivalence and the
function checks pass.

r10e2: second ECO round
-----------------------

A second round reads the first round's result and extraction (``make eco``
now runs both). Its first attempt stopped in slew repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_staging.g_lane\[2\].lane_data\[122\]$_DFF_P_/QN' and net '_04484_' ...
   found route to 1 pins, expected 2

Global routing skips every net that has wires (a fresh global_route on the
first round's database routed 0 nets), so the guides of the nets that the
first round changed were stale. A second attempt with a fresh global_route
stopped the same way. The stage now estimates the nets that repair changes
from placement and keeps the extraction for all others.

With that change the second round ran through (commit a542cbd):

======================================  ==========  ===========  ==========  =====
Step (flow timing, extraction)          Setup WNS   Setup TNS    Hold WNS    Slew
======================================  ==========  ===========  ==========  =====
before (equals r10e1's extraction)      -70.1 ps    -9,450.4 ps  +5.5 ps     0
setup repair (13 resized, 18 swapped)   +1.0 ps     0            +5.5 ps     0
extraction of the routed result         -59.0 ps    -6,108.0 ps
======================================  ==========  ===========  ==========  =====

Routing took 26 minutes on 12 threads, with markers of 1,091, 115, 73, 11, 11
and 0 after each pass. The round's own timing was again far too hopeful: a
resized cell's nets lose their extraction and are estimated from placement,
and the credit bank's long nets come out much shorter that way than routed.
The worst path on the extraction still runs through wire23643 (17 loads) and
place10693 (23 loads) into u_credit_bank.ring_credit[0][275]. A round on this
design gains about 11 ps and takes about 45 minutes, so rounds alone will not
close the 59 ps.

The whole sign-off run on r10e2 (``signoff run signoff/ulysses_mcr.toml -j 11
--record``, on commit 77f6f1a, figures in
``runs/signoff.csv``) ended SIGNOFF OPEN: 25 checks pass, and the three that
fail are all on the pending list:

- slack: setup -59.0 ps at the slow corner, 513 of 27,332 endpoints, TNS
  -6.111 ns; hold +5.5 ps at the fast corner.
- electrical: the same four scan_out ports without a buffer.
- clocks: the same ingress register, 52.0 ps after the mean against 47.15 ps.

DRC (0 markers over the 258 rules it judges, on 87 of the die's 435 windows),
LVS, IR drop (1.78% on VDD, 1.84% on VSS), routing, power, gate-level
simulation, equivalence and the function checks pass.

``make signoff-own`` on r10e2 passed the scan shift through all 16 chains, the
four-state reset simulation and the clock slew. It failed the clock insertion
delay (core_clk 409.0 ps and 114.9 ps of skew at the slow corner, axil_clk
358.1 ps, on the flow's extraction) and the die's aspect (1.960).

HB hold cells and pin spacing (r11)
-----------------------------------

The platform bars every ``*xp*`` cell, the HB delay cells among them, so hold
repair used BUFx2 only: r10 holds 6,287 of them after the tree, 4,063 within
20 um of the west edge. Two trials ran through the tree with the HB cells
freed for hold repair (``unset_dont_use`` in the tree stage's
repair hook, and in the ECO stage):

=====================================  ===========  ==========  ==========  =========
Trial (after the tree)                 hold cells   west 20 um  setup WNS   hold WNS
=====================================  ===========  ==========  ==========  =========
r10, BUFx2 only                        6,287        4,063       -13.2 ps    +14.2 ps
r11a, HB freed                         2,491 HB4    1,257       -9.8 ps     +14.1 ps
r11, HB freed, pins 4 tracks apart     2,518 HB4    1,269       -36.3 ps    +7.6 ps
=====================================  ===========  ==========  ==========  =========

The hold cells are counted in the database. The flow's log reports fewer
(4,581 for r10, 887 for r11a), and that difference was not traced. The
placement stage places the pins again after global placement
(PLACE_PINS_ARGS), so the spacing went there. With pins 4 tracks apart the
ingress pins spread from 57 um to 114 um of the west edge, but the hold
cells stayed at the edge, and m_axis_tready moved from y = 40.0 to 2.5 um, at
the south-east corner. Its path into u_egress.raw_count[3] has no register
at the port and was the worst at every stage. At global routing r11 read
-38.8 ps after repair, 830,949 um and a worst gcell of 101% on M6 over the
staging row. The HB cells are kept, and the pin spacing is dropped.

Clock tree rework (tree trials t1 and t2, r12)
----------------------------------------------

On r10's tree, the worst core_clk sink sat 387 ps after the port at the slow
corner (flow estimate) and the earliest 303 ps. About 76 of the 84 ps of skew
came from the taps and leaf drivers: a tap drove up to 24 leaves (55 fF, 80 ps
slew) next to taps of four. The trunk's second run (145 um) and the root's
107 um net set slews of 65 to 85 ps at the upper H-tree buffers. The tree
script now places trunk repeaters at equal steps of at most 150 um, buffers
H-tree levels 0, 1, 2 and 5, gives each tap at most 8 leaves and 30 fF,
gives the SRAM clock pins taps of their own, uses BUFx12f for ungated leaves,
and SLVT buffers for the trunk, the H-tree and the taps (about 230 cells).
Each trial ran the tree stage only, on r10's placement, 2 threads:

======================================  ============  ============  ===========  ==========
Figure (slow corner unless noted)       r10 tree      t1 (LVT)      t2           r12
======================================  ============  ============  ===========  ==========
core_clk insertion, flow estimate       387.4 ps      354.5 ps      308.6 ps
core_clk skew, flow estimate            84.3 ps       56.1 ps       50.7 ps
axil_clk insertion and skew             359.0, 34.0   341.9, 20.9   304.5, 25.0
own check, core_clk (no extraction)     565.4, 92.6   496.8, 70.4   439.4, 66.7
setup WNS after the tree                -13.2 ps      -15.7 ps      -9.0 ps      -9.0 ps
hold WNS after the tree (fast)          +14.2 ps      +14.9 ps      +14.8 ps     +10.9 ps
hold cells (database)                   6,287 BUFx2                               2,316 HB4
======================================  ============  ============  ===========  ==========

The own check (``make check-clock-latency``) without an extraction estimates
every clock wire at the platform's default resistance, about four times
that of M6 and M7, so it reads high until sign-off's extraction is given. With
LVT alone every variant stalled at 355 to 360 ps, so the tree's upper part
went to SLVT, as the plan's section Clocking now states. The SLVT share rises
by about 0.5 points.

r12 combines the reworked tree with the HB cells (commit e76d6c0), built from
the tree stage on r10's placement. After the repair at global routing
(19 minutes, against 54 for r10) the flow reported a setup WNS and TNS of
-11.6 ps at u_egress.raw_count[3] and a hold WNS of +15.0 ps, with 0
overflow, 832,891 um of wire, M6 over the staging row at 39% on average and
90% at the worst gcell, and a design area of 23,158 um2. That repair added
116 BUFx2 hold buffers: the global-route stage sets the list of cells not to
use again after its hook, so the HB release there had no effect and was
taken out. r12 has not been routed yet.

Left open
---------

- Sign-off of the ECO result: setup (-59.0 ps after the second round), the
  four scan_out port buffers and the port skew of one ingress register.
- An ECO round times the nets that it creates or resizes from estimates,
  which were 70 ps (r10e1) and 60 ps (r10e2) too hopeful against the
  extraction.
- Four scan outputs have no port buffer, from placement on: the scan stitch
  should put a buffer between the last QN and a port that a tie drove.
- ``make check-cells`` fails the outline: the die is 1.960 to 1 (the core
  2.000), outside the check's 2% of 2:1. SLVT share (8.46%) and starting
  utilization (54.08%) pass. ``make check-scan`` passes on the ECO rounds'
  netlists once the ICGx2 to ICGx5 leaf gates have models.
- u_egress.raw_count[3] is reached from m_axis_tready through about 400 ps
  of logic without a register at the port. It misses at every stage before
  the ECO.
- r12's detailed routing, ECO and sign-off.
