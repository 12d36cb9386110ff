Repair after routing and the ECO stage (r9 sign-off, r9e, r10)
===============================================================

These runs follow the whole sign-off run on the routed r9 layout, whose misses
are the reasons for every change below.

r9 at sign-off
--------------

The whole sign-off run on r9 (RTL d927f60, bench 3402c08), in its groups side
by side, failed four checks: setup, hold, slew and DRC. The flow's own final
report read the same worst setup slack as sign-off (-145.81 ps at the slow
corner), and its global-route report -116.06 ps, against -9.4 ps after the
tree on placement parasitics. r9 had no repair after global routing. Its worst
path ran between two credit-bank registers in different quadrants of the
H-tree::

   u_credit_bank.queue_credit[0][44]$_DFFE_PP_/QN (SDFHx1)  slew 346 ps, 190 ps from the clock
   ...
   place12331/Y (BUFx6f)   23 loads, 40.4 fF
   _79147_/Y (AO21x1)      125 ps, of which about 100 ps in the wire before it
   u_credit_bank.queue_credit[0][146]$_DFFE_PP_/D           slack -145.8 ps

The launch register's leaf was clocked 334 ps after the port, the capture
register's 288 ps, and only the common trunk and root (17 ps) came back as
reconvergence credit. The scan flop SDFHx1 could not be sized up, because the
flow's list of cells not to use held all scan flops. The 728 DRC markers
(M6.W.2, the maximum width of M6, 0.64 um) lay on the M6 landings of the grid's
M5 to M8 via stacks, 1.574 um across with 20 rows of cuts; sign-off's IR drop
was 1.13% on VSS.

Changes for r10 (commit 27b8138):

- Repair after global routing (SKIP_INCREMENTAL_REPAIR = 0), aiming 25 ps past
  zero, since r9 lost 30 ps from global to detailed routing.
- Slew and capacitance repair keep 10% of each limit in hand.
- The scan flops are no longer barred, so repair can size the SDFHx1 that the
  swap puts in. Synthesis gave the same netlist byte for byte.
- The M5 to M8 stacks take at most 8 rows of cuts: M6 landings of 0.614 um.

r9e: the ECO stage on r9
------------------------

``flow/scripts/eco.tcl`` (``make eco``) reads the routed database and its
extraction, shrinks the grid vias that break M6.W.2, repairs slew, setup and
hold with the extraction on every net it does not change, legalises with the
untouched cells locked, routes the changed nets and places fill. On r9 it
gave::

   eco: via VIA56_20_1_80_340 now 8 rows of cuts, M6 landing 0.614 um
   eco: via via6_7_120_1600_20_1_340_80 now 8 rows of cuts, M6 landing 0.592 um
   eco: 2 grid via definitions shrunk, 0 grid vias still land wider than 0.64 um on M6
   eco: before, slow corner: setup WNS -145.8 ps, TNS -143694.3 ps, hold WNS -4.1 ps, TNS -8.7 ps
   eco: before, fast corner: setup WNS 167.8 ps, TNS 0.0 ps, hold WNS -22.5 ps, TNS -637.0 ps
   eco: before, slew violations 251, capacitance violations 0
   eco: after slew and capacitance repair, slow corner: setup WNS -129.9 ps, TNS -110853.2 ps, ...
   eco: after slew and capacitance repair, slew violations 0, capacitance violations 0

Its timing before repair equals sign-off's (setup -145.8 ps; hold -22.5 ps
against sign-off's -19.7 ps at FF). Setup repair with the extraction loaded
took about 6 s a move: with every failing endpoint in each pass it went from
-129.9 ps to -25 ps in 35 minutes and then stalled; with a tenth of them and
the extraction reduced on reading it reached -33 ps in 25 minutes. Both runs
were stopped before routing, because r10 was already ahead of them with every
fix in its flow, and its detailed routing needs the memory. A third run
without timing repair went through fill, the flow's final report and the GDS
with routing left out, to try the stage's later steps; its results were
deleted.

r10: repair after global routing
--------------------------------

r10 runs the whole flow again from synthesis with the changes above::

   place_repair: slow corner, setup WNS -1.0 ps, TNS -1.8 ps, hold WNS 6.0 ps
   clock_tree: core_clk 21 H-tree buffers, 75 taps of at most 24 leaves, 989 leaves (747 clock gate copies) of at most 16 sinks
   scan_reorder: 9371 links between clock leaves before, 1385 after
   [INFO RSZ-0032] Inserted 4581 hold buffers.
   post_cts: slow corner, setup WNS -13.2 ps, TNS -13.2 ps, hold WNS 25.6 ps
   post_cts: fast corner, setup WNS 125.9 ps, TNS 0.0 ps, hold WNS 14.2 ps

At global routing, before repair, setup read -69.8 ps (r9: -116.1 ps with no
repair at all). Repair took 54 minutes, the last 20 of them chasing the
25 ps margin at one endpoint (u_egress.raw_count[3]) without a gain, and
150 hold buffers::

   global route report_worst_slack: worst slack max 2.74
   global route report_tns: tns max 0.00
   global route max_slew_check_slack: 33.3 ps (limit 320 ps)
   Total  5450362  1288500  23.64%  0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 874188 um
   row_congestion: M6 use over the row, mean 38%, worst gcell 90%

The design area grew from 22,531 um2 placed to 22,858 um2 after the tree and
23,415 um2 after global routing.

Detailed routing of r10 started at 16:41 on 8 threads (27 to 30 GB). The
router's markers after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 15
     - 23
     - 31
     - 35 to 52
   * - Markers
     - 37,016
     - 10,074
     - 7,744
     - 1,387
     - 593
     - 349
     - 37
     - 10
     - 2
     - 1

Every marker after pass 10 lay within 12 um of the west edge, between
y = 90 and 110 um (pass 10: 50 end-of-line keep-out, 37 short, 23 metal
spacing markers, on M2 to M4). There the s_axis_tdata pins stand on M4 at a
0.096 um pitch, and the placed database holds 2,229 cells in a 12 by 25 um box,
1,620 of them BUFx2: the hold buffers of those inputs, whose minimum input
delay is 0 ps from the mean clock arrival while their registers' leaves
arrive up to the tree's skew later. Pass 53 (stubborn tiles) had run 42
minutes at 20:05 with the one marker left; the run had not finished when this
record was written, so r10 has no final report, GDS or sign-off run yet.

The ECO stage's routing step relies on the router keeping the wiring that it
reads from the database. On the platform's own gcd example this held: with
20 cells resized, incremental global routing took the wires off 86 of 431
nets, and detailed routing started from 21 markers (63 when routed from
nothing) and restored all 431.

Left open
---------

- r10's detailed routing, final report and GDS, then the ECO stage and the
  whole sign-off run on its result.
- The input hold buffers at the west edge: the cluster is what slows the
  router's last passes in r9 and r10 alike. A minimum input delay for
  s_axis_* from the interface's budget, or a shorter clock insertion delay,
  would shrink it; neither was tried.
- Repair after global routing spent 20 of its 54 minutes chasing the 25 ps
  margin at one endpoint (u_egress.raw_count[3]), which misses by 9 to 13 ps
  at every stage before it.
