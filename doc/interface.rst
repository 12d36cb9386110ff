Ulysses-MCR interface
=====================

This document gives every port and register of Ulysses-MCR, and the outcome
wherever two requests meet on one address or resource. Cycle rules use the
terms of the Ulysses-MCR specification (edge *n*, cycle *n*, on core_clk unless
an axil_clk edge is named).

Ports
-----

Every input is registered next to its pin, except ``m_axis_tready``, which
decides in its own cycle whether the egress output register takes the next
beat. Every output comes from a register. The ready outputs are low from the
edge after the port register samples the reset low. From the edge at which the
reset acts (the second edge after it is sampled low), the valid outputs are
low, ``tkeep`` and ``tlast`` are zero and the response codes are OKAY.
``m_axis_tdata``, ``tdest``, ``tid`` and ``tuser`` are defined only while
``m_axis_tvalid`` is high.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======  ==================================================
Port             Dir  Width   Use
===============  ===  ======  ==================================================
core_clk         in   1       core clock, 943 ps (10 ns in shift)
axil_clk         in   1       register clock, core_clk divided by two and
                              edge-aligned (10 ns in shift)
core_rst_n       in   1       core reset, active low, synchronous to core_clk
axil_rst_n       in   1       register reset, active low, synchronous to
                              axil_clk
scan_en          in   1       scan shift enable and clock-gate test enable
scan_in          in   16      scan chain inputs
scan_out         out  16      scan chain outputs (low until the chains are
                              stitched)
===============  ===  ======  ==================================================

Ingress (AXI4-Stream slave, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======  ==================================================
Port             Dir  Width   Use
===============  ===  ======  ==================================================
s_axis_tdata     in   512     beat data, byte 0 in bits 7:0
s_axis_tkeep     in   64      byte enables, read on the last beat only
s_axis_tlast     in   1       last beat of the frame
s_axis_tvalid    in   1       beat valid
s_axis_tready    out  1       beat accepted when high with tvalid
s_axis_tdest     in   8       multicast group index (first beat)
s_axis_tid       in   7       source VF (first beat)
s_axis_tuser     in   1       loopback flag (first beat)
===============  ===  ======  ==================================================

Egress (AXI4-Stream master, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======  ==================================================
Port             Dir  Width   Use
===============  ===  ======  ==================================================
m_axis_tdata     out  512     copy data
m_axis_tkeep     out  64      byte enables, contiguous from byte 0
m_axis_tlast     out  1       last beat of the copy
m_axis_tvalid    out  1       beat valid; held with its data until tready
m_axis_tready    in   1       beat taken when high with tvalid
m_axis_tdest     out  7       destination VF
m_axis_tid       out  7       source VF of the frame
m_axis_tuser     out  1       loopback flag of the frame
===============  ===  ======  ==================================================

Credit return (valid/ready, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======  ==================================================
Port             Dir  Width   Use
===============  ===  ======  ==================================================
cr_valid         in   1       return valid
cr_ready         out  1       high whenever the core is out of reset and
                              initialized; one return per cycle
cr_vf            in   7       VF index
cr_kind          in   1       0 queue credit, 1 ring credit
cr_count         in   10      credits returned
===============  ===  ======  ==================================================

Registers (AXI4-Lite slave, axil_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  ======  ==================================================
Port             Dir  Width   Use
===============  ===  ======  ==================================================
s_axil_awaddr    in   12      write address (byte address, bits 1:0 ignored)
s_axil_awvalid   in   1
s_axil_awready   out  1
s_axil_wdata     in   32
s_axil_wstrb     in   4       must be all ones, else SLVERR and no write
s_axil_wvalid    in   1
s_axil_wready    out  1
s_axil_bresp     out  2       OKAY (0) or SLVERR (2)
s_axil_bvalid    out  1
s_axil_bready    in   1
s_axil_araddr    in   12      read address
s_axil_arvalid   in   1
s_axil_arready   out  1
s_axil_rdata     out  32
s_axil_rresp     out  2       OKAY (0) or SLVERR (2)
s_axil_rvalid    out  1
s_axil_rready    in   1
===============  ===  ======  ==================================================

The protection signals are not ports, because the block treats every access
alike.

Register map
------------

Addresses are byte addresses. A read of a write-only or unused bit returns 0.
An address not in the table answers SLVERR, and a read of it returns 0. A write
to a read-only register is ignored and answers OKAY. An index at or above
NUM_VF reads 0 (DROP_HI excepted), ignores writes and answers OKAY, without a
core access.

==================  ===========  ====  ==================================================
Address             Name         Kind  Fields
==================  ===========  ====  ==================================================
0x000               ID           RO    [31:0] 0x4D435201
0x004               CONFIG       RO    [7:0] NUM_VF, [15:8] slots (16), [23:16] beats
                                       per slot (32)
0x008               CONTROL      RW    [0] LOOPBACK_SUPPRESS, reserved for the ECO:
                                       reads 0 and ignores writes in the base revision
0x00C               STATUS       RO    [0] INIT_DONE: core out of reset and initialized
0x010               GT_INDEX     RW    [7:0] group for GT_COMMAND
0x014               GT_COMMAND   WO    1: write GT_DATA0-3 to group GT_INDEX;
                                       2: read group GT_INDEX into GT_DATA0-3;
                                       any other value answers SLVERR
0x020 + 4*k         GT_DATAk     RW    k = 0 to 3: bitmap bits [32k+31:32k]
0x400 + 4*v         VF_CONFIG    RW    v = 0 to 127: [15:0] TCI, [17:16] tag mode
                                       (0 pass, 1 strip, 2 insert, 3 pass)
0x600 + 4*v         CREDIT       RO    v = 0 to 127: [7:0] queue credit, [25:16] ring
                                       credit
0x800 + 8*v         DROP_LO      RO    v = 0 to 127: drop count [31:0]; the read takes a
                                       snapshot of all 64 bits
0x804 + 8*v         DROP_HI      RO    drop count [63:32] of the latest DROP_LO read,
                                       whatever its VF
==================  ===========  ====  ==================================================

Writes of GT_COMMAND, reads and writes of VF_CONFIG, and reads of CREDIT and
DROP_LO need the core. The other registers are held on axil_clk. GT_DATA0-3
keep what the last write or table read put there. The bits of a bitmap at or
above NUM_VF are stored and read back as written and never take a decision.

Register timing
~~~~~~~~~~~~~~~

The slave carries out one transaction at a time. In its idle state
``awready``, ``wready`` and ``arready`` are high (all three low during axil
reset, from the edge after ``axil_rst_n`` is sampled low). Each is loaded with
0 at the axil_clk edge that takes its channel, and returns to 1 at the edge
that completes the response of the transaction that took it. A write is ready
at the edge at which both its address and its data are taken. Transactions are
carried out in the order in which they became ready, a write first when both
become ready at one edge, and one that becomes ready while another is in
progress waits for that one's response and counts as ready at the edge at
which that response is taken.

A write whose ``wstrb`` is not all ones answers SLVERR and changes nothing,
whatever its address. GT_COMMAND takes exactly the values 1 and 2. A read that
answers SLVERR returns 0. A DROP_LO read that answers SLVERR leaves the
snapshot unchanged, and a DROP_LO read of an index at or above NUM_VF sets it to
0. A table read that answers SLVERR leaves GT_DATA0-3 unchanged. STATUS shows
``init_done`` and the core's fan-out reset register as they are in the core
cycle before the edge that carries out the read.

At the axil_clk edge after a transaction is ready:

* a register held on axil_clk is written or read, and ``bvalid`` or ``rvalid``
  rises at that edge;
* an access that needs the core while the core is in reset or not initialized
  answers SLVERR at that edge;
* otherwise the request toggle flips at that edge, with the access's kind,
  index and data. The core sees the request in the core cycle that starts at
  that edge, acts as the specification's section Register accesses in the core
  gives, and the response rises at the first later axil_clk edge at which the
  acknowledge toggle equals the request toggle. If the core reset is active at
  an axil_clk edge while the request is pending, the response is SLVERR at that
  edge.

``bvalid`` and ``rvalid`` stay high with their data until ``bready`` or
``rready`` is high at an axil_clk edge.

Meeting requests
----------------

===============================================  ===========================================
Case                                             Outcome
===============================================  ===========================================
Pick decrement and credit return on one VF,      The credit becomes min(old - 1 + count,
same edge                                        maximum). Saturation applies after both.
Credit return above the maximum                  Saturates: 255 queue, 1,023 ring.
Credit return for VF >= NUM_VF or count 0        No effect; the return is still accepted.
Credit read and credit change in one cycle       The read returns the credits of the
                                                 sampling cycle, before that cycle's change.
Copy pushed and copy finished on one slot,       The reference count rises and falls at the
same edge                                        same edge and is unchanged.
Slot freed and reallocated                       A slot freed at edge *n* can be reserved
                                                 from edge *n+1*. The egress reloads the
                                                 slot record for every first copy, so a
                                                 reused slot never shows the old record.
Register write and functional read of the        The register access holds the table port;
group table in one cycle                         the functional read waits one cycle and
                                                 then reads the new row.
Register access and egress read of the VF        The register access holds the port; the
configuration in one cycle                       pop waits one cycle. A copy uses the
                                                 configuration read at its pop.
Slot record write and egress record read in      The egress read goes first; the record
one cycle                                        write waits, and the slot is written only
                                                 when its record is in the macro.
Register read and drop of one counter            The value counts exactly the drops decided
                                                 before the sampling cycle; a drop decided
                                                 in that cycle counts in the next read.
DROP_LO read of an index at or above NUM_VF      Reads 0 and answers OKAY without a core
after a read of a VF                             access. The snapshot becomes 0, so a
                                                 DROP_HI read at any index returns 0 until
                                                 the next DROP_LO read of a VF.
Register reset alone during a DROP_LO read,      The read in progress is abandoned. A read
then the read again with the next request right  that the core holds for the counter port is
behind it                                        dropped in the first cycle of the reset,
                                                 and one granted in the cycle before loads
                                                 its value with no acknowledge. The reset
                                                 clears both toggles and the snapshot, so
                                                 DROP_HI reads 0 and the repeated read and
                                                 the request behind it each get their own
                                                 acknowledge, with the counts of their own
                                                 sampling cycles.
Staging write and staging read on one bank       The read goes first; the write waits.
Frame of one beat                                Stored in both banks at row s*16. Each read
                                                 of it uses the bank that the previous
                                                 staging read did not use.
Frame of 2,048 bytes to a VF that inserts a tag  2,052 bytes in 33 beats; the last beat
                                                 holds 4 bytes.
Frame over 2,048 bytes                           Cut to 2,048 bytes; the rest is accepted
                                                 and discarded up to tlast.
Strip on a frame that is not tagged or is under  The frame leaves unchanged.
16 bytes, insert on a frame under 12 bytes
Empty bitmap, or bits only at or above NUM_VF    One decision cycle with no decision; the
                                                 slot is freed once written.
Group index with no bitmap written since power   The bitmap is whatever the macro holds;
up                                               software must write every group it uses.
VF configuration not written since power up      Whatever the macro holds; software must
                                                 write the configuration of every VF that
                                                 it uses.
LOOPBACK_SUPPRESS write in the base revision     Ignored; the bit reads 0.
Two register transactions at one edge            The write goes first (section Register
                                                 timing).
===============================================  ===========================================
