Avellanedo-NTR specification
============================

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe. Every packet that leaves
the twelve-stage match-action array arrives on the exit bus. The unit reads the descriptor of the packet's saved next
table, runs four gateway compares on the packet's context, and then either sends the packet round the array again
with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the parser and
recirculating packets share the issue bus at one packet per cycle. A new packet is held back while a recirculating
packet still holds its stateful table and flow bucket.

The block is built in ASAP7 for 850 MHz at the slow corner. It has two levels: the top ``ntr_top`` and four copies of
one hardened partition ``ntr_partition``. Revision A is built and signed off first. Revision B is a metal-only respin
of A with two small logic changes. What the ports and registers show is specified in the Avellanedo-NTR interface
document, which is the reference for verification. This document gives the plan behind it.

Levels and sizes
----------------

=============  ==================  ================  =====================================================
Level          Module              Instances         Memories
=============  ==================  ================  =====================================================
Partition      ``ntr_partition``   ``u_partition0``  nine ``fakeregfile_128x64`` (context store),
                                   to 3 in the top   one ``fakeram7_64x256`` (descriptors)
Top            ``ntr_top``         1                 two ``fakeregfile_128x64`` (scoreboard)
=============  ==================  ================  =====================================================

The requirements estimate 24,000 cells in each partition and 16,000 in the top, about 112,000 in all, with 42
memories. The number of context slots per partition, ``SLOTS`` in the package ``ntr_pkg``, moves the partition's size
most. It changes only the free list, the two slot queues, the credit counters and the depth of the context memories
(the 128-deep macro above 64 slots), so the throughput of one packet per cycle does not depend on it. The first
synthesis of the partition at the slow corner gave these counts:

=====  ==============  ==========================  ======
SLOTS  All cells       Without buffers and ties    Flops
=====  ==============  ==========================  ======
64     22,500          21,059                      5,743
96     24,954          23,303                      6,074
128    26,943          25,071                      6,330
=====  ==============  ==========================  ======

``SLOTS`` is therefore 96, nearest the estimate. The context memories are then ``fakeregfile_128x64``, of which 96
words are used.

Most of a partition's flops sit in its packet registers. The recirculation buffer holds five 576-bit packets and the
done buffer three, the input and context stages hold one each, and the descriptor staging register holds 224 bits.

The top's own estimate was low. Its first synthesis gave about 30,900 cells with 8,707 flops, because the plan gives it
fourteen 576-bit packet registers: two in the exit buffer, two in the parser input buffer, four in the parser queue and
three in each of the issue and deparser buffers. The planned size of the top is therefore 31,000 cells, and the unit
holds about 131,000 cells in all.

The limits give each level a cell count (48,000 for a partition, 32,000 for the top) at about twice these estimates,
because synthesis settings alone move the count by half. It is a ceiling, not a size to reach: sign-off's size check
maps the synthesised netlist and fails it only above 1.5 times that count (72,000 and 48,000 cells), and nothing
checks a lower bound.

Data flow
---------

A packet exits the array and waits in the top's two-entry exit buffer. The exit stage decodes its port group and
broadcasts it to all four partitions with a valid for one of them. The partition takes a free slot, writes the
context into eight context memories and reads the descriptor of the saved next table. In the next two cycles it
selects the four 16-bit gateway lanes from the context and compares them. The outcome, the new pass record and a
scoreboard update are registered at the end of the fourth cycle. The slot number then joins the recirculation or the
done queue. Each queue reads its packets back from the context memories into its output buffer, which holds five
packets on the recirculation side and three on the done side.

The top merges the four recirculation outputs and the parser queue onto the issue bus with a one-cycle grant, and the
four done outputs onto the deparser bus with a second one. New packets are admitted only with a credit of their
partition, a place in the unit, a zero scoreboard count and no matching key in the exit-key history.

The interface document gives the pipeline of the partition and of the scoreboard edge by edge. With no contention a
recirculating packet is issued 9 edges after its exit transfer, one under the limit of 10:

====  ==================  ===================================================================
Edge  Where               Work
====  ==================  ===================================================================
0     top exit buffer     exit transfer, port group decoded
1     partition ``p0``    input register, slot taken
2     ``p1``              context written, descriptor read
3     ``p2``              gateway lanes selected
4     ``p3``              gateways compared, outcome and update registered
5     ``p4``              pass record written, context read issued (empty queue)
6     output buffer       recirculation output valid
7     top grant           registered grant, ``recirc_ready`` high
8     top issue buffer    whole merge selected into the issue buffer
9                         issue transfer
====  ==================  ===================================================================

Buffers and throughput
----------------------

The top's issue and deparser buffers hold three packets. Their grant is registered, so a grant made at edge ``g``
loads the buffer at ``g+1`` and cannot know ``issue_ready`` of those two cycles. A grant is therefore made while the
occupancy plus the load already granted is at most two. With two places a grant could only be made in two cycles of
three.

The partition's done buffer holds three packets for the same reason. A context read issued at edge ``t`` loads the
buffer at ``t+1``, and the top's grant for the head arrives a cycle after the head becomes valid. A read is only issued
while occupancy plus reads in flight leaves a place free, so one port group alone can send a done packet in every
cycle. The recirculation buffer follows the same rule with five places.

The two extra places come from the credit loop. With one port group loaded, every exit needs one read of that
partition's context port, so at one packet per cycle the port reads in every cycle and has none to spare. A cycle in
which the top issues a new packet leaves the recirculation head in place, and the port must then read a done packet
or read a recirculating packet into a free place. New packets come on credits, and a credit comes back five cycles
after its done packet's read at the earliest (read, done buffer, deparser grant, transfer, parser grant). Consider a
group whose packets were all done for a while, for example when a batch of new packets with equal chains finishes
together: the recirculation buffer is empty and each cycle's read is a done packet, whose credit brings a new packet
five cycles later. When the batch that follows comes back to recirculate, up to five of those new packets are still
to issue. If the done queue is empty by then, each of them needs a free place, so the buffer must hold five. A
lost read is an issue slot lost for good in a saturated loop.

The recirculation buffer's level is its occupancy plus its read in flight. A recirculation read raises it in a cycle
in which the head stays, and a done read lowers it in a cycle in which the head leaves. A done read from two leaves
one packet and no read in flight, so the buffer shows empty a cycle later and an issue slot goes empty unless the
parser head fills it. The read port therefore takes recirculating packets first and reads a done packet first at a
full buffer, in a cycle in which the head stays once the done queue has been passed over three times, and after
fifteen passed-over cycles (interface document, Partition pipeline). With the parser offering new packets of one group
in every cycle, the top bench's ``onegroup`` run measures the issue rate on chains of 3 to 20 passes at the array
latency of 12 cycles, and on 3 passes and on a mix of 2 to 4 at 50, 60 and 70 cycles. The README gives the figures.

In the cycle after the top grants a partition, ``recirc_valid`` still shows the packet that is about to leave. The
partition's registered ``recirc_more`` says whether another packet will follow it, and the grant uses it for that
partition in that cycle. Without it, an isolated recirculation would be granted twice and the second slot would go
empty. Revision B's strict priority would turn that into a lost issue slot for every isolated recirculation.

Admission and hazards
---------------------

Each partition has ``SLOTS`` credits. A credit is charged at the edge that registers a parser grant and returned when
one of the partition's packets transfers on its done interface. Recirculating packets keep their credit, so every
exit finds a free slot and the loop cannot deadlock. A unit count caps the packets in the unit at 255, which keeps
every 8-bit scoreboard count in range.

The scoreboard counts, for each of the 1024 hazard keys, the packets of that key that are recirculating. A packet is
counted from its first recirculating decision until its release. Two memories hold the same table, so a lookup and
a read-modify-write can both be served every cycle. Each parser queue entry is looked up as it is written and then
snoops every update, because an entry that reached the head without a lookup would read zero. Updates still in flight
between the update copy's read and the write are added to a lookup, as the interface document's scoreboard pipeline
shows.

Between an exit and the moment its increment reaches the counts, a new packet of the same key could be granted on a
zero count. The exit-key history closes that window. It holds the key of every exit record that may recirculate
while the record waits in the exit buffer, and then for the five cycles from its broadcast until its update is
snooped. The history shifts every cycle, so a key expires after a fixed time. A first plan that kept the keys of the
last five exits could hold a key for ever when traffic stopped, and let it expire too early when a configuration
access held the broadcast.

The match-action array must return key valid, the hazard key and the pass record unchanged. A changed key would
decrement a counter that the packet never incremented, and a changed port group would return a credit to the wrong
partition.

Grant region and long wires
---------------------------

The one-cycle grant is a loop. The judged parser entry's eligibility feeds the grant, the parser's share of the grant
charges a credit and the unit count, and those registers feed the next cycle's eligibility. In the first routed top
(sign-off run of commit d2ad2ec) the loop ran from the parser queue's packet registers at the strip's west end to the
grant at its centre and back, and missed setup at SS by 210.3 ps, with 200 to 300 ps of it in wire. Two more paths
lost to wire that no ECO can remove: the grant and the parser head pointer through the merge chain into the issue
buffer, and the exit buffer's read pointer into partition 3's ``exit_data``. The RTL is therefore arranged so that
the whole loop sits in one region beside the issue buffer, and every long wire starts at a flop or at the
scoreboard memory's read data.

The grant region holds these instances, and the floorplan finds them by their names:

=============================  ===================================================================================
Instances                      Contents
=============================  ===================================================================================
``u_parser/u_judge/*``         each entry's valid bit, its copies of key, key valid and partition (one-hot), its
                               hazard count and the count's registered zero test; the tail pointer, the judge
                               pointer and the granted entry; the forming key and the count formed from the lookup
``u_admission/*``              credits, unit count and their flags, each formed for both outcomes of the grant
``u_issue/u_grant/*``          requests, room in the issue buffer, the round-robin and the grant register, which is
                               ``recirc_ready``
=============================  ===================================================================================

Every signal that enters the region starts at a register next to its source: the parser input buffer's head (a
2:1 select of its two entries), the lookup copy's read data, U1, U2 and the last write, the exit buffer and the key
history, the partitions' ``recirc_valid`` and ``recirc_more``, the issue buffer's occupancy, and the deparser
grant's done transfers. What leaves it is registered or is the grant being decided, which goes only into the merge
select registers described below and into the region's own registers.

The region is made after global placement, because the placer did not keep a group inside it, and the loop's cells
are drawn into the box (``flow/top_regions.tcl``). The buffers that timing-driven placement had put on the loop's
nets stay where the spread cells needed them, so they are taken off before repair, and a loop output that also
feeds loads more than 20 um outside the box (a partition's ``recirc_ready``, the link selects) drives them through a
buffer of its own. Without these two steps the grant's path to the admission credits ran out to x = 491 um and back,
and read -366.6 ps after the tree.

The parser queue's 576-bit packets stay beside the parser pins and the scoreboard. Its judgement keeps copies of the
three fields that eligibility reads, written at the same edges from the same input buffer head as the packet, so
they always equal the packet's own bits. Both sides need the queue's write condition (the input buffer has a packet,
and an entry is free or leaving), and each forms it from registers, so that no signal crosses the strip twice in one
cycle: the data side reads the region's valid bits and tail pointer, and the region reads the input buffer's head
valid. An entry leaves in the cycle after its parser grant. That grant is registered twice from the same input, as
the granted entry in the region, which clears the entry's valid bit, and as the one-hot merge select beside the
packets (``u_parser/merge_select``), which drives the AND-OR of the four entries. The parser's contribution to the
merge is therefore zero unless it is granted, and it starts the west chain without a link of its own.

Each partition's merge link (``u_issue/u_link_partition<N>``) has its own select register (``merge_select``),
loaded from the grant being decided, so it always equals that partition's bit of the grant register. The select
fans out to the 576 AND gates beside the partition's recirculation pins, and the chain's wire back to the issue
buffer starts at flops. The price is that the grant being decided crosses the strip to the select registers at the
end of its cycle, where the old select crossed it at the start of the next cycle with a fanout of 576.

The exit buffer keeps its two places, but as a head register that drives the broadcast and an overflow entry
behind it. A packet that arrives while the head is free or leaving and the overflow is empty goes straight into the
head. Otherwise it waits in the overflow, which refills the head when the head leaves. The broadcast to the four
partitions therefore starts at the head's flops, with no read-pointer select in front of it. Occupancy, order and
``exit_ready`` are those of the two-entry buffer. The exit stage decodes at the port whether a record may recirculate
and stores that flag beside the packet, so that the key history reads a register instead of decoding the stored
packet.

The synthesised top (``make top-synth``, hierarchy kept) timed in OpenSTA at SS with ideal clocks and no wires shows
what moved. The figures are gate delays from the launching clock edge, so they leave out exactly the wire that the
change takes off the loop, and only a new placement and route can show the slack.

=========================================  ============================  ============================
Path, worst at SS without wires            Before (commit 309c6f9)       After (commit d4a151d)
=========================================  ============================  ============================
Parser entry fields to admission           665.2 ps, 21 levels           644.0 ps, 21 levels
Exit stage to admission                    667.0 ps, 21 levels           691.8 ps, 22 levels
Into the issue buffer's entries            419.4 ps, 12 levels           284.7 ps, 5 levels
Grant being decided to a merge select      (none)                        606.4 ps, 19 levels
Into partition 3's ``exit_data``           208.4 ps, 7 levels            189.3 ps, 2 levels
=========================================  ============================  ============================

The exit stage's path is longer by one buffer level because the head register's key bits now drive the four
partitions' pins beside the key checks, a load that repair buffers after placement. The top has 32,667 cells and
8,781 flops after the change, against 34,921 and 8,707 before: the read-pointer and head selects go, and the copies
add 74 flops.

None of this changes what the ports show. Each copy is loaded at the same edges from the same data as the value
it copies, so every port of the top behaves cycle by cycle as before, and the latency, the rate of one packet per
cycle and the one-cycle grant are unchanged. The grant region is where revision B's priority and loss count will
land. Its inputs there (the eligible head, the partitions' requests and the room in the buffer) are all formed inside
the region, so the fence must leave room for the spare cells that the change will use.

Clocks, resets and modes
------------------------

==========  ============  ===============  ===================================================
Clock       Port          Period           Domain
==========  ============  ===============  ===================================================
clk         ``clk``       1.176 ns         everything except the ring node
ring_clk    ``ring_clk``  10 ns            ring node, asynchronous to ``clk``
==========  ============  ===============  ===================================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1 and
every port has a 5 ns budget. Uncertainty is 35 ps for setup and 8 ps for hold. Corners are the kit's SS (0.63 V,
100 C), TT and FF, with 5% on-chip variation.

Each reset pin passes through a plain two-flop synchroniser in its own domain. The synchroniser has no asynchronous
clear, so the assertion of a reset reaches the logic on a clock edge as well as its release. An asynchronous clear
would change the reset net at any time, inside the setup window of the synchronous-reset flops behind it, and some of
them would reset a cycle later than others. ASAP7's scan flops have no asynchronous reset, so every other flop uses a
synchronous reset or none. The top passes the core reset to the partitions through one register. In ``test_mode`` the
synchronisers are bypassed so that scan capture controls the resets.

The ring node talks to the core through a four-phase request and acknowledge pair, each synchronised by two flops.
The request's address and data are held in ring-domain registers without reset, and the answer in core-domain
registers, both stable while the other side samples them.

Memories
--------

==================  ============  =====================  ==========================================================
Macro               Size (um)     Use                    Access
==================  ============  =====================  ==========================================================
fakeregfile_128x64  8.36 x 33.6   context, pass record   write at ``p1``, read by the queues, one port each
fakeram7_64x256     33.25 x 46.8  descriptors            read at ``p1``, configuration in a cycle with ``p0`` empty
fakeregfile_128x64  8.36 x 33.6   scoreboard copies      lookup read, read-modify-write, clear sweep
==================  ============  =====================  ==========================================================

The kit ships these macros with typical-corner Liberty only. Timing through them is derated by 10% and every figure
that rests on them is an estimate. Their pins all lie on the left edge, on M4.

Floorplan
---------

The top is L-shaped, 611 um by 202 um, with a notch of 70 um by 60 um at its south-west corner where the ingress
parser meets the stage array. The notch is a full placement and routing blockage of a rectangular die in the block's
own flow, and the hand-off views carry the L as the block's outline (integration notes, Outline and pins).

===========================================================  ==============  ==============
Region                                                       x (um)          y (um)
===========================================================  ==============  ==============
notch (outside the block)                                    0 to 70         0 to 60
west column: parser input, ring node, reset synchronisers    0 to 70         60 to 130
south strip: deparser merge, done buffers                    80 to 611       0 to 30
partitions, four in a row, 10 um channels                    80 to 602       30 to 136.5
north strip: exit, grant, issue, scoreboard, parser queue    0 to 611        136.5 to 202
===========================================================  ==============  ==============

The partitions stand in one row with their packet pins on the north edge and their done pins on the south edge, so
no top-level bus crosses a partition. The exit broadcast and the issue merge run along the north strip. The merge is
an AND-OR chain per bit from each end of the row towards the issue buffer at the centre, each link with its select
register beside it, and the grant region stands beside the issue buffer.

North strip width. A cut through the strip carries about 1,150 bus wires (the broadcast and the merge, 576 bits
each) plus about 260 configuration, scan and reset wires. The 65.5 um strip above the partitions gives 2,390 tracks
on M4 and M6 together at their pitches, about 1,790 after the router's 0.25 derate, so the cut is about 79% full.
The partitions stand 10 um apart, inside the 12 um limit on channels. The channels hold the cells that serve the
partitions' west-edge pins, but the top 30 um of each, its mouth, where the north strip's buses turn down to the
partitions' north-edge pins, is kept free of cells by global placement and placement repair
(``flow/top_macros.tcl``, ``flow/top_mouths.tcl``). The scoreboard macros stand
upright (never rotated by 90 degrees, because ASAP7's fins and gates run one way across the die) at the strip's west
end, where the exit broadcast does not run.

Pins. Exit and issue pins share the centre of the north edge, deparser pins the centre of the south edge, parser
pins the notch's north-facing and east-facing edges, and ring, scan and test pins the west edge above the notch. The
core clock and reset enter at the north edge centre.

Partition. The outline is 123.0 um by 106.48 um. The nine context macros stand upright in a row across the middle in
mirrored pairs, MY beside R0, with their backs abutted, so two pin edges share one channel of about 7 um (halo, hold
buffers, halo). The row is about 110 um wide. The descriptor macro stands in the north-east corner with its pin edge
towards the resolution logic, and 6.48 um below the north edge, so that the bus bits whose pins lie above it can
leave on M2 to M4 as well as M6. Input and recirculation registers lie along the north edge and done registers along
the south edge. The outline is set for 54% standard-cell utilisation of the routed partition, spares included,
measured as standard-cell area over the core area less macros.

The macros of a partition take 4,084 um2 (9 x 281 + 1,556). The first full pass routed 4,741 um2 of cells, spares
included, on a 120 x 106.48 um outline (54.8%), so the core less macros must be about 8,780 um2, and 121.5 x 106.48 um
gives 8,808 um2. The outline frozen with the RTL is 123.0 x 106.48 um (13,097 um2), which 54% gives for the partition
as it stood at the freeze, and with it the top is 611 um wide, with 9 um between the last partition and the east edge.
The clock tree, hold buffers and timing repair add about 15% to the cell area after placement (4,108 um2 placed in
that pass), so the placed partition stands near 47%, and CI holds it there. The first cut of 120 x 100 um routed with
overflow in the north-east corner, where the descriptor stood flush with the north edge.

The recirculation buffer's fourth and fifth places (Buffers and throughput) came after the freeze, with 1,154 flops
and their shift logic. They add about 600 um2 placed, so the partition places near 54% in the locked outline and
routes above the 54% for which the outline was set. The floorplan check reports this as pending, against its
unchanged targets, while the pending list carries the row (README).

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps and their supply pins on M6, and route signals up to M6. The top's
grid ends on M7, because the top is limited to M7. Its M7 straps over the whole outline are its pins and join the
partitions' M6 pins through V6. The strips carry no M6 straps, so the buses keep those tracks.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 1% to the partition and
2% to the top. Memory power for the analysis is 2.5 mW per 64x256 and 1.8 mW per 128x64 macro, as the limits list
them, and sign-off's power and IR checks measure both levels.

Clock tree
----------

Each level builds its own tree. The memories' clock pins hang on the register tree, not on a separate macro tree,
because the tree builder otherwise clocks memories well before the flops that talk to them. Clock wires are estimated
with M5's resistance. A project script reports insertion delay and skew at the port registers of each level.

The partition's stock tree takes 321 ps at SS from its west-edge pin to its registers (sign-off of commit cd6f614),
with 75 ps of skew and its port registers 40 ps apart. It is what the top has to meet.

The top's tree follows the data flow instead of the stock builder, which balanced the partitions' inside against
delay chains above every top register (insertion 808 ps, skew 274 ps and 12,311 hold buffers in the third pass). It
is built in four steps (``flow/top_cts_pre.tcl``, ``flow/top_trunk.tcl``, ``flow/top_chain_order.tcl``):

#. Every clock gate is copied once for about 150 registers of its bank, and each copy is placed at the centre of
   its group. A single gate for a 576-bit bank spread over 200 x 100 um took 320 ps to its registers, 113 ps
   between the first and the last. The ungated registers get a tap buffer for each group of about 80.
#. The tree builder makes one leaf tree under each gate and tap, and nothing above them. The partitions' and the
   memories' clock pins are held off until the trunk feeds them.
#. The trunk runs from the core clock's port at the north edge's centre along a spine of buffers every 100 um, just
   above the partition row, and a branch leaves the spine for every gate and tap: down into the north strip and the
   west column, or down the channel beside a partition and on to the south strip. Each partition pin has a feed of
   its own from the root buffer instead, with a buffer every 100 um along the same route and no other load, because
   the partitions' inside is the longest part of any branch. Each branch is then padded until the mean clock arrival
   of its registers, or the partition's pin arrival plus its views' insertion, meets that of the latest branch. The
   partition farthest from the port sets the target: its pin is about 330 um of trunk away and takes about 263 ps at
   SS, and its inside adds 339 ps. Hung on the spine, whose nodes each drive about 20 branches, the same pin took
   341 ps. The pads are BUFx2 cells side by side in front of each branch's last buffer, about 17 ps each at SS once
   placed. Trunk buffers set 40 um apart, which the tree used up to commit 2c7fcc7, put 12 mm of clock wire on M6
   and M7. Global routing detoured that wire, and a branch of nine such pads arrived 122 ps later at FF than its
   estimate at the tree stage while the partitions' feeds barely moved.
#. The scan chains keep their registers but are walked again along the tree, branch by branch and leaf by leaf from
   the branch nearest the scan input to the one nearest the scan output. A hold check between registers on different
   branches carries the 5% derate on both sides of the clock paths after they part at the spine, about 40 ps at FF,
   more than a scan flop's clock-to-output leaves over its hold time.

The top aims at an insertion of about 600 ps at SS for its registers and the partitions' alike (602.4 ps at the tree
stage of commit 2c7fcc7), with the branch means within 25 ps of each other at SS and the port registers within the
limits' 58.8 ps. The figure is set by the distance from the port to the farthest partition pin and by the partition's
own 339 ps, not by delay chains. Wire delay scales less than cell delay between the corners, so branches that are
mostly pads come out early at FF: at the tree stage of the top of commit 9ddc9ae the branch means spread 25 ps at SS
and 47 ps at FF, the partitions latest at FF. Hold repair takes what remains (3,152 buffers after the tree of commit
2c7fcc7, 4,985 at commit 9ddc9ae and 12,311 in the third pass).

At the top, wire estimates are scaled by what its first route gave (signal resistance 1.6 and capacitance 1.4 times
the platform's estimate, clock wires 1.3 and 1.2 times M5's), global routing assigns layers by resistance, and setup
repair after the tree is bounded to 300 iterations. The macro grids' halos stop at 1.5 um, inside the rows' 2 um, so
that the first rail beside a partition keeps its via stacks.

The top is repaired at global routing by a stage of its own (``flow/top_grt_repair.tcl``, ``make top-grt``), in two
passes that each repair slew, setup and hold on the global route's parasitics and then route every net again, since
the flow's own repair at that point needs incremental global routing, which the top's overflow stalls. The resizer
plans on placement estimates there, so a net whose global route detours can read over the slew limit at its far loads
and still look short to it. Such a net gets a buffer halfway from its driver to its far loads
(``flow/slew_split.tcl``), and slew is repaired once more after the timing repairs. During hold repair the port
buffers are free to be buffered in front of, since a spare flop can end a scan chain at a port buffer alone.

Post-route ECO
--------------

Each routed level has an ECO stage of its own (``flow/eco.tcl``) in the ``eco`` variant of its flow. It reads the
routed database with its extracted wires, repairs slew and capacitance, setup or hold, moves only new and resized
cells, reroutes the nets of those cells and of their neighbours, fills, and hands the result to the flow's final
report and GDS. The partition's views and sign-off come from that variant.

The stage can mend the clock tree first (``flow/eco_clock.tcl``). A leaf whose registers see more slew than
``NTR_ECO_CLOCK_SLEW`` at the slow corner is split: a copy of its buffer, on the same input net, takes the half of its
registers farther from it. A net with a single register load gets the next stronger buffer instead. The top's ECO
splits leaves over ``TOP_ECO_CLOCK_SLEW`` ps at SS when it is given (55 ps, about 50 ps at typical against
sign-off's 60, on the tops that needed it); by default it splits none. A port-skew step that moved leaf
buffers up their clock path was tried on the top's sixth try and taken out: the moved buffer loaded the new net,
whose driver then slowed for every leaf below it, and sign-off read the port registers 169.5 ps from their mean.

After the clock edits the stage repairs slew and capacitance, setup (bounded to 300 iterations, as after the tree) and
hold with a 5 ps margin (at the top with the far-load buffers, the second slew repair and the port buffers freed for
hold, as at global routing: ``NTR_ECO_SLEW_SPLIT``, ``NTR_ECO_FREE_PORT_BUFFERS``), and adds spare gate sets (the cluster's gates, not its flops) to the existing clusters until
spares are 2.6% of the cell area again. After reading the extraction the stage sets placement as the resizer's source
of estimates: the nets that no repair touches keep their extracted parasitics, and the repairs can plan buffered nets
and estimate the nets they or the clock edits change. Without it, the top's setup repair could not buffer any long
net (``RSZ-0075``).

The two levels route the ECO's nets in different ways:

- The partition routes every signal and clock net again on the edited placement (``NTR_ECO_ROUTE = all``): only
  the nets whose pins changed get new global routes, and the others keep their guides. Where the router names a pin
  with no access point (``DRT-1231``), that cell's nets are rerouted and the route runs again, three times at most.
- The top routes every net again in the same way. Its held route (``TOP_ECO_ROUTE = held``) did not end clean on
  the top of commit b5de34a, where the route of every net did. The held route routes the ECO's nets as
  revision B's change is routed: in a scratch session with every other net held as special wiring
  (``eco/partition_route.tcl``), spliced into the edited database (``eco/partition_splice.tcl``). A held net can't
  give way, so where the held route leaves violations the held nets that its report names are freed and the route
  runs once more (``eco/held_retry.tcl``). The top splits clock leaves only when ``TOP_ECO_CLOCK_SLEW`` is given,
  since a split leaf's feed, a long clock net with the tree's double spacing, is rerouted whole. After either route
  the cells named by ``TOP_ECO_VT_SWAP`` take their SLVT twins (``flow/vt_swap.tcl``), which needs no new wire.

Other settings, used at both levels unless said:

- ``NTR_ECO_SDC_SOURCE``: the repairs read the level's own SDC rather than the routed variant's copy, against the
  routed tree and its extraction, and read it again after the clock edits, so that the port budgets follow the edited
  tree as sign-off's do.
- ``NTR_ECO_HOLD_DELAY_CELLS``: hold repair may use the HB delay cells, as the tree's stage does. With BUFx2 alone,
  the top's fifth ECO try put 4,614 buffers into hold paths, most into the north strip's scan inputs, and detailed
  routing stalled there.
- ``NTR_ECO_SPEF_SLOW`` and ``NTR_ECO_SPEF_FAST`` (the top): its ECO reads sign-off's own extraction of the routed top
  (``signoff run --only parasitics``), so that it repairs what sign-off will read.

Timing budgets
--------------

Top port budgets come from the requirements: issue and exit 470 ps, parser 420 ps, deparser 530 ps, ring 5 ns, all
against the mean clock arrival at the port registers. Inputs go straight into flops and outputs come straight from
flops, with two exceptions at the exit port. ``exit_data`` reaches the exit buffer's head register through a 2:1
select (the head or the overflow entry), and four of its bits (key valid, tracked and the top two bits of the next
table) are decoded into the flag stored with each packet. The receiver's ``issue_ready`` and ``deparser_ready`` pop the output buffers in the same cycle, which leaves
about 670 ps and 610 ps inside the block for the pop.

Partition budgets follow from the top's wires. The farthest partition pin is about 250 um from the centre of the north
strip. At the slow corner a buffered M4 or M5 wire costs about 1 ps per um, so the broadcast spends about 250 ps in
wire and 150 ps in fanout buffering after the exit register. The merge spends the same wire delay plus four AND-OR
levels and the buffer's input mux, about 450 ps.

=====================  ======  ==============================  =========================================
Partition ports        Kind    Budget outside (ps)             Reason
=====================  ======  ==============================  =========================================
exit_valid, exit_data  input   600                             broadcast wire and fanout
recirc_ready           input   450                             grant register to partition
done_ready             input   400                             south strip, short
cfg_*                  input   400                             west column to the west edge
recirc_*, sb_*         output  750                             merge to the issue buffer, update stage
done_*                 output  600                             deparser merge in the south strip
cfg_r*                 output  600                             back to the configuration sequencer
=====================  ======  ==============================  =========================================

The configuration bus (``cfg_write``, ``cfg_address``, ``cfg_wdata``) runs from the sequencer in the west column to
all four partitions, about 500 um to partition 3. The sequencer loads its command registers in ``IDLE`` and raises a
partition's ``cfg_valid`` two states later (``COMMAND``, ``HOLD``), and the partition samples the bus only at an edge
where ``cfg_valid`` is high, so the bus has settled for two edges or more by then. The top's functional SDC gives
these paths two cycles for setup and keeps hold on the launch edge; an assertion in the sequencer, which the top
bench runs, stops the simulation if a ``cfg_valid`` edge follows a load of the command registers within two edges
(case ``sequencer_early_valid`` shows it firing). On the rebuilt top's extraction at SS (sign-off run of commit
9acad77, read again in an OpenSTA session with the exception), the worst setup path moved from -345.9 ps (a
configuration address into partition 3) to -158.6 ps, from the parser queue's entries through the issue grant into
the admission credits.

Every partition input is driven by one of the top's registers, so its earliest arrival is at least 30 ps after the
mean clock arrival in both modes, the functional and the scan shift mode alike. These are estimates until flat timing
across the hierarchy is run on the routed levels.

The budgets are measured on the routed top by ``make check-budgets`` (``scripts/port_budgets.tcl``), at SS for the
max budgets and at FF for the min ones. The top is timed with the partition's views, and each budget counts from the
reference register that the partition's sign-off SDC names for that corner, whose clock at the top is the arrival at
the partition's clock pin plus that register's latency inside the partition. An input's figure is its arrival at the
pin less that clock; an output's is that clock plus the period, less the setup uncertainty and the required time at
the pin (for hold: that clock plus the hold uncertainty, less the hold's required time). A max figure must stay
within its budget and a min figure must reach it. A partition that meets its budgets and a top whose figures stay
within them then meet flat timing as well, up to the few ps by which the partition's own clock and its wires differ
when timed flat. On the top's global route of commit ef11e0b's flow, with wires estimated from placement at the
platform's unscaled RC (a development run, optimistic, not a sign-off figure), the recirculation outputs took up to
887.9 ps against 750 (``recirc_more`` of partition 3), the done and configuration read outputs up to 770.3 against
600, and ``exit_data`` 602.0 against 600, while ``recirc_data`` and the scoreboard outputs kept 148 to 286 ps and
``recirc_ready`` 113 ps. The budgets above are not yet derived again from those figures.

Test
----

Every flop is a scan flop except the synchroniser stages. Each partition has four chains. The top brings the
partitions' sixteen chains straight out and adds four core chains and one ``ring_clk`` chain, 21 in all. No chain
mixes clocks or ends on a synchroniser's first stage. Clock gates (the kit's ICG behind a wrapper, enable forced by
``scan_en`` or ``test_mode``) gate every register of 64 bits or more.

Spare cells
-----------

Each level carries spare cells of 2.5% of its cell area in clusters of scan flops (on the clock tree and in the
chains) and small gates: NAND2, NOR2, INV, AO21, AOI22, OAI21 and XOR2. The clusters stand on a grid so that every flop
is within 25 um of one.

Revision B
----------

Revision B reuses revision A's masks below M1. It carries two changes of under 30 gates each, made as scripts on A's
routed database from the spare cells:

* Top: recirculation gets strict priority over new packets, with a 3-bit counter so that a hazard-free new packet
  takes the slot after eight straight losses. The change lands on the one-cycle grant (``u_issue/u_grant``), whose
  inputs are all formed in the grant region.
* Partition: a packet finishing its sixteenth pass goes to the deparser marked drop instead of recirculating, and sets
  status bit 1. The drop bit is carried through the datapath in A so that B taps a real net.

No instance is added, moved, resized or swapped in B. Each change is proved equivalent to the changed RTL and signed
off again.

Partition change at gate level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's change is made on A's routed partition after its post-route ECO, and the names below are those of
that database. Two facts of its netlist shape the change. The resolution's outcome already exists in both polarities
(``u_pipeline/u_resolve/_0594_`` is the inverse of ``resolve_recirculate``, through the inverter
``u_resolve/_1256_``), and every register is a scan flop with only a ``QN`` output, so the inverse of each register
we read is on its ``QN`` net.

The change script (``eco/partition_change.tcl``) never uses a name that synthesis made up. It finds each net from the
RTL's net names, the registers' pins and the ``rst_n`` port, and stops when a lookup does not give exactly one match.
For example, ``_0594_`` is found as the input of the inverter that drives ``resolve_recirculate``, a moved load as the
one pin on the old net in the logic in front of a named register's ``D``, and the reset as the net of the ``rst_n``
buffer tree that reaches the next-state gate of ``sticky_error``. A rebuild of A from the same RTL may give other
names, and the script follows them as long as the gate structure is the same. Sign-off's equivalence check is what
proves the wiring.

The pass limit is bit 4 of the incremented pass count, the register ``u_pipeline/p2_record[58]``. Its true value is
made by an inverter that stands beside ``resolved_record[58]``, about 50 um from the resolution logic, so the change
inverts the register's ``QN`` again with a spare of its own (pass_limit_local). A NOR2 of the inverse outcome and the
pass limit gives revision B's outcome, and the loads that decide the outcome move to it: the ``resolved_recirculate``
register, the tracked bit (record bit 62), the scoreboard increment and, through an inverter, the update valid. The
NOR2 is built twice. The copy named recirculate stands by the update logic and drives record bit 62 and the inverter,
and recirculate_far drives the ``resolved_recirculate`` and increment registers to the west. Predication mask bit 47
(``u_resolve/_1270_``) also reads ``resolve_recirculate``, and it stays there, because a dropped packet keeps the mask
it would have recirculated with.

A done outcome with a table below 48 comes only from the pass limit, so status bit 1 is set from registers that p3
already has, and the only new register is the sticky bit itself. It is a spare flop, which stores the next state on
its ``D`` and gives the inverse of status bit 1 on its ``QN``. Each new gate drives a net named ``revb_`` and the
cell's name (``revb_recirculate``, for example). The flop keeps its spare's ``QN`` net, which also carries the scan
chain on.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Cell
     - Function
     - Inputs
     - Drives
   * - pass_limit_local
     - INV
     - ``u_pipeline/_0029_`` (``p2_record[58]`` ``QN``)
     - recirculate, recirculate_far, key_below_limit
   * - recirculate
     - NOR2
     - ``u_resolve/_0594_``, pass_limit_local
     - ``u_resolve/_1271_`` B (record bit 62), recirculate_n
   * - recirculate_far
     - NOR2
     - ``u_resolve/_0594_``, pass_limit_local
     - ``u_pipeline/_3161_`` A2 (the ``resolved_recirculate`` register), ``u_pipeline/_3173_`` D (the update's
       increment)
   * - recirculate_n
     - INV
     - recirculate
     - ``u_resolve/_1276_`` A2 (update valid), in place of ``_0594_``
   * - key_below_limit
     - NOR2
     - ``u_pipeline/_0012_`` (``p2_key_valid`` ``QN``), pass_limit_local
     - ``u_resolve/_1275_`` B, in place of ``p2_key_valid``
   * - record_drop
     - OAI21
     - ``u_resolve/_0594_``, ``u_pipeline/_0029_`` (``p2_record[58]`` ``QN``), ``u_pipeline/_0032_``
       (``p2_record[61]`` ``QN``)
     - ``resolved_record[61]`` D (drop bit), in place of ``p2_record[61]``
   * - table_high_n
     - NAND2
     - ``resolved_record[52]``, ``resolved_record[53]``
     - drop_next
   * - done_valid
     - NOR2
     - ``u_pipeline/_0014_`` (``resolved_valid`` ``QN``), ``resolved_recirculate``
     - drop_next
   * - write_bit1_n
     - NAND2
     - ``descriptor_write``, ``descriptor_wdata[1]`` (the request's write flag and data bit 1)
     - drop_clear
   * - status_hit_n
     - NAND2
     - ``u_config/_0422_`` (a valid request to 0x200 but for address bit 0), ``u_config/_0076_``
       (``request_address[0]`` ``QN``)
     - drop_clear
   * - drop_clear
     - NOR2
     - write_bit1_n, status_hit_n
     - drop_keep
   * - sticky_drop
     - SDFHx1 (flop)
     - ``D`` from drop_d; clock, scan enable and chain as the spare has them
     - drop_keep, drop_answer (both from ``QN``)
   * - drop_keep
     - NOR2
     - sticky_drop ``QN``, drop_clear
     - drop_next
   * - drop_next
     - AO21
     - done_valid and table_high_n, drop_keep
     - drop_reset_n
   * - drop_reset_n
     - NAND2
     - drop_next, the partition reset (``net5325``, the ``rst_n`` tree at ``sticky_error``'s next state)
     - drop_d
   * - drop_d
     - INV
     - drop_reset_n
     - sticky_drop ``D``
   * - drop_answer
     - NOR2
     - ``u_config/_0005_`` (``answer_valid`` ``QN``), sticky_drop ``QN``
     - answer_bit1
   * - answer_bit1
     - AO21
     - drop_answer and ``u_config/_0376_`` (``answer_status``), ``u_config/_0158_``
     - ``cfg_rdata[1]`` D, in place of ``u_config/_0158_``

That is 17 gates and one flop, against the limit of 30 gates: seven NOR2, four NAND2, three inverters, two AO21 and
one OAI21. A spare of another kind can stand in where the best place lacks one. An AOI22 with its inputs joined in
pairs is a NOR2, an OAI21 with its two OR inputs joined is a NAND2, and a NAND2 or NOR2 with its inputs joined is an
inverter.

Spares for the partition change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A's routed partition holds 765 spares in 29 clusters (85 sets). Every one is free, and all 170 spare flops are on the
clock tree and in a chain. A spare is free when every input is on its cluster's tie net and its output drives
nothing. A spare flop must also be clocked from the tree and pass its ``QN`` on in a scan chain, directly or through
hold buffers.

``make revb-spares`` (``eco/spare_reach.tcl``) checks that each of the 18 cells has a free spare of a kind that can do
its function within 25 um (x plus y, the spare grid's own bound) of one of the registers it connects. The change
script runs this check first and stops if it fails. In the change step of commit a1482b9, 89 free flops and 43 to 45
free gates of each kind stood within that reach of the change's registers, and every cell found one, the farthest
23.8 um from its nearest register (recirculate). The check was seen to fail with a reach of 5 um
(``make revb-cases``).

The change then chooses its spares by the cells on each gate's nets rather than by its registers, because a spare
near the registers can still be far from the gates it drives. Those cells are the drivers of the nets the gate reads,
the loads it takes over and the spares of the gates next to it that are already chosen. A gate takes the free spare
with the least sum of distances (x plus y) to them. The gate with the most such cells goes next, so a gate that meets
mostly other new gates waits for them. The change step of the build at commit a1482b9 took these spares:

=================  =======  =====================  ===================
Cell, as chosen    Kind     Spare                  Mean distance (um)
=================  =======  =====================  ===================
record_drop        OAI21    spare_c26_oai21_2_7    35.1
recirculate_far    NOR2     spare_c12_nor2_1_3     22.9
answer_bit1        AO21     spare_c8_ao21_1_5      19.3
pass_limit_local   INV      spare_c13_inv_0_4      33.4
recirculate        NOR2     spare_c12_nor2_2_3     19.5
key_below_limit    NOR2     spare_c13_nor2_1_3     17.3
recirculate_n      INV      spare_c12_inv_1_4      7.5
table_high_n       NAND2    spare_c28_nand2_1_2    8.1
done_valid         NOR2     spare_c9_nor2_1_3      6.6
write_bit1_n       NAND2    spare_c4_nand2_1_2     18.8
status_hit_n       NAND2    spare_c9_nand2_2_2     11.9
drop_clear         NOR2     spare_c4_nor2_1_3      11.4
drop_next          AO21     spare_c9_ao21_2_5      39.1
drop_keep          AOI22    spare_c9_aoi22_2_6     11.2
drop_reset_n       OAI21    spare_c9_oai21_1_7     5.8
drop_answer        NOR2     spare_c8_nor2_0_3      8.2
sticky_drop        flop     spare_c9_flop_1_1      11.1
drop_d             INV      spare_c9_inv_2_4       1.3
=================  =======  =====================  ===================

The mean is over the cells that were placed when the gate was chosen. The outcome's gates share clusters 12 and 13,
and the status bit's gates clusters 4, 8 and 9. The spare for drop_keep is an AOI22 standing in for a NOR2, and the
one for drop_reset_n an OAI21 standing in for a NAND2. The reach check's own picks by register distance are not used.

Building the partition change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make revb-partition`` builds B's partition in ``build/revb/flow/ntr_partition`` from A's routed partition after its
ECO, with the flow's own steps and the partition's configuration:

1. ``make revb-partition-synth`` synthesises B's patched RTL with the partition's settings, for equivalence.
2. The change step wires the spares and removes the wires of every touched net (44 in all, with the tie nets of the
   seven clusters used). It checks that every instance keeps A's master, location, orientation and status, and stops
   on any difference.
3. The touched nets are routed in a scratch session (``eco/partition_route.tcl``).
4. Their new wires are copied code by code into the edited database (``eco/partition_splice.tcl``).
5. The flow's final report writes the SPEF and ``6_final``, and its GDS step the merged GDS.
6. ``make revb-partition-wiring`` (``eco/held_wiring.tcl``) checks that every cell and every untouched net of B is
   A's, wire code for wire code.

The scratch session is needed because the detailed router rips up every regular net it is given. Our first script
routed in A's database and its first round swept the whole partition (29.3 minutes, 362 violations). The scratch
session reads the edited partition as a DEF and turns every untouched net into a special net, its wires copied shape
by shape into special wires, which the router takes as fixed metal. It reads the DEF rather than the database because
held nets in a database read from ``.odb`` crash the router. Cells and special wires more than 4 um from the touched
nets' global-route guides are then deleted, and routing obstructions on M2 to M6 close the rest of the die, so no new
wire can go where A's wires were dropped. Nothing else of that session is kept.

=====================================  ==================================  ==================================
Route of the change                    Reroute in A's database             Held nets in a scratch session
=====================================  ==================================  ==================================
Nets routed                            43, and the whole partition swept   44
First round                            29.3 minutes, 362 violations        5.0 minutes, 208 violations
Detailed route to the end              stopped in round 2                  16.1 minutes, 0 violations
Peak memory                            10.5 GB                             5.0 GB
Untouched nets                         rerouted                            A's wiring
=====================================  ==================================  ==================================

The final route gave the 44 nets 918 um of wire with 1,513 vias (record "Revision B partition", section "Routing only
what changed"). Most of its time goes to the two rounds that rip up every tile and the last one, whatever the size of
the change.

Timing and sign-off of the partition change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sketch had 15 gates. One recirculate NOR2 drove five pins, and recirculate and key_below_limit read the
existing ``p2_record[58]`` net. On spares chosen by distance to their registers it failed setup and slew at SS. The
NOR2 stood at (74, 96) um, 35 um from the resolution logic at (81, 68) um that drives and reads it, and carried
19.3 fF with 331 ps of slew. The update valid went out through it and an inverter at (51, 97) um and back, 376 ps on
the path from ``p2_lane`` to ``sb_key`` and ``sb_valid``. The pass-limit net gained two loads about 80 um from its
inverter. A try with the two NOR2s but the old pass-limit net still had 6 pins over the slew limit (worst 291.7 ps)
at +23.9 ps of setup. The final change meets both (record "Revision B partition", section "Timing of the change"):

=====================================  =======================  =======================
Sign-off at SS (func)                  First sketch             Final change
=====================================  =======================  =======================
Setup WNS                              -255.3 ps (12 missed)    +23.3 ps
Pins over the slew limit (280 ps)      10 (worst 331.8 ps)      0
Hold WNS at FF                         +7.4 ps                  +7.4 ps
Spares used                            16                       18
Nets touched                           43                       44
=====================================  =======================  =======================

Sign-off of ``ntr_partition-revb`` on the build of commit a1482b9 (record "Revision B partition", section
"Sign-off") passes every check but ``record``, which fails because no run of B has been recorded with
``--record``. Its configuration keeps the partition's limits and adds a frozen table that holds base layers,
placement, pins and outline to A's routed partition.

=====================================  =============================================================================
Check                                  Result
=====================================  =============================================================================
Frozen                                 no cell added, removed, moved or resized, 44 nets rerouted
Setup, hold                            +23.3 ps at SS (A: +23.6 ps), +7.4 ps at FF
Slew, capacitance, fanout              no pin over
Equivalence                            passes against B's RTL synthesised with the partition's settings
Testbench on the netlist               22 of 22 items
Routing, DRC, LVS                      no router marker, DRC (the deck's default 36 of 143 windows) and LVS pass
IR drop, power                         0.80% (5.6 mV) as in A, 76.4 mW on the workload (A: 75.4 mW)
Record                                 fails, no recorded run
=====================================  =============================================================================

The XOR of B's GDS against A's shows no difference on any of the 13 drawn layers below M1 (record "Revision B
partition", section "XOR below M1").

Top change at gate level
~~~~~~~~~~~~~~~~~~~~~~~~

The top's change sits in the issue grant, ``u_issue/u_grant``. The top is synthesised with its hierarchy kept, so the
grant module's ports and the wires that meet its round-robin (``u_issue/u_grant/u_round_robin``) keep their names,
and the sketch names its nets by those wires rather than by netlist names. It taps five of them:

======================  =========================================================================================
Net in ``u_grant``      Revision A's meaning
======================  =========================================================================================
``parser_request``      The judged parser entry is eligible (``head_request``). Only the round-robin reads it.
``request[1]`` to 4     Partition 0 to 3 requests: ``recirc_more`` in the cycle after its own grant, else
                        ``recirc_valid``.
``room``                A grant can be made (the round-robin's ``enable``).
``grant_next[0]``       The parser grant being decided (``parser_grant_next``).
``reset_n``             The core reset at the grant's registers.
======================  =========================================================================================

The top's spare check (``eco/top_spare_reach.tcl``) finds these nets in a routed top and checks each against the
logic around it. ``head_request`` must be driven from outside the grant, and the partition requests and ``room`` by
the grant's request logic outside the round-robin. ``parser_grant_next`` must reach the ``D`` of ``grant[0]`` through
one gate, and the reset is the net of ``core_reset_n``'s buffer tree that enters that gate. The round-robin's loads
of a request may sit behind placement buffers inside it, which move with them, and the check stops if a buffer
outside the round-robin feeds it.

Two groups of loads move. The round-robin's loads of ``parser_request`` move to parser_pass, and its loads of each
``request[p]`` move to that partition's recirc_pass. The round-robin then sees requests from one side only: from the
partitions, unless the head is starved or no partition requests, and from the parser otherwise. Its own search is
left as it is, so it keeps revision A's order among the partitions, and a parser grant still makes the next search
start at partition 0.

The loss count is three bits and a starved bit, the count's carry, each in a spare flop. A spare flop has only
``QN``, so each flop stores the inverse of its bit and ``QN`` gives the bit itself. Every ``D`` comes from a NAND2
with keep, which is low in reset and in the cycle of a parser grant, so the count is zero after that edge, as in the
RTL. A loss needs no look at which partition won. In a cycle in which a grant can be made, the head is eligible and
the parser is not granted, a partition is, so the count steps on ``parser_request`` and ``room`` whenever keep is
high. At the eighth loss the three bits wrap to zero and starved is set. Starved stays set until a parser grant,
because the count cannot step while it is set: an eligible starved head is always granted.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - Cell
     - Function
     - Inputs
     - Drives
   * - quiet_low
     - NOR2
     - ``request[1]``, ``request[2]``
     - parser_clear
   * - quiet_high
     - NOR2
     - ``request[3]``, ``request[4]``
     - parser_clear
   * - parser_clear
     - AO21
     - quiet_low and quiet_high, starved ``QN``
     - parser_pass
   * - parser_pass
     - AO21 as AND2
     - ``parser_request``, parser_clear
     - the round-robin's loads of ``parser_request``
   * - request_n (four)
     - INV
     - ``request[p]``
     - recirc_pass of the same partition
   * - recirc_pass (four)
     - AOI22 as AOI21
     - ``parser_request`` and starved ``QN``, request_n (on ``B1`` and ``B2`` joined)
     - the round-robin's loads of ``request[p]``
   * - reset
     - INV
     - ``reset_n``
     - keep
   * - keep
     - NOR2
     - reset, ``grant_next[0]``
     - the four ``D`` NAND2s
   * - step
     - AO21 as AND2
     - ``parser_request``, ``room``
     - toggle0, carry0
   * - toggle0
     - XOR2
     - loss0 ``QN``, step
     - loss0_d
   * - carry0
     - AO21 as AND2
     - loss0 ``QN``, step
     - toggle1, carry1
   * - toggle1
     - XOR2
     - loss1 ``QN``, carry0
     - loss1_d
   * - carry1
     - AO21 as AND2
     - loss1 ``QN``, carry0
     - toggle2, starved_next
   * - toggle2
     - XOR2
     - loss2 ``QN``, carry1
     - loss2_d
   * - starved_next
     - AO21
     - loss2 ``QN`` and carry1, starved ``QN``
     - starved_d
   * - loss0_d, loss1_d, loss2_d, starved_d
     - NAND2 (four)
     - keep, and toggle0, toggle1, toggle2 or starved_next
     - ``D`` of its flop
   * - loss0, loss1, loss2, starved
     - SDFHx1 (four flops)
     - ``D`` from their NAND2s; clock, scan enable and chain as the spares have them
     - from ``QN`` as above

That is 25 gates and four flops, against the limit of 30 gates: six AO21, five inverters, four NAND2, four AOI22,
three NOR2 and three XOR2. Four AO21s work as AND2, with their ``B`` input left on the cluster's tie net, which is
low, and each AOI22 gives ``request[p]`` and not (``parser_request`` and starved) with its ``B`` inputs joined on the
request's inverse. AO21 is the only non-inverting gate among the spares, so an AND2 has no other one-gate stand-in.

A first sketch gated each partition's request with an AND2 (an AO21) of the request and a NAND2 of
``parser_request`` and starved: 22 gates, but two of them on the parser head's request, the top's slowest path.
Built on the top of commit d8a69d5, whose grant path met setup by 2.6 ps, it missed setup at SS by 217.1 ps on that
path into the admission's credits (record "Tenth pass", section "Revision B of the top"). The AOI22 puts one gate
there on each way into the round-robin, for three gates more off that path. The other kinds have
stand-ins as in the partition: a NAND2 is an OAI21 with ``A2`` on the tie or an AOI22 with ``B1`` and ``B2`` on it, a
NOR2 is an AOI22 with its inputs joined in pairs, and an inverter is a NAND2 or NOR2 with its inputs joined.

We checked the sketch against revision B's RTL with Yosys. A structural copy of it, built round revision A's request
selects and round-robin with each cell written as its Liberty function and each spare flop without reset, was
compared with revision B's ``ntr_issue_grant``. A bounded proof of 40 cycles from a reset and a temporal induction
over the grant, round-robin and count registers both pass. With carry0 in place of carry1 at starved_next, both
fail. The copy was made for that check and is not part of the flow.

The change lengthens the grant loop, which has been the top's worst setup path in every build. The parser's request
passes one AO21 more before the round-robin, and one AOI22 on its way to the partitions' requests. The count's ``D``
inputs hang two gates after ``grant_next[0]``, which already ends the loop at the grant register and the admission.

Spares for the top change
~~~~~~~~~~~~~~~~~~~~~~~~~

The change needs four spare flops on the core clock's tree and in a chain, six AO21s, four AOI22s, four gates that
can be a NAND2, three that can be a NOR2, three XOR2s and five that can be an inverter, all near the grant region
(``x`` 170 to 220 um, ``y`` 166 to 196 um). A cluster of one set has one of each kind, so the clusters whose grid
point falls inside the grant region hold three sets each (``NTR_GRANT_SPARE_SETS``).

``make revb-top-spares`` takes for each gate a free spare within 25 um (x plus y) of the region's box. As in the
partition, it is the one nearest on average to the cells of A that the gate connects to and to the spares already
taken by the gates it meets. The gates are taken in the order of the check's table, which starts from the parser
head's request, the top's slowest path, on its way to the partitions' requests. A spare flop must be clocked from a
leaf of the core clock's tree through buffers and an even number of inverters but no clock gate, so that it counts
on every rising edge, and its ``QN`` must go on in a scan chain.

On the globally routed top with the trunk pads side by side (variant ``pads0`` of commit bfce99f, check of commit
38f6e26) every gate and flop finds a spare. The AO21s are still the tightest kind, with 20 free within reach for the
ten needed, and the four flops sit on leaves of the core clock's tap tree and in chains. ``make revb-top-cases`` sees
the check fail with a reach of 5 um, and on the placed top, whose spare flops are not yet on the clock tree.

That top is not the one the change will be made on, which is A's final top after its post-route ECO, so the check
must be run again there. No run of the top's change is recorded yet, and B's top has no database, sign-off or XOR.

Verification
------------

The reference model (``model/ntr_ref_pkg.sv``) implements the resolution of the interface document. Two Murphi models
check the packet loop and the scoreboard pipeline before the scoreboard RTL; the models document gives their scope and
results. The top's bench models the array as a pipeline that rewrites every context bit it is allowed to, programs
descriptors over the ring, and checks every issued and released packet against the model. Its runs include a
sustained workload that prints ``FIGURE issue_rate_pct``, an uncontended run that prints ``FIGURE
recirc_latency_cycles``, each reset alone in mid-traffic with an access in the first cycle after it, and back-pressure
on both outputs. The partition has a bench of its own. The design review document lists the test or run that covers
each finding.
