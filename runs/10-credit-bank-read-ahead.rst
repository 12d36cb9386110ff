Credit bank read ahead and the repair margin at global routing (r15, r16)
=========================================================================

r14 missed setup by 16.1 ps at the slow corner on 37 credit-bank endpoints
(the record Credit-bank gap between global and detailed routing). Its worst
path ran in one cycle from the decode register through the 96-way AND-OR read
of the returned credit, the add, the decrement and the saturation, and out to
every VF's next-state mux. Two fan-out nets of 18 and 21 loads took 265 ps, and
the path lost 52.5 ps from the scaled global-route estimate to the extraction,
mostly as coupling on those nets.

The change
----------

Commit 8fbb1a0 reads the returned credit a cycle ahead of its add, from the
registered port VF and kind, and forwards a take or an add on the same credit
in the cycle between (specification, section Credit bank). The add cycle then
holds only the add, the saturation and the fan-out. The plan's change was read
once against the frozen bank and the model before the run, and the review
table gained rows C1 to C4. What was run on the RTL:

==========================================  =============================================
Check                                       Result
==========================================  =============================================
``make prove-credit-bank``                  PASS, PDR at four VFs, 4 minutes; a copy whose
                                            same-credit test ignores the kind fails at
                                            step 13
bench (sign-off, 12 runs)                   16 of 16 items, with the seventeen credit
                                            sequences of ``test=limits``
coverage                                    99.9% of lines, 99.7% of branches
mutants, default draw                       30 of 30, 20 of 20 in control logic
mutants, ``--seed 2``                       30 of 30, 18 of 20 (the two survivors that no
                                            port shows, as before)
==========================================  =============================================

Equivalence, gate-level simulation and the rest of sign-off ran on r16's
layout (below).

r15: the read-ahead at global routing
-------------------------------------

r15 is ``make signoff`` from a clean clone of 8fbb1a0, on 8 threads.
Synthesis gave 56,486 cells (r14: 56,139). The repair after global routing,
with its margin of 25 ps, took the worst slack from +6.6 to +27.7 ps (scaled
estimate), 0 overflow, 803,328 um. The credit bank's worst path moved into the
read cycle, from ``port_vf[2]`` through the VF decode and the AND-OR read into
``decode_base[5]`` (+29.1 ps); the add cycle, from ``decode_base`` to the
eligible flags, read +54.0 ps. The read path starts with a 150 ps slew on the
SDFHx1 output of ``port_vf[2]`` and is captured on the decode clock gate's
branch, 37 ps earlier than its launch::

     4   14.72  150.72  122.34  432.10 v u_credit_bank.port_vf[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    12   10.80   57.45   97.19  529.29 v place14037/Y (BUFx2_ASAP7_75t_L)
    ...
                 20.90    0.93 1157.43 v u_credit_bank.decode_base[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 29.12   slack (MET)

r15's detailed routing did not finish. The machine's out-of-memory handler
killed it after 53 minutes, in its third pass (5,561 markers after the second), when another
OpenROAD session grew to 26 GB beside it. It has no routed figures.

r16: repair at global routing aims 55 ps past zero
--------------------------------------------------

A margin of 25 ps at global routing leaves less than the 52.5 ps that r14's
credit-bank path lost to the extraction, so commit a400e7e raises it to 55 ps.
r16 is ``make signoff`` from a clean clone of a400e7e (flow to global routing
on 4 threads, detailed routing and after on 10; the RTL is that of r15, and its
stages to the tree are the same). Repair at global routing took +6.6 to
+55.3 ps with 110 cells resized (104 threshold swaps) and 2 buffers, 0
overflow, 803,687 um, cell area 23,108.6 um2 against r15's 23,108.4.

Detailed routing (10 threads) took 58 minutes and 30.5 GB and ended with 0
markers after six passes, 687,050 um of wire. The flow's final report on its
extraction read +11.0 ps of setup (TNS 0) and +0.9 ps of hold. The whole
sign-off run (``make signoff``, ``-j 8``) then passed every check in both
modes at every corner but one: the slack check failed only on the pending row
for setup, under which nothing failed any more. Its slack items::

    pass setup/func/SS 0.010981 ns (at least 0), u_credit_bank.port_vf[3]$_DFF_P_/QN to u_credit_bank.decode_base[6]$_DFF_P_/D
    pass hold/func/FF 0.00442 ns (at least 0), scan_in[3] to u_ingress.rec_length[3]$_DFF_P_/SI
    fail pending/* nothing fails under the pending row ulysses_mcr:slack: remove the row
    SIGNOFF FAIL ulysses_mcr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 4d31cb7 removes the row, and the same clone, fast-forwarded to it, ran
``make signoff`` again (28 minutes). Only the GDS merge, which the flow always
repeats, ran before the sign-off command; the layout is the one above. Its
figures equal the first run's, and it ends::

    PASS  slack        36 of 36 items passed, 227 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ulysses_mcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-scan: PASS
    cell_mix: SLVT 4461 of 62470 cells, 7.14% (limit 28%)  PASS
    cell_mix: utilization 54.23% (22045 um2 of cells and macros in a 40647 um2 core), target 54% within 1.0 points  PASS
    clock_latency: func  slow    core_clk 12304 sinks  insertion   304.9 ps  skew   57.2 ps  early minimum   214.7 ps  PASS
    four_state: PASS
    signoff-own: PASS
    signoff: sign-off command exit 0, project checks exit 0

The scan check found 16 chains of 819 or 820 flops on core_clk and 281 on
axil_clk (12,572 flops), and the clock slew check at most 70.2 ps.

===========================  ==================  ==================  ==================
Figure                       r14 (routed)        r15 (global rt.)    r16 (routed)
===========================  ==================  ==================  ==================
setup, func SS (sign-off)    -16.1 ps            (+27.7 estimate)    +11.0 ps
setup, func TT / FF          passes              ..                  +178.3 / +228.7 ps
hold, worst corner           +7.0 ps (FF)        (+12.8 estimate)    +4.4 ps (FF)
worst setup path             credit bank, add    credit bank, read   credit bank, read
                             cycle               cycle               cycle
repair at global routing     +25.2 ps, margin    +27.7 ps, margin    +55.3 ps, margin
                             25                  25                  55
global routing to routed     -41.3 ps            ..                  -44.3 ps
synthesis cells              56,130              56,486              56,477
routed wire                  ..                  ..                  687,050 um
DRC (sign-off deck)          0                   ..                  0
IR drop VDD / VSS            1.78 / 1.85%        ..                  1.78 / 1.84%
===========================  ==================  ==================  ==================

The worst path after routing is in the read cycle, as at global routing, and
the worst slack fell by 44.3 ps from the repaired global-route estimate to
sign-off, close to the 41.3 ps of r14 (the worst paths of the two stages need
not be the same path). The margin of 55 ps left 11.0 ps. The add cycle, whose
fan-out nets set r14's miss, is no longer the worst.

Slack by unit before and after
------------------------------

Worst setup slack at the slow corner (func) by unit, from sign-off's timing
of r14 and r16 (``scripts/slack_histogram.py`` on each run's ``sta.tsv``):

=============  ==========  ==========
Unit           r14 (ps)    r16 (ps)
=============  ==========  ==========
u_credit_bank  -16.1       +11.0
u_regs         +4.3        +54.0
u_drop_count   +21.4       +47.3
u_slot_ctrl    +23.4       +79.9
u_egress       +36.0       +61.2
u_ingress      +70.5       +93.0
u_pick         +76.5       +87.6
u_expand       +81.5       +96.6
u_staging      +303.7      +294.4
=============  ==========  ==========

r14 had 37 endpoints below zero and 1,202 below 40 ps, all but 32 in the
credit bank. r16 has 4 endpoints below 40 ps, all in the credit bank's read
cycle, and the next class is the pick loop at +47.3 ps. The crossing from
axil_clk to core_clk (the CREDIT and table reads into ``core_result``), which
r14 held at +4.3 ps, reads +54.0 ps.

Setup slack by unit at r16 (ps):

=============  =====  ==  ====  =====  =====  =====  =====  ========  ============================================  ==================================================
group          ends   <0  0-10  10-20  20-40  40-80  >80    worst ps  startpoint                                    endpoint
=============  =====  ==  ====  =====  =====  =====  =====  ========  ============================================  ==================================================
u_credit_bank  3942   0   0     2      2      82     3856   +11.0     ``u_credit_bank.port_vf[3]$_DFF_P_/QN``       ``u_credit_bank.decode_base[6]$_DFF_P_/D``
u_pick         220    0   0     0      0      0      220    +87.6     ``u_pick.mask[1]$_DFF_P_/QN``                 ``u_pick.mask[64]$_DFF_P_/D``
u_egress       11442  0   0     0      0      12     11430  +61.2     ``u_egress.valid_d2$_SDFF_PP0_/QN``           ``u_egress.g_raw[2].u_raw_gate.u_icg/ENA``
u_staging      2168   0   0     0      0      0      2168   +294.4    ``u_staging.g_lane[0].read_bank$_DFF_P_/QN``  ``u_staging.g_lane[3].lane_data[7]$_DFF_P_/D``
u_slot_ctrl    498    0   0     0      0      1      497    +79.9     ``u_credit_bank.eligible[2]$_SDFF_PP0_/QN``   ``u_slot_ctrl.reference_count[1][26]$_DFFE_PP_/D``
u_drop_count   845    0   0     0      0      51     794    +47.3     ``u_pick.mask[24]$_DFF_P_/QN``                ``u_drop_count.carry_valid$_SDFF_PP0_/D``
u_regs         856    0   0     0      0      14     842    +54.0     ``u_regs.gt_reg_group[2]$_DFF_P_/QN``         ``u_regs.core_result[4]$_DFF_P_/D``
u_ingress      5832   0   0     0      0      0      5832   +93.0     ``s_axis_tvalid``                             ``u_ingress.s_axis_tready$_SDFF_PP0_/D``
u_expand       1557   0   0     0      0      0      1557   +96.6     ``u_pick.mask[1]$_DFF_P_/QN``                 ``u_expand.la_count[1]$_SDFF_PP0_/D``
(top)          8      0   0     0      0      0      8      +318.4    ``core_rst_n``                                ``core_rst_n_port$_DFF_P_/D``
ports          650    0   0     0      0      0      650    +105.7    ``u_egress.g_raw[5].value[365]$_DFF_P_/QN``   ``scan_out[11]``
all            28018  0   0     2      2      160    27854  +11.0     ``u_credit_bank.port_vf[3]$_DFF_P_/QN``       ``u_credit_bank.decode_base[6]$_DFF_P_/D``
=============  =====  ==  ====  =====  =====  =====  =====  ========  ============================================  ==================================================

Setup slack by path class at r16 (ps):

====================  ====  ==  ====  =====  =====  =====  ====  ========  =================================================  ==========================================
group                 ends  <0  0-10  10-20  20-40  40-80  >80   worst ps  startpoint                                         endpoint
====================  ====  ==  ====  =====  =====  =====  ====  ========  =================================================  ==========================================
pick loop             1224  0   0     0      0      95     1129  +47.3     ``u_pick.mask[24]$_DFF_P_/QN``                     ``u_drop_count.carry_valid$_SDFF_PP0_/D``
staging read          5151  0   0     0      0      0      5151  +279.0    ``u_staging.g_lane[1].lane_data[102]$_DFF_P_/QN``  ``scan_out[5]``
egress                7914  0   0     0      0      12     7902  +61.2     ``u_egress.valid_d2$_SDFF_PP0_/QN``                ``u_egress.g_raw[2].u_raw_gate.u_icg/ENA``
axil_clk to core_clk  208   0   0     0      0      14     194   +54.0     ``u_regs.gt_reg_group[2]$_DFF_P_/QN``              ``u_regs.core_result[4]$_DFF_P_/D``
core_clk to axil_clk  197   0   0     0      0      0      197   +196.5    ``u_drop_count.init_done$_SDFFE_PP0P_/QN``         ``u_regs.s_axil_rdata[28]$_DFF_P_/D``
clock not in sta.tsv  2702  0   0     0      0      11     2691  +61.2     ``u_egress.valid_d2$_SDFF_PP0_/QN``                ``u_egress.g_raw[2].u_raw_gate.u_icg/ENA``
====================  ====  ==  ====  =====  =====  =====  ====  ========  =================================================  ==========================================

The crossing rows of r16 come from the register clocks in ``sta.tsv``, without
the separate crossing reports that the r14 record used, so they leave out the
clock-gate and macro endpoints (the last row counts them).

Not run or not checked
----------------------

- r15 has no routed figures (above).
- The proof is at four VFs, not at NUM_VF (96); the bench covers 96.
