Credit-bank gap between global and detailed routing (r14)
=========================================================

On r14 the global-route estimate, with the layers scaled by R x 1.10 and
C x 1.05, read +25.2 ps of worst setup slack at the slow corner. The
extraction of the routed layout read -16.1 ps, both in the flow's final
report and at sign-off (func, SS). The two figures belong to different
paths. The estimate's worst path started at ``s_axis_tvalid`` and reads
+71.1 ps at sign-off. The routed worst path, from
``u_credit_bank.decode_hit[61]`` to ``u_credit_bank.ring_credit[1][67]``,
reads +36.5 ps on the estimate through exactly the same pins, so this path
lost 52.5 ps, not 41 ps. Its worst variant between the same two registers at
global routing went through ``_77219_`` instead of ``_77151_`` and read
+31.3 ps.

Where the slack went
--------------------

Every cell on the path is the same in both databases. All 69,806 instances
of ``5_1_grt.odb`` have the same master, location and orientation in
``6_final.odb``, which only adds 103,386 filler and decap cells. The repair
after global routing runs before ``5_1_grt.odb`` is written, so the gap
contains no cell changes and no moves.

The clock adds little. Both registers are clocked about 31 to 34 ps
earlier on the extraction than on the estimate, because the estimate loads
the tree's M6 and M7 nets more than the extraction does under their double
spacing (``mcr_core_trunk_0``: 19.40 fF estimated, 13.93 fF extracted). The capture side gains 3.6 ps less than the launch side does, and
the reconvergence credit falls by 1.7 ps.

===========================  ==========  ==========  ========
Part of the path (ps)        Estimate    Extracted   Change
===========================  ==========  ==========  ========
launch clock arrival         307.97      277.37      -30.60
data path                    838.63      885.54      +46.91
capture clock arrival        272.54      238.35      -34.19
reconvergence credit         14.64       12.99       -1.65
library setup time           19.11       19.49       +0.38
slack                        +36.47      -16.06      -52.53
===========================  ==========  ==========  ========

Of the 46.9 ps in the data path, 44.9 ps lies in the stages of the three
long nets (``net15573`` from ``place15575``, 18 loads; ``_36258_`` from the
OR2x2 ``_77151_``, 1 load over 60 um on M4, M6 and M7; ``net10727`` from
``place10729``, 21 loads). Another 4.2 ps lies in ``_88953_``, which sees the
slower slew of ``net10727``. The short nets come out 0.5 to 1.7 ps faster
on the extraction, where the estimate gave them up to twice the extracted
wire capacitance (0.35 against 0.17 fF on ``_02548_``).

The long nets are about as long as their global routes and run on the same
layers. Their routed length is 2 to 9% above the span of their guides and 3 to
10% below the global router's own length (``net15573``: 107.2 um of
guides, 127.68 um by ``report_wire_length -global_route``, 115.25 um routed).
The routed wire is therefore not a detour. With the routed lengths and layers,
the flow's scaled layer values give 20.5, 11.1 and 27.9 fF. The estimate read
20.3, 11.0 and 26.8 fF, and the extraction reads 24.6, 14.3 and 30.1 fF. So
length and layers explain 0.2, 0.1 and 1.2 fF of the 4.3, 3.3 and 3.4 fF
increases, and the rest is capacitance per um. On these nets 59 to 65% of the
extracted wire capacitance couples to neighbouring nets. The estimate uses
one capacitance per um for each layer, whatever the neighbours, and its 5%
factor, fitted on r10's WNS, covers only part of the coupling in the dense
credit-bank wiring. The summed
resistance rose 10% on ``net15573`` and 4% on ``net10727``, and fell 6% on
``_36258_``. The RC product drives the wire delay to the path's load from
55.4 to 75.7 ps on ``net15573``, and the far-end slew from 173 to 233 ps,
which slows ``_77151_`` by 11.8 ps. The extraction's own report lines for
the two fanout nets::

       18   34.69   72.10   30.20  376.93 ^ place15575/Y (BUFx6f_ASAP7_75t_L)
                                            net15573 (net)
                   232.68   75.69  452.63 ^ _77151_/B (OR2x2_ASAP7_75t_L)
       21   40.29   73.49   38.85 1027.58 v place10729/Y (BUFx6f_ASAP7_75t_L)
                                            net10727 (net)
                   161.48   50.98 1078.56 v _88953_/B1 (AO32x1_ASAP7_75t_SL)

and the estimate's, on the same pins::

       18   30.37   68.63   30.57  409.58 ^ place15575/Y (BUFx6f_ASAP7_75t_L)
                                            net15573 (net)
                   173.46   55.37  464.95 ^ _77151_/B (OR2x2_ASAP7_75t_L)
       21   36.92   68.43   39.33 1031.11 v place10729/Y (BUFx6f_ASAP7_75t_L)
                                            net10727 (net)
                   132.00   40.53 1071.64 v _88953_/B1 (AO32x1_ASAP7_75t_SL)

The path also doubles back. ``place15575`` sits at (176, 129)
next to ``decode_hit[61]``, ``_77151_`` sits 36 um east and 29 um south at
(212, 100), and the next gate ``_77154_`` sits back at (170, 117). The 60 um ``_36258_`` only
carries that return.

Nets of the path
----------------

Lengths are in um. The estimate's length is the span of the net's guides in
``5_1_grt.odb``, and the routed length is summed from the net's dbWire in
``6_final.odb``. Capacitance is the wire capacitance in fF from
``report_net``, and coupling is the coupling part of the extracted wire
capacitance in ``6_final.spef``. Resistance in ohm is summed over the net's
SPEF resistors (the estimate's from ``estimate_parasitics -spef_file``).
Delay is the wire delay to the path's load pin, slew is the slew at that pin,
and the stage is the driver's cell delay plus that wire delay, all in ps.

========  =====================  =====  =====  ======  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
Net       Driver                 Loads  Guide  Routed  Routed layers                              C est  C ext  Coupl  R est  R ext  Delay  Delay  Slew   Slew   Stage  Stage  Change
                                                                                                                                     est    ext    est    ext    est    ext
========  =====================  =====  =====  ======  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
_02548_   decode_hit[61] SDFHx1  2      1.1    0.9     M2 0.4, M3 0.5                             0.35   0.17   0.09   211    117    0.21   0.15   39.4   37.3   71.0   69.4   -1.67
net15573  place15575 BUFx6f      18     107.2  115.1   M2 22.9, M3 60.1, M4 30.0, M5 2.0          20.29  24.61  15.02  5627   6216   55.37  75.69  173.5  232.7  85.9   105.9  +19.95
_36258_   _77151_ OR2x2          1      60.4   61.9    M2 0.1, M4 14.4, M5 2.3, M6 28.0, M7 17.1  10.97  14.31  9.31   1216   1147   7.41   10.56  80.9   104.7  79.5   94.5   +14.98
_36261_   _77154_ AND5x1         1      1.7    1.5     M2 0.2, M3 1.3                             0.41   0.23   0.07   207    118    0.14   0.09   25.0   23.6   55.2   56.9   +1.73
_36262_   _77155_ AND4x1         1      4.6    4.4     M2 0.9, M3 3.6                             0.89   1.01   0.74   328    243    0.31   0.32   24.0   25.3   32.8   33.4   +0.57
_36263_   _77156_ AND4x1         2      24.5   25.4    M2 0.6, M3 3.1, M4 9.2, M5 11.5, M6 0.9    4.76   5.22   3.10   818    790    3.35   3.58   75.5   80.4   59.2   61.4   +2.24
_36264_   _77157_ OR3x1          2      0.6    1.2     M2 0.8, M3 0.4                             0.24   0.23   0.12   183    160    0.12   0.12   18.9   19.0   22.3   22.4   +0.10
_37330_   _78223_ OA211x2        7      6.3    6.9     M2 1.2, M3 2.9, M4 2.8                     1.59   1.10   0.51   721    566    1.67   1.49   47.6   44.9   44.0   42.8   -1.22
_37529_   _78424_ OA21x2         1      0.6    0.4     M2 0.4                                     0.18   0.08   0.03   116    48     0.05   0.03   12.3   11.8   24.8   24.3   -0.53
_37533_   _78428_ OA22x2         1      2.3    2.3     M2 0.3, M3 2.0                             0.51   0.32   0.15   232    143    0.25   0.17   14.3   13.3   22.4   21.7   -0.65
_37534_   _78429_ XNOR2x2        2      1.7    1.6     M2 0.4, M3 1.2                             0.45   0.27   0.15   236    156    0.23   0.14   15.2   14.5   34.8   34.1   -0.67
net11353  place11355 BUFx3       6      4.0    4.6     M2 2.3, M3 2.3                             1.01   0.74   0.36   553    493    0.82   0.77   22.8   22.2   27.2   26.6   -0.61
_37535_   _78430_ AND3x4         3      4.0    3.4     M2 1.6, M3 1.8                             0.95   0.58   0.31   434    300    0.47   0.29   15.9   15.2   32.5   31.7   -0.82
_43490_   _85249_ OR3x1          2      5.7    5.6     M2 5.1, M3 0.5                             1.24   1.01   0.44   462    343    0.64   0.50   31.5   29.7   37.8   36.5   -1.24
net10730  place10732 BUFx3       4      58.7   60.0    M2 0.6, M3 11.3, M4 22.8, M5 24.1, M6 1.1  11.07  12.05  7.10   1949   1931   6.84   7.82   54.5   58.7   49.1   49.8   +0.62
net10727  place10729 BUFx6f      21     143.6  156.7   M2 26.1, M3 78.9, M4 41.4, M5 4.6, M6 5.7  26.76  30.13  17.65  7289   7603   40.53  50.98  132.0  161.5  79.9   89.8   +9.97
_46681_   _88953_ AO32x1         1      0.6    0.8     M2 0.3, M3 0.5                             0.18   0.15   0.09   150    129    0.07   0.08   20.0   21.4   50.0   54.2   +4.16
_14900_   _88958_ AO32x1         1      0.0    0.2     M3 0.2                                     0.10   0.06   0.04   128    60     0.05   0.04   17.4   17.5   30.1   30.2   +0.05
========  =====================  =====  =====  ======  =========================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======

The guides of ``net10727`` hold 34.2 um on M2, 77.5 um on M3 and 31.9 um on
M4, so the router moved 8 um from M2 to M4 and added 10 um on M5 and M6. Those
upper layers have the lower resistance per um. The guides of the other nets
match their routed layers within a few um.

The five worst credit-bank endpoints lost 38 to 45 ps each. On the
estimate the worst path into four of them started at another decode bit, so
the same endpoint is fed by a different path at each stage:

================================  ==============================  ========  ==============================  ==========
Endpoint                          Start, estimate                 Estimate  Start, extracted                Extracted
================================  ==============================  ========  ==============================  ==========
``ring_credit[1][67]``            ``decode_hit[79]``              +29.10    ``decode_hit[61]``              -16.06
``queue_credit[0][139]``          ``decode_hit[8]``               +26.68    ``decode_hit[75]``              -12.19
``queue_credit[0][71]``           ``decode_hit[79]``              +28.41    ``decode_hit[61]``              -12.16
``queue_credit[2][151]``          ``decode_hit[79]``              +32.05    ``decode_hit[61]``              -9.30
``eligible[87]``                  ``ring_credit[0][12]``          +30.10    ``ring_credit[0][12]``          -8.91
================================  ==============================  ========  ==============================  ==========

The slacks on ``6_final.spef`` match sign-off's for all five endpoints to
0.01 ps.

Slack by unit at r14 routed
---------------------------

From sign-off's func SS timing, one line per endpoint (27,334 register
and macro endpoints and 650 output ports). Ports are grouped apart from
the units, and ``(top)`` holds the D and SI pins of the four top-level reset
registers. The
pick loop holds paths that start at ``u_pick.mask`` or ``u_pick.frame``. The
staging read holds paths that start or end at a lane's ``lane_data`` or
``read_bank`` register, and the egress holds the other paths into
``u_egress`` and the ``m_axis_`` ports. sta.tsv gives the clock of every
register but not of the ICGs and macros, so the crossing rows come from
OpenROAD on ``6_final.odb`` with ``6_final.spef`` instead. Those reports use the flow's constraints with
``scan_en`` held at 0, as in func mode. They cover the ICG enables and macro
pins as well, and they give each endpoint's worst crossing path, which may
not be its worst path. The last row counts the endpoints whose clock sta.tsv
cannot give (ICG enables and macro pins). Without the reports, the crossing
rows would leave these endpoints out.

Setup slack by unit (ps):

=============  =====  ==  ====  =====  =====  =====  =====  ========  ==============================================  =======================================================
group          ends   <0  0-10  10-20  20-40  40-80  >80    worst ps  startpoint                                      endpoint
=============  =====  ==  ====  =====  =====  =====  =====  ========  ==============================================  =======================================================
u_credit_bank  3903   37  128   288    717    617    2116   -16.1     ``u_credit_bank.decode_hit[61]$_SDFF_PP0_/QN``  ``u_credit_bank.ring_credit[1][67]$_DFFE_PP_/D``
u_pick         220    0   0     0      0      9      211    +76.5     ``u_pick.mask[48]$_DFF_P_/QN``                  ``u_pick.mask[32]$_DFF_P_/D``
u_egress       11443  0   0     0      1      10     11432  +36.0     ``u_egress.raw_wp[1]$_SDFFE_PP0P_/QN``          ``u_egress.g_raw[7].u_raw_gate.u_icg/ENA``
u_staging      2171   0   0     0      0      0      2171   +303.7    ``u_staging.g_lane[0].read_bank$_DFF_P_/QN``    ``u_staging.g_lane[3].lane_data[12]$_DFF_P_/D``
u_slot_ctrl    498    0   0     0      23     76     399    +23.4     ``u_pick.mask[0]$_DFF_P_/QN``                   ``u_slot_ctrl.reference_count[1][20]$_DFFE_PP_/D``
u_drop_count   845    0   0     0      3      37     805    +21.4     ``u_pick.mask[0]$_DFF_P_/QN``                   ``u_drop_count.carry_valid$_SDFF_PP0_/D``
u_regs         858    0   1     1      3      7      846    +4.3      ``u_regs.gt_reg_group[3]$_DFF_P_/QN``           ``u_regs.core_result[6]$_DFF_P_/D``
u_ingress      5828   0   0     0      0      11     5817   +70.5     ``u_egress.rd_valid$_SDFF_PP0_/QN``             ``u_ingress.g_entry[3].u_entry_gate.u_icg_leaf_46/ENA``
u_expand       1560   0   0     0      0      0      1560   +81.5     ``u_pick.mask[48]$_DFF_P_/QN``                  ``u_expand.la_free[0]$_SDFF_PP1_/D``
(top)          8      0   0     0      0      0      8      +338.5    ``core_rst_n``                                  ``core_rst_n_port$_DFF_P_/D``
ports          650    0   0     0      0      0      650    +80.0     ``u_egress.g_raw[6].value[399]$_DFF_P_/QN``     ``scan_out[14]``
all            27984  37  129   289    747    767    26015  -16.1     ``u_credit_bank.decode_hit[61]$_SDFF_PP0_/QN``  ``u_credit_bank.ring_credit[1][67]$_DFFE_PP_/D``
=============  =====  ==  ====  =====  =====  =====  =====  ========  ==============================================  =======================================================

Setup slack by path class (ps):

====================  ====  ==  ====  =====  =====  =====  ====  ========  ============================================  ===============================================
group                 ends  <0  0-10  10-20  20-40  40-80  >80   worst ps  startpoint                                    endpoint
====================  ====  ==  ====  =====  =====  =====  ====  ========  ============================================  ===============================================
pick loop             678   0   0     0      26     114    538   +21.4     ``u_pick.mask[0]$_DFF_P_/QN``                 ``u_drop_count.carry_valid$_SDFF_PP0_/D``
staging read          5158  0   0     0      0      0      5158  +303.7    ``u_staging.g_lane[0].read_bank$_DFF_P_/QN``  ``u_staging.g_lane[3].lane_data[12]$_DFF_P_/D``
egress                7907  0   0     0      1      10     7896  +36.0     ``u_egress.raw_wp[1]$_SDFFE_PP0P_/QN``        ``u_egress.g_raw[7].u_raw_gate.u_icg/ENA``
axil_clk to core_clk  474   0   1     1      3      7      462   +4.3      ``u_regs.gt_reg_group[3]$_DFF_P_/QN``         ``u_regs.core_result[6]$_DFF_P_/D``
core_clk to axil_clk  220   0   0     0      0      0      220   +225.9    ``core_rst$_DFF_P_/QN``                       ``u_regs.g_data[2].u_gate.u_icg_leaf_17/ENA``
clock not in sta.tsv  2676  0   0     0      1      26     2649  +36.0     ``u_egress.raw_wp[1]$_SDFFE_PP0P_/QN``        ``u_egress.g_raw[7].u_raw_gate.u_icg/ENA``
====================  ====  ==  ====  =====  =====  =====  ====  ========  ============================================  ===============================================

All 37 failing endpoints are in the credit bank. The closest crossing is
the axil_clk to core_clk result path into ``u_regs.core_result[6]``
(+4.3 ps).

What was run
------------

The Liberty lists come from the platform, as for the project checks::

   make -s -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow_r14 \
     MCR_ROOT=$PWD print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-PLATFORM_DIR

With ``R=build/flow_r14/results/asap7/ulysses_mcr/base``, ``MCR_ROOT`` and
``PLATFORM_DIR`` set, and ``MCR_LIBS`` set to the slow cells and the macros,
in this order (the first run writes the routed path's pins, which the second
follows)::

   MCR_ODB=$R/6_final.odb MCR_SDC=$R/6_final.sdc MCR_PARASITICS=$R/6_final.spef MCR_CROSSINGS=1 \
     MCR_OUT=build/gap/spef openroad -no_splash -threads 2 -exit scripts/path_nets.tcl
   MCR_ODB=$R/5_1_grt.odb MCR_SDC=$R/5_1_grt.sdc MCR_PARASITICS=grt MCR_THROUGH=build/gap/spef/path_pins.txt \
     MCR_ESTIMATE_SPEF=build/gap/grt/estimate.spef MCR_OUT=build/gap/grt \
     openroad -no_splash -threads 2 -exit scripts/path_nets.tcl
   python3 scripts/path_compare.py build/gap/grt build/gap/spef $R/6_final.spef
   python3 scripts/slack_histogram.py build/signoff/ulysses_mcr/timing/func/SS/sta.tsv --rst \
     --crossing core_clk axil_clk build/gap/spef/crossings_core_to_axil.rpt \
     --crossing axil_clk core_clk build/gap/spef/crossings_axil_to_core.rpt

The first estimate ran after ``read_guides route.guide`` and timed every net
without wire (GRT-0008, worst slack +71.07 ps). The estimate must come from the
guides stored in ``5_1_grt.odb``. Read that way it gives the flow's
+25.22 ps and TNS 0, and the extraction gives -16.06 ps and -167.10 ps.

The histogram script was seen to fail on a missing file, on a slack that is
not a number, on a ``slack max`` line of six fields, on a file without slack
lines and on a crossing report without path lines. It printed an error and
exited with 1 each time.

Not checked
-----------

- Only setup at the slow corner was checked. Hold, the fast and typical
  corners and the shift mode were not.
- The extraction is the flow's ``6_final.spef``, not sign-off's own. The
  two agree on the five endpoints but were not compared net by net.
- The estimate's resistance sums include vias and pin stubs, so they give
  the trend only, not the resistance per um.
- The routed lengths come from a sum over each dbWire's points. They
  agree with ``report_wire_length -detailed_route`` to 0.2 um on the long
  nets, but vias and wire extensions are not counted.
- Coupling is taken from the SPEF as extracted (0.1 fF threshold). Its
  effect as a delay or noise term was not analysed, because OpenSTA grounds
  coupling capacitance.
- The crossings use the flow's constraints with ``scan_en`` held at 0, not
  ``func.sdc`` itself. That file has no multicycle paths on ``scan_en``, and
  none of those paths cross clocks.
- No fix was tried. Keeping ``_77151_`` next to its load and splitting the
  18- and 21-load decode nets would be the next things to time.
