Loopback ECO on the signed-off base
===================================

On r14 the ECO compared the encoded pick with the frame's source VF and missed
setup by 581.7 ps after routing (runs record Loopback suppression ECO on r14).
The encoder settles about 340 ps after the mask test, and consume_credit keeps
only 55.5 ps of slack in the base before its fan-out into the credit bank
(r16 sign-off, slow corner). The stage therefore no longer waits for the
encoder. Whenever the mask has a set bit, the pick equals the source VF exactly
when the mask bit at the source VF is set and no bit below it is set, and with
an empty mask every qualifier is low anyway. Sign-off's equivalence check
proves this form equal to the patched RTL's synthesis (below).

The form
--------

The stage reads the mask registers and the frame_src registers directly:

==================================  =====  =============================================
Part                                Cells  Function
==================================  =====  =============================================
frame_src to the loop               21     inverter beside each register, buffer
                                           halfway, inverter at the loop
Decodes                             29     group (frame_src[6:4]) and nibble
                                           (frame_src[3:2]) in two copies, bit, and
                                           the at-most terms
Bit select                          48     four 24-way AND-OR trees (AO333, NOR3,
                                           NAND3), one for each bit of the nibble
Bit and bits below                  4      two AOI22, an OA222 and a NAND3
Lower nibbles and groups empty      20     three nibble AND4 where the mask test has
                                           none, five group AND4, OA22 and OA222
                                           terms, AO222 select
Enable and gating                   7      NOR2 of frame_lb and CONTROL with a buffer
                                           halfway, AND5, inverter, an OA21 on the
                                           decision input of each qualifier gate
Register file                       16     CONTROL write decode and read path
CONTROL flop                        1      SDFHx4 on an axil_clk leaf, scan chain 15
==================================  =====  =============================================

The qualifier nets keep their decision gates as drivers and every load. Each
decision gate is an AND2, so the OA21 sits on whichever input has more slack
(decide_ready for consume_credit, decide for the other two).

Attempts on r16
---------------

Each row is ``eco_functional.tcl`` on r16's routed database, stopped before
detailed routing (``MCR_ECO_SKIP_ROUTE=1``), timed on r16's extraction with the
scaled placement estimate on the nets that the ECO makes or changes. The
figure is the slow corner's setup WNS.

======  ================================================  ========  ==========
Run     Change                                            Gates     WNS (ps)
======  ================================================  ========  ==========
r16f1   select form, strong drivers on the frame_src      128       -245.6
        wires, decodes at the loop
r16f2   a repeater halfway on each frame_src wire         135       -185.2
r16f3   frame_src and frame_lb registers moved beside     130       -373.2
        the loop, on their own clock leaves
r16f4   r16f2 with split decodes and the OA21 gating      145       -175.9
r16f5   r16f4 and 300 threshold swaps on failing paths    145       -148.7
======  ================================================  ========  ==========

r16f1 and r16f2 are the figures of a new OpenROAD session on the stage's
database. The stage's own timing inside the incremental global route read
-20.6 ps and -30.3 ps on the same placements, because it left out the wires'
resistance. The stage now times after the incremental route ends, with the
extraction read again, and its figures from r16f3 on agree with a new session.

r16f4's worst path, from ``eco_functional_suppress.rpt``::

   362.0 v u_pick.desc_src[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   391.1 ^ u_pick.suppress_src_3/Y (INVx4_ASAP7_75t_SL)
   444.8 ^ u_pick.suppress_src_far_3/Y (BUFx4f_ASAP7_75t_SL)
   521.1 v u_pick.suppress_src_n_3/Y (INVx3_ASAP7_75t_SL)
   574.1 v u_pick.suppress_nibble_0/Y (AND2x4_ASAP7_75t_SL)
   639.2 v u_pick.suppress_pick_1_1/Y (AO333x2_ASAP7_75t_SL)
   676.1 v u_pick.suppress_pick_1/Y (NAND3x2_ASAP7_75t_SL)
   736.1 ^ u_pick.suppress_first_n/Y (NAND3x2_ASAP7_75t_SL)
   763.3 ^ u_pick.consume_keep/Y (OA21x2_ASAP7_75t_SL)
   787.7 ^ u_pick.u_consume_gate/_0_/Y (AND2x4_ASAP7_75t_SL)

In the base, consume_credit leaves its gate at 577 ps with 55.5 ps of slack.
The frame_src registers sit by the descriptor's consumers, 115 um from the mask
registers, and the wire alone takes 160 ps of the 211 ps by which the gate's
output is now late. Moving the eight registers beside the loop (r16f3) is
within the 300 moved cells, but each stays on its clock leaf, whose wire then
stretches over the same 115 um: the registers saw 199 ps of clock slew and
46 fF on their outputs, and the path got worse. Moving them to the loop's leaf
would change the clock tree's sinks, which the ECO keeps frozen. The threshold
swaps (r16f5) use the whole budget of 300 changed cells on the failing paths
into the credit bank and recover 27 ps.

With the mask, the encoded pick or the frame_src registers where the base puts
them, no form within 150 gates reaches consume_credit's gate in time. The
specification's ECO provision asks that the qualifier nets keep slack for the
compare, and r16's 55.5 ps is not that slack, so the ECO revision misses setup
on this base. r16f5 is the form that ``make eco-functional`` builds.

Equivalence and frozen checks on r16
------------------------------------

``signoff run signoff/ulysses_mcr_eco.toml --only frozen,equiv,goals`` on
r16f5's database (placed, before routing) against ``make eco-synth``:

::

   PASS  equiv        6 of 6 items passed, 73 s
   PASS  frozen       5 of 5 items passed, 120 s
           note: clock_tree: frozen.except allows 1 changes

The frozen check counted 146 cells added (145 gates and the flop), 300
resized, 0 moved and 0 removed. The goals check failed in that run only
because ``--only`` measured none of the other goals' figures.

Release run r17
---------------

``make signoff SIGNOFF_THREADS=8`` built both revisions from a clean checkout
of commit ec47e3c (run r17). Its base layout has r16's database checksums at
every stage, from synthesis (``af6dd6d6``) through detailed routing
(``d35cce72``) to the filled layout (``def84a48``), and the base sign-off gave
SIGNOFF PASS with r16's figures. The ECO stage on that layout (r17f) placed
r16f5's form, with the same figures before routing::

   eco_functional: CONTROL flop at (109.86, 75.47) um on mcr_axil_leaf_9, 2.2 um away
   eco_functional: scan chain 15, 282 flops (was 281), new flop ahead of u_regs.core_wait$_SDFF_PP0_
   eco_functional: threshold swaps, pass 1: 300 cells to SLVT, setup WNS -148.7 ps, TNS -95446.2 ps
   eco_functional: 145 gates and 1 flop added, 0 existing cells moved, 300 resized (300 to SLVT)

Detailed routing stopped in the stage's own session on three pins without
access point (DRT-1231 at ``u_slot_ctrl.reference_count[0][11]`` and two egress
raw registers, nets the ECO did not touch). Those nets lost their wires and
``eco_route.tcl`` routed again in a new session, from 2,247 markers after its
first pass to 633, 644, 76, 11, 5, 5 and 0, in 17 minutes on 10 threads with a
peak of 28.7 GB.

Sign-off of the ECO revision (``signoff/ulysses_mcr_eco.toml``):

::

   FAIL  electrical   11 of 13 items passed, 140 s
           fail slew/func/SS: 44 pins over; worst u_regs.control_read_high/B 0.396 ns (at most 0.32), _69429_/B 0.386 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 144 s
           fail setup/func/SS: -0.17741 ns (at least 0), u_pick.desc_src[3]$_DFFE_PP_/QN to u_credit_bank.decode_amount[3]$_DFF_P_/D; 1731 of 27370 endpoints miss, by 139.9 ns in all
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  frozen       5 of 5 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 918 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL ulysses_mcr_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

================================  ======================  ======================
Figure                            Base (r17)              ECO (r17f)
================================  ======================  ======================
Setup, func, SS                   +11.0 ps                -177.4 ps
Setup, func, TT and FF            +178.3 and +228.7 ps    +64.9 and +186.5 ps
Hold, FF                          +4.4 ps                 +4.7 ps
Cells placed                      62,470                  62,616
Cells added, resized, moved                               146, 300, 0
Nets rerouted (frozen check)                              517
Wire length                       687,050 um              692,124 um
Power, workload                   99.79 mW                99.81 mW
================================  ======================  ======================

The routed miss (-177.4 ps) is 28.7 ps worse than the stage's estimate
(-148.7 ps), about the loss between global and detailed routing that r16 showed
on its own long nets. The 44 slew misses lie on nets that the CONTROL write and
read decode load: the inverted outputs of ``u_regs.ar_word``, ``u_regs.core_wait``
and the decode's load net, each driven by an SDFHx1 or a x1 gate over a long
wire to the decode's place beside ``u_regs.s_axil_rdata[0]``. The stage's
estimate did not show them, because it reports only setup and hold. Placing the
read decode beside the ar_word registers and a stronger gate on the load net
would remove them; this was not run, since the ECO revision misses setup in any
case.
