Ulysses-MCR specification
=========================

Ulysses-MCR is the receive multicast and broadcast replication engine of one
200 Gb/s port. It takes each frame from the L2 filter, stores it once in a
staging slot, looks up the frame's multicast group, and sends one copy to every
virtual function (VF) of the group that has host credit. Copies that find no
credit are dropped and counted per VF. The block is flat, built in ASAP7 for
1.06 GHz, and instantiated once per port.

This document is the specification of the block. The ports and registers are
specified in the Ulysses-MCR interface document. The cycle rules below are
exact, because the reference model and the testbench compare the egress with
the model cycle for cycle.

Terms
-----

Every rule is written in core_clk cycles. Edge *n* is a rising edge of
core_clk, and cycle *n* is the interval that follows it. A register "loaded at
edge *n*" shows its new value in cycle *n*. Logic in cycle *n* reads register
values and decides what is loaded at edge *n+1*.

A *beat* is one 64-byte transfer. A *frame* is the beats from the first after a
``tlast`` up to and including the next ``tlast``. A *decision* is the pick
loop's verdict on one VF of one frame: a *copy* or a *drop*.

Sizes
-----

============================  ==========================================
Item                          Value
============================  ==========================================
VFs                           NUM_VF, 96 to 128 (96 in this revision)
Staging slots                 16, each up to 32 beats (2,048 bytes)
Staging memory                two banks of four 256x128 macros (32 KiB)
Group table                   256 groups of a 128-bit VF bitmap
Queue credit                  8 bits per VF, saturating at 255
Ring credit                   10 bits per VF, saturating at 1,023
Drop counter                  64 bits per VF
Write buffer                  4 beats
Expansion queue               16 entries (one per slot)
Bitmap lookahead              3 entries
Copy queue                    4 descriptors
Egress front                  3 descriptors (S1 and S2)
Raw beat FIFO                 8 beats
============================  ==========================================

Data flow
---------

A frame's first beat takes the slot that the slot controller holds reserved
and queues an expansion entry (slot, group, source VF, loopback). Its beats go
through the write buffer into the staging banks. When its last beat is written,
the frame's slot record (length, group, source VF, loopback) is written to the
32x46 record macro, and the frame is *written*.

The expansion unit reads the group's bitmap from the group table into the
lookahead. The pick loop takes the bitmaps one frame at a time and makes one
decision per cycle, lowest VF first. A copy decrements both credits of the VF
and pushes a copy descriptor (slot, VF, source VF, loopback, first) into the
copy queue. A drop counts one drop for the VF. The frame's *expansion is done*
in the cycle of its last decision.

The egress takes descriptors in order. For each it reads the VF configuration
and, for the first copy of a frame, the slot record; it then reads the slot's
beats at one per cycle, edits the 802.1Q tag, and sends the copy on
``m_axis_``. A slot is freed when the frame is written, its expansion is done,
and the last beat of its last copy has been read.

Latency
-------

Without contention, the pipeline from the ingress port to the copy descriptor
is five registers:

===  =========================================================  ==========
No.  Register                                                   Edge
===  =========================================================  ==========
1    Input register holds the first beat (group index)          *e*
2    Group table latches the group address                      *e+1*
3    Lookahead entry holds the bitmap                           *e+2*
4    Mask register holds the bitmap, first pick in this cycle   *e+3*
5    Copy descriptor written into the copy queue                *e+4*
===  =========================================================  ==========

Counted from the cycle in which the group index is at the port, the first
descriptor is out in the fifth cycle, two cycles inside the limit of seven.
Those two cycles are the margin for wire stages or a split loop. A stage added
anywhere on this path must be added to the reference model and to this table.

Reset and initialization
------------------------

Both resets are active low and synchronous to their own clocks. Each passes
two registers before it acts: the port register and a fan-out register. The
core logic is in reset from the second edge after ``core_rst_n`` is sampled low
until the second edge after it is sampled high, and likewise for the register
logic on axil_clk. Every ready output (``s_axis_tready``, ``cr_ready``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) is loaded with 0 at
the edge after the port register samples its reset low, so no transfer is taken
at an edge at which the reset acts. A transfer taken one edge earlier is in
flight and is lost with the rest.

=====================  ================  ===============================
Reset                  Minimum length    Why
=====================  ================  ===============================
core_rst_n             8 core_clk        2 core stages, one axil_clk
                       cycles            cycle to see it, 2 axil stages
axil_rst_n             4 axil_clk        2 axil stages, one cycle to
                       cycles            act, one for the core to see it
=====================  ================  ===============================

core_rst_n alone clears every core register: frames and copies in flight are
lost, all slots become free, credits become zero, the copy queue and egress
empty, and ``m_axis_tvalid`` falls. The group table and the VF configuration
keep their contents. The register logic on axil_clk keeps its registers, and a
register access that needs the core and is pending or arrives while the core is
in reset or initializing ends with SLVERR.

After core reset, the core initializes the drop counters: it writes zero to
rows 0 to NUM_VF-1 of the counter macro, one row per cycle, row *k* in the
*k*-th cycle (counted from 0) in which the core reset is no longer active.
Pre-counts and pending-carry flags are cleared by the reset itself.
``init_done`` is loaded at the edge that latches the write of the last row. ``s_axis_tready`` and ``cr_ready`` are registered, so they first rise
in the cycle after ``init_done`` rises.

axil_rst_n alone clears the AXI4-Lite slave and the registers of the register
file (the table indices, the data staging words, CONTROL and the counter
snapshot). A transaction in progress is abandoned without a response. Core
traffic is not affected. An access that the core had already carried out
stays done; one that it had not yet started is not carried out.

Core-to-register handshake
--------------------------

A register access that needs the core is a request toggle on axil_clk and an
acknowledge toggle on core_clk. axil_clk is core_clk divided by two and
edge-aligned, so the paths between the two are ordinary timed paths and no
synchronizer is used. Each side reads the other side's fan-out reset register.
The request toggle is cleared while either reset is active, and so is the
acknowledge toggle, so the halves always agree after any reset. While the
register side sees the core in reset or not yet initialized, it does not
request and answers SLVERR. If the core reset becomes active while a request is
pending, the register side answers SLVERR.

The core sees a request in a cycle in which the request toggle differs from the
acknowledge toggle and neither fan-out reset register is set. It carries out
the access (section Register accesses in the core) and loads the acknowledge
toggle and the result in the same edge. The register side ends the
transaction on the first axil_clk edge at which the two toggles are equal
again.

Ingress
-------

The ingress port registers every input next to the pins. At edge *n*, if
``s_axis_tvalid`` and ``s_axis_tready`` are both high, the beat is loaded into
the input register, together with:

* *first*: the beat follows a ``tlast`` (or is the first after reset);
* *slot*: for a first beat the slot held reserved by the slot controller,
  otherwise the frame's slot;
* *beat number*: 0 for a first beat, then counting up; beats numbered 32 and
  above are marked *discard*;
* the side-band fields ``tdest``, ``tid`` and ``tuser``, sampled on the first
  beat and kept for the frame.

A beat in the input register moves into the write buffer at the next edge. A
first beat also presents an expansion entry to the expansion unit in that
cycle.

``s_axis_tready`` is a register. At each edge it is loaded with 1 when
``init_done`` is already set, the port register does not hold the core reset,
and these hold for the values loaded at the same edge: the write buffer and the
input register together hold at most three beats, and either the ingress is
inside a frame or the slot controller holds a reserved slot. The beat accepted
at the next edge then always finds room in the four entries.

The frame length is counted at the ``tlast`` beat: 64 bytes for every earlier
beat, plus the position of the highest set ``tkeep`` bit plus one on the last
beat (64 if no bit is set). ``tkeep`` is not checked on other beats. A frame
longer than 2,048 bytes is cut: beats 0 to 31 are stored, the rest are
discarded up to ``tlast``, and the length is 2,048.

Write buffer and staging banks
------------------------------

Beat *b* of the frame in slot *s* is stored in bank (b[0] xor bank_bit[s]) at
row s*16 + b[4:1]. Each bank is four 256x128 macros side by side (bytes 0 to
15 in lane 0, and so on). A staging read of a beat has priority over a write.
The egress read request of cycle *n* is a register loaded at edge *n*, so the
write logic knows in cycle *n* which bank the read uses.

The write buffer is a FIFO of four entries. In each cycle the entry at its head
is handled as follows, and it leaves the buffer at the next edge when it is
done:

* A discarded beat that is not the last is done at once.
* Beat 0 of a frame of more than one beat is written to the bank that the read
  does not use in this cycle, or to bank 0 when there is no read, and that
  choice is stored in bank_bit[s].
* Any later beat is written when its bank is not being read.
* The beat of a one-beat frame is written to row s*16 of both banks, each bank
  in a cycle in which it is not being read (both in the same cycle when neither
  is). It is done when both are written.
* The last beat of a frame (and the discarded ``tlast`` beat of an oversize
  frame, which writes nothing) is written, and done, only in a cycle in which
  the record register is empty; for a one-beat frame this holds for each of its
  two writes. Its slot record moves into the record register at the edge at
  which it is done.

The record register is written to the 32x46 record macro in any cycle in which
the egress does not read that macro. The macro latches the write at the next
edge, where written[s] is set and the record register empties. Frames can
therefore complete at most every other cycle, which is above the 0.28 frames
per cycle of 64-byte frames at the port's rate.

Because the read alternates banks within a copy and repeats a bank at most once
at a copy boundary, a waiting write is delayed one cycle per repeat. Reads of
one-beat frames alternate banks, so a one-beat frame never holds one bank for
its copies. The four-entry buffer therefore fills only under long runs of short
copies, and the ingress still takes 200 Gb/s then (section Budgets).

Slot controller
---------------

The slot controller keeps, for each slot, a free flag, written, expansion done,
bank_bit and an 8-bit reference count, and the reserve register (valid, slot).

* At each edge, if the reserve register is empty or its slot is taken by a
  first beat at this edge, it is loaded with the lowest slot whose free flag is
  set in this cycle, and that flag is cleared. If no flag is set it becomes
  empty.
* A push of a copy of slot *s* adds one to its count; the read request of the
  last beat of a copy of slot *s* (the edge at which it is registered) takes
  one away. Both may happen at one edge.
* Slot *s* is freed at edge *n+1* when in cycle *n* it is written, its expansion
  is done and its count is zero. Its free flag is set and its written and
  expansion-done flags are cleared at that edge. The slot can be reserved again
  from the following edge.

After reset every slot is free and the reserve register is empty, so slot 0 is
reserved at the first edge after reset.

Expansion
---------

The expansion queue holds the entries of frames whose bitmap is not yet read,
in arrival order. A table read is issued in cycle *n* when all of these hold:
an entry is available (the queue head, or the entry presented by the input
register when the queue is empty); the registered lookahead free count is above
zero; and no register access holds the group table port in cycle *n*. The
issued entry's group drives the table address, so the macro latches it at edge
*n+1*. An entry presented by the input register that is not issued in its cycle
is pushed into the queue at the next edge.

The table data is loaded into the lookahead at edge *n+2*, with the bits at or
above NUM_VF cleared. The lookahead is a FIFO of three entries of (bitmap,
slot, source VF, loopback). The free count is a register loaded at each edge
with three minus the entries held after the edge minus the read in flight (a
read issued in the cycle before the edge). An entry is therefore taken for
three cycles from issue to its next use, and three entries sustain one frame per
cycle even when every group has one VF.

Pick loop
---------

The loop holds the current frame: a valid flag, the mask (NUM_VF bits), slot,
source VF, loopback, and a flag that no copy has been pushed for it yet.

In cycle *n*:

* If no frame is held, the lookahead head (if any) is loaded at edge *n+1*.
  No decision is made.
* If a frame is held and the copy-queue-full register is set, the loop stalls:
  nothing changes at edge *n+1*.
* Otherwise, if the mask is empty, the cycle is a decision cycle with no
  decision. The frame's expansion is done at edge *n+1*, and the lookahead head
  (if any) is loaded at the same edge.
* Otherwise the loop picks the lowest set bit *v* of the mask and decides:
  a *copy* if both credits of VF *v* are nonzero in cycle *n*, else a *drop*.
  Bit *v* is cleared at edge *n+1*. If it was the last set bit, the frame's
  expansion is done at edge *n+1* and the lookahead head (if any) is loaded at
  the same edge.

The outcome reaches the rest of the block through three qualifier nets, in the
same cycle as the encoded VF index *v*:

==============  ==============================================================
Net             Effect at edge *n+1*
==============  ==============================================================
consume_credit  both credits of VF *v* decrease by one if both are nonzero
push_copy       a descriptor (slot, *v*, source VF, loopback, first) enters
                the copy queue, and the slot's reference count rises by one
count_drop      VF *v*'s drop pre-count rises by one
==============  ==============================================================

consume_credit is high in every decision cycle, and each VF of the credit bank
ands it with its own eligibility flag and the one-hot pick. The decrement thus
needs no OR over the flags, and the wide fan-out of the net starts early in the
cycle. push_copy is high for a copy and count_drop for a drop. The three stay
separate nets through synthesis, each from a gate of its own, so that the ECO
can gate each of them.

*first* is set on the first descriptor pushed for a frame. The copy queue is a
FIFO of four descriptors. Its full register is loaded at each edge with 1 when
the queue holds four descriptors after the edge.

The bitmap's bits at or above NUM_VF are already cleared, so they never take a
decision. An empty bitmap takes one decision cycle, makes no decision, and its
slot is freed once written.

Credit bank
-----------

Each VF has a queue credit (8 bits) and a ring credit (10 bits), both zero after
reset. ``cr_ready`` is a register that is 1 while the core is out of reset and
initialized. A return accepted at edge *n* (``cr_valid`` and ``cr_ready``) is
held in the port register at edge *n*, passes a decode register at edge *n+1*,
and is added at edge *n+2*, so picks in cycle *n+2* see it. A return for a VF
at or above NUM_VF, or with count zero, changes nothing.

At each edge the new credit of VF *v* is

    min(old - d + r, maximum)

where *d* is 1 when consume_credit acts on *v* in this cycle and *r* is the
count of a return of this kind for *v* that is added at this edge. The maximum
is 255 for the queue credit and 1,023 for the ring credit. A decrement only
happens on a credit that is at least one, so the difference is never negative.
A return of up to 1,023 to a queue credit saturates at 255.

The bank keeps an eligibility flag per VF (both credits nonzero), loaded from
the new values at each edge, so that the loop reads one flag per VF.

The returned credit is read a cycle ahead of its add, so that the add cycle
holds only the add, the saturation and the fan-out to every VF. In cycle *n*,
while the port register holds the return, its VF and kind select one credit,
and at edge *n+1*, with the decode register, a base register and an amount
register are loaded from three terms of cycle *n*:

* *read*: the selected credit as held in cycle *n*;
* *same*: the return in the decode register in cycle *n* (the one accepted one
  edge earlier, added at edge *n+1*) has the same VF and kind;
* *took*: consume_credit acts on that VF in cycle *n*, so both its credits fall
  by one at edge *n+1*.

===============  ============================  =============================
Case             Base register                 Amount register
===============  ============================  =============================
not *same*       *read*                        count, less one if *took*
*same*           the value that the earlier    count
                 return writes at edge *n+1*,
                 with or without the
                 decrement as *took* says
===============  ============================  =============================

A queue count is clipped to 255 before either. In cycle *n+1* the new credit is
min(base + amount - *d*, maximum), *d* being the decrement of cycle *n+1*.
Without *same*, base + amount is old - 1 + count when *took*, and old - 1 is
below the maximum, so saturating once after both equals saturating after each,
as the formula above does. With *same*, the base is what the earlier return
wrote. One cycle of forwarding suffices: a return accepted two or more edges
earlier is in the credits by edge *n+1*. The latency is unchanged: picks in
cycle *n+2* see the return. A return for a VF at or above NUM_VF, or with count
zero, is never *same* for the next one, since it writes nothing.

Drop counters
-------------

Each VF has a 2-bit pre-count and a pending-carry flag in registers, and a
64-bit counter in the two-port 128x64 register file. A drop of VF *v* in cycle
*n* adds one to its pre-count at edge *n+1*. When the pre-count wraps from 3
to 0, a carry is issued at the same edge: the pending flag of *v* is set, and
the update reads the counter in cycle *n+1* (latched at edge *n+2*), and writes
counter + 4 in cycle *n+2* (latched at edge *n+3*), where the pending flag is
cleared. The update always has the read port in cycle *n+1*. At most one carry
is issued per cycle, and a VF carries again only after four more drops, so the
update never waits and never meets its own VF.

A register read of a counter takes the read port in the first cycle in which
no update reads it, and samples the pre-count and pending flag of the VF in the
same cycle. The value returned is counter + pre-count + 4 x pending. The macro
returns the word from before a write at the same edge, and the pending flag is
still set in that cycle, so the value is exactly the number of drops of the VF
decided before the sampling cycle. A register read waits at most as long as a
run of consecutive carries, which is at most NUM_VF cycles in a flood.

Egress
------

The egress takes descriptors from the copy queue in order through three stages:
S1 (descriptor, macro reads in flight, one entry), S2 (descriptors with their
configuration and record, up to three entries) and the read sequencer. A
register counts the descriptors in S1 and S2 (reserved at the pop, released when the sequencer
takes one).

* **Pop.** In cycle *n* the head descriptor is taken when the front count is
  below three, the head's slot is written, and no register access holds the VF
  configuration port. The VF configuration row of its VF is latched at edge
  *n+1*, and so is the slot record row when *first* is set. The descriptor is
  in S1 in cycle *n+1* and in S2 from edge *n+2* with the macro data.
* **Record.** The egress keeps the record of the current frame in a register.
  It is loaded from the record macro for every descriptor with *first* set, and
  used unchanged for the others. The record of a reused slot is therefore
  always reloaded, even when the slot number is unchanged.
* **Sequencer.** The sequencer holds one copy. In each cycle in which it holds
  a copy and the raw reservation count is below eight, it loads the staging
  read request register for beat *b* at the next edge: row s*16 + b[4:1], bank
  (b[0] xor bank_bit[s]), or for a one-beat frame row s*16 and the bank that
  the previous staging read did not use (bank 0 for the first read after
  reset). When the request is the copy's last beat, the next copy is taken from
  S2 at the same edge, so copies follow without a gap. An empty sequencer
  takes the head of S2 at the next edge.
* **Staging read.** A request loaded at edge *k* is latched by the macros at
  edge *k+1*, the lane read registers hold the beat at edge *k+2*, and the beat
  enters the raw FIFO at edge *k+3*. The raw reservation count rises at each
  request and falls at each raw FIFO pop.
* **Edit and output.** The output register drives ``m_axis_`` and can take a
  beat in a cycle in which it is empty or ``m_axis_tready`` is high. The edit
  stage works on the first two entries of the raw FIFO. In such a cycle it
  produces output beat *i* of a copy when raw beat *i* is at the head and
  either it is the copy's last raw beat or raw beat *i+1* is the next entry.
  The rules of the tag edit are in the next section.

Tag edit
--------

Bytes are numbered from 0 in ``tdata[7:0]``. The VF configuration gives each VF
a tag mode and a 16-bit TCI.

==========  =====================================================================
Mode        Output
==========  =====================================================================
0, 3        the frame unchanged
1 (strip)   if the frame is at least 16 bytes long and bytes 12 and 13 are
            0x81 and 0x00, the frame without bytes 12 to 15, else unchanged
2 (insert)  if the frame is at least 12 bytes long, bytes 0 to 11, then 0x81,
            0x00, TCI[15:8], TCI[7:0], then byte 12 onwards, else unchanged
==========  =====================================================================

The output length is the frame length, minus 4 for a strip, plus 4 for an
insert. Output beat *i* carries output bytes 64*i* to 64*i*+63, and ``tkeep``
has the bits of the bytes that exist. Bytes outside ``tkeep`` are zero. Raw beat *i* is popped when output beat
*i* is produced, with two exceptions. An insert whose output needs one beat more
than the frame produces that last beat in the next cycle in which the output
register can take a beat, from the held tail of the last raw beat, and pops the
last raw beat then. A strip whose output needs one beat less than the frame
pops the last two raw beats together when it produces its last output beat.

Each output beat carries ``m_axis_tdest`` (VF), ``m_axis_tid`` (source VF) and
``m_axis_tuser`` (loopback) from the copy descriptor, and ``tlast`` on the last
beat of the copy.

Register accesses in the core
-----------------------------

The core carries out one register request at a time (interface document,
register map). Seen in cycle *t*:

=======================  ===========================================================
Access                   Core action
=======================  ===========================================================
Group table write        takes the table port in cycle *t*; acknowledge at *t+1*
Group table read         takes the table port in cycle *t*; data and acknowledge
                         at *t+2*
VF configuration write   takes the configuration port in cycle *t*; acknowledge at
                         *t+1*
VF configuration read    takes the configuration port in cycle *t*; data and
                         acknowledge at *t+2*
Drop counter read        takes the read port in the first cycle *t'* >= *t* without
                         an update; data and acknowledge at *t'+2*
Credit read              samples both credits of the VF in cycle *t*; data and
                         acknowledge at *t+1*
=======================  ===========================================================

A register access that holds a port in a cycle stops the functional use of that
port in that cycle, and the functional pipeline waits. The reference model has
the same rule, so the bubble is part of the copy stream. The throughput figures
are measured without register traffic.

Floorplan
---------

The outline is a 2:1 rectangle running east-west, sized for 54% utilization from
the cell area after the scan swap plus the macros. The core is 2:1, and the pin
margin between die and core is twice as wide on the east and west sides as on
the north and south, so that the die is 2:1 as well (r14: core 285.12 x 142.56
um, die 293.76 x 146.88 um). The staging row stands flush
with the south core edge: four lane pairs from the west, each holding lane *k*
of bank 0 (mirrored) and bank 1 with their pin edges facing a channel of about
12 um, and the group table at the east end of the row. The channel holds the
bank multiplexer, the lane read registers and the hold buffers of the macro
inputs. The north band holds, from west to east, the ingress control and slot
controller with the record macro, the expansion unit and drop counters with the
register file, and the credit bank, pick loop and VF configuration macro.

===============  =============  =======================================
Interface        Edge           Why
===============  =============  =======================================
s_axis_*         west           from the L2 filter
m_axis_*         east           to host receive DMA
cr_*             north          from the queue manager
s_axil_*         south, west    register bus
scan_*           south, west    test
clocks, resets   south-west     the port's clock spine ends there
===============  =============  =======================================

Over the staging row only M6 runs east-west. M6 therefore carries no power
straps over the row, and the write data, read data and the row's control cross
it there. Register access to the group table runs through the north band.

Clocking
--------

Both clocks enter at the south-west corner. A trunk on M7 and M6, routed with
double spacing and repeated at least every 150 um, runs up the west side and
along the middle to the die centre, where an H-tree of six halvings starts. No
route from the port to a sink is longer than about 405 um. The H-tree is
buffered at its first three halvings and at the sixth, so that each of the
lowest buffers drives the taps of two boxes of 35.6 x 17.8 um. A tap drives at
most 8 leaf drivers and 30 fF, and a leaf driver (a buffer, or a copy of the
bank's clock gate) at most 16 registers, so each leaf has at most one clock
gate. The macro clock pins hang on taps of their own, one stage ahead of the
registers that feed them, because every SRAM input needs about 50 ps of hold.
The axil_clk tree follows the same trunk so that the two clocks stay
edge-aligned at their registers.

The trunk, H-tree and tap buffers are SLVT. With LVT the eight stages from the
port to a register took 355 ps at the slow corner on the flow's estimate, over
the 350 ps budget, against 309 ps with SLVT. The leaf drivers, the clock gates
and the flops are LVT.

Test
----

Full scan with 16 chains, each of one clock domain, balanced by shift time,
both clocks shifting at 100 MHz (the top gives the undivided shift clock on
axil_clk). Every register bank with an enable sits behind mcr_clock_gate, whose
test enable is ``scan_en``. The flow swaps plain flops for SDFH scan flops and
stitches the chains by location. Registers whose enable is decided in the pick
loop's cycle (the credit counters and the mask) are not gated, because their
enable would join the loop path. The shift mode times scan_en from its port to
every SE pin, with 4,000 ps of the 10 ns period, and the functional mode holds
it at 0.

Budgets
-------

Throughput. At 1.06 GHz one beat per cycle is 543 Gb/s. The port's 200 Gb/s is
0.37 beats per cycle. For 64-byte frames with 20 bytes of preamble and gap, the
port delivers 0.28 frames per cycle. The write buffer drains at one beat per
cycle, less one cycle for each repeated read bank, so the write side has more
than twice the port's rate. The egress sends one beat per cycle, so it carries
2.7 copies of every frame for long frames, and from 1.8 (65 bytes) to 3.6
(64 bytes) for short ones.

Timing. At the slow corner (SS, 0.63 V, 100 C) an SDFHx1 takes about 80 ps from
clock to QN and needs about 24 ps of setup. A register-to-register path has
943 - 28 (uncertainty) - 45 (5% OCV) - 106 = 764 ps of logic and wire, an enable
into a clock gate about 700 ps, and a macro input about 600 ps after its setup
and hold buffers. A macro read path has about 560 ps after the 240 ps derated
access. Port budgets leave 543 ps after an ingress input (400 ps outside),
443 ps after a credit return input (500 ps), 493 ps before an egress output
(450 ps), and 1,136 ps on the register side (750 ps of 1,886).

Outline. At NUM_VF 96 synthesis gives 57,250 cells, and after the scan swap
the standard cells take about 8,820 um2. The twelve macros take 13,350 um2
(nine 256x128 at 16.72 x 84 um, the 128x64 at 16.72 x 21.6 um, the register
file at 8.36 x 33.6 um and the 32x46 at 6.08 x 11.2 um). At 54% the core needs
41,000 um2. Its height is taken in whole groups of eight rows (2.16 um, the
pitch of the macros' pins), and its width is twice the height, so the core is
285.12 x 142.56 um at 54.3%. The staging row is 84 um tall and about 200 um
long: four lane pairs of 45.4 um (two macros and a 12 um channel) and the group
table.

Clock. Insertion delay at most 350 ps and skew at most 80 ps in each clock, at
every sink including macro clock pins.

Power. Static IR drop at most 3% per rail, with each 256x128 counted at 4 mW
and each smaller macro at 1.5 mW, so the macros alone draw 40.5 mW. At the
typical corner's 0.7 V the budget is 21 mV per rail. Power straps run on M8 and
M9, which hold the supply pins, and reach the cells' rails through M5 straps
and stacked vias. M6 carries no straps, so that the crossing over the staging
row keeps its tracks.

ECO provision
-------------

The ECO adds one flop (CONTROL bit 0, LOOPBACK_SUPPRESS) and at most 150 gates.
When the bit is set and a frame's loopback flag is set, the decision for the
frame's own source VF makes no copy: consume_credit, push_copy and count_drop
stay low in that cycle, and the cycle is otherwise a decision like a drop. The
source VF and loopback flag travel with the frame from the expansion entry
through the lookahead and the loop into the copy descriptor, and the egress
drives ``m_axis_tid`` and ``m_axis_tuser`` from the descriptor, so the base
revision keeps them. The patch is a 7-bit compare of *v* with the source VF
and a gate on each qualifier net, so those nets keep slack for it.

The layout keeps that slack in two ways. The frame's source VF and loopback
flag registers are placed beside the mask registers after global placement,
because the layout form reads them together with the mask. The flow's own
constraints time every path through consume_credit's decision gate 100 ps
under the clock, where the gate and the test must fit ahead of the credit
bank's fan-out. Sign-off times those paths at the clock period.
