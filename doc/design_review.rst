Ulysses-MCR design review
=========================

The plan was reviewed before design work by reading it against the
requirements: concrete cases were worked through it step by step, and its
budgets were recomputed. Each row below is a fault that was shown with a
failing case, the fix now in the specification, and the testbench run or flow
run that covers it. A second reading of the plan added rows S1 to S4, and a reading of the
credit bank's read ahead (specification, Credit bank) against the frozen bank
and the reference model added rows C1 to C4. A reading of a form of the
loopback ECO that cleared the source VF's bit as the frame entered the pick
loop, against the interface's section Loopback suppression, added rows L1 to
L7, and a reading of the released layout and its sign-off modes against the
requirements added rows B1 and B2. Runs are
named as the testbench's plusargs (``test=r1`` and so on) or as the flow run in
the runs table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte broadcast to 128 VFs rereads one bank for 128 cycles, and
       beat 1 of a long frame waits on that bank until the write buffer fills
       and ``s_axis_tready`` falls for about 115 cycles.
     - serious
     - A one-beat frame is written to both banks at row s*16, and each read of
       it uses the bank that the previous read did not use.
     - ``test=r1``, ``test=workload`` (write_gbps)
   * - R2
     - 64-byte frames at line rate with three or four copies need more than one
       access per cycle of the single-port slot record macro.
     - serious
     - The egress holds the current frame's record in a register and reads the
       macro once per frame.
     - ``test=r2``
   * - R3
     - In an all-drop broadcast every cycle's read-modify-write takes the only
       read port of the counter file, so a register read hangs or loses a
       drop.
     - serious
     - A 2-bit pre-count and a pending-carry flag per VF, so the file is
       updated once in four drops of a VF. The update takes the read port in
       the cycle after its carry, and a register read takes it in the first
       cycle without an update. This replaces "register reads first", which
       let a read delay an update until a VF carried twice; with the update
       first no drop can be lost, and a read waits at most one run of carries.
     - ``test=r3``
   * - R4
     - With one bitmap of lookahead, back-to-back one-VF frames took two or
       three cycles each, and a combinational table enable joined the loop.
     - serious
     - Bitmaps read ahead from a registered free count, counting the read in
       flight, and the loop changes frame in the cycle after its last pick.
       Three entries are needed (row S4).
     - ``test=r4``, ``test=workload`` (decisions_per_cycle)
   * - R5
     - axil_rst_n alone cleared the request toggle while the acknowledge stayed
       set, so the core saw a request of reset values; core_rst_n alone could
       answer OKAY for a write that never happened.
     - serious
     - Each side sees the other's fan-out reset, both toggles clear while either
       reset is active, a cut-off access ends with SLVERR, and core_rst_n lasts
       at least 8 core cycles.
     - ``test=resets``
   * - R6
     - The one-hot pick drove the mask clear and each VF's decrement through
       local gates, so suppressing a copy needed a gate at all 128 decrement
       enables.
     - serious
     - Three central qualifier nets (consume_credit, push_copy, count_drop)
       kept through synthesis, with the encoded VF index in the same cycle and
       slack left for a 7-bit compare.
     - Runs r14f and r17f (the slack was not there, row B1), runs r19f and r19f4 (the ECO revision passes sign-off)
   * - R7
     - A clock trunk to the middle of the north band left sinks up to 490 um of
       route from the port, 420 to 465 ps at the slow corner.
     - serious
     - Trunk to the die centre on wide M7 and M6 with repeaters, then an H-tree.
     - ``make check-clock-latency`` after the tree; the stock builder
       missed (run r4); the planned trunk and H-tree are built (runs r7 to
       r10) and missed the insertion delay at the slow corner; the reworked
       tree with SLVT upper buffers passes routed and extracted (r14:
       core_clk 301.4 ps and 55.3 ps of skew at the slow corner)
   * - R8
     - Over the macro row only M6 runs east-west, and stock straps leave too few
       tracks for the crossing.
     - minor
     - No M6 straps over the row; register access to the group table through
       the north band.
     - global route congestion over the row, run r5: no overflow, M6 at 36%
       on average; run r10 with the planned tree: no overflow, M6 at 38% on
       average and 90% at the worst gcell
   * - R9
     - The timing budget assumed a 60 ps flop.
     - minor
     - Budgets recomputed with SDFHx1 (80 ps clock to QN, 24 ps setup).
     - placed timing at the slow corner with scan flops
   * - R10
     - The flop count and outline were low: the write buffer alone is 2,048
       flops, and the scan swap adds 25% to each flop's area.
     - minor
     - Ingress re-estimated, outline set from the area after the scan swap.
     - first synthesis and floorplan
   * - R11
     - Register-clock chains would shift at 50 MHz with a divided shift clock.
     - minor
     - Both clock ports get the undivided 100 MHz shift clock.
     - ``make check-scan``, which passes on the placed design
   * - R12
     - Credit overflow, oversize frames and the copy-queue-full stall were
       undefined; a combinational full flag would put a 128-input OR in the
       loop.
     - minor
     - Saturation and its order against a decrement specified, frames cut at
       2,048 bytes, the loop stalls on a registered full flag.
     - ``test=limits``
   * - S1
     - The egress reread the record only when the slot number changed. A frame
       whose copies were all dropped frees its slot, and the next frame can get
       the same slot, so its copy left with the old frame's length and source.
     - serious
     - The record is reloaded for every descriptor marked first, whatever its
       slot number.
     - ``test=limits`` (slot reuse)
   * - S2
     - The source VF and loopback flag had no load in the base loop, so
       synthesis would remove them from the queue, lookahead and loop, and the
       ECO would have to rebuild that storage.
     - serious
     - They travel with the frame into the copy descriptor, and the egress
       drives ``m_axis_tid`` and ``m_axis_tuser`` from it.
     - every run (egress side-band compared with the model)
   * - S3
     - A drop-counter read while a carry was pending returned counter plus
       pre-count with the carry's four drops missing, so the count ran
       backwards.
     - serious
     - The pending flag stays set until the counter write, is sampled with the
       pre-count, and adds four to the returned value.
     - ``test=r3``, ``test=limits``
   * - S4
     - Two lookahead entries are each held three cycles from issue to reuse, so
       one-VF groups ran at two decisions in three cycles.
     - serious
     - Three lookahead entries. A wire stage added between the table and the
       loop needs one more.
     - ``test=r4``, ``test=workload``
   * - C1
     - A drop of the returned VF in the port cycle (queue credit 0, ring 5,
       a queue return of 3) took one from the amount if *took* were formed
       from consume_credit and the pick alone, since consume_credit is high
       in every decision cycle. The credit became 2 where the model gives 3.
     - serious
     - *took* is the OR of each VF's own decrement (consume_credit, its pick
       bit and its eligibility flag) over the port VF's one-hot, so it is
       exactly the decrement and follows any gate on consume_credit.
     - ``make prove-credit-bank`` (every input sequence at four VFs)
   * - C2
     - A return of 1 with a take in the port cycle has an amount of 0. Had
       the decode register tested the amount, the return would be lost
       (credits 2/2, a copy and a queue return of 1 in one cycle gave 1/1
       where the model gives 2/1).
     - serious
     - The decode register tests the count, never the amount, and base plus
       amount is at least one.
     - ``make prove-credit-bank``, ``test=limits`` (returns of 1 with the
       take of the last credit)
   * - C3
     - The bench reached the forwarding only once (a saturated ring return
       behind another to one VF, with no take), and nothing showed a take in
       the port cycle.
     - serious
     - Seventeen directed sequences place returns one edge apart on one VF
       and kind, on one VF of both kinds, with counts of 0 and 1, a VF
       above NUM_VF between them, at saturation, and with the take in each
       cycle around them, and read CREDIT while the credits change.
     - ``test=limits`` (credit sequences)
   * - C4
     - An indexed read of the credits at a VF at or above NUM_VF gives an
       unknown value in four-state and gate-level simulation.
     - minor
     - The read is an AND-OR over the port VF's one-hot, as the CREDIT read
       is, and base and amount load only behind the decode clock gate and are
       used only under the decode hit.
     - ``make check-four-state``, gate-level simulation in sign-off
   * - L1
     - In the fourth form the source VF takes no decision cycle: with members
       {2, 5, 9} and source 2, VF 5 is decided one cycle earlier than with the
       bit clear, and the frame ends one cycle earlier. The requirements
       describe the suppressed copy as taking its decision cycle like a drop.
     - serious
     - The source VF keeps its decision cycle, in which the loop holds
       consume_credit, push_copy and count_drop low, and CONTROL is read at
       each decision. Every later member is therefore decided in the same
       cycle as with the bit clear, as the interface and the specification
       state.
     - ``test=loopback`` (copy stream compared with the model cycle for
       cycle, cases source first, middle and last)
   * - L2
     - In the fourth form, with the source VF the last member, the frame's
       expansion is done at the last other member's decision, and the slot and
       lookahead free one cycle earlier (``s_axis_tready`` differs from the
       earlier model).
     - minor
     - The suppressed decision is the frame's last, and the frame's expansion
       is done in its cycle, as after a drop. The interface's case table gives
       that end.
     - ``test=loopback`` (source last)
   * - L3
     - The bit is sampled when the frame is loaded into the loop, not at the
       source VF's decision: with members {4, 8, ..., 24}, source 12, and
       ``bvalid`` first high in the source's decision cycle, VF 12 gets its
       copy.
     - serious
     - The loop reads CONTROL at each decision, and the interface gives the
       decision as the sampling point.
     - ``test=loopback``, CONTROL write sweep
   * - L4
     - A frame that stalls in the loop on a full copy queue keeps the
       suppression that it was loaded with, even if CONTROL is written during
       the stall. An idle loop loads a frame while the copy queue is full.
     - minor
     - The loop reads CONTROL at each decision, so a write during a stall
       acts from the first decision after it.
     - not tested (a CONTROL write during a stall)
   * - L5
     - A register reset while a frame is in the loop leaves that frame's
       suppression in place. Frames loaded after the reset acts use 0.
     - minor
     - Decisions from the edge at which the register reset acts read 0, as
       the interface's case table states.
     - not tested (the bench resets the register side without traffic)
   * - L6
     - The lookahead pointer never reads 3, but equivalence compares next
       states over every state. The base synthesis reads the head's source,
       flag and bitmap as 0 there.
     - minor
     - The present form reads the frame's registers and the mask, not the
       lookahead entries.
     - sign-off's equiv on the ECO revision (run r19f4)
   * - L7
     - The plan of the layout form counted 81 AO21 gates on the mask
       registers' D inputs. The base has 82, one with the load leg on the
       other input, besides 13 OA21 and one OAI21.
     - minor
     - The present form leaves the mask registers' D logic as it is.
     - sign-off's equiv on the ECO revision (run r19f4)
   * - B1
     - The released base (r16 to r18) left consume_credit 55.5 ps of slack
       at the slow corner and placed the frame's source VF registers 115 um
       from the mask registers, whose wire took 160 ps. No form within 150
       gates that holds the qualifiers low in the source VF's decision cycle
       met setup there (r14f -581.7 ps, r17f -177.4 ps).
     - serious
     - The base layout places the frame's source VF and loopback flag
       registers beside the mask registers, and its flow times paths through
       consume_credit's decision gate 100 ps under the clock (specification,
       ECO provision).
     - runs r19, r19f and r19f4
   * - B2
     - The shift constraints held scan_en at 1, so the timer disabled every
       check from the port, and the routed scan_en tree to about 12,600 SE
       pins was timed in neither sign-off mode.
     - serious
     - The shift mode leaves scan_en free under its 4,000 ps budget, so
       sign-off times its tree at both corners.
     - sign-off of run r19, shift mode
