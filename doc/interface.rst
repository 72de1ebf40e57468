Avellanedo-NTR interface
========================

This document gives everything that can be seen at the ports of ``ntr_top`` and ``ntr_partition``: the packet format,
the transfers, the timing of each interface, the registers on the configuration ring, what each reset does, and the
outcome wherever two requests meet on one resource. A testbench can be written from it alone. Edges are rising edges of
``clk`` unless a port belongs to ``ring_clk``. A transfer on a valid/ready pair happens at an edge where both were high
in the cycle before it.

Packet format
-------------

Every packet bus carries 576 bits. Bits 511:0 are the context and bits 575:512 the pass record. In the table, context
bit ``n`` is bus bit ``n`` and pass bit ``n`` is bus bit ``512 + n``.

==================  ================  ==========================================================================
Field               Bits              Meaning
==================  ================  ==========================================================================
key valid           context 511       The packet uses a stateful table and takes part in hazard checks.
reserved            context 510       Carried unchanged.
stateful table      context 509:506
flow bucket         context 505:500
predication mask    pass 47:0         Bit ``t`` allows table ``t`` in the next pass.
next table          pass 53:48        0 to 47 a table, 63 end of chain, 48 to 62 out of range.
pass count          pass 58:54        Passes completed before the current one, saturating at 31.
port group          pass 60:59        Selects partition 0 to 3.
drop                pass 61           Reserved in revision A, carried unchanged.
tracked             pass 62           The packet holds one scoreboard count for its key.
error               pass 63           The packet met an out-of-range next table.
==================  ================  ==========================================================================

The hazard key is the 10-bit value {stateful table, flow bucket}, that is context 509:500. Lane ``L`` of the context
(``L`` from 0 to 31) is context bits ``16L+15:16L``.

The match-action array must return key valid, the hazard key and the whole pass record unchanged from the issue
transfer to the exit transfer. It may rewrite every other context bit. The scoreboard and the credits depend on this,
because a changed key would decrement the wrong counter and a changed port group would return a credit to the wrong
partition.

New packets from the parser carry any pass record. The top clears the tracked bit of a new packet before it issues it,
and passes every other bit unchanged.

Descriptor
----------

The descriptor of table ``t`` is a 256-bit word. Gateway ``g`` (0 to 3) occupies bits ``40g+39:40g``.

============  ===========================  =====================================================
Field         Bits within gateway ``g``    Meaning
============  ===========================  =====================================================
enable        40g+39                       The gateway takes part.
field lane    40g+38:40g+34                Context lane compared.
operator      40g+33:40g+32                0 equal, 1 not equal, 2 less than, 3 greater or equal.
operand       40g+31:40g+16
mask          40g+15:40g
============  ===========================  =====================================================

==================  ============  ==============================================
Field               Bits          Meaning
==================  ============  ==============================================
next pointer 0..3   189:160       Pointer ``g`` in bits ``160+6g+5:160+6g``.
default pointer     189:184       Taken when no gateway is true.
enable mask         237:190       Bit ``190+t`` enables table ``t``.
reserved            255:238       Stored, read back, unused.
==================  ============  ==============================================

Note that the default pointer is the fifth 6-bit field, so pointers 0 to 3 fill bits 183:160.

Resolution
----------

Every exit record gets exactly one outcome. Let ``N`` be the saved next table of the exit record.

1. ``N`` is 63. The packet is done. No descriptor is read.
2. ``N`` is 48 to 62. The packet is done with the error bit set, and the partition's sticky error bit is set.
3. Otherwise the descriptor of table ``N`` is read. Gateway ``g`` is true when it is enabled and
   ``(lane AND mask) op (operand AND mask)`` holds, compared as unsigned 16-bit numbers. The lowest-numbered true
   gateway selects its next pointer, and with none true the default pointer is taken. Call the result ``R``.

   * ``R`` is 63: the packet is done.
   * ``R`` is 48 to 62: the packet is done with the error bit set, and the sticky error bit is set.
   * ``R`` is 0 to 47: the packet recirculates.

The new pass record is the exit pass record with these changes:

=================  =======================================  =======================================
Field              Recirculate                              Done
=================  =======================================  =======================================
next table         ``R``                                    ``N`` in cases 1 and 2, ``R`` in case 3
predication mask   enable mask AND bits ``R`` to 47         0
pass count         plus one, saturating at 31               plus one, saturating at 31
tracked            1 if key valid, else 0                   0
error              unchanged                                1 for an out-of-range table, else unchanged
others             unchanged                                unchanged
=================  =======================================  =======================================

The context leaves the partition exactly as it arrived on the exit bus.

Scoreboard updates follow from the same decision. A packet with key valid that recirculates untracked sends one
increment of its key. A tracked packet that is done sends one decrement. Nothing else sends an update.

Top-level ports
---------------

=====================  =====  =========  =========================================================
Port                   Dir    Clock      Meaning
=====================  =====  =========  =========================================================
clk                    in                Core clock, 1.176 ns.
rst_n                  in     clk        Core reset, active low. Synchronised inside.
ring_clk               in                Ring clock, 10 ns, asynchronous to ``clk``.
ring_rst_n             in     ring_clk   Ring reset, active low. Synchronised inside.
exit_valid             in     clk        Exit record offered by the array.
exit_data[575:0]       in     clk
exit_ready             out    clk        Registered.
issue_valid            out    clk        Packet offered to the array.
issue_data[575:0]      out    clk
issue_ready            in     clk        Pops the issue buffer in the same cycle.
parser_valid           in     clk        New packet from the parser.
parser_data[575:0]     in     clk
parser_ready           out    clk        Registered.
deparser_valid         out    clk        Done packet offered to the deparser.
deparser_data[575:0]   out    clk
deparser_ready         in     clk        Pops the deparser buffer in the same cycle.
ring_in_valid          in     ring_clk   A frame is in this slot.
ring_in_data[63:0]     in     ring_clk
ring_out_valid         out    ring_clk
ring_out_data[63:0]    out    ring_clk
scan_en                in                Scan shift enable.
test_mode              in                Test mode: resets bypass their synchronisers.
scan_in[20:0]          in                Chains ``4p+c`` are chain ``c`` of partition ``p``, 16 to 19
                                         the top's core chains, 20 the ring chain.
scan_out[20:0]         out
=====================  =====  =========  =========================================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and the scan outputs carry no meaning. ``ring_clk`` may stop
while both resets are high, and packet traffic does not depend on it.

Exit interface
--------------

``exit_ready`` is registered. The exit buffer holds two packets, so a packet offered while ``exit_ready`` is high is
always taken. The buffer drains one packet per cycle except in a held cycle, in which the broadcast is held for a
configuration access. Every access that the top passes to a partition holds the broadcast for one cycle. Top register
accesses hold nothing. A held cycle delays every packet still in the exit buffer by one cycle. Every accepted exit
record is broadcast to the partition of its port group in order of arrival.

``exit_ready`` is low in a held cycle that starts with two packets in the exit buffer. For this count, the edge that
starts the held cycle brings a packet whenever ``exit_ready`` was high in the cycle before it, whether or not a record
was offered. Outside a core reset, ``exit_ready`` is high in every other cycle. For example, with an exit offered in
every cycle, the first held cycle leaves two packets in the buffer, and every later held cycle of that stream has
``exit_ready`` low.

Issue interface
---------------

``issue_valid`` and ``issue_data`` come from the head of a three-packet buffer. A transfer happens at an edge where
``issue_valid`` and ``issue_ready`` are both high, and the next packet, if any, is offered in the following cycle
without a gap. ``issue_ready`` may change in any cycle, and ``issue_data`` holds while ``issue_valid`` is high and
``issue_ready`` low. A packet leaves exactly once.

The issue buffer is filled by the merge grant. Five requesters meet there: the eligible parser head and the four
partitions' recirculation outputs. Revision A grants them round-robin: after a grant to requester ``r`` the search
starts at ``r + 1`` in the order parser, partition 0, 1, 2, 3. After a core reset the search starts at the parser. The
grant is computed in one cycle and registered. The packet it names is written into the issue buffer at the next edge,
and leaves at the earliest one edge later. A grant is only made while the buffer's occupancy plus the load already
granted is at most two, so with ``issue_ready`` always high the unit issues one packet per cycle.

With no contention, a recirculating packet is issued 9 edges after its exit transfer (exit transfer at edge 0, issue
transfer at edge 9). The limit is 10. A packet released as done at its exit reaches the deparser the same way: with no
contention and ``deparser_ready`` high, its deparser transfer is at edge 9.

Parser interface and admission
------------------------------

``parser_ready`` is registered. Behind it stand a two-packet input buffer and a four-packet queue. ``parser_ready`` is
low in a cycle that starts with two packets in the input buffer, and during a core reset and the clear. For this
count, the edge that starts the cycle brings a packet whenever ``parser_ready`` was high in the cycle before it,
whether or not one was offered. In every other cycle ``parser_ready`` is high.

New packets are issued in the order in which the parser delivered them. With the queue empty, no other requester and
``issue_ready`` high, a new packet that transfers from the parser at edge 0 and meets every condition below is issued
at edge 4, or at edge 5 with key valid, because its scoreboard count arrives one edge after it enters the queue.

A new packet at the queue head is eligible when all of these hold:

* its scoreboard count has arrived and is zero (a packet without key valid needs neither count nor history),
* no exit record holds its key (see the exit-key history below),
* its partition has a credit,
* fewer than 255 packets are in the unit,
* the issue buffer has room as above.

A new packet with key valid is therefore never granted while a packet with its key holds a scoreboard count. Two new
packets with one key may both be in the array, because neither recirculates yet.

Credits and the unit count. Each partition starts with ``SLOTS`` credits. A credit of the packet's partition and one
unit place are charged at the edge that registers the parser grant. Both are returned at the edge where one of that
partition's packets transfers on its done interface inside the unit. When both happen at one edge for the same
partition, the credit count does not change. Recirculating packets keep their credit, so every packet that exits
finds a free slot. Credits and the unit count saturate at their bounds instead of wrapping; reaching either bound is a
design error and fails an assertion in simulation.

In the cycle after a parser grant the queue's second packet is judged with the credit and the unit place of the
packet just granted already charged, so back-to-back new packets issue at one per cycle.

Observable rule for a testbench. With ``issue_ready`` held high, a new packet whose issue transfer is at edge ``i``
was granted at edge ``i - 2`` and judged on exits transferred at or before edge ``i - 3``. Let packet ``R`` with key
valid and key ``K`` exit at edge ``e1`` and resolve to recirculate, and let ``ef`` be the edge of the exit at which
``R`` is finally done. A new packet with key valid and key ``K`` must not have ``e1 <= i - 3`` and ``i <= ef``.

Deparser interface
------------------

``deparser_valid`` and ``deparser_data`` come from the head of a three-packet buffer, popped by ``deparser_ready`` in the
same cycle as on the issue side. The four partitions' done outputs are merged round-robin by a registered grant:
after a grant to partition ``p`` the search starts at ``p + 1`` in the order 0, 1, 2, 3, and after a core reset it
starts at partition 0. A partition requests with ``done_valid`` in every cycle, also in the cycle after its own grant,
and a grant that then meets ``done_valid`` low moves nothing. Done packets of one port group leave in the order in
which their final exit records arrived. Packets of different groups may interleave in any order.

Ring interface
--------------

The ring carries one 64-bit frame in each ``ring_clk`` cycle that has ``ring_in_valid`` high. A cycle with
``ring_in_valid`` low is an empty slot.

==========  ======  ====================================================
Field       Bits    Meaning
==========  ======  ====================================================
kind        63:62   0 write, 1 read, 2 answer, 3 reserved.
hop         61:59   Nodes still to pass before the target.
error       58      In an answer: the access may not have been done.
reserved    57:48   Carried unchanged.
address     47:32
data        31:0    Write data, or read data in an answer.
==========  ======  ====================================================

The node registers each input slot. A frame sampled at one ``ring_clk`` edge leaves at the next, two edges after the
upstream node launched it.

* An answer or a reserved frame passes unchanged.
* A write or read with a non-zero hop passes with the hop decremented.
* A write or read with hop 0 is taken by this node. If the node is idle and the core is out of reset, the slot leaves
  empty and the access starts. If the node is busy with an earlier access, or the core is in reset, the frame leaves
  in the same slot as an answer with the error bit set, with address and data unchanged, and the master retries it.
* When an access finishes, its answer leaves in the next empty slot: kind answer, hop 0, error 0, the address, and
  the read data or the written data. An access cut off by a core reset answers with the error bit set, with its
  address and its written data unchanged.

The node serves one access at a time. An access to a partition takes 3 ``clk`` cycles in the partition plus the
crossing, two synchronisers each way. From the slot that the access leaves empty to the slot that carries its answer,
a top register takes 4 ``ring_clk`` cycles and a partition 4 or 5, depending on the phase of the clocks, when empty
slots are available. An access taken in the slot right after the previous answer's waits one cycle more for the
previous handshake to end, 5 cycles for a top register and 5 or 6 for a partition, unless that answer had itself
waited for an empty slot. Frames for the node in the slots between are answered busy. A master that sends the next
access to the same node only after the answer never sees a busy answer.

An error answer means the access may not have been done. An access cut off by a core reset can have been done once
and still answer with the error bit, so a master simply repeats it. A read, and a write of descriptor words 0 to 6,
can be repeated safely, and so can a word-7 write under the condition given in the register map. A repeated status
clear also clears a bit that was set between the two writes.

After ``ring_rst_n`` rises, input frames are ignored for two ``ring_clk`` edges. The node learns of a core reset
through the core reset's synchroniser, one core register and a two-flop synchroniser of its own, so it can still take
an access whose frame it samples at the first or second ``ring_clk`` edge after ``rst_n`` falls. Such an access counts
as cut off by the reset. After a core reset, the node takes accesses again two or three ``ring_clk`` edges after the
scoreboard clear ends.

Register map
------------

The 16-bit ring address selects the target with bits 15:12.

============  ==========================================================
Bits 15:12    Target
============  ==========================================================
0 to 3        Partition 0 to 3, register ``address[11:0]``.
4             Top registers, ``address[11:0]``.
5 to 15       None. Taken like a top register access and answered with the error bit set and its own
              address and data.
============  ==========================================================

Partition registers (word addresses, 32-bit data):

==============  =====  ============================================================================
Address         Kind   Meaning
==============  =====  ============================================================================
0x000-0x1FF     RW     Descriptor words. Table ``address[8:3]``, word ``address[2:0]`` holds descriptor
                       bits ``32w+31:32w``. Words 0 to 6 of every table are written into the partition's
                       one staging register. A write of word 7 writes the staged words 0 to 6 and the new
                       word 7 into the descriptor store in one cycle. A read returns the stored word,
                       never the staging register.
0x200           RW     Status. Bit 0 is the sticky error bit, set by an out-of-range next table (see
                       below) and cleared by writing 1. Bit 1 is reserved for revision B and reads 0.
                       Other bits read 0.
0x201           RO     Free slots, in bits 7:0. A read whose ``cfg_valid`` is sampled at edge ``E``
                       returns them as they stand after edge ``E+1``.
other           --     Read 0, writes ignored.
==============  =====  ============================================================================

Top registers:

==============  =====  ============================================================================
Address         Kind   Meaning
==============  =====  ============================================================================
0x000           RO     ``SLOTS``, the credits of each partition after reset.
0x001           RO     Exit records dropped during the clear since the last core reset, in bits 31:0,
                       saturating.
0x002           RO     Packets in the unit, in bits 8:0.
0x003           RO     Credits of partitions 0 to 3, a byte each, partition 0 in bits 7:0.
other           --     Read 0, writes ignored.
==============  =====  ============================================================================

The sticky error bit is set at edge ``a+4`` for a packet whose ``p0`` was loaded at edge ``a`` and whose outcome
has the error bit because of an out-of-range next table (cases 2 and 3 of the resolution). An error bit that the exit
record already carries does not set it by itself. A write of 1 whose ``cfg_valid`` is sampled at edge ``E`` clears the
bit at edge ``E+1``. When a set and a clear fall on one edge, the bit stays set.

A word-7 write commits whatever is staged, whichever table the staged words were written for. The eight words of a
descriptor are written in order, word 7 last, by one master that waits for each answer. A word-7 write can be repeated
safely while no other staging write of that partition has come between.

A descriptor write that commits while packets read the store is ordered by the top: it holds the exit broadcast for
the cycle of the access, so every packet reads either the whole old or the whole new descriptor. Packets broadcast
before the access see the old one, packets broadcast after it the new one.

Resets
------

Each reset passes through a plain two-flop synchroniser in its own domain, so both its assertion and its release
reach the logic on clock edges. In ``test_mode`` the synchronisers are bypassed and the reset pins drive the logic
directly. The partitions take the synchronised core reset through one more register stage in the top.

A pulse on ``rst_n`` must last longer than two ``clk`` cycles, so that its synchroniser samples it low at two edges at
least. The partitions are reset one edge after the rest of the core, and the two resets must overlap by one edge. A
pulse on ``ring_rst_n`` must last longer than one ``ring_clk`` cycle.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high):

* Within three ``clk`` edges of ``rst_n`` falling, every packet in the unit is discarded and every port of the core
  domain stops: ``exit_ready``, ``parser_ready``, ``issue_valid`` and ``deparser_valid`` are low while the reset lasts.
* After release the scoreboard is cleared, one word per cycle for 128 cycles. During the clear ``parser_ready``,
  ``issue_valid`` and ``deparser_valid`` are low, and ``exit_ready`` is high. Every exit record offered then is taken
  and dropped without a slot, credit or update, and counted in top register 0x001. ``exit_ready`` is high from the
  third ``clk`` edge after ``rst_n`` rises and ``parser_ready`` from the 130th, when the clear has ended.
* The array must be reset with the unit, or drain within the clear, because a packet that exits after the clear
  would hold a slot without a credit.
* The ring node keeps working. Every access that reaches the core while it is in reset or clearing is answered with
  the error bit set.
* Descriptor contents and the partitions' staging registers are kept. Credits return to ``SLOTS``, counts to zero,
  status registers to zero.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high):

* The ring node forgets its frames. ``ring_out_valid`` is low while the reset lasts and the input is ignored.
* An access already handed to the core is completed there once and its answer is lost. An access not yet handed over
  is never done. The crossing's data registers have no reset, so the core never sees a half-written access.
* Packet traffic is not affected.

A port takes no transfer while the logic behind it is in reset.

Two requests on one resource
----------------------------

====================================================  =============================================================
Case                                                  Outcome
====================================================  =============================================================
Two new packets with one key                          Both may be in the array. Neither holds a count until it first
                                                      recirculates.
New packet and a recirculating packet with one key    The new packet waits until the recirculating packet is done
                                                      and its decrement has reached the counts.
Slot freed and taken at one edge                      The freed slot is usable from the next edge. The free list
                                                      never hands one slot to two packets.
Credit returned and charged at one edge               The count does not change.
Descriptor written while packets read it              See the register map. No packet sees a mixed descriptor.
Update and lookup on one scoreboard word              The lookup includes every update that has left the partition
                                                      before the lookup's count becomes valid. See the scoreboard
                                                      pipeline.
Two updates to one word in consecutive cycles         The second read-modify-write sees the first's result.
Set and clear of the sticky error bit in one cycle    The bit stays set.
Ring access during core reset or clear                Answered with the error bit set.
Ring access during ring reset                         Lost. The master times out and retries.
Frame for the node while it is busy                   Answered with the error bit set, the master retries.
Exit during the clear after a core reset              Taken, dropped and counted.
====================================================  =============================================================

Partition ports
---------------

=====================  =====  ===============================================================================
Port                   Dir    Meaning
=====================  =====  ===============================================================================
clk                    in
rst_n                  in     Synchronous reset from the top's register stage.
exit_valid             in     A packet for this partition in this cycle. No ready: the top's credits
                              guarantee a free slot.
exit_data[575:0]       in     Shared by all four partitions.
recirc_valid           out    Head of the recirculation buffer.
recirc_more            out    Registered. High when, if the head leaves at the next edge, another packet
                              will be at the head after it.
recirc_data[575:0]     out
recirc_ready           in     The top's registered grant. The head leaves at an edge where valid and ready
                              are high.
done_valid             out    Head of the done buffer.
done_data[575:0]       out
done_ready             in     The top's registered deparser grant.
sb_valid               out    Registered scoreboard update.
sb_increment           out    1 increment, 0 decrement.
sb_key[9:0]            out    ``sb_increment`` and ``sb_key`` hold their values while ``sb_valid`` is low.
cfg_valid              in     One-cycle configuration access.
cfg_write              in
cfg_address[11:0]      in
cfg_wdata[31:0]        in
cfg_rvalid             out    One cycle, exactly two edges after the edge that sampled ``cfg_valid``.
cfg_rdata[31:0]        out    Read data, 0 for a write.
scan_en, test_mode     in
scan_in[3:0]           in
scan_out[3:0]          out
=====================  =====  ===============================================================================

The top sends at most one access to a partition before its answer, and drives every partition's ``exit_valid`` low in
the cycle in which it drives ``cfg_valid`` high, because the descriptor store has one port.

Partition pipeline
------------------

Edges are counted from the edge ``a`` that loads the partition's input register ``p0``. The pipeline never stalls.

======  ======  ================================================================================================
Edge    Stage   Work
======  ======  ================================================================================================
a       p0      Input register loaded; a slot is taken from the free list.
a+1     p1      Context written into eight context memories at the slot; descriptor read at the next table;
                context and pass record held in flops.
a+2     p2      The four gateway lanes selected from the context.
a+3     p3      Gateways compared, outcome decided, new pass record formed. The scoreboard update is loaded
                into the output register (``sb_valid`` high in the following cycle).
a+4     p4      Pass record written to the ninth memory and copied into ``p4``. The slot joins the
                recirculation or done queue. With that queue empty, its buffer able to take it and the other
                queue not winning the port, the context read is issued at this edge.
a+5     out     Output buffer loaded: context from the memories, pass record from ``p4`` (fast path) or from the
                ninth memory (queued path).
======  ======  ================================================================================================

The recirculation and done queues hold slot numbers in arrival order. Both share the context memories' one read port.
A queue asks for a read when it has a packet waiting and room in its buffer. The recirculation buffer holds five
packets and the done buffer three (specification, Buffers and throughput). A read is only issued while the buffer's
occupancy plus reads in flight leaves a place free, counting a place as free in the cycle its ``ready`` is high. The
slot returns to the free list at the edge that issues its context read.

When both queues ask, the recirculation read goes first unless one of these holds, and then the done read goes first:

* the recirculation buffer's occupancy plus its read in flight is five,
* the done queue has been passed over in three cycles or more since its last read, and the recirculation head does not
  leave in this cycle,
* the done queue has been passed over in fifteen cycles since its last read.

The count of cycles passed over clears at each done read and at reset. A done queue that has been passed over keeps
asking until it is read, so its head waits for at most fifteen recirculation reads from then on. A done packet behind
others in its queue, or one held while its own buffer is full, waits longer.

With one port group loaded, the read port has no cycle to spare, since every exit needs one read. A cycle in which the
top issues a new packet leaves the recirculation head in place, so the read then goes to a done packet or to a free
recirculation place. A done read in a cycle in which the head stays leaves the buffer's level (occupancy plus read in
flight) as it is. A done read in a cycle in which the head leaves lowers it, and from two that leaves one packet and
no read in flight, so ``recirc_valid`` is low a cycle later and the top's registered grant passes the partition by.
An issue slot then goes empty unless the parser head can take it. Done reads are therefore kept for cycles in which
the head stays and for a full buffer. The fifteen-cycle limit serves a done packet that no such cycle reaches, for
example while the parser has nothing to send.

Scoreboard pipeline
-------------------

The scoreboard holds 1024 counters of 8 bits, eight to a 64-bit word: word ``key[9:3]``, lane ``key[2:0]`` in bits
``8*lane+7:8*lane``. Two memories hold the same table. The update copy serves read-modify-write and the lookup copy
serves the parser queue. Every write goes to both. Memory reads return the data stored before a write at the same
edge.

Edges here are counted from the edge ``a`` that loads a partition's ``p0``, for a packet that sends an update.

======  ==========================================================================================================
Edge    Work
======  ==========================================================================================================
a+3     Partition update register loaded.
a+4     ``U1`` loaded in the top from the one partition with ``sb_valid`` high (at most one, since exits are
        broadcast one per cycle and the partition pipeline has a fixed length). The update copy is read at
        ``key[9:3]`` of ``U1`` in the cycle after.
a+5     Every parser entry whose key equals ``U1``'s key adds or subtracts one. ``U2`` loaded from ``U1``, and
        the update copy's read data is captured by the memory.
a+6     ``U2``'s lane is incremented or decremented and the word is written to both copies. When the update
        just before it wrote the same word at edge a+5, that written word is used instead of the memory data.
======  ==========================================================================================================

An entry written into the parser queue at edge ``w`` reads the lookup copy at that edge. At edge ``w+1`` its count
becomes valid: the lane of the read data, plus or minus the update in ``U2`` (write at ``w+1``) and the update
written at edge ``w`` if either has the entry's key. Updates in ``U1`` during cycle ``w`` to ``w+1`` are snooped by the
entry itself. From ``w+1`` the entry snoops every ``U1``.

Exit-key history
----------------

An exit record may recirculate when it has key valid, is untracked and has a next table below 48. Its key is held
from its exit transfer until its update would be visible in the snooping counts: while the record waits in the exit
buffer, and from the edge ``a`` that loads ``p0`` through the cycle before edge ``a+5``. The history is a five-stage
shift register loaded at each broadcast and shifted every cycle, so a key expires after a fixed time whatever else
exits. A parser entry whose key matches the exit buffer or the history is not eligible.

Revision B
----------

Revision B changes two things that can be seen at the ports. The issue merge gives recirculating packets priority
over new ones, and a partition releases a packet that reaches the pass limit instead of sending it round again.
Everything else in this document holds for both revisions.

Issue priority
~~~~~~~~~~~~~~

In every cycle in which a grant can be made (the issue buffer has room, as in revision A), the merge grant chooses:

1. the parser head, when it is eligible and has lost eight times;
2. otherwise a partition that requests;
3. otherwise the parser head, when it is eligible.

A partition requests as in revision A, with ``recirc_valid``, or with ``recirc_more`` in the cycle after its own
grant. Revision A's round-robin order is kept: after a grant to requester ``r`` the search starts at ``r + 1`` in the
order parser, partition 0, 1, 2, 3. The parser head takes part in that search only in the first and third cases, and
the partitions only in the second. So after a parser grant the search among the partitions starts at partition 0.

A loss is a cycle in which a grant can be made, the parser head is eligible and a partition is granted. The loss
count starts at zero and goes up by one at each loss, up to eight. It returns to zero at the edge that registers a
parser grant, and at a core reset. Nothing else changes it: a cycle in which no grant can be made, or in which the
head is not eligible (no head, a count not yet arrived or not zero, its key in the exit-key history, no credit, the
unit at its cap), neither adds a loss nor clears the count. The head changes only when it is granted, so the count
is the number of losses of the packet now at the head.

Example. The head is eligible from cycle 0 and partition 1 requests in every cycle. Cycles 0 to 7 are losses and go
to partition 1. Cycle 8 is the ninth contention and goes to the head. The count of the next head starts at zero, and
partition 1 is granted in cycle 9. Had the head's key entered the exit-key history in cycle 8 and left it after cycle
20, partition 1 would have been granted in cycles 8 to 20 without a loss, the count would have stayed at eight, and
the head would have been granted in cycle 21, its first eligible cycle.

Every cycle in which a grant can be made still grants a requester when there is one, so with ``issue_ready`` held
high the unit issues one packet per cycle, and an uncontended recirculating packet is issued 9 edges after its exit
transfer. An eligible head is granted by its ninth contention. A recirculating packet waits for the head at most once
in nine contended grants.

Pass limit
~~~~~~~~~~

The pass count of an exit record is the number of passes completed before the one that has just ended, so the exit
that ends a packet's sixteenth pass carries 15. Revision B adds one rule to case 3 of the resolution. When ``R`` is 0
to 47 and the exit record's pass count is 15 or more, the packet is done instead of recirculating, with its drop bit
set. Such a packet is called dropped. A count above 15 can only come from the parser, and counts up to the saturated
31 are dropped too, so every packet leaves within sixteen passes.

The new pass record of a dropped packet:

=================  ==================================================================================
Field              Dropped
=================  ==================================================================================
next table         ``R``
predication mask   enable mask AND bits ``R`` to 47, the mask the packet would have recirculated with
pass count         plus one, saturating at 31
drop               1
tracked            0
error              unchanged
others             unchanged
=================  ==================================================================================

Cases 1 and 2, and case 3 with ``R`` of 48 or more, are unchanged at every pass count. A chain that ends or meets an
out-of-range table on the sixteenth pass is done as in revision A, and its drop bit is carried unchanged. A dropped
packet sends the update of a done packet: one decrement when it is tracked, nothing when it is not. It takes the done
queue at the same edge as any done packet, so with no contention it reaches the deparser 9 edges after its exit
transfer. The drop bit of an exit record is carried as in revision A. The partition never clears it, and a record
that arrives with drop set and a count below 15 recirculates with the bit still set.

=================================  ===========================================================
Exit record                        Outcome in revision B
=================================  ===========================================================
count 14, ``R`` = 12               recirculates with count 15
count 15, ``R`` = 12               dropped with count 16, next table 12
count 31, ``R`` = 12               dropped with count 31
count 15, ``R`` = 63               done with count 16, drop unchanged
count 15, ``R`` = 50               done with the error bit and count 16, status bit 0 set
count 20, ``N`` = 63               done (case 1) with count 21, drop unchanged
count 3, drop 1, ``R`` = 12        recirculates with count 4 and drop 1, status unchanged
count 15, drop 1, ``R`` = 12       dropped with count 16, status bit 1 set
=================================  ===========================================================

Status register
~~~~~~~~~~~~~~~

In revision B the partition status register (0x200) has two sticky bits:

======  ======================================================================================
Bit     Meaning
======  ======================================================================================
0       Sticky error bit, set by an out-of-range next table, as in revision A.
1       Sticky drop bit, set by a packet dropped at the pass limit.
31:2    Read 0.
======  ======================================================================================

Bit 1 is set at edge ``a+4`` for a dropped packet whose ``p0`` was loaded at edge ``a``, the edge at which bit 0 would
be set for an out-of-range outcome. A drop bit that the exit record already carries does not set it by itself. Both bits
are cleared by writing 1. A write whose ``cfg_valid`` is sampled at edge ``E`` clears, at edge ``E+1``, each bit that is
1 in its write data, and leaves the bits written 0 unchanged. When a set and a clear of one bit fall on one edge, that
bit stays set. A read whose ``cfg_valid`` is sampled at edge ``E`` returns both bits as they stand after edge ``E+1``.
On the ring the register is read and cleared like any other partition register, at address ``{p, 0x200}`` for partition
``p``, with the same service time.

Example. A dropped packet loads ``p0`` at edge 100, so bit 1 is set at edge 104. A clear of bit 1 sampled at edge 103
falls on edge 104 and loses, and the bit stays set. A clear sampled at edge 104 clears it at edge 105. A read sampled
at edge 103 returns bit 1 set, and a read sampled at edge 102 returns it clear.

Events in one cycle
~~~~~~~~~~~~~~~~~~~

=========================================================  ========================================================
Case                                                       Outcome
=========================================================  ========================================================
Pass limit and an out-of-range table on one packet         Cannot meet. The limit acts only when ``R`` is 0 to 47.
Pass limit on a record that arrived with error set         Dropped, error bit kept. Only status bit 1 is set.
Status bits 0 and 1 set at one edge                        Cannot happen in one partition, which resolves one
                                                           packet per edge.
Set of one bit and a clear of the other at one edge        Each bit follows its own rule.
Set and clear of bit 1 at one edge                         Bit 1 stays set.
Partition reset at the edge of a set                       The reset wins, and both bits are 0 after it.
Core reset with packets that would be dropped              Every packet is discarded as in revision A and sets
                                                           nothing. Both bits read 0 after the reset.
Status read sampled at the first edge after reset          Answered as usual, and returns 0.
Ring reset with a clear handed to the core                 Done once, and the answer is lost. A repeated clear also
                                                           clears a bit set between the two writes, so a master
                                                           that counts drops reads before it clears.
Loss count at eight and a core reset                       The count returns to zero with the reset.
=========================================================  ========================================================
