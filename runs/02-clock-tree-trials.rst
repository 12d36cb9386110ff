Clock tree trials on r1 and r2
==============================

These trials compared settings of the stock tree builder on the placed r1 design
(12,553 flops, 74 clock gates, 13 SRAM clock pins) before the first full
routing run. Each trial built the tree from the placed database, hung the SRAM
clock pins on the nearest leaf of the register tree, propagated the clocks and
estimated parasitics from placement. No trial met the clock targets of the
specification (section Budgets), and the flow keeps the first setting.

Cause
-----

The tree builder splits the root of ``core_clk`` into a tree for the 67 clock
gates and a tree for the 2,657 ungated registers. It then pads the register
tree with delay buffers so that the ungated registers meet the gated ones,
which arrive late because the gated branches are deep. Nine of every ten flops
(9,883) sit behind a clock gate, and the eight raw beat FIFO gates each clock
about 575 flops spread over 253 by 92 um. The trace of one gated leaf shows
where the time goes at the slow corner::

  wire20356        BUFx12f_SL  at (9,3)      arr   7
  wire20355        BUFx16f_SL  at (92,44)    arr  82
  clkbuf_0         BUFx24      at (148,72)   arr 145
  delaybuf_29      BUFx24      at (158,72)   arr 192
  clkbuf_1_1_0     BUFx12      at (193,72)   arr 226
  delaybuf_10      BUFx24      at (199,66)   arr 258
  clkbuf_2_2_0     BUFx12      at (205,59)   arr 286
  clkbuf_leaf_28   BUFx12      at (277,52)   arr 424
  u_out_gate ICG   CLK         at (278,47)   arr 496

The two repeaters that placement put on the clock port net take 145 ps to
reach the die centre, and the register tree carries six BUFx24 delay buffers
(about 165 ps) for balance. Leaf hops of 70 um cost up to 140 ps with the M5
wire estimate.

Trials
------

Latencies are rising arrivals at the slow corner from the tree report, before
repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - core_clk latency (ps)
     - core_clk skew (ps)
   * - e1
     - BUFx12 tree, BUFx24 root, clock wire estimate on M5
     - 240 to 529
     - 289
   * - e2
     - the builder's own buffer choice
     - 235 to 537
     - 302
   * - e3
     - e1 with clusters of 30 sinks, 50 um, buffers every 100 um
     - 235 to 543
     - 308
   * - e4
     - e1 with clock gates clustered by 8 within 40 um
     - 238 to 529
     - 289
   * - e5
     - e1 without insertion delay balancing
     - 191 to 621
     - 430
   * - e6
     - e1 after splitting every clock gate to 96 sinks at most (106 copies)
     - 218 to 529
     - 311

Splitting the gates (e6) brought every gated subtree down to about 100 ps, but
the builder then delayed the gate clock pins to 470 to 500 ps, so the latency
did not fall. The split is not in the flow.

What differs from the plan
--------------------------

The flow builds the stock tree (trial e1). It has no trunk of its own on wide
M7 and M6, no H-tree from the die centre, and the axil_clk tree does not follow
the core trunk (axil_clk reached 175 to 353 ps against 241 to 536 ps for
core_clk on the r2 placement). Closing the targets needs a hand-placed
trunk of repeaters from the south-west corner to the centre, clock routing held
to M5 to M7, the gate clock pins driven from the centre at equal depth, and
the raw beat FIFO placed closer together.

Not checked
-----------

The trial figures rest on placement parasitics and on the SRAMs' single
typical view (an estimate). Fast-corner figures and the sign-off clock checks
were not run on the trials.
