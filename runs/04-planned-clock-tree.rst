Planned clock tree (r7 to r9)
=============================

These runs replace the stock tree builder with the tree of the specification
(section Clocking), built by ``flow/scripts/clock_tree.tcl`` before the flow's
tree step, and take the design from a new placement of the current RTL, with the floorplan
and settings of r2 (after its repair, setup WNS -4.0 ps and TNS -31.8 ps at the
slow corner, hold WNS -12.0 ps at the fast one).

The tree
--------

Both clocks have the same shape. A BUFx24 by the port drives a repeater on the
west side level with the centre, which drives the H-tree root at the die
centre. The H-tree halves the core six times, alternately across x and y, to
64 tap boxes of 35.6 by 17.8 um, with a BUFx24 at every second halving, so each
buffer drives the four corners of an H. In each tap box the sinks are split
into leaves of at most 16 by repeated halving across the wider spread, one
leaf for each group of ungated registers or of registers behind one clock
gate. Each leaf has one driver: a BUFx12 for ungated registers, or a copy of
the bank's clock gate (ICGx2 to ICGx5 by load), so no leaf has more than one
gate and every register sits behind exactly two trunk repeaters, three H-tree
buffers, a tap and a leaf driver. The taps take at most 24 leaves each and
are sized by their load. SRAM clock pins hang on the taps, one stage ahead of
the registers, because every SRAM input needs 50 ps of hold. axil_clk uses the
same repeater places, pruned to the boxes that hold its 281 sinks, and a delay
buffer on its trunk brings its mean arrival within 8 ps of core_clk's.

The tree's upper nets route on M6 and M7 (``set_routing_layers -clock``), the
trunk and the two upper H-tree levels with double spacing, and the estimate
uses ``set_wire_rc -clock -layer M7``, which OpenROAD applies only to clock
nets that reach no register.

.. code-block:: text

   clock_tree: core_clk has 12286 sinks, 9616 behind 63 clock gates
   clock_tree: core_clk 21 H-tree buffers, 76 taps of at most 24 leaves, 1014 leaves (770 clock gate copies) of at most 16 sinks
   clock_tree: axil_clk 10 H-tree buffers, 11 taps of at most 7 leaves, 32 leaves (18 clock gate copies) of at most 13 sinks
   clock_tree: mean register arrival, core_clk 349.6 ps, axil_clk 305.1 ps
   clock_tree: mean register arrival, core_clk 349.6 ps, axil_clk 340.7 ps
   clock_tree: 1 delay buffers align the clocks

Copying the gates was checked with the sign-off equivalence check on a
database in which one gate's sinks were split between the gate and a copy
(6 of 6 items passed, as on the unchanged database).

r7: the tree alone
------------------

With the stock tree's chains, neighbouring flops of a chain often hang on
different leaves, and each such link is a hold check across their skew with
no logic in between. Hold repair found 8,832 failing endpoints and reached
its cap of 10% of the instances (6,808 buffers) with -35.0 ps left. Of the 726
endpoints still failing at the fast corner without margin, 597 were register
data inputs, 122 SRAM inputs and 7 scan inputs. Global routing
ended without overflow (890,325 um of wire), and detailed routing fell from
29,131 markers after its first pass to 210 after its tenth, when it was stopped
to free the memory for r8.

r8: chains by leaf and SRAM clocks on the taps
----------------------------------------------

After the tree, ``flow/scripts/scan_reorder.tcl`` relinks each chain leaf by
leaf, keeping its flops, its ports and its last flop. Links between leaves
fell from 9,314 to 1,416. Hold repair then needed 3,903 buffers and met hold
at both corners with its 15 ps margin::

   [INFO RSZ-0046] Found 2008 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3903 hold buffers.
   post_cts: slow corner, setup WNS -9.4 ps, TNS -9.4 ps, hold WNS 31.9 ps
   post_cts: fast corner, setup WNS 164.7 ps, TNS 0.0 ps, hold WNS 14.9 ps

The chains in r8 took their leaves in the order the old chain first met
them, which made the links 43,881 um long against 32,629 um before. Global
routing with the 5% reserve on M6 and M7 then ended with 140 tracks over, 135
of them on M6 north of the staging row, where the clock taps also run. With
no reserve on M6 and M7 it ended without overflow (891,308 um of wire), and
the row script reads::

   row_congestion: M6 use over the row, mean 38%, worst gcell 90%

Detailed routing of r8 went from 28,997 markers after its first pass to 275
after its tenth, and stalled there, as r7 had. Of the markers in the fifth
pass's report, 225 were rect-only markers, nearly all on the trunk and on the
two upper H-tree levels::

    225 violation type: Rect Only
     87 violation type: Short
     86 violation type: Lef58EolKeepOut
     65 violation type: Metal Spacing

These nets carried a rule of double width, and the kit's width tables allow
only the minimum width and five times it and up on M2 to M7, so no route of
those nets could pass. The run was stopped.

r9: double spacing only
-----------------------

r9 starts from the r8 tree database. The routing setup gives the trunk and
the two upper H-tree levels a rule of double spacing at the minimum width in
place of the earlier one. Global routing ended without overflow::

   M6   1073601   321574   29.95%   0 /  0 /  0
   Total  5397158  1309504  24.26%  0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 889791 um
   row_congestion: M6 use over the row, mean 38%, worst gcell 101%

Detailed routing then converged with no rect-only marker left. The markers
after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 20
     - 33
     - 43
   * - Markers
     - 28,361
     - 8,774
     - 7,103
     - 965
     - 353
     - 66
     - 6
     - 2
     - 1

From pass 33 on, the markers left were M6 spacing between one signal net
(net19871, at x = 5 to 7 um, y = 102 um) and the supply via stacks under the
M8 straps, which the router cannot move. The late passes take 6 to 14 minutes
each, against one for the passes before them.

Left open
---------

The relinked chains are a third longer than the stock ones. Taking the leaves
by the mean place of their flops and each leaf's flops nearest first gave
36,014 um on the same tree, but was not carried on, because r8 was already in
detailed routing. The tree's figures above rest on placement parasitics.
