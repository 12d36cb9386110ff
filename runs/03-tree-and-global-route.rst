Clock tree and global routing (r3 to r5)
========================================

These runs took the r2 placement through the clock tree, timing repair and
global routing. The tree is the stock one of trial e1 (see the clock tree
trials), and the SRAM clock pins are hung on the nearest leaf of the
ungated register tree after it is built.

r3: full hold repair after the tree
-----------------------------------

The tree left core_clk sinks between 241 and 536 ps and axil_clk sinks
between 175 and 353 ps (rising, slow corner), against 350 ps and 80 ps of skew
in the specification (section Budgets). Setup repair on the worst tenth of the
762 failing endpoints took WNS from -76 to -25 ps. Hold repair then found
11,813 failing endpoints and stalled::

  [INFO RSZ-0046] Found 11813 endpoints with hold violations.
      0 |  0 |     0 | +0.0% | -191.508 | -134957.109 | u_expand.u_group_table.u_macro/wd_in[112]
  11270 |  0 | 11362 | +4.6% | -163.582 |  -33317.539 | u_expand.u_group_table.u_macro/wd_in[113]

The worst path runs from an axil_clk register of the group table write data
(u_regs.g_data[3].word[17], clock at 332 ps) straight into the group table
macro, whose clock pin is on a core_clk leaf at 560 ps and needs 50 ps of hold.
The two trees differ by about 230 ps there, so no buffer chain that setup
allows can close it. Of the failing endpoints, 5,020 are scan inputs, 2,809
data inputs and 714 macro inputs (131 of those below -100 ps). The run was
stopped.

r4: capped hold repair
----------------------

Hold repair now stops at 10% of the instances (6,978 buffers, RSZ-0060 is
caught), and the last-gasp setup pass is skipped. Global routing then
overflowed, almost all of it horizontal, at x = 120 to 240 um both over the
staging row and in the north band above it::

  congestion-5.rpt: 1,340 gcells, 1,650 tracks over
  M6  Horizontal  1073601  723715  32.59%

Over the row M6 is the only east-west layer. The platform keeps 25% of every
layer in reserve, and the M5 to M8 via stacks under each M8 strap take another
8% of M6, which left too few tracks where the crossing is densest, over lanes 2
and 3 and the group table. The run was stopped in the ninth extra iteration.

r5: smaller M6 and M7 reserve
-----------------------------

The global router keeps 5% of M6 and M7 in reserve and 25% of M2 to M5. The
overflow was 251 tracks after five extra iterations, 59 after ten, and none at
the end::

  M6   951326  293467  30.85%   0 / 0 / 0
  Total  5147284  1347084  26.17%   0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 926985 um

Of the remaining overflow after five iterations, 89 gcells over the row had no
horizontal capacity at all, which matches the via stacks under the M8 straps.
The row script, run again on the saved database after its count was limited to
whole gcells and east-west guides, reads::

  row_congestion: staging row 38.7 to 249.1 um by 86.2 um, 9597 east-west M6 guides over it
  row_congestion: M6 use over the row, mean 36%, worst gcell 101%

The crossing therefore takes about a third of the M6 tracks on average, not the
two thirds that the plan estimated, but single gcells are full.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
     - r5
   * - setup WNS, slow (ps)
     - -25
     - -8.3
     - -8.3 (not repaired after routing)
   * - setup TNS, slow (ps)
     - -267
     - -49.9
     - -49.9
   * - hold WNS, fast (ps)
     - -164 (worst of both corners, stopped)
     - -136.8
     - -136.8
   * - hold buffers
     - 11,362 (stopped)
     - 6,978
     - 6,978
   * - global route overflow (tracks)
     - not reached
     - 1,650 (iteration 5)
     - 0
   * - design area (um2)
     - not written
     - 23,958
     - 23,958

Slack is from placement parasitics after the tree. The flow's repair after
global routing is off in r4 and r5, because it would rerun the same hold
repair.

What failed or went unchecked
-----------------------------

Clock insertion delay and skew miss the specification in both clocks, and
hold fails by up to 167 ps, mostly where axil_clk registers feed core_clk
macros and across gated and ungated branches. These rest on the stock tree,
and the fix is the tree of the plan (one trunk for both clocks, balanced gate
branches), not more hold buffers. Detailed routing of r5 was in its first
iteration when this record was written (19,066 markers at 70%), and fill, the
GDS and sign-off had not run. No figure here comes from extracted parasitics.
The r5 database was built from the RTL as it stood before the reset change to
the egress and register response registers, so it is older than the RTL.

r6: detailed routing of r5
--------------------------

The first detailed routing attempt was cut off in its first pass. A second run
from the r5 database (14 threads) finished its first pass in 17 minutes with
45,201 markers and was still in the first optimization pass when work stopped,
so no routed database exists yet. The markers of the first pass::

    Viol/Layer       M2     M3     M4     M5     M6     M7
    EOL            2124    610    419     33    149      6
    Metal Spacing   913   3818    800    272   1138     51
    Short          3680    782   1239    291    500    110
    eolKeepOut    10101   2014   2143    213    240    120

Most are on M2 and M3, where the cells' pins are reached, which points at pin
access in the dense parts of the egress and the credit bank rather than at the
staging row. Whether the later passes clear them was not seen.
