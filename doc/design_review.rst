Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it step by
step. A second reading of the plan added six cases (S1 to S6), the review of the later grant-region change ten more
(G1 to G10), the review of the read-port change thirteen more (R1 to R13), and the review of the recirculation places
three more (C1 to C3). Each row gives the failing case, its severity, the fix now in the specification or the reason
for none, and the test or run that covers it. Top bench runs are named ``top:NAME`` and partition bench runs
``partition:NAME``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back parser packets. Eligibility was only computed when an entry reached the second place, so the grant
       after a parser grant either reused the old head's checks or skipped a cycle (half rate).
     - high
     - Every queue entry is looked up as it is written and snoops each update. In the cycle after a parser grant the
       second entry is judged with its credit and unit place already charged.
     - ``top:backtoback`` (full-rate new packets with same-key and last-credit cases)
   * - O2
     - Exit A at edge 0 and B at edge 1 to one partition. A's output record loaded from ``p3`` at edge 6 held B's
       result, so A re-issued with B's next table.
     - high
     - ``p3``'s record and outcome are copied into ``p4`` at edge 5, and the output buffer loads from ``p4``.
     - ``partition:backtoback``
   * - O3
     - Two-entry issue and deparser buffers behind a registered grant load on two cycles of three (about 67%).
     - high
     - Three entries, granting while occupancy plus pending loads is at most two.
     - ``top:workload`` (``FIGURE issue_rate_pct``, goal 99.5), ``top:backpressure``
   * - O4
     - A same-key packet granted between an exit and its scoreboard update overtakes the recirculating packet.
     - medium
     - As L3.
     - ``top:samekey``, scoreboard-pipeline model
   * - O5
     - The descriptor fields added up to 252 bits, leaving four bits unassigned.
     - medium
     - Gateways 159:0, next pointers 189:160, enable mask 237:190, reserved 255:238, each given once in the interface
       document.
     - every bench run programs descriptors with every field non-zero; ``partition:mask_sweep``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Core reset alone with packets in the array. A returning packet took a slot without a credit; its departure
       returned a credit never spent and wrapped the unit count and its key's count.
     - high
     - A core reset discards the unit's packets. For the 128-cycle clear after release every exit is taken, dropped
       without slot, credit or update, and counted. The array is reset with the unit or drains within the clear.
       Credits and the unit count saturate with assertions.
     - ``top:core_reset`` (mid-traffic, parser access in the first cycle after the clear)
   * - L2
     - Registering ``issue_ready`` and ``deparser_ready`` loses or duplicates packets when back-pressure starts or
       ends.
     - high
     - The receiver's ready pops the output buffer in the same cycle, with three-entry buffers.
     - ``top:backpressure`` (every packet leaves exactly once)
   * - L3
     - Same-key overtaking in two windows: between a recirculating decision and its visible update, and for an entry
       that reached the head without a lookup.
     - high
     - The exit-key history holds keys from the exit transfer until the update is snooped; every entry is looked up as
       written and is not eligible until its count has arrived.
     - scoreboard-pipeline model, ``top:samekey``
   * - L4
     - Credits charged at issue, two cycles after the grant, let 65 packets into a 64-slot partition with the deparser
       stalled.
     - medium
     - Charge on the edge that registers the grant.
     - ``top:laststall``, packet-loop model, the partition's free-slot assertion
   * - L5
     - The ring node took frames while its crossing was busy, so descriptor words were lost or mixed.
     - medium
     - A frame for a busy node returns as an error answer in the same slot and the master retries. The service time is
       stated in the interface document.
     - ``top:config`` (back-to-back ring writes, busy answers, final contents)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 120 x 84 um partition is 76% utilised once macro halos are counted.
     - high
     - A first cut of 120 x 100 um, checked against the first placed netlist; the outline is fixed at freeze.
     - floorplan check at the first placement (52.2% at 96 slots)
   * - B2
     - Nine context macros in one row with pin edges towards the logic need 148 um against 120.
     - high
     - Upright mirrored pairs with backs abutted sharing pin channels, a row of about 114 um; the descriptor macro
       outside the row.
     - partition floorplan check (orientation, channel width), ``check_placement``
   * - B3
     - A 56 um north strip is 93% full, and upright scoreboard macros in the buses' path leave 944 tracks.
     - high
     - A 72 um strip, about 72% full, with the scoreboard macros at the strip's west end.
     - the top's global route on the placed top: no overflow, M4 35% and M6 28% used (run record of the top's first placements)
   * - B4
     - The top's straps and pins were planned on M8, above the top's M7 limit.
     - medium
     - The top's grid ends on M7; its straps are its pins and join the partitions' M6 pins through V6.
     - sign-off's routing and IR checks at the top

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The exit-key history of the last five exits either held a key for ever once traffic stopped, or let it expire
       too early when a configuration access held the broadcast for a cycle.
     - high
     - A key is held while its record waits in the exit buffer and then for a fixed five cycles from its broadcast,
       whatever else exits.
     - ``top:samekey`` (with a held broadcast), scoreboard-pipeline model
   * - S2
     - Two-packet partition output buffers let one port group recirculate only two packets in three cycles.
     - high
     - Three places on the done side and five on the recirculation side, which also cover the credit loop
       (specification, Buffers and throughput); reads in flight counted, a place freed in the cycle its ready is
       high.
     - ``partition:onegroup_rate``, ``partition:done_rate``, ``top:onegroup`` (its chain loads)
   * - S3
     - ``recirc_valid`` stays high for the packet just granted, so an isolated recirculation is granted twice; under
       revision B's strict priority that costs an issue slot.
     - medium
     - A registered ``recirc_more`` output, used as the request of the partition granted in the previous cycle.
     - ``partition:recirc_more``, ``top:onegroup``
   * - S4
     - An array that rewrites the hazard key or port group leaks scoreboard counts and credits.
     - medium
     - The interface requires the array to return key valid, key and pass record unchanged.
     - the top bench's array model rewrites every other context bit in every run
   * - S5
     - An asynchronously asserted reset reaches synchronous-reset flops inside their setup window.
     - high
     - Plain two-flop synchronisers on both edges of each reset.
     - the four-state reset simulation and sign-off's crossings check, both in the first full pass (not run yet)
   * - S6
     - Scoreboard macros rotated by 90 degrees cross the die's fin direction.
     - high
     - The macros stand upright; the floorplan check rejects any 90-degree rotation.
     - floorplan check (macros upright), and its failing case with an R90 macro

Grant-region change
-------------------

The RTL change that gathers the one-cycle grant loop beside the issue buffer (commit d4a151d, with the overflow
entries' rename of commit 766b8a0 and the specification's section Grant region and long wires) was reviewed apart from
its writing. Each case below was worked from the requirements, the specification and the interface document through
the new RTL (parser judgement, admission, issue grant and links, exit buffer, and the changed parser queue, exit
stage, issue merge, input and merge buffers), and then simulated. The runs were the twelve top bench runs, five seeds
each, with the bench before and after commit ddb29f0 on the RTL of commit 6b2141d, and a monitor bound to the RTL for
this review only (not in the repository). It counted each case, and checked in every cycle that the judgement's key,
key valid and partition copies equal the queued packets' own bits, that both sides of the queue form the same write
condition and that every merge select equals its bit of the grant register. No cycle broke these. With three seeds of
every run, the top's outputs (valids, readies, data while valid, ring output) were also traced at every edge on this
RTL and on that of commit 766b8a0, and no edge of 641,707 differed. The synthesis figures in the specification were
not checked, and no placement or route of this RTL was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Exits arrive in every cycle. A held cycle leaves two records in the exit buffer, and it keeps two while exits
       keep coming. The next held cycle, 60 or more edges later, drops ``exit_ready`` for one cycle. The interface's
       Exit interface section says that a single held cycle leaves it high and that it falls only when held cycles
       come in consecutive cycles. The RTL before the change does the same, edge for edge.
     - low
     - None in the RTL, because a full two-place buffer, which the requirements set, cannot take an exit in a held
       cycle. The Exit interface section must say that ``exit_ready`` falls for one cycle after a held cycle whenever
       the buffer then holds two records, that is from a held cycle with an exit arriving until the first cycle
       without one. The section now says so.
     - port traces of the twelve runs at seed 1: 340 one-cycle drops, each right after a held cycle. The bench accepts
       ``exit_ready`` low during any configuration access, so it does not check this rule.
   * - G2
     - A same-key packet is judged while the only record that holds its key waits in the exit buffer's overflow
       entry. The RTL holds the key as specified, but no run reached the case in five seeds, and with the overflow
       entry left out of the key history all twelve runs still passed.
     - medium
     - No RTL change. In the bench a configuration read during a stream of 48 back-to-back exits leaves the buffer
       holding two records, and a same-key packet is timed to be judged in the key's first cycle in the buffer, its
       issue edge checked exactly.
     - ``top:samekey`` (six overflow windows, two of them reach the case in every seed). The faulty copy fails them
       and the hazard rule.
   * - G3
     - A charge and a return of a partition's last credit at one edge. The count must stay at one and the credit
       available, so the next packet of the group issues in the next cycle, as the RTL does. The runs met this twice
       per seed by chance and judged only the final counts, so with the credit read as spent whenever a return met
       the charge all twelve runs passed. A charge at zero credits cannot happen, because a grant needs the credit.
     - low
     - No RTL change. The bench sweeps one deparser pop against two packets at the last credit and checks both issue
       edges (the second at max(p2 + 4, X + 5) for parser edge p2 and pop X).
     - ``top:laststall`` (seven trials, one with the charge and the return at one edge, three with a return at zero
       credits). The faulty copy fails it.
   * - G4
     - A charge and a return at one edge with 254 packets in the unit. The count stays at 254 with room, so a second
       waiting packet issues in the next cycle, as the RTL does. With room read as taken whenever a packet was
       charged at 254, all twelve runs passed. A charge at 255 cannot happen, because room is low.
     - low
     - No RTL change. The bench pops the stalled deparser 1, 2 and 3 times at the cap and checks that one new packet
       issues per pop, at X + 5 onwards.
     - ``top:laststall`` (unit cap). The faulty copy fails it.
   * - G5
     - A hazard count reaches zero in the cycle of judgement, or a new entry's count is formed while the decrement is
       in U1, U2 or the write. No fault: the registered zero test is loaded from the count's next value, so in every
       cycle it equals the zero test of the count itself.
     - none
     - None needed. The bench now checks the issue edge of a same-key packet exactly, max(p + 5, ef + 9) for parser
       edge p and final exit ef, for packets taken from 10 edges before to 6 after the final exit.
     - ``top:samekey`` (17 release windows). A zero test one edge late fails them and the hazard rule.
   * - G6
     - A parser grant in the same cycle as a queue write into the judged entry. No fault: a write reaches the judged
       entry only when the queue is empty, and an invalid entry is never eligible. With the queue full, the write
       goes into the entry granted in the cycle before, whose grant has already moved the judge pointer.
     - none
     - None needed. Over five seeds the review monitor counted 5,678 writes into the judged entry, none while it
       was valid, and 76,981 writes into a full queue's leaving entry.
     - ``top:backtoback``, ``top:workload`` and every run with new packets, each packet against the model
   * - G7
     - Grants alternate between the parser and a partition in back-to-back cycles. No fault: each merge select
       register loads the grant being decided in every cycle and resets with the grant register, so the parser's
       select is zero unless its grant is registered.
     - none
     - None needed. About 44,000 alternations each way over five seeds, with every select equal to its grant bit.
     - every traffic run, each issued packet against the model
   * - G8
     - The exit buffer holds two records, the head leaves and an exit arrives in one cycle. No fault: the overflow
       entry refills the head and the new record takes the overflow entry at that edge, and ``exit_ready`` stays
       high with two records only when the head surely leaves.
     - none
     - None needed. About 129,000 such cycles over five seeds.
     - ``top:config``, ``top:ring_reset``, ``top:arbitration``, ``top:core_reset``, ``top:onegroup`` (order and
       content of every packet)
   * - G9
     - A core reset in mid-traffic. No fault: every new control register (valid bits, count flags, pointers, merge
       selects, the exit buffer's valid bits and ready) has a synchronous reset, and the copies and counts without
       one are read only behind valid bits.
     - none
     - None needed. Each of the 16 resets of a run met a full overflow entry, a registered grant and queued
       entries.
     - ``top:core_reset`` (parser access in the first cycle after the clear)
   * - G10
     - ``scan_en`` or ``test_mode`` must open every clock gate. No fault: the exit buffer's two new gates take both
       through the gate wrapper, and the new select and copy registers are narrower than 64 bits and ungated.
     - none
     - None needed. In a review simulation of ``ntr_top`` with every enable idle, eight gates (exit buffer, parser
       queue and input buffer, issue and deparser buffers) passed every clock edge with either pin high and none with
       both low.
     - review simulation only, not in the repository. The scan shift simulation was not run on a netlist of this
       RTL.

Read-port change
----------------

The read port's rule of the partition pipeline, as changed for one loaded port group (commit c9a9db2, with the
interface document's section Partition pipeline and the specification's section Buffers and throughput), was reviewed
apart from its writing. Each case was worked from the requirements and the interface document through
``ntr_read_arbiter`` and then simulated. The runs were both benches of revision A and of revision B on that RTL, with a
monitor bound to the arbiter for this review only (not in the repository) that counted each case. Copies of the
arbiter with one term of the rule changed were run on the partition bench and on the top bench's ``onegroup``,
``arbitration`` and ``core_reset`` runs, and two of them also on revision B's chain loads. The partition bench
predicts the read port in every cycle and failed on every changed copy but one (R6), which no port traffic can show.
The top bench judges the rule only through the chain loads' issue rates and the done bound, and passed every changed
copy. Counts are per partition and for revision A unless B is named. The sign-off command was
not run for this review.

In the cases below the level is the recirculation buffer's occupancy plus its read in flight, as in the interface
document, and the count is the done queue's passed-over count. The count rises only in a cycle that grants a
recirculation read, and above zero it never holds (R4). A count of k therefore means that each of the k cycles before
read a recirculating packet, and from two on one of them is in the buffer and one in flight. With the head staying and
the recirculation side asking, a count of three or more meets a level of exactly two.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full recirculation buffer with a done packet waiting. With the head staying the recirculation side has no room,
       so the done read is taken under any order. With the head leaving the done read goes first, and the level falls
       from three to two (two packets and a read in flight in cycle n, two packets at edge n+1). Two is still enough
       for the top's next grant. No fault.
     - none
     - No change.
     - ``top:onegroup`` (about 5,470 done reads at a full buffer with the head leaving, 2,100 in B),
       ``top:arbitration`` (the first of each pair), ``partition:done_backpressure``. A copy without this term gives
       99.90% on A's 3-pass load and fails seven partition runs.
   * - R2
     - A full recirculation buffer with no done packet waiting. With the head staying neither side can read and the
       read is lost, as the specification says. This happens mostly in the warm-up of each chain load. The issue slots
       that the loads still lose in their windows (4 on A's 4-pass load, 1 on B's 12-pass load, each traced in group 0)
       have another cause. The recirculation queue was empty and ``p3`` held a done packet, so the only read was a done
       read at a level of two with the head leaving, and the rule had no choice.
     - none
     - No change.
     - ``top:onegroup`` (the issue rates in the README), ``partition:done_backpressure``
   * - R3
     - The passed-over count at three. With the head leaving the recirculation read goes first and the count reaches
       four. With the head staying the done read goes first and keeps the level at two. No fault.
     - none
     - No change.
     - ``top:onegroup`` (about 2,370 such cycles with the head leaving and 388 with it staying, 3,170 and 75 in B),
       ``partition:workload``, ``partition:backtoback``, ``partition:reset``, ``partition:done_rate``. Copies that
       ignore the head or wait for a count of four fail those partition runs. On B the copy that ignores the head gives
       99.55% on the 12-pass load, so the top bench alone would pass it.
   * - R4
     - The count while the done queue does not ask, for example with ``done_ready`` low. A done queue that is passed
       over was asking, so its buffer holds at most two after that edge, and neither the buffer can fill nor the queue
       empty without a done read. It asks in every cycle until its read, and the count rises in each. The count holds
       only at zero, with the done queue empty or with its buffer full before any pass-over. So a done packet once
       passed over is read within fifteen cycles, whatever ``done_ready`` does. No fault.
     - none
     - No change.
     - ``partition:workload``, ``partition:backtoback``, ``partition:descriptor_update``, ``partition:reset`` and
       ``partition:done_rate`` fail on a copy whose count also rises while the done queue does not ask. No run holds a
       count above zero, since none can.
   * - R5
     - The limit of fifteen and the done bound. A done packet in ``p3`` at edge 4 with its queue empty is passed over
       in cycles 4 to 18 at most and read at edge 20, so with the deparser free it leaves at edge 24. While its buffer
       has room, the next done packet of the group is read at most 16 cycles after the one before it. At fifteen an
       asking done queue is granted, so the four-bit count never wraps. No fault.
     - none
     - No change.
     - ``top:arbitration`` (worst 24 edges in A and B, the second of each pair at the bound),
       ``partition:done_backpressure`` (18 recirculations and 4 done in 18 cycles). The top's check is an upper bound
       and passes a limit of fourteen, which four partition runs fail.
   * - R6
     - A core reset with the count above zero. The RTL clears the count with the rest of the read port's state, as the
       interface document says. A count kept through the reset cannot be seen at the ports either. After a release
       the first cycle in which the done queue asks finds its buffer empty. A recirculation packet that asks in that
       cycle was already waiting in the cycle before, when it had the port to itself, so it asks only because its head
       leaves a full buffer. The done read therefore goes first, alone or at a full buffer, and clears the count before
       any contest. The bench's reset also holds ``recirc_ready`` low in the cycle before its first edge, so a kept
       count can be three at most. A search of every input sequence from reset under the bench's read-port rule found
       no contest before the first done read, and 300 directed resets that met a count of three at the reset edge gave
       the same port traffic on the RTL and on a copy that keeps the count, which passed every partition run.
     - none
     - No change. The reset clause is read in the RTL, since no bench run can tell a copy without it apart.
     - none possible at the ports
   * - R7
     - Several port groups loaded, so the top takes a partition's head once in several cycles. The buffer fills and
       stays full while the head waits, and every done read falls in those cycles. When the head leaves, a waiting done
       packet goes first and the buffer refills in the next cycle, whose count is zero. No fault.
     - none
     - No change.
     - ``partition:workload`` (random ``recirc_ready``, heads held up to 15 cycles, 7,697 contests),
       ``top:arbitration`` (348 done reads into a full buffer in partition 0, heads held up to 88 cycles in B).
       ``top:workload`` has almost no contests, so at the top only the arbitration run loads several groups against
       the rule.
   * - R8
     - The fast path, with the packet's queue empty and the packet in ``p3``. A done read can only go first against an
       asking recirculation side at a full buffer or with a count of three or more, and either means a packet in the
       buffer. A recirculating packet that meets an empty buffer therefore always wins the port, and the uncontended
       re-issue stays at 9 edges. A packet that loses the port joins its queue and is read from it later, with its
       pass record from the ninth memory, written at the edge before. No fault.
     - none
     - No change.
     - ``top:latency`` (9 edges), ``top:onegroup`` (57 recirculating and 1,774 done packets lost the fast path),
       ``partition:workload`` and ``partition:backtoback`` (each packet against the model)
   * - R9
     - Revision B. A packet dropped at its sixteenth pass is resolved as done in ``p3`` and takes the done queue like
       any other. B's eight-loss count lets the parser win at least every ninth cycle while it has an eligible packet,
       so with one group loaded a count of three meets a cycle with the head staying by twelve. In B's 12-pass window
       the count peaked at exactly twelve. The limit of fifteen fired only outside the measured windows (89 times in
       B, 54 in A). No fault, with a margin of three.
     - none
     - No change.
     - ``top:onegroup`` with B's patches, ``partition:pass_limit`` (B). On B the arbiter of commit e1c816d gives
       99.48% on the 12-pass load, as recorded for the change.
   * - R10
     - Starvation of either side. The done side is read within fifteen cycles of its first pass-over (R4). The
       recirculation side loses the port while it asks only at a full buffer, after which the level is two, or at a
       count of three or more, which needs three recirculation reads first. It therefore gets at least one read in two
       while it asks. Neither side starves.
     - none
     - No change.
     - ``top:arbitration`` (done bound), ``partition:done_backpressure``, per-group order and exactly-once checks in
       every run
   * - R11
     - The interface document says that done reads are kept for the cycles that leave the level as it is, a full buffer
       or a cycle in which the head stays. The full-buffer rule only decides when the head leaves, and then the level
       falls from three to two (R1). Both documents also say that a done read from two leaves only the read in flight.
       After that edge the buffer holds one packet and no read, and it is empty one cycle later, once that packet has
       left and the next read is in flight. The specification says that a done packet is served in a draining cycle
       only after fifteen passed-over cycles, which is untrue at a full buffer and when the recirculation side has
       nothing to read (R2).
     - low
     - The interface document's Partition pipeline section and the specification's Buffers and throughput section
       now give these reasons. The rule itself was stated correctly.
     - ``top:onegroup`` (R1), monitor traces of this review
   * - R12
     - The interface document says that a done packet waits for at most fifteen recirculation reads. While its buffer
       is full the count stays at zero and the recirculation side reads in every cycle in which the top drains it, for
       as long as the deparser waits. A packet behind others in the done queue also waits for their reads. What holds
       is R4 and R5.
     - low
     - The interface document now bounds the reads from the done queue's first pass-over and says which packets
       wait longer.
     - ``top:arbitration``, ``partition:done_backpressure``
   * - R13
     - The interface document's pipeline table says that at edge a+4, with the packet's queue empty and its buffer able
       to take it, the context read is issued. The other queue can win the port, for example when a done packet in
       ``p3`` meets an asking recirculation side with no done rule holding (1,774 times in ``top:onegroup``). The packet
       then joins its queue. The text is older than this change.
     - low
     - The row now says that the read is issued when the other queue does not win the port.
     - ``top:onegroup``, ``partition:workload`` (R8)

Recirculation places
--------------------

The recirculation buffer's five places (commit 3870800, with the specification's section Buffers and throughput and
the interface document's section Partition pipeline) were reviewed apart from their writing. The credit loop was
traced through ``ntr_deparser_merge``, ``ntr_admission`` and ``ntr_issue_grant``: a done read at edge ``t`` loads the
done buffer at ``t+1``, the deparser grant is registered at ``t+2``, the transfer at ``t+3`` returns the credit, and
the parser grant registered at ``t+4`` leaves the head in place in the cycle that ends at ``t+5``. Revision B's patch
masks requests inside the same grant and changes none of these edges. The top bench was run with five places on 3
passes at 75 and 80 cycles, 2 passes at 60 and 80, and mixes of 2 to 4, 2 to 8, 1 to 2, 1 to 3, 1 to 6 and 2 to 20
passes at 30 to 82 cycles (100.00% each), revision B on five of these loads (100.00%), and every chain load with the
scoreboard's done bound turned on (no miss, with five places or three). These runs are not in the repository. The
argument assumes that a credit is used as soon as it comes back; under revision A's round robin a credit can wait
while the partition wins, so it is not a proof, and no load was found that breaks it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two more places of 577 flops add about 680 um2 placed and 733 um2 after the tree. The partition frozen with the
       outline routed at 54.0% of its core less macros, so the new one routes near 62%, outside the 54% +- 3 that the
       floorplan check applies, and the outline is locked. Moving CI's placed target from 47% to 54% would relax the
       check that catches this.
     - high
     - The targets stay. The miss is a pending row (``ntr_partition_utilization``), and the floorplan check reports an
       item with a pending row as pending and fails a row whose item passes. The partition routed at 63.7% and gives
       SIGNOFF PASS.
     - ``make check-floorplan``, CI's placed check, case ``floorplan_stale_pending``
   * - C2
     - The change edits revision A's RTL after the freeze, so A's routed partition, its sign-off and the base of
       revision B's change script no longer stand.
     - high
     - The change was asked for with a new layout of both revisions. A's partition was rebuilt and signed off, and B's
       was built again from it by its change script.
     - ``signoff`` on both revisions, ``runs/eighteenth_pass.rst``
   * - C3
     - The specification's overview still gave every output buffer three packets.
     - low
     - It now gives five places on the recirculation side and three on the done side.
     - none (text)
