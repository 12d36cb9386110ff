Ulysses-MCR integration guide
=============================

Ulysses-MCR is one flat ASAP7 block with 12 SRAM macros, and the chip holds two
instances of it, one for each 200 Gb/s port. This guide is for you if you place
those instances, route to them and time them at the top. Release 1.2's base
revision is run r19e, a new layout of the same RTL (section Revisions), and
every figure in this guide is r19e's unless it names another run. The ports
and registers themselves are given in the Ulysses-MCR interface document.

Views
-----

``make views`` writes the views of one routed revision into
``build/views/REVISION``. ``VIEWS_RESULTS`` names the routed results (the base
variant's by default) and ``VIEWS_REVISION`` the folder. For release 1.2,
run r19 built ``build/views/base`` from r19e and ``build/views/eco`` from the
ECO revision with ``make views`` and ``make views-check`` for each revision
(the two halves of ``make views-all``), and read each back against its own
sign-off run. Both pass at SS, TT and FF.

==================================  ===============================================
File                                Content
==================================  ===============================================
gds/ulysses_mcr.gds                 the layout, a copy of the flow's final GDS
lef/ulysses_mcr.lef                 abstract from ``write_abstract_lef
                                    -bloat_occupied_layers``
lib/ulysses_mcr_SS.lib, _TT, _FF    timing model of the functional mode at each
                                    corner
lib/latency_SS.tcl, _TT, _FF        mean insertion delay of each clock
netlist/ulysses_mcr.v               the final netlist
spef/ulysses_mcr_SS.spef, _TT, _FF  parasitics at each corner
sdc/func.sdc, sdc/shift.sdc         the block's constraints of each mode, with the
                                    files they source
==================================  ===============================================

Each Liberty file was written in an OpenROAD session of its own with only that
corner's cells loaded, from the functional constraints without
``set_driving_cell``. A driving cell on the clock port would otherwise enter
every arc. For r19's views the parasitics are sign-off's own extraction of the
same database. For a database that sign-off has not read, the target extracts with
the platform's rules instead, which are one set for all three corners.

``make views-check`` reads the abstract and each Liberty file back into
OpenROAD, in a wrapper that places the block as a macro with its clocks on the
wrapper's ports, and compares every port's slack with sign-off's flat figures
(section Timing from the views). It also reads ``flat/inputs_*.tsv``, the
flat slack of every input from the session that wrote the Liberty file, and
``sdc/model_*.sdc``, the constraints as that session read them.

Outline and layers
------------------

The die is 293.76 x 146.88 um in the abstract's origin and orientation, and the
core inside it is 285.12 x 142.56 um. Every signal pin sits on the die edge.

===============  ==========  =====  =========================================
Interface        Edge        Layer  Span along the edge (um)
===============  ==========  =====  =========================================
s_axis_*         west        M4     y 50.1 to 107.2
m_axis_*         east        M4     y 39.8 to 96.7
cr_*             north       M5     x 145.9 to 147.8
s_axil_*         south       M5     x 5.0 to 40.0
scan_*           south       M5     x 5.4 to 30.3
clocks, resets   south       M5     x 3.66 (axil_clk), 3.76 (core_rst_n),
                                    3.85 (core_clk), 3.95 (axil_rst_n)
===============  ==========  =====  =========================================

The abstract blocks every layer from M1 to M9 over the whole outline, because
the block routes its signals on M2 to M7 and carries its grid on M5, M8 and M9.
You may route nothing of your own over the block, on any layer. Bring each wire
to its pin from outside the outline. If you mirror the second instance about
its vertical axis, its s_axis_* pins face east and its m_axis_* pins west.
Keep each instance's origin on the pitch of your M8 and M9 straps, so that the
block's straps line up with yours (section Power).

Ports and budgets
-----------------

Every budget is the time outside the block, counted from the clock edge as the
block's registers see it: the edge at the block's clock pin plus the mean
insertion delay of that clock (section Clocks). An input must arrive within its
budget after that edge and must not change before it (every minimum is 0). An
output changes no earlier than that edge and is stable at its pin the budget
ahead of the next one, so your capturing path may take the whole budget. The
right-hand columns give the block's worst slack at its ports in sign-off,
setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 20 20

   * - Interface
     - Clock
     - Budget (ps)
     - Left inside (ps)
     - Setup slack SS, in / out (ps)
     - Hold slack FF, in / out (ps)
   * - s_axis_* (ingress)
     - core_clk
     - 400
     - 543
     - 95.7 / 382.9
     - 14.0 / 49.2
   * - m_axis_* (egress)
     - core_clk
     - 450
     - 493
     - 70.7 / 278.7
     - 19.4 / 45.9
   * - cr_* (credit return)
     - core_clk
     - 500
     - 443
     - 204.9 / 271.9
     - 18.7 / 54.1
   * - s_axil_* (registers)
     - axil_clk
     - 750
     - 1,136
     - 756.5 / 884.0
     - 16.8 / 42.3
   * - core_rst_n
     - core_clk
     - 400
     - 543
     - 300.5
     - 38.5
   * - axil_rst_n
     - axil_clk
     - 400
     - 1,486
     - 1,277.0
     - 18.9
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 400 in, 450 out
     - 543 / 493
     - 243.8 / 91.7
     - 8.6 / 62.8
   * - scan_en (shift mode)
     - core_clk at 10 ns
     - 4,000
     - 6,000
     - 4,548.7
     - 4.8 or more
   * - scan_in[15], scan_out[15]
     - axil_clk
     - 400 in, 450 out
     - 1,486 / 1,436
     - with the row above
     - with the row above

Sign-off drove every input with a BUFx4_ASAP7_75t_L and loaded every output
with 5 fF, so your drivers should be at least that strong and your loads no
larger. The input setup and hold figures are those of the worst endpoint whose
worst path starts at the port. The ECO revision's figures lie within 2.5 ps of
these (m_axis_ input hold 17.9 ps at the fast corner). In the functional mode scan_en is held at 0,
and in the shift mode every port has a budget of 4,000 ps of the 10 ns period.
The scan_en row is timed in the shift mode, from the port to the SE pin of
every scan flop and clock gate. Its setup figure is the shift mode's worst
path, and its hold figure is the mode's worst hold slack, whose path starts
elsewhere.

Clocks
------

Both clocks enter at the south-west corner. axil_clk is core_clk divided by
two at the top, and the block expects the two rising edges to arrive together
at its clock pins. The paths between the two clocks are timed as ordinary
paths, without synchronizers, so the skew between the two pins is limited by
their worst crossing slacks. They come from the session that wrote each
corner's Liberty file (``make views``), with sign-off's derates and parasitics
but no driver on the clock ports. Sign-off lists only some of these paths among
its worst, and reads those 0.8 to 2.3 ps lower (core to axil hold 14.7 ps at
the fast corner), because it drives the clock ports with a BUFx4. In the ECO
revision the CONTROL flop's paths into the credit bank are the worst axil to
core setup paths at TT and FF (292.2 and 401.0 ps), and axil to core hold at the
fast corner reads 11.3 ps; its other figures lie within 7 ps of the base's.

=======  =================  ================  =================  ================
Corner   axil to core,      axil to core,     core to axil,      core to axil,
         setup (ps)         hold (ps)         setup (ps)         hold (ps)
=======  =================  ================  =================  ================
SS       59.5               86.6              202.9              38.0
TT       298.5              44.5              379.8              25.4
FF       425.3              12.7              476.0              15.8
=======  =================  ================  =================  ================

A late axil_clk eats into the axil-to-core setup and the core-to-axil hold, and
an early one into the other two. axil_clk must therefore arrive at its pin no
more than 13.3 ps after core_clk (fast corner, the hold path from
``u_drop_count.drop_rd_value[58]`` to ``u_regs.drop_high[26]``) and no more
than 8.8 ps before it (fast corner, the hold path from
``u_regs.g_data[2].word[17]`` into the group table macro's write data, 11.3 ps
in the ECO revision). Each bound is the lower of the two revisions' figures
less 2.5 ps for the difference from sign-off, so it holds for both. Both come
from hold at the fast corner, so match the divider's clock-to-output in your
axil_clk tree at that corner.

Balance your clock tree to the block's mean insertion delay, which is also the
point from which the port budgets count. The latest sink lies 30 to 44 ps
later on core_clk and 21 to 31 ps later on axil_clk.

=======  ====================  ====================  ===================  ===================
Corner   core_clk mean (ps)    axil_clk mean (ps)    core_clk latest      axil_clk latest
                                                     (ps)                 (ps)
=======  ====================  ====================  ===================  ===================
SS       263.3                 262.5                 307.1                293.2
TT       211.1                 206.1                 245.8                230.4
FF       183.9                 176.4                 214.1                197.3
=======  ====================  ====================  ===================  ===================

The mean figures are sign-off's reference arrivals and the views' own
(``lib/latency_*.tcl``), measured from the clock port driven by a BUFx4. The
latest ones are from the project's insertion-delay check and include the
macros' clock pins.

For scan shift you drive the same undivided 100 MHz clock on both clock pins,
with the divider bypassed, and scan_en high. Setup then has more than 4.5 ns of
slack (slow corner, on scan_en's own paths), and only the hold bounds apply:
axil_clk at most 13.3 ps after core_clk and at most 8.8 ps before it.

Timing from the views
---------------------

Each model holds the block's clock tree inside its arcs. The setup and hold
arcs of an input already count the insertion delay to the capturing register,
and each output's arc runs from the clock pin, so you time the ports against
the block's clock pins with no latency of your own for the block.

The models carry no on-chip variation of the block's inside, because
``write_timing_model`` sets the derates aside. With 5% derates at the top, the
read-back check gives these differences from sign-off's flat figures (views
minus sign-off, median over the ports of each kind):

=======  ===============  ==============  ================  ===============
Corner   Input setup      Input hold      Output setup      Output hold
=======  ===============  ==============  ================  ===============
SS       +42.3 ps         +41.9 ps        -30.7 ps          +6.4 ps
TT       +32.6 ps         +32.4 ps        -22.9 ps          +3.5 ps
FF       +27.5 ps         +27.6 ps        -18.6 ps          +1.8 ps
=======  ===============  ==============  ================  ===============

The inputs read better from the views than in sign-off by about a sixth of the
insertion delay, because the derates on the block's clock tree, on its input
logic and on the reference register are missing. Keep that much margin at the
block's inputs at each corner. At the fast corner the views show 33.8 ps of
hold at the inputs where sign-off has 8.6 ps, so keep at least that difference
in hand when you repair hold at the top. The outputs read worse for setup,
which is safe. For hold they read up to 11 ps better at the slow corner and up
to 4 ps better at the fast corner, because each output arc is the latest
clock-to-output.

The views do not model the block's internal paths (in sign-off they meet setup
with 20.6 ps to spare at the slow corner), crosstalk, the on-chip variation and
reconvergence credit of the block's clock tree, the effect of your input slew
on the block's first stage (the input checks are single values), the earliest
clock-to-output (each output arc is the latest), the shift mode or power.

Resets
------

Both resets are active low and synchronous to their own clocks, and each
passes two registers before it acts.

===========  =========================  ======================================
Reset        Minimum length             Note
===========  =========================  ======================================
core_rst_n   8 core_clk cycles          clears the core, after which the core
                                        writes NUM_VF (96) counter rows before
                                        it takes traffic
axil_rst_n   4 axil_clk cycles          clears the AXI4-Lite slave and the
                                        register file
===========  =========================  ======================================

The two resets are independent, and you can assert and release them in any
order. core_rst_n is the reset of the ``s_axis_``, ``m_axis_`` and credit
interfaces, so reset their far ends with it: a copy that it cuts ends without
``tlast``, and every credit is zero after it. After core_rst_n is released, the
core clears one drop counter row a cycle, and ``s_axis_tready`` and
``cr_ready`` first rise in the cycle after STATUS.INIT_DONE is set. A register
access that needs the core answers SLVERR while the core is in reset or
initializing, so software should poll STATUS.INIT_DONE before it writes the
group table or the VF configuration.

Scan
----

The block has 16 chains of SDFH scan flops, each in one clock domain. Each
chain starts at ``scan_in[k]`` and ends at ``scan_out[k]``. The SDFHx1 has only
an inverted output, so some chains invert.

=======  ==========  ======================  ======================
Chains   Clock       Flops each              Inverting
=======  ==========  ======================  ======================
0 to 14  core_clk    819, or 820 in chains   0, 1, 3, 5, 6, 8, 10,
                     2, 4, 7, 9, 12 and 14   11 and 13
15       axil_clk    281                     yes
=======  ==========  ======================  ======================

These lengths are from the project's scan check. A full load takes 820 shift cycles. In the ECO revision the
CONTROL flop joins chain 15 ahead of ``axil_rst_n_port``, so that chain holds
282 flops and, since the new SDFHx4 inverts too, no longer inverts. The other
chains are unchanged (project scan check on r19f4).

Power
-----

The block's supply pins are its own straps on M8 and M9, each 1.6 um wide with
the VSS strap 2 um beside the VDD strap of its pair.

=====  ==========  =====  =====  ================  ====================
Layer  Direction   Rail   Count  Centres (um)      Extent (um)
=====  ==========  =====  =====  ================  ====================
M9     vertical    VSS    24     x = 7.32 + 12k    y 2.151 to 144.729
M9     vertical    VDD    24     x = 9.32 + 12k    y 2.151 to 144.729
M8     horizontal  VSS    12     y = 5.16 + 12k    x 4.32 to 289.44
M8     horizontal  VDD    12     y = 7.16 + 12k    x 4.32 to 289.44
=====  ==========  =====  =====  ================  ====================

Your grid must feed every one of the 24 M9 straps of each rail, at the block's
12 um pitch, either from above or by continuing your M9 straps onto them
across the north and south edges. The block's M8 straps are joined to its M9
straps inside the block and need no feed of their own.

Sign-off measured a static drop of 1.78% on VDD (12.5 mV) and 1.84% on
VSS (12.9 mV) at the typical corner's 0.7 V. That figure assumes an ideal
supply at each of the 24 M9 straps of each rail, with each 256x128 macro
counted at 4 mW and each smaller macro at 1.5 mW. Of the 3% per rail that the
specification allows, the block alone uses 59% on VDD and 61% on VSS. If the
chip keeps the same 3% from bump to cell, your grid may drop no more than 1.2%
(8.5 mV) on VDD and 1.16% (8.1 mV) on VSS up to the block's M9 straps, and
evenly across them.

Revisions
---------

Release 1.2 holds two revisions of the block, both built by run r19. The
release run r21 (``make signoff`` from a clean checkout) built them again
with the same DEF, netlist and SPEF, apart from their header lines, and
signed off both.

==========  ==========================================  ======================
Revision    Content                                     Views
==========  ==========================================  ======================
base        r19e, a new layout of the same RTL that     ``build/views/base``,
            leaves the loopback ECO room on its         read back at SS, TT
            decision; signed off                        and FF
ECO         r19f4, the base layout with CONTROL bit 0   ``build/views/eco``,
            (LOOPBACK_SUPPRESS) added by the loopback   read back at SS, TT
            ECO; signed off                             and FF
==========  ==========================================  ======================

ID and CONFIG read the same in both revisions. To tell them apart, software
writes 1 to CONTROL (0x008) and reads it back: the base revision ignores the
write and reads 0, and the ECO revision reads 1. Write 0 again afterwards,
because while the bit is set the ECO revision sends no copy of a loopback
frame to the frame's own source VF. That VF keeps its decision cycle, as a drop
does, but takes no copy, consumes no credit and counts no drop, so every other
member of the group is decided in its usual cycle. The pick loop reads the bit
at each decision. The bit resets to 0 with axil_rst_n and keeps its value
through a core reset, so the ECO revision behaves exactly as the base until
software sets it (interface document, section Loopback suppression).

The ECO revision has the base's outline, pins, pin order, power grid, macros and
clock tree, with the CONTROL flop as one more axil_clk sink. It resizes the
seven source VF registers, two mask registers and 25 gates and buffers on its
slowest paths, most of them to SLVT, and moves eight cells a few
sites, the registers on their own clock leaves. Sign-off figures of both
revisions:

===================================  ==================  ==================
Figure (sign-off, slow corner        Base (r19e)         ECO (r19f4)
unless stated)
===================================  ==================  ==================
Setup, func                          +20.6 ps            +4.0 ps
Setup, shift (scan_en)               +4,548.7 ps         +4,545.6 ps
Hold, fast corner                    +4.8 ps             +4.6 ps
Mean insertion, core_clk / axil_clk  263.3 / 262.5 ps    263.9 / 262.7 ps
Port skew                            35.0 ps             35.6 ps
Static drop, worst rail              1.84%               1.84%
Scan chain 15                        281 flops           282 flops
===================================  ==================  ==================

The ECO revision's worst setup path runs from the source VF registers through
the loopback test into the credit bank's read-ahead.
