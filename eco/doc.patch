--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -125,8 +125,8 @@
 0x000               ID           RO    [31:0] 0x4D435201
 0x004               CONFIG       RO    [7:0] NUM_VF, [15:8] slots (16), [23:16] beats
                                        per slot (32)
-0x008               CONTROL      RW    [0] LOOPBACK_SUPPRESS, reserved for the ECO:
-                                       reads 0 and ignores writes in the base revision
+0x008               CONTROL      RW    [0] LOOPBACK_SUPPRESS (reset 0): no copy of a
+                                       loopback frame to its own source VF
 0x00C               STATUS       RO    [0] INIT_DONE: core out of reset and initialized
 0x010               GT_INDEX     RW    [7:0] group for GT_COMMAND
 0x014               GT_COMMAND   WO    1: write GT_DATA0-3 to group GT_INDEX;
@@ -187,6 +187,64 @@
 ``bvalid`` and ``rvalid`` stay high with their data until ``bready`` or
 ``rready`` is high at an axil_clk edge.
 
+Loopback suppression
+~~~~~~~~~~~~~~~~~~~~
+
+While LOOPBACK_SUPPRESS is set, a frame whose loopback flag (``s_axis_tuser``
+on its first beat) is set sends no copy to its own source VF (``s_axis_tid``).
+The pick loop still gives that VF its decision cycle, as for a drop, but the
+decision consumes no credit, pushes no copy and counts no drop. Every other
+member of the group takes its copy or drop as usual and is decided in the same
+cycle as with the bit clear, unless a copy to the source VF would have filled
+the copy queue and stalled the loop. Those copies carry the source VF and the
+loopback flag on ``m_axis_tid`` and ``m_axis_tuser``.
+
+The bit is a flop on axil_clk, cleared by the register reset and kept through a
+core reset. The pick loop reads the flop itself at each decision, over a timed
+path (the specification's section Loopback suppression). A write loads it at
+the axil_clk edge at which ``bvalid`` rises. The decision of the core cycle
+that starts at that edge, which is the first cycle in which ``bvalid`` is high,
+and every later decision use the new value. A decision one core cycle earlier
+uses the old value.
+
+=============================================  ===========================================
+Case (LOOPBACK_SUPPRESS set unless stated)     Outcome
+=============================================  ===========================================
+LOOPBACK_SUPPRESS clear                        Every member takes a copy or a drop, as
+                                               without the bit.
+Loopback flag clear                            Nothing is suppressed.
+Source VF not in the group                     Nothing is suppressed.
+Source VF at or above NUM_VF (96 to 127)       Nothing is suppressed, because the loop
+                                               decides only VFs below NUM_VF.
+Source VF the only member                      One decision cycle with no copy, credit or
+                                               drop. The frame's expansion is done in that
+                                               cycle and the slot is freed once written,
+                                               as for an empty bitmap.
+Source VF the last member                      The suppressed decision is the frame's last
+                                               decision and its expansion is done in that
+                                               cycle. The slot is freed once written and
+                                               once the other copies are read.
+Source VF the first member                     The next copy pushed is marked first and
+                                               loads the slot record in the egress.
+Source VF without credit                       Suppressed, not a drop. Its drop counter
+                                               and its credits do not change.
+Copy queue full when the source VF is next     The loop stalls as for any decision, and
+                                               the suppression uses the bit in the cycle
+                                               that makes the decision.
+Bit written in mid-frame                       Decisions before the core cycle in which
+                                               ``bvalid`` rises use the old value, the
+                                               others the new one. Only the source VF's
+                                               decision depends on it.
+Write and the source VF's decision in the      The decision uses the new value. A decision
+cycle in which ``bvalid`` rises                one core cycle earlier uses the old one.
+Core reset alone                               The bit keeps its value.
+Register reset                                 The bit is 0 from the axil_clk edge at
+                                               which the register reset acts (two edges
+                                               after ``axil_rst_n`` is sampled low). A
+                                               decision in the core cycle that starts at
+                                               that edge, or later, uses 0.
+=============================================  ===========================================
+
 Meeting requests
 ----------------
 
@@ -248,7 +306,9 @@
 VF configuration not written since power up      Whatever the macro holds; software must
                                                  write the configuration of every VF that
                                                  it uses.
-LOOPBACK_SUPPRESS write in the base revision     Ignored; the bit reads 0.
+LOOPBACK_SUPPRESS write and a decision for the   The decision in the first core cycle of
+frame's source VF                                ``bvalid`` uses the new value (section
+                                                 Loopback suppression).
 Two register transactions at one edge            The write goes first (section Register
                                                  timing).
 ===============================================  ===========================================
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -23,7 +23,8 @@
 
 A *beat* is one 64-byte transfer. A *frame* is the beats from the first after a
 ``tlast`` up to and including the next ``tlast``. A *decision* is the pick
-loop's verdict on one VF of one frame: a *copy* or a *drop*.
+loop's verdict on one VF of one frame: a *copy*, a *drop*, or a *suppressed*
+decision (section Loopback suppression).
 
 Sizes
 -----
@@ -279,10 +280,11 @@
   decision. The frame's expansion is done at edge *n+1*, and the lookahead head
   (if any) is loaded at the same edge.
 * Otherwise the loop picks the lowest set bit *v* of the mask and decides:
-  a *copy* if both credits of VF *v* are nonzero in cycle *n*, else a *drop*.
-  Bit *v* is cleared at edge *n+1*. If it was the last set bit, the frame's
-  expansion is done at edge *n+1* and the lookahead head (if any) is loaded at
-  the same edge.
+  *suppressed* if LOOPBACK_SUPPRESS is 1 in cycle *n*, the frame's loopback
+  flag is set and *v* is the frame's source VF, else a *copy* if both credits
+  of VF *v* are nonzero in cycle *n*, else a *drop*. Bit *v* is cleared at edge
+  *n+1*. If it was the last set bit, the frame's expansion is done at edge
+  *n+1* and the lookahead head (if any) is loaded at the same edge.
 
 The outcome reaches the rest of the block through three qualifier nets, in the
 same cycle as the encoded VF index *v*:
@@ -296,16 +298,16 @@
 count_drop      VF *v*'s drop pre-count rises by one
 ==============  ==============================================================
 
-consume_credit is high in every decision cycle, and each VF of the credit bank
-ands it with its own eligibility flag and the one-hot pick. The decrement thus
-needs no OR over the flags, and the wide fan-out of the net starts early in the
-cycle. push_copy is high for a copy and count_drop for a drop. The three stay
-separate nets through synthesis, each from a gate of its own, so that the ECO
-can gate each of them.
-
-*first* is set on the first descriptor pushed for a frame. The copy queue is a
-FIFO of four descriptors. Its full register is loaded at each edge with 1 when
-the queue holds four descriptors after the edge.
+consume_credit is high in every decision cycle that is not suppressed, and
+each VF of the credit bank ands it with its own eligibility flag and the one-hot
+pick. The decrement thus needs no OR over the flags. push_copy is high for a
+copy and count_drop for a drop. The three stay separate nets through synthesis,
+each from a gate of its own, and a suppressed decision holds all three low.
+
+*first* is set on the first descriptor pushed for a frame, so a suppressed
+decision passes it on to the next copy. The copy queue is a FIFO of four
+descriptors. Its full register is loaded at each edge with 1 when the queue
+holds four descriptors after the edge.
 
 The bitmap's bits at or above NUM_VF are already cleared, so they never take a
 decision. An empty bitmap takes one decision cycle, makes no decision, and its
@@ -585,22 +587,85 @@
 and stacked vias. M6 carries no straps, so that the crossing over the staging
 row keeps its tracks.
 
-ECO provision
--------------
+Loopback suppression
+--------------------
 
-The ECO adds one flop (CONTROL bit 0, LOOPBACK_SUPPRESS) and at most 150 gates.
-When the bit is set and a frame's loopback flag is set, the decision for the
-frame's own source VF makes no copy: consume_credit, push_copy and count_drop
-stay low in that cycle, and the cycle is otherwise a decision like a drop. The
-source VF and loopback flag travel with the frame from the expansion entry
-through the lookahead and the loop into the copy descriptor, and the egress
-drives ``m_axis_tid`` and ``m_axis_tuser`` from the descriptor, so the base
-revision keeps them. The patch is a 7-bit compare of *v* with the source VF
-and a gate on each qualifier net, so those nets keep slack for it.
-
-The layout keeps that slack in two ways. The frame's source VF and loopback
-flag registers are placed beside the mask registers after global placement,
-because the layout form reads them together with the mask. The flow's own
-constraints time every path through consume_credit's decision gate 100 ps
-under the clock, where the gate and the test must fit ahead of the credit
-bank's fan-out. Sign-off times those paths at the clock period.
+LOOPBACK_SUPPRESS (CONTROL bit 0) stops the copy of a loopback frame to its own
+source VF. The change is one flop and at most 150 gates, made as an ECO on the
+routed layout. The source VF and loopback flag travel with the frame from the
+expansion entry through the lookahead and the loop into the copy descriptor,
+and the egress drives ``m_axis_tid`` and ``m_axis_tuser`` from the descriptor,
+so the base revision already holds both in the loop.
+
+The flop is in the register file on axil_clk, next to GT_INDEX, and the
+register reset clears it. A core reset leaves it as it is. Its output goes to
+the pick loop without a synchronizer, because axil_clk is core_clk divided by
+two with a fixed phase and the path is timed like the register handshake. A
+copy of the bit on core_clk would need a second flop and a core request, and
+the core reset would clear it.
+
+In the RTL, a 7-bit compare of *v* with the frame's source VF is anded with
+the frame's loopback flag and the flop into *suppress*, and consume_credit,
+push_copy and count_drop are held low while *suppress* is high. The mask, the
+frame's end and the lookahead pop do not depend on the qualifiers, so a
+suppressed decision takes its cycle, clears its bit and ends its frame exactly
+as a drop does. *v* is always below NUM_VF, so a source VF at or above NUM_VF
+never matches.
+
+The loop reads the flop in every decision cycle and does not latch it with the
+frame. A write to CONTROL loads the flop at the axil_clk edge at which
+``bvalid`` rises, and the decision of the core cycle that starts at that edge
+is the first to use the new value (interface document, section Loopback
+suppression).
+
+Layout form
+~~~~~~~~~~~
+
+The synthesized base has no net of its own for *suppress*, and the encoded pick
+settles too late for a compare, so the layout tests the mask and the frame's
+source VF registers directly. Whenever the mask has a set bit, *v* equals the
+source VF exactly when the mask bit at the source VF is set and no bit below
+it is set. The base places the source VF and loopback flag registers beside
+the mask registers and keeps consume_credit's paths 100 ps under the clock for
+this test (section ECO provision of the base revision).
+
+The source VF selects its mask bit in two steps. Decodes of bits 6:4 (group)
+and 3:2 (nibble), each in two copies, pick one bit of each of the 24 nibbles
+in four AND-OR trees (AO333, NOR3 and NAND3), and bits 1:0 then pick the bit
+and test the bits below it inside the nibble. The nibbles below the source's
+nibble must be empty, which the mask test's AND4 of each nibble's inverted
+bits already gives for 20 of the 24. An OA31 on the earlier input of each
+decision gate then holds the qualifier low when the bit is the lowest set one,
+the frame's loopback flag is set and the flop is set. The consume gate has a
+copy of the last stages of the test to itself, and the push and drop gates
+share another.
+
+The source VF registers become SDFHx4, and a buffer beside each takes over
+their loads in the base, so that their outputs drive the decodes alone. The
+flop sits on the axil_clk leaf nearest the loop, because the loop reads it
+within a core cycle while the register file has a whole axil_clk cycle. Its
+write and read decodes sit by the register file's registers, with one BUFx12f
+on each long wire.
+
+=========================================  ==========
+Part                                       Gates
+=========================================  ==========
+Buffers on the source VF's base loads      7
+Inverters of the source VF                 7
+Group, nibble and bit decodes              24
+Mask bit selects (AND-OR trees)            48
+Bit and bits below in the nibble           10
+Nibbles and groups below                   26
+Enable and qualifier gates                 7
+CONTROL write, hold, read and merge        12
+Buffers on the CONTROL wires               3
+Total                                      144
+=========================================  ==========
+
+That is 144 of the 150 gates, and the CONTROL flop. Two inverters that the base
+already has (on axil_rst and ar_word[1]) give the other polarities that the
+register file's gates need. The seven resized registers, the cells that the
+legalizer moves to fit them, and any threshold swaps on failing paths count
+against the 300 existing cells that may change. A second round on the routed
+layout sizes cells up or swaps them to SLVT on every setup path with less than
+30 ps of slack, without adding a cell, and counts against the same 300.
