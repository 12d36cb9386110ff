Trial placement at 943 ps (r0 to r2)
====================================

The first three runs took the full RTL through synthesis, the scripted
floorplan, scan swap and stitching, and placement with repair at the slow and
fast corners. The aim was placed setup slack at the slow corner within 5% of
the period (at least -47 ps) with scan flops, clock gates, OCV and uncertainty
in.

r0: first full RTL
------------------

The first synthesis, at NUM_VF 128, gave 77,241 cells and 13,297 flops, with
19% SLVT. The credit bank held two adders and two saturating decrements per VF
(about 320 generic cells each). Placement reached +3.5 ps after repair, but the
cell count was 60% above the 48,000 of the estimate, and the core was
300.8 x 151.2 um.

r1: NUM_VF 96 and a central credit return
-----------------------------------------

The return is now added once, for the returned VF, from a 96-way selection of
its credits, and each VF keeps only a decrement and two selections. At
NUM_VF 128 this gave 64,415 cells; NUM_VF 96, the lowest that the
specification allows and so the nearest to 48,000, gives 57,803 cells and
12,553 flops. The remaining excess over the estimate is mostly the egress's raw
beat FIFO (4,096 flops with its read selection), which the estimate left out.

Before the repair after detailed placement, 2,034 endpoints failed by up to
256 ps, all in the credit bank. The worst path, read from the resized
database::

    u_pick.mask[62]/QN                    64.8
    ... find-first and flag OR ...       584.4  u_pick.u_consume_gate/_0_/Y
    wire1487/Y (BUFx16f)                 647.0  fan-out 14
    load_slew1486/Y (BUFx12f)            759.7  fan-out 19
    _84862_/Y (AND2x2)                   847.4  consume_credit & one-hot
    ... three buffers ...               1081.7
    u_credit_bank.ring_credit[2][115]/D 1152.8  slack -269.9

consume_credit arrived only after the OR over the 96 eligibility flags, and
then fanned out across the whole credit bank (the brown region of the picture,
about 150 by 80 um). Repair brought the slow corner to -3.7 ps (TNS -42.1 ps),
inside the target but only through 957 resized cells.

r2: decrement without the flag OR, exact 2:1 core
-------------------------------------------------

Each VF now ands consume_credit with its own eligibility flag and the one-hot
pick, and consume_credit is high in every decision cycle (specification,
section Pick loop). The decrement no longer waits for the OR, and the
fan-out starts early in the cycle. The bench result is unchanged, since the two
forms are equal. The floorplan script now keeps the core at exactly 2:1
(285.12 x 142.56 um at 54.3%), where r1 had 2.020 to 1.

=============================  ==========  ==========
Figure                         r1          r2
=============================  ==========  ==========
Cells after synthesis          57,803      57,250
WNS before the last repair     -256 ps     -50.4 ps
Failing endpoints then         2,034       218
WNS after repair (slow)        -3.7 ps     -1.7 ps
TNS after repair (slow)        -42.1 ps    -7.1 ps
Hold WNS (fast, before CTS)    -11.8 ps    -12.9 ps
=============================  ==========  ==========

The worst path of r2 before repair ends at ``u_egress.raw_count[3]``, from
``m_axis_tready`` through the output-register advance and the raw FIFO pop.
The fast-corner hold misses are at the group table's write data pins and are
left for the repair after the clock tree.

.. image:: placed.png

The picture (``make layout-image``) shows standard cells by unit: ingress blue,
staging orange, slot controller green, expansion red, pick loop purple, credit
bank brown, drop counters pink, egress cyan, registers olive, macros grey. The
egress's raw FIFO spreads into the channels of the staging row, and the credit
bank fills the north band between the counter file and the VF configuration
macro.

Not checked in these runs: clock tree, routing, IR drop and every sign-off
check beyond ``--early``.
