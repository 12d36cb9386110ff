Loopback suppression ECO on r14
===============================

The ECO adds LOOPBACK_SUPPRESS (CONTROL bit 0) to the routed layout as the
stage ``flow/scripts/eco_functional.tcl``. ``make eco-functional`` runs it on
the base variant's ``6_final.odb`` and ``6_final.spef`` in the variant
eco_functional, routes the changed nets again in the same way as the ECO
stage (``flow/scripts/eco_route.tcl``), and then runs the flow's final report
and GDS on the result. r14's routed database stood in for the base. Its RTL
is that of a78f306, whose credit bank is older than the present one, so the
reference netlist was made with ``make eco-synth ECO_BASE_REV=a78f306``.

What the stage does
-------------------

Every object is found by query, so that the stage also runs on a later base
with the same netlist:

- The qualifier nets are the outputs of the groups ``u_pick.u_consume_gate``,
  ``u_push_gate`` and ``u_drop_gate`` that reach a cell outside the group.
  On r14 placement repair had put a buffer into the drop group, which the
  earlier ``qualifier_net`` could have returned, so it now takes the net that
  leaves the group.
- Registers are found by their RTL names without the mapping suffix. Each
  scan flop has only QN, so every register input of the patch is the
  inverted value.
- pick_vf is the D net of ``u_drop_count.carry_vf[k]``, which registers it
  unconditionally, traced back through any repair buffers.
- The axil_clk leaves are the tree's ``mcr_axil_leaf_*`` buffers that drive
  flop clock pins. The axil_clk chain is walked back from ``scan_out[15]``.

The patch itself is 30 gates and one flop:

==============================  =====  ===============================================
Part                            Cells  Function
==============================  =====  ===============================================
CONTROL flop                    1      SDFHx1, ``u_regs.loopback_suppress$_SDFFE_PP0P_``
                                       as the patched synthesis names it
Write decode                    9      load w_data[0] on start_write, aw_word 0x002 and
                                       w_strb_full, hold otherwise, 0 on axil_rst
Read path                       7      bit 0 of read data on a local read of 0x002
Compare and enable              11     7 XOR of pick_vf with frame_src, AND4, AND3,
                                       NOR2 of frame_lb and the flop, NAND3
Qualifier gates                 3      an AND2 of the decision gate's size behind each
                                       decision gate, which now drives only that AND2
==============================  =====  ===============================================

Each compare gate is placed at the cell that drives its pick_vf bit, the
qualifier gates at their decision gates. No axil_clk leaf lies near the
decision gates, so the flop is placed at the leaf nearest the frame_lb
register and meets frame_lb in one gate there. Detailed placement runs with
every existing cell locked. The qualifier nets keep their dont_touch flag,
which the stage lifts for the edit only, and the new decided nets get it too.

Results on r14
--------------

::

   eco_functional: CONTROL flop at (110.94, 86.27) um on mcr_axil_leaf_12, 1.9 um away
   eco_functional: scan chain 15, 282 flops (was 281), new flop ahead of u_regs.request_toggle$_SDFFE_PP0P_
   eco_functional: 30 gates and 1 flop added, 0 existing cells moved, 0 resized, 81 nets touched

Setup slack at the slow corner, with the extraction for every unchanged net
and the scaled placement estimate (``wire_rc.tcl``) for the 81 nets that the
ECO made or changed:

================  ==========  ==========  =====================================================
Qualifier net     Before      Placed      Worst endpoint after
================  ==========  ==========  =====================================================
consume_credit    +50.8 ps    -553.1 ps   ``u_credit_bank.queue_credit[0][251]``
push_copy         +23.4 ps    -400.1 ps   ``u_slot_ctrl.reference_count[0][55]``
count_drop        +21.4 ps    -374.9 ps   ``u_drop_count.carry_valid``
whole design      -16.1 ps    -553.1 ps   TNS -167 ps before, -898,293 ps after
================  ==========  ==========  =====================================================

Routed (see below), the flow's final report reads setup WNS -581.7 ps and
TNS -957,320 ps on its own extraction.

Hold on the qualifier paths stays above +109 ps at the fast corner, and the
design's hold WNS stays +7.0 ps. The flop's own paths have more than 1.2 ns
of setup slack.

The loss comes from pick_vf, not from the patch's gates. pick_vf[0] leaves
its encoder at 862 ps (275 ps of it clock latency), from a NAND2x1 with 12
loads and a 143 ps slew, and the compare, the NAND3 and the qualifier gate
bring consume_credit to 1,125 ps. In the base it settles near 520 ps, and its
fan-out into the credit bank then takes another 560 ps to the decrement
flops. The gates themselves cost 263 ps, so even a compare without delay on
the encoded pick would leave about -290 ps. Meeting 943 ps needs a form of
the suppression that does not wait for the encoder, for example a decode of
frame_src (a register) gating each VF's decrement in the credit bank, which
is outside the structure that the specification gives for the ECO.

Function
--------

A trial miter outside the repository (Yosys and ABC, with flops, clock gates
and macros cut into inputs and outputs named after their instances) compared
the patched database's netlist with the patched synthesis. It is not part of
the project, whose equivalence check for the ECO is sign-off's on
``signoff/ulysses_mcr_eco.toml``, which has not run:

======================================================  ============================
Netlist against synthesis                               Result
======================================================  ============================
r14 ``6_final.v`` against r14's own synthesis           equivalent
ECO database against ``make eco-synth`` of a78f306      equivalent
routed ECO ``6_final.v`` against the same               equivalent
the same, one compare XOR changed to XNOR               not equivalent
r14 ``6_final.v`` against the patched synthesis         2 cut points missing
======================================================  ============================

The miter compares next-state and output functions only, not clock
connections: the stage reports the flop's leaf, and timing shows the flop on
axil_clk. The write decode is rebuilt from the register outputs (busy,
aw_held, w_held, w_strb_full, aw_word), because synthesis left no net of
start_write or of the address compare. The read path ORs the new term into
the D input of ``u_regs.s_axil_rdata[0]``.

``make check-scan`` on the patched database (``OWN_ODB`` and
``OWN_NETLIST`` on the stage's result) passes: 12,555 scan flops on the 16
chains, chain 15 with 282 flops and non-inverting, and every chain shifts in
simulation.

Routing
-------

The stage and its routing ran in two sessions, in the order that
``make eco-functional`` takes after a stop: the stage with
``MCR_ECO_SKIP_ROUTE=1`` wrote ``6_0_eco_unrouted.odb``, then
``eco_route.tcl`` routed it in a new session on 4 threads, followed by
``do-6_report do-gds``. The router took the changed nets from 1,076 markers
after its first pass to 69, 44, 1, 1 and 0 in the next five, in 33 minutes
with a peak of 28.5 GB. The final report took 5.7 minutes and 3.5 GB, and
``6_final.gds`` was written.

Left open
---------

- Setup on the three qualifier nets fails by 375 to 553 ps. No repair was
  tried.
- Hold after routing and the markers' causes in the first pass were not
  looked at.
- Sign-off on the ECO (``signoff/ulysses_mcr_eco.toml``) has not run. The
  configuration passes ``signoff validate``.
- The patched bench was not run on the netlist, and sign-off's equivalence
  check was not run on it.
- The stage ran on r14, not on r16, the signed-off base.
