--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -121,8 +121,8 @@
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
@@ -181,6 +181,60 @@
 ``bvalid`` and ``rvalid`` stay high with their data until ``bready`` or
 ``rready`` is high at an axil_clk edge.
 
+Loopback suppression
+~~~~~~~~~~~~~~~~~~~~
+
+While LOOPBACK_SUPPRESS is set, a frame whose loopback flag (``s_axis_tuser``
+on its first beat) is set sends no copy to its own source VF (``s_axis_tid``).
+The pick loop still gives that VF its decision cycle, but the decision consumes
+no credit, pushes no copy and counts no drop. Every other member of the group
+takes its copy or drop as usual, and those copies carry the source VF and the
+loopback flag on ``m_axis_tid`` and ``m_axis_tuser``.
+
+The bit is a flop on axil_clk, cleared by the register reset and kept through a
+core reset, and the pick loop reads it directly over a timed path (the
+specification's section Loopback suppression). A write loads it at the axil_clk
+edge at which ``bvalid`` rises. The decision of the core cycle that starts at
+that edge, which is the first cycle in which ``bvalid`` is high, and every
+later decision use the new value. A decision one core cycle earlier uses the
+old value.
+
+=============================================  ===========================================
+Case (LOOPBACK_SUPPRESS set unless stated)     Outcome
+=============================================  ===========================================
+LOOPBACK_SUPPRESS clear                        Every member takes a copy or a drop, as
+                                               without the bit.
+Loopback flag clear                            Nothing is suppressed.
+Source VF not in the group                     Nothing is suppressed.
+Source VF at or above NUM_VF (96)              Nothing is suppressed, because the loop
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
+                                               after ``axil_rst_n`` is sampled low).
+=============================================  ===========================================
+
 Meeting requests
 ----------------
 
@@ -239,7 +293,9 @@
                                                  slot is freed once written.
 Group index with no bitmap written since power   The bitmap is whatever the macro holds;
 up                                               software must write every group it uses.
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
@@ -277,8 +278,9 @@
   decision. The frame's expansion is done at edge *n+1*, and the lookahead head
   (if any) is loaded at the same edge.
 * Otherwise the loop picks the lowest set bit *v* of the mask and decides:
-  a *copy* if both credits of VF *v* are nonzero in cycle *n*, else a *drop*.
-  Bit *v* is cleared at edge *n+1*. If it was the last set bit, the frame's
+  *suppressed* if LOOPBACK_SUPPRESS and the frame's loopback flag are set and
+  *v* is the frame's source VF, else a *copy* if both credits of VF *v* are
+  nonzero in cycle *n*, else a *drop*. Bit *v* is cleared at edge *n+1*. If it was the last set bit, the frame's
   expansion is done at edge *n+1* and the lookahead head (if any) is loaded at
   the same edge.
 
@@ -294,16 +296,17 @@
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
+copy and count_drop for a drop, and a suppressed decision leaves all three low.
+The three stay separate nets through synthesis, each from a gate of its own,
+and the suppression gates the decision input of each of those gates.
+
+*first* is set on the first descriptor pushed for a frame, so a suppressed
+decision passes it on to the next copy. The copy queue is a FIFO of four
+descriptors. Its full register is loaded at each edge with 1 when the queue
+holds four descriptors after the edge.
 
 The bitmap's bits at or above NUM_VF are already cleared, so they never take a
 decision. An empty bitmap takes one decision cycle, makes no decision, and its
@@ -579,15 +582,45 @@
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
+the frame's loopback flag and the flop into *suppress*, and each qualifier is
+held low while *suppress* is high. The mask, the frame's end and the lookahead
+pop do not depend on the qualifiers, so a suppressed decision clears its bit
+and ends its frame exactly as a drop does. *v* is always below NUM_VF, so a
+source VF at or above NUM_VF never matches.
+
+The layout computes the same condition without the encoded pick, which settles
+too late for it. Whenever the mask has a set bit, *v* equals the source VF
+exactly when the mask bit at the source VF is set and no bit below it is set,
+and with an empty mask every qualifier is low anyway. The patch therefore reads
+the mask and frame-source registers: it picks the four mask bits of the
+source VF's nibble out of the 24 nibbles by the decoded source VF, tests the
+bit itself and the bits under it in its nibble, and tests that every nibble
+under that one is empty, from the nibbles' AND of inverted mask bits that the
+mask test already has. A source VF at or above NUM_VF decodes to no group and
+never matches. The result gates the decision input of each of the three
+qualifier gates, so the qualifier nets keep their drivers and loads.
+consume_credit still settles later than in the base revision, and on the base
+layout the ECO revision misses setup on the credit bank's paths from it (see
+the runs record of the loopback ECO on the signed-off base).
+
+A write to CONTROL loads the flop at the axil_clk edge at which ``bvalid``
+rises, and the loop uses the new value from the decision of the core cycle that
+starts at that edge (interface document, section Loopback suppression).
