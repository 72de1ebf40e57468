Protocol models
===============

Two Murphi models check the hazard protocol of Avellanedo-NTR before the scoreboard RTL is written. The packet-loop
model follows packets as messages between the parser, the top, the array, the partitions and the deparser, and checks
credits, slots, scoreboard counts, the hazard hold, order and deadlock. The scoreboard-pipeline model steps the top's
scoreboard one clock edge at a time, with every table and register that the Avellanedo-NTR interface document names in
its sections on the scoreboard pipeline and the exit-key history, and checks that an eligible parser head never has a
tracked packet of its key.

``make model`` generates each verifier with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and
runs it on two threads, under ``build/model``. It is not part of CI. A model must finish within five minutes, and
idle registers and buffer places are left undefined so that a state depends only on what is live. Each
model is also run with a few known-bad rules, the failing cases of the design review, and each of those runs must fail
with its expected message, so that we see every check fail at least once.

Packet loop
-----------

The model is asynchronous: any agent may act whenever its inputs allow, so every relative timing of the agents is
explored. A packet is a record (key valid, key, port group, charged, tracked) that moves between buffers. Partitions
keep their packets in slots, and their free list and queues hold slot numbers, as in the RTL.

=====================  ===================  =======================================================================
Message                From, to             What the receiver checks
=====================  ===================  =======================================================================
new packet             parser, top          queue has room (ready)
grant                  top                  head eligible: count zero, key not held, credit, unit below the cap
recirculation grant    top, partition       the partition's buffer holds a packet of its own group
issue transfer         top, array           a credit is held
exit and broadcast     array, partition     a free slot exists and is not held
decision               partition            the slot is held by a packet in the pipeline
scoreboard update      partition, top       no count below zero or above the counter range
context read           partition            the slot is held, then it returns to the free list
done transfer          partition, top       the packet holds a credit, credits stay at most ``SLOTS``
deparser transfer      top, deparser        the packet is the oldest done packet of its group
=====================  ===================  =======================================================================

Size. Two partitions of two slots, two keys and two-bit counters. The cap follows the rule of 255, the largest count
of the counter, so it is 3 here, and the four slots are one more than the cap, as 256 slots are one more than 255. The
issue buffer holds two packets, standing for the grant register and the issue buffer, so that a packet can be granted
and not yet issued. The array holds two, so four packets of one key can be between their grant and the first exit,
one more than the cap. The parser queue is its head alone, each partition has one place in each output buffer, the
deparser buffer has one place and one scoreboard update can be in flight.

Checks, after every step unless noted:

* Ownership. Every slot is in exactly one of the free list, the pipeline and the two queues, and is held exactly when
  it is not free. Credits plus the charged packets of a partition equal ``SLOTS``. The unit count equals the charged
  packets and stays at or below the cap.
* Data. For every key, the count plus the increments in flight equals the tracked packets plus the decrements in
  flight. The history holds each key exactly as long as an untracked packet of that key is between its exit and its
  decision or its increment is in flight.
* Order. A done packet reaches the deparser with no older done packet of its group still behind it. When a new keyed
  packet is granted, no packet of its key is tracked, and a packet of its key that is between its exit and its
  decision fails if it then recirculates.
* Deadlock. No reachable state is stuck, and from every reachable state the unit can drain: no packet in the unit,
  counts and history zero (a rumur liveness property).

The parser may stop at any time and the deparser may hold its ready low for any time, so deparser back-pressure is
explored to every depth.

Scoreboard pipeline
-------------------

One rule is one clock edge. Its parameters are the inputs of the cycle that the edge closes: an exit record (none,
untracked with a key, or tracked with a key), whether the broadcast is held for a descriptor access, the decision of
the record in ``p2``, a parser packet with its key, and whether the merge grant picks an eligible parser head. The
registers follow the interface document edge for edge:

==================  ========================================================================================
Register            Contents
==================  ========================================================================================
exit buffer         two records, ``exit_ready`` registered from the next occupancy
``p0`` to ``p2``    the record in the partition pipeline, loaded at edges ``a`` to ``a+2``
update register     the partition's ``sb_valid`` register, loaded at ``a+3`` from the decision
``U1``, ``U2``      top update stages, loaded at ``a+4`` and ``a+5``
read data           update copy word read for ``U1``, captured at ``a+5``
written update      the update and word written at the last edge
update copy         two words of two 2-bit lanes, read for ``U1``, written from ``U2``
lookup copy         the same table, read by each new parser entry, written with the update copy
exit-key history    five stages, loaded at each broadcast of a record that may recirculate
parser queue        two entries, each with key, lookup lane, count and count-valid flag
==================  ========================================================================================

Size. Three keys: two share word 0 in lanes 0 and 1, and one is lane 0 of word 1. That is the smallest set in which a
read-modify-write can meet the previous write on the same lane, on the other lane of the same word, and on another
word. The exit buffer and the history have their real depths. The queue keeps the head and the second entry, which is
judged in the cycle after a parser grant. On the array's side we allow at most two tracked packets, and at most two
untracked records in the exit buffer or the history at once.

Checks, after every edge:

* Every parser entry with a valid count holds the count of its key as seen at the snoop point: the tracked packets,
  less the increments and plus the decrements still in the update register or ``U1``.
* Both memory copies agree, and each lane equals that count less the update still in ``U2``.
* An eligible head has no tracked packet of its key, and no packet of its key between its exit transfer and its
  decision.
* No count goes below zero or above its range.

Decisions made in writing the models
------------------------------------

The interface document leaves these points open. We chose the simplest rule that keeps the design correct, and the
RTL should follow them.

* A parser entry is matched against both exit-buffer entries, but only against records that may recirculate (key
  valid, untracked, next table below 48), the same condition that loads the history.
* The top keeps the update written at the last edge, with its word, for one more cycle. It serves both the lookup of
  an entry written at that edge and the forwarding of the next read-modify-write.
* Forwarding compares word addresses (key bits 9:3), not keys, and forwards the whole written word, so that the other
  lanes of the word keep the update just written.
* At most one entry enters the parser queue per edge. Snooping and the count-valid step act on every entry before a
  grant shifts the queue, so counts move with their entries, and a new entry is written behind the remaining ones.

The models also allow more than the design can do, which makes the ownership, data and order checks stronger. The
merge grant, the read port and the deparser merge choose freely among their requesters, which covers round-robin and
revision B's priority. Every keyed untracked exit may recirculate. A broadcast may be held in any cycle in which the
exit buffer has a record. A tracked packet may exit again in the cycle after its decision, where the real packet
first passes the output buffer, the merge and the whole array. The packet loop releases the history of a record that
resolves done at its decision, and of one that recirculates when its increment reaches the counts. The fixed
five-cycle timing of that release is the subject of the pipeline model.

Results
-------

Both models pass: neither finds a counterexample to the rules of the interface document. The figures are from one
``make model`` run on two threads. The whole run takes about 12 minutes, most of it compiling the eleven verifiers.

=====================  ==========  ===========  ========  ============
Model                  States      Rules fired  Time (s)  Result
=====================  ==========  ===========  ========  ============
packet loop            1,747,190   9,696,973    137       no error
scoreboard pipeline    2,230,675   25,709,452   175       no error
=====================  ==========  ===========  ========  ============

The known-bad rules all fail, each with a short trace. The tests that these traces call for are given in the Model
counterexamples document.

===================  =============================================  =============================  =========
Model                Known-bad rule                                 Fails with                     States
===================  =============================================  =============================  =========
packet loop          credit charged at the issue transfer (L4)      credit charged below zero      572
packet loop          history released at the decision (O4, L3)      new packet overtakes           608
packet loop          no unit cap                                    scoreboard count overflow      1,854,931
packet loop          recirculation grant waits for a credit         the unit can drain (liveness)  1,036,229
scoreboard pipeline  six-stage history from the exit transfer (S1)  eligible head, key tracked     14,442
scoreboard pipeline  lookup ignores the update written at its edge  entry count disagrees          7,871
scoreboard pipeline  no forwarding in the read-modify-write         update copy disagrees          87,143
scoreboard pipeline  no count-valid flag (L3, entry at the head)    eligible head, key tracked     4,420
scoreboard pipeline  history of four stages                         eligible head, key tracked     2,037
===================  =============================================  =============================  =========

The deadlock case runs with rumur's own deadlock detection turned off, so that the liveness property is the check
that must fail. With detection on it is reported as a deadlock within a few thousand states. The state counts of
the failing runs vary a little from run to run, because the two threads meet the failure in different orders.

The unit cap. A first version of the loop model had an array of one place, and with the cap removed it found no error
in 10.9 million states. The reason holds for the real design too. A new packet is held from the first exit of any
packet of its key until that key's count is back to zero, so every packet counted for one key was granted before the
first of them exited. One key's count therefore never exceeds the number of packets that can be between the grant
and the exit: the grant register, the issue buffer, the array and the exit buffer. The cap of 255 is what keeps a
count below 256 whatever the array's depth, but with an array of a few tens of places no count comes near it. The
model's array was made two places deep so that the cap matters in it, and the run without the cap then
overflows a count.

Revision B
----------

The protocol models cover revision B without change. The pass limit turns a decision to recirculate into a done
outcome, and both models already let every record reach either outcome at its decision. The merge grant of the packet
loop chooses freely among its requesters, which includes strict priority for the partitions and the head's turn after
eight losses. A dropped packet that is tracked sends a decrement as any done packet does, so the ownership and data
checks hold for it as they stand.

The reference model changes with the RTL. Revision A's ``model/ntr_ref_pkg.sv`` stays as it is, and revision B's
change is the patch ``eco/reference_model.patch``, which ``make revb-sources`` applies to a copy with the other
patches in ``eco/``. In the patched model, ``resolve`` drops a record whose resolved table is 0 to 47 and whose new
pass count is 16 or more, as the interface document's Revision B section states. The outcome is done, the drop bit is
set and the tracked bit cleared, the next table and mask are those the packet would have recirculated with, and the
new result field ``drop_set`` marks the outcome that sets status bit 1. Updates follow from the done outcome. Both
benches read the model, so the top bench of revision B needs its own patch for the drop before it can run on the copy.

What the models leave out
-------------------------

* Core reset, the scoreboard clear after it and exits dropped during the clear (design review L1), and ring reset.
* The ring and the descriptor contents. Every decision is free, so the next-table, error, drop and pass-count fields
  are not modelled. Revision B's pass limit is one of those free decisions.
* Revision B's loss count. The merge grant is free, so no model checks that a new packet is granted by its ninth
  contention.
* Cycle timing in the packet loop, the three-place buffer occupancy rules (throughput only) and ``recirc_more``.
* Credits, slots, the cap and the deparser in the pipeline model, and packets without key valid, which hold nothing
  and send no update. The pipeline model has one partition pipeline, because every partition's update leaves at the
  same offset from its broadcast and at most one arrives per cycle.
* The parser queue's input buffer and the third and fourth queue entries. Each entry snoops the same way, so two are
  enough for the head and the entry judged after a grant.
* The design's ``exit_ready`` rule, given in the interface document's Exit interface section. The pipeline model
  raises ``exit_ready`` only after an edge that leaves fewer than two records in the exit buffer, so it never takes an
  exit in a cycle that starts with two records, which the design can do in any cycle that is not held.
* Counts above 3. The counters are two bits wide in both models.
