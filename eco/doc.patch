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
@@ -187,6 +187,70 @@
 ``bvalid`` and ``rvalid`` stay high with their data until ``bready`` or
 ``rready`` is high at an axil_clk edge.
 
+Loopback suppression
+~~~~~~~~~~~~~~~~~~~~
+
+While LOOPBACK_SUPPRESS is set, a frame whose loopback flag (``s_axis_tuser``
+on its first beat) is set sends no copy to its own source VF (``s_axis_tid``).
+The pick loop clears the source VF's bit from the frame's bitmap as it loads
+the frame, so that VF takes no decision: it gets no copy, consumes no credit
+and counts no drop. Every other member of the group takes its copy or drop as
+usual and in the same order, and its copy carries the source VF and the
+loopback flag on ``m_axis_tid`` and ``m_axis_tuser``. Because the source VF
+takes no decision cycle, each member above it is decided one core cycle
+earlier than with the bit clear.
+
+The bit is a flop on axil_clk, cleared by the register reset and kept through a
+core reset. A write loads it at the axil_clk edge at which ``bvalid`` rises.
+The loop samples it once for each frame, in the core cycle in which it loads
+the frame. A frame loaded in the core cycle that starts at that edge, which is
+the first cycle in which ``bvalid`` is high, or later uses the new value. A
+frame loaded one core cycle earlier uses the old value, and it keeps that
+value for every one of its members, even those decided after the write.
+
+The bit is sampled as the frame enters the loop, and not at each decision,
+because three earlier forms of the change that gated the decision missed setup
+on the released layout (runs record Loopback ECO on the signed-off base). At
+the load the loop's inputs are registers, so the clear has most of a cycle.
+
+=============================================  ===========================================
+Case (LOOPBACK_SUPPRESS set unless stated)     Outcome
+=============================================  ===========================================
+LOOPBACK_SUPPRESS clear                        Every member takes a copy or a drop, as
+                                               without the bit.
+Loopback flag clear                            Nothing is cleared.
+Source VF not in the group                     Nothing is cleared.
+Source VF at or above NUM_VF (96 to 127)       Nothing is cleared.
+Source VF the only member                      The frame enters the loop with an empty
+                                               mask and takes one decision cycle with no
+                                               decision. Its expansion is done in that
+                                               cycle and the slot is freed once written,
+                                               as for an empty bitmap.
+Source VF the last member                      The frame's expansion is done in the cycle
+                                               of the last other member's decision.
+Source VF the first member                     The first copy pushed is marked first and
+                                               loads the slot record in the egress.
+Source VF without credit                       Not decided, so no drop is counted and its
+                                               credits do not change.
+Copy queue full                                The loop stalls as for any frame. The
+                                               clear was settled when the frame was
+                                               loaded, also for a frame loaded while the
+                                               queue is full, which an idle loop does.
+Bit written in mid-frame                       The frame in the loop keeps the value it
+                                               was loaded with. The next frame loaded
+                                               from the first core cycle of ``bvalid``
+                                               on uses the new value.
+Frame loaded in the core cycle in which        The frame uses the new value. A frame
+``bvalid`` rises                               loaded one core cycle earlier uses the old
+                                               one.
+Core reset alone                               The bit keeps its value.
+Register reset                                 The bit is 0 from the axil_clk edge at
+                                               which the register reset acts (two edges
+                                               after ``axil_rst_n`` is sampled low). A
+                                               frame already in the loop keeps the
+                                               value that it was loaded with.
+=============================================  ===========================================
+
 Meeting requests
 ----------------
 
@@ -248,7 +312,10 @@
 VF configuration not written since power up      Whatever the macro holds; software must
                                                  write the configuration of every VF that
                                                  it uses.
-LOOPBACK_SUPPRESS write in the base revision     Ignored; the bit reads 0.
+LOOPBACK_SUPPRESS write and the load of a        A frame loaded in the first core cycle of
+loopback frame into the pick loop                ``bvalid`` or later uses the new value,
+                                                 an earlier one the old value (section
+                                                 Loopback suppression).
 Two register transactions at one edge            The write goes first (section Register
                                                  timing).
 ===============================================  ===========================================
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -267,7 +267,11 @@
 ---------
 
 The loop holds the current frame: a valid flag, the mask (NUM_VF bits), slot,
-source VF, loopback, and a flag that no copy has been pushed for it yet.
+source VF, loopback, and a flag that no copy has been pushed for it yet. A
+frame loaded at edge *n+1* takes the lookahead head's bitmap as its mask, with
+the bit of the head's source VF cleared when LOOPBACK_SUPPRESS is 1 in cycle
+*n*, the head's loopback flag is set and the source VF is below NUM_VF
+(section Loopback suppression).
 
 In cycle *n*:
 
@@ -583,15 +587,86 @@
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
+so the base revision already holds both in the lookahead.
+
+The flop is in the register file on axil_clk, next to GT_INDEX, and the
+register reset clears it. A core reset leaves it as it is. Its output goes to
+the pick loop without a synchronizer, because axil_clk is core_clk divided by
+two with a fixed phase and the path is timed like the register handshake. A
+copy of the bit on core_clk would need a second flop and a core request, and
+the core reset would clear it.
+
+In the RTL, the loop clears the source VF's bit as it loads the frame (section
+Pick loop). The one-hot decode of the lookahead head's source VF, gated by the
+flop and the head's loopback flag, is inverted and anded into the bitmap on
+the mask register's load. The decode covers only the VFs below NUM_VF, so a
+source VF at or above NUM_VF clears nothing. The qualifiers, the pick, the end
+of the frame and the lookahead pop keep their base logic, so the source VF
+takes no decision cycle and every other member is decided as in the base
+revision, one cycle earlier if it is above the source VF. A frame whose only
+member is its source VF enters the loop with an empty mask and ends as an
+empty bitmap does. A frame keeps the mask it was loaded with, whatever is
+written to CONTROL while it is decided.
+
+The clear sits on the load because the decision has no time left for it.
+Three earlier forms gated the qualifiers at the decision, in series with
+consume_credit or its decision gate, which the released base leaves 55.5 ps of
+slack, and each missed setup on the routed base (runs records Loopback
+suppression ECO on r14 and Loopback ECO on the signed-off base). The load's
+bitmap leg comes from the lookahead registers through the read pointer's
+select and arrives early in the cycle, and the head's source VF, its loopback
+flag and the read pointer are registers, so the decode has most of a cycle.
+The qualifier nets, the pick, the credit bank and the drop counter are not
+touched.
+
+Layout form
+~~~~~~~~~~~
+
+The synthesized base has no net of its own for the head's bitmap or source VF,
+because synthesis merges the lookahead select into the D logic of each mask
+flop: an AO21 with la_pop on one input and the bitmap leg on the other for 82
+bits, an OA21 with the inverted la_pop for 13, and an OAI21 with a NAND2 for
+one. The ECO finds, in the D cone of each mask[v] flop, the net nearest D whose
+fan-in holds only the lookahead's bitmap[v] registers and its read pointer,
+and puts an OA31 on it. The leg becomes leg & (Gn | Qn | Rn), where Gn is low
+when la_src[6:4] selects the group of *v*, and Qn and Rn are the inverted
+two-bit decodes of la_src[3:2] and la_src[1:0] at *v*.
+
+The head's source VF is rebuilt from the three entries' registers, which sit
+some 120 um west of the mask flops. Each entry is armed by a NOR3 of its read
+pointer's low bit, the inverted flop and its own loopback flag, and one AO333
+for each bit gives the inverted source VF of the armed head. With no entry
+armed, or at the unused pointer value 3, the source reads 127, which decodes to
+no VF. A BUFx12f carries each bit, and the flop's value, over the long wires,
+and the decodes sit beside the mask flops. The CONTROL write and read decodes
+sit by the registers that they read, so that those registers keep short wires.
+
+=========================================  ==========
+Part                                       Gates
+=========================================  ==========
+OA31 on the mask flops' bitmap legs        96
+Entry selects (NOR3)                       3
+Source VF (AO333)                          7
+Read pointer copy                          1
+Buffers on the long wires                  8
+Inverters and decodes beside the mask      21
+CONTROL write, hold, read and merge        12
+Total                                      148
+=========================================  ==========
+
+That is 148 of the 150 gates, and the CONTROL flop. Four inverters that the
+base already has (on the read pointer's bits, axil_rst and ar_word[1]) give the
+other polarities that the gates need.
+
+A write to CONTROL loads the flop at the axil_clk edge at which ``bvalid``
+rises, and a frame that the loop loads in the core cycle that starts at that
+edge, or later, uses the new value (interface document, section Loopback
+suppression).
