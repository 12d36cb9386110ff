Loopback ECO at the mask load
=============================

The three earlier forms of the loopback ECO put the suppression in series with
consume_credit or on its decision gate's inputs (runs records Loopback
suppression ECO on r14 and Loopback ECO on the signed-off base). The base
leaves that net 55.5 ps of slack at the slow corner, so each form missed setup
on the credit bank's paths, the best by 177.4 ps after routing (r17f). This
record measures where else the suppression can cut in on the released layout,
and builds the form that the measurement favours.

Cut points
----------

``make eco-cut-points`` times each candidate on r18's routed base at the slow
corner (``scripts/eco_cut_points.tcl``, on the flow's extraction of the same
database). Slack is the worst setup slack of any path through the nets or
pins, arrival the latest arrival there, both in ps.

Arrival is counted from the clock edge at the port, so it includes the
launching register's clock latency of about 300 to 400 ps.

==================================  =========  ========  ===========================  ============================
Cut point                           Slack      Arrival   Loads and where they sit     A form there
==================================  =========  ========  ===========================  ============================
consume_credit (qualifier)          55.5       577.0     6, by the loop at            the three earlier forms
                                                         (218, 97) um                 (r14f, r16f1 to r17f)
push_copy (qualifier)               79.9       731.8     5, at (101, 116)             leaves credit and drop
count_drop (qualifier)              59.3       709.5     1, at (215, 99)              leaves credit and copy
eligible[v] outputs, every load     59.3       437.0     220 pins over 117 x 63 um    the flag form below
  toward the pick's hit             59.3                 95 pins (paths end in the
                                                         drop counter)
  every other load                  202.8                125 pins (paths end in the
                                                         credit, read-ahead and
                                                         mask registers)
eligible[v] D                       55.5                 96 registers over 117 x 63
drop pre-counter D (pick_vf's       50.5                 192 over 21 x 26 um at
decode meets count_drop)                                 (108, 95)
mask[v] D                           87.6                 96 over 30 x 11 um at
                                                         (216, 88)
mask[v] load leg (la_bitmap)        273.7      862.5     96 pins over 29 x 11 um      the form built here
==================================  =========  ========  ===========================  ============================

The registers that a form reads lie apart: frame_src and frame_lb at
(101, 106) um, the lookahead entries' source and flag at (100, 105), la_rd_ptr
at (103, 104), the mask registers at (216, 88) and the eligibility flags over
117 x 63 um from (136, 78). Every form therefore carries seven source bits some
120 to 150 um, and at that length a net needs a strong driver (a BUFx12f) to
stay under the 320 ps slew limit: on the placement estimate an OR2x4 that drove
such a net to 24 loads read 760 ps.

A form that clears the source VF's eligibility flag (``eligible[v]``) keeps
the decision cycle, but the cleared flag turns the decision into a counted
drop, so count_drop still needs the compare of pick_vf with the source. The
pick's hit and the drop counter leave 59.3 and 50.5 ps, less than one gate and
the compare. Its count is also over the limit: 96 flag gates spread over the
whole bank, so that each of the 14 decode lines spans 117 x 63 um and needs a
repeater, the source's select and carriage (about 20), the compare (about 10)
and the register file (12). Clearing the flag's D input a cycle ahead needs the
next frame's source, which depends on la_pop, and two gates for each VF (the
keep and take legs). The qualifiers themselves have 55.5 to 79.9 ps, which the
three earlier forms showed is not enough.

The mask register's load leg has 273.7 ps. Clearing the source VF's bit there
needs one gate for each VF beside its mask register, a decode of the head's
source next to them, and the source carried from the lookahead entries, within
150 gates. It changes when the bit is read and removes the suppressed
decision's cycle, so the interface, the specification, the model and the
bench's patches change with it (design review, rows L1 to L7).

The form
--------

The mask register loads ``la_bitmap & ~source_bit`` at la_pop, where
source_bit is the one-hot of the head's source VF below NUM_VF while
LOOPBACK_SUPPRESS and the head's loopback flag are set. The qualifiers, pick_vf,
the credit bank and the drop counter keep their base logic.

Synthesis merged the lookahead's head select into each mask register's D logic,
so la_bitmap and la_src have no nets of their own. For each mask register the
stage finds the net nearest D whose fan-in holds only that bit's lookahead
entries and la_rd_ptr (``flow/scripts/mask_load.tcl``): 82 AO21, 13 OA21 and one
NAND2 ahead of an OAI21 take it, each without inversion.

==================================  =====  =============================================
Part                                Cells  Function
==================================  =====  =============================================
Head select                         3      NOR3 of la_rd_ptr[0], CONTROL and each
                                           entry's flag, one for each entry
Head source                         7      AO333 of la_rd_ptr[1], the select and each
                                           entry's source bit, inverted; 127 (no VF)
                                           when no entry is armed
Pointer copy                        1      inverter from the base's inverter on
                                           la_rd_ptr[1], whose QN drives some twenty
                                           loads near the slew limit
Carriage                            8      BUFx12f a third of the way, seven for the
                                           source bits and one for CONTROL
Decodes                             21     seven inverters, six OR3 for la_src[6:4],
                                           four OR2 for la_src[3:2] and four for
                                           la_src[1:0], beside the mask registers
Load gates                          96     OA31 on each mask register's load leg
Register file                       12     CONTROL write decode, hold and reset (AND5,
                                           NOR2, AND4, INV, AOI221) by the aw and w
                                           registers, read decode (AND5, AND3) by the
                                           ar_word registers, read hold and merge
                                           (NOR3, AO32) by s_axil_rdata[0]
CONTROL flop                        1      SDFHx4 on mcr_axil_leaf_0, scan chain 15
==================================  =====  =============================================

The stage reuses four inverters that the base already has (on la_rd_ptr[0],
la_rd_ptr[1], axil_rst and ar_word[1]), and adds 148 gates and the flop.

Runs
----

The first drafts of the form ran on r18's global-route database (before
detailed routing, timed on the placement estimate). Two failed on slew, and
the third left a base net close to the limit:

==========================================================  ====================
Draft                                                       Worst slew
==========================================================  ====================
Decodes by the mask registers, the head's source carried    824 ps on CONTROL's
from the entries by its OA222 gates, CONTROL unbuffered     wire, 380 ps on the
over 260 um                                                 source bits
Decodes by the entries, their OR3x4 and OR2x4 outputs       760 ps on the
carried to 16 or 24 OA31 each                               two-bit decode lines
The form above, with la_rd_ptr[1]'s QN loaded by 14 AO333   306 ps on that QN
inputs                                                      net, 14 ps under
                                                            the limit
==========================================================  ====================

Runs on r18 (``make final`` at commit e3637fd in a clean clone; its base has
r16's database checksums from synthesis, ``af6dd6d6``, through detailed
routing, ``d35cce72``, to the filled layout, ``def84a48``):

=======  ==================================================  ==================
Run      Change                                              Result
=======  ==================================================  ==================
r18f1    the stage on r18's routed base, stopped before      setup WNS +11.0 ps
         detailed routing (``MCR_ECO_SKIP_ROUTE=1``)         (the base's path),
                                                             mask D +87.6 ps,
                                                             worst slew check
                                                             +18.9 ps
r18f     ``make signoff`` at commit 260526c: the same        SIGNOFF PASS,
         stage, routed                                       29 checks
=======  ==================================================  ==================

On r18f1's database, sign-off's equiv passed against the patched synthesis (92
s) and its frozen check against r18 (149 cells added, 0 moved, resized or
removed). The stage's log in the release run::

   eco_functional: 96 mask load legs gated, 4 inverters of the base reused
   eco_functional: CONTROL flop at (35.02, 7.96) um on mcr_axil_leaf_0, 2.1 um away
   eco_functional: 148 gates and 1 flop added, 0 existing cells moved, 0 resized, 304 nets touched
   eco_functional: placed, mask registers' D setup slack 87.6 ps at worst
   eco_functional: placed, worst slew check slack 18.9 ps (report eco_functional_slew.rpt)

Detailed routing stopped in the stage's own session on a pin without access
point (DRT-1231 at ``u_egress.g_raw[0].value[9]``, a net that the ECO did not
touch), as on r17f. ``eco_route.tcl`` routed again in a new session, from
1,245 markers after its first pass to 279, 255, 29, 4 and 0, in 21.7 minutes on
10 threads with a peak of 28.5 GB.

Sign-off of the ECO revision (``signoff/ulysses_mcr_eco.toml``)::

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  frozen       5 of 5 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 1569 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ulysses_mcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ======================  ======================
Figure (sign-off)                 Base (r18)              ECO (r18f)
================================  ======================  ======================
Setup, func, SS                   +11.0 ps                +10.6 ps
Setup, func, TT and FF            +178.3 and +228.7 ps    +178.1 and +228.7 ps
Hold, FF                          +4.4 ps                 +4.6 ps
Slew, capacitance, fanout         pass                    pass
Cells placed                      62,470                  62,619
Cells added, resized, moved                               149, 0, 0
Nets rerouted (frozen check)                              453
Wire length                       687,050 um              689,685 um
Power, workload                   99.79 mW                99.80 mW
================================  ======================  ======================

The worst setup path of the ECO revision is the base's own, from
``u_credit_bank.port_vf`` into the decode register, 0.4 ps worse from the
rerouted neighbours. The 44 slew misses of r17f are gone: the CONTROL decode
now sits by the registers that it reads, and every long new wire has a
BUFx12f or an x4 gate.

Not checked: a CONTROL write while a frame stalls in the loop, and a register
reset while a frame is in the loop (design review, rows L4 and L5). The
suppressed decision's cycle that the requirements describe is gone in this
form (row L1).
