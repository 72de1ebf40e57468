Eighteenth pass: five recirculation places for the credit loop, the partition rebuilt and the top's third ECO round
====================================================================================================================

This pass ran on the machine of the seventeenth, in a new build folder for the partition and a copy of the
seventeenth pass's top. Every step was started one target at a time by a driver script that is not committed.

The lost reads at long array latencies
--------------------------------------

With one port group taking a new packet in every cycle on 3-pass chains and the array at 50 to 70 cycles, revision
A on the read port of commit c9a9db2 issued 99.40 to 99.53% (top bench, the loads now in ``onegroup``):

=====================  ===============  ===============  ===============
Load                   50 cycles        60 cycles        70 cycles
=====================  ===============  ===============  ===============
3 passes               99.47            99.43            99.40
2 to 4 passes          99.53            99.47            99.48
=====================  ===============  ===============  ===============

A trace of partition 0's read arbiter (a display in a scratch copy, not committed) at 60 cycles showed the lost reads
in pairs, every 290 to 355 cycles, each in a cycle in which the top issued a new packet with the recirculation level
at three and no done packet queued. Before them, the group had sent only done packets for a while: the first batch of
96 new packets, all on the same chain, finished together, the recirculation buffer was empty, and every cycle's read
was a done packet whose credit came back as a new packet five cycles later (read, done buffer, deparser grant,
transfer, parser grant; in the trace a done read at cycle 673 and the first new packet at 678, then one every five).
When the next batch came back to recirculate, five new packets were still to issue on those credits, and once the
done queue ran dry each needed a free recirculation place. Three places give three.

In a cycle in which the port reads and the top issues, the credits in flight less the free recirculation places do
not change, whichever side the port reads: a done read in a draining cycle adds a credit and a place, a recirculation
read in a cycle with a new packet takes one of each, and the other two choices change neither. The difference is five
less three when the group turns from done packets to recirculation, so two reads are lost at that change under any
read order, and a read order can only move the losses.

Three attempts
--------------

==========================================  ====================================================================
Attempt                                     Worst chain load (revision A)
==========================================  ====================================================================
read order keeping a reserve of done        99.30% (done reads held while free places plus queued done packets
packets for the credits of the last 8 to    fell short of the credits returned in the window), worse than
16 reads, three places                      before: the reserve runs dry at the same change
four recirculation places, order of         99.85% at 80 cycles on the mix, 99.97% at 50 to 70 cycles
c9a9db2 with done reads at three or more
five recirculation places, order of         100.00% on every load: 3, 4, 6, 12, 16 and 20 passes at 12 cycles,
c9a9db2                                     3 passes and the mix at 50, 60 and 70 cycles, and a sweep of 2, 3, 4,
                                            6 and 12 passes and the mix at 24, 40 and 80 cycles (not committed)
==========================================  ====================================================================

The read orders of commit e1c816d and three variants without the full-buffer priority were also run on three places
at 24, 40 and 80 cycles: the best gave 99.32% at 80 cycles. The five places were kept.

Views against flat timing
-------------------------

The seventeenth pass left views and flat timing 88.7 ps apart on paths across partitions. One such path was read in
both (sta sessions on that pass's sign-off outputs, without the sign-off derates, not committed): from the grant
register ``u_issue/u_grant/u_round_robin/grant[4]`` into partition 3's ``recirc_ready`` and on to
``u_free_list/free_slots[46]``. Both read the same arrival at the partition's pin (993.9 ps, slew 89.6 ps) and the
same clock at its ``clk`` pin (1,385.5 ps at the next edge). Flat, the path then needs 615.4 ps of data from the pin
against 256.0 ps of clock to the register and 28.4 ps of setup, so 387.8 ps; the partition's slow view gives a setup
time of 327.2 ps at that slew. The view is 60.6 ps optimistic there (views +35.4 ps, flat -25.3 ps). Timed alone with
its own SDC and the flow's extraction, the partition reads 599.1 ps of data from the pin (its input driven by the
SDC's driving cell, 11.7 ps) and 263.4 ps of clock, so its own figures give about 364 ps; the rest of the gap lies in
how write_timing_model folds the clock tree path into the setup arc, which was not traced further. Flat timing stays
the pending row ``flat_timing``.

The partition rebuilt
---------------------

``make partition-abstract`` on 8 threads in a new build folder from 06:00 UTC. An edit of a comment in the arbiter
at 06:13 sent the flow back to synthesis (the stages follow their inputs' content), so the run that counts started
then and took 84 minutes to its views: synthesis 1.3 minutes, placement at 53.6% of the core less macros (47% before),
the tree at setup +5.3 ps and hold +11.8 ps, global route with no overflow (M3 at 60%) and setup +1.3 ps after its
repairs, detailed route clean after eight rounds (13,077, 1,923, 1,394, 40, 6, 6, 2 and 0), final report -0.65 ps. The
ECO (slew, hold to 12 ps at FF, every net rerouted) added 18 cells, its route went 13,123, 1,846, 1,236, 48, 5, 5 and
0, and its final report reads +6.5 ps. A second ECO variant with setup repair to 5 ps was started beside it and stopped
unfinished once that figure was known. The partition's LEF is the same as the one before, byte for byte, since its
pins and outline are placed by script.

``signoff run signoff/ntr_partition.toml -j 4 --record``: SIGNOFF PASS, 28 groups, 12 minutes.

=================================  ===========================  ===========================
Figure (sign-off)                  Three places (c9a9db2)       Five places (3870800)
=================================  ===========================  ===========================
Setup at SS, TT, FF                +3.3, +196.1, +267.6 ps      +8.4, +184.9, +279.1 ps
Hold at SS, TT, FF                 +13.3, +16.0, +9.2 ps        +21.5, +18.1, +11.1 ps
Slew, worst at SS                  250.8 ps (limit 280)         245.5 ps
Port registers from their mean     40.9 ps at SS (limit 58.8)   31.3 ps
Clock slew at TT                   28.4 ps                      29.6 ps
IR drop VDD, VSS                   0.73%, 0.80%                 0.73%, 0.80%
Power on the workload              75.31 mW                     77.50 mW
Cell area (routed)                 4,844 um2                    5,708 um2
Wire length                        255,454 um                   288,524 um
=================================  ===========================  ===========================

The project's own checks on its final database and netlist: the floorplan check passes with the utilisation
pending (63.7% of the core less macros against 54% +- 3; spares 2.58% in 30 clusters, farthest flop 22.0 um, SLVT
20.5%), and its four scan chains of 1,857 and 1,858 flops (7,429 in all) shift.

Revision B of the partition, built by ``make revb-partition`` from that partition (its change script found its
spares again, and the wiring check found every cell and the 39,228 untouched nets as in A, 30 nets touched), gives
SIGNOFF PASS (``signoff run signoff/ntr_partition_revb.toml -j 4 --record``): setup +5.6 ps at SS, hold +11.3 ps at
FF, slew 245.5 ps, port registers within 31.5 ps, IR 0.73% and 0.80%, 77.1 mW. ``make check-xor-ntr_partition``:
XOR CLEAN on all 13 drawn layers below M1.

The top's third ECO round
-------------------------

The partition's LEF did not change, so the seventeenth pass's top, copied into this pass's build folder, stands on
the new partition. Its third round, ``make top-eco-round -o top-eco-round-extract
TOP_ROUND_PARASITICS=.../signoff/ntr_top_base`` (sign-off's FF extraction of that top, on 11 threads for the route),
read hold at FF as -8.9 ps on the new partition's views.

Started as before, repair_design took the six nets that cross a partition on their short estimates, put five
buffers at the partitions' edges and left the slew split after it with nothing ("Slew split: 0 nets buffered"), as
in both earlier rounds. That run was stopped before routing. The worst of those nets (``net38740``, 590.2 ps at
``wire34533/A``) ran 292 um from the south strip to the north strip, 222 um of it on M2 and M3 through a channel
(``report_wire_length``), with 8.7 kohm in sign-off's extraction. The split now also runs on the extracted
parasitics before repair_design, and a buffer whose place falls inside a partition goes to the nearest channel at
the same height, or to the strip above or below for a net that meets the block from the side
(``ntr_split_outside_blocks``). Run again:

::

    Slew split: net38740, 1 of its loads on eco_slew_split_0 at (208.0, 82.2) um
    Slew split: net38738, 1 of its loads on eco_slew_split_1 at (77.0, 82.9) um
    Slew split: net38735, 1 of its loads on eco_slew_split_2 at (141.5, 139.5) um
    Slew split: net38739, 1 of its loads on eco_slew_split_3 at (208.0, 82.5) um
    Slew split: net38736, 1 of its loads on eco_slew_split_4 at (140.8, 27.0) um
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    ECO: 86 cells new, resized or moved; 54348 nets rerouted

Hold was repaired to 8 ps (``TOP_ROUND_HOLD_MARGIN``; 5 ps had left one endpoint at -0.285 ps). The route of every
net ended clean after nine rounds (34,602, 9,178, 7,372, 458, 53, 31, 23, 23 and 0), and with the final report
and GDS the round took 88.4 minutes at 35.6 GB peak. The flow's final report reads setup +3.6 ps.

Judged by sign-off in full (``--record``), that database missed only on one slew pin: ``place29594/Y``, a BUFx2 on the
net across partition 2, at 320.4 ps at SS against 320 in both modes, while every timing item passed and the pending
row for slack was stale. That run was stopped in its DRC. The buffer took its SLVT twin by ``flow/vt_swap.tcl`` in a
copy of the variant (``TOP_ECO_VT_SWAP=place29594``, the round's own step, then the final report and GDS), which
changes no wire, and the rows for slack and slew were removed from the pending list.

``signoff run signoff/ntr_top.toml -D final=.../eco_vt -j 8 --record`` (45 minutes, the swapped copy, which then
became the ECO variant): SIGNOFF FAIL on routing alone, 28 groups passing.

=================================  ===================================  ===================================
Figure (sign-off)                  Seventeenth pass (second round)      This pass (third round, SLVT swap)
=================================  ===================================  ===================================
Setup at SS, TT, FF                +13.8, +172.7, +250.8 ps             +11.0, +199.1, +305.5 ps
Hold at SS, TT, FF                 +14.7, +12.0, -0.285 ps              +12.7, +11.2, +6.6 ps
Slew over 320 ps at SS             6 pins (worst 590.2 ps)              none (worst 319.5 ps)
Routing                            clean                                1 Corner_Spacing marker on M3
DRC (judged), LVS, grid            pass                                 pass
Port registers, clock slew         48.3 ps, 43.9 ps                     36.1 ps at SS (45.2 at FF), 44.2 ps
IR drop VDD, VSS                   1.15%, 1.71%                         1.15%, 1.72%
Power on the workload              351.1 mW                             359.9 mW
Cell area (top)                    7,419.6 um2                          7,428.6 um2
=================================  ===================================  ===================================

The routing marker lies between ``net34804`` and ``u_parser/buffer_data[147]`` at (44.415, 114.276) um, by the
parser buffer west of partition 0. The flow's router ended its route of every net with no violation, so neither its
report nor the routing repair stage, which reads that report, knows of it. Rerouting the two nets in a session of
their own is the mend. Late in the pass the routing repair stage was started on a copy of the final database
(``make top-eco-drc ECO_VARIANT=eco_fix``, with the marker written into that variant's router report in the router's
format, the database's escaped net name and all): it rerouted 18 nets (the two named and those of 28 cells within 1
um), and its first round ended with 581 violations. It had not finished when the pass stopped, so the marker stays
open (pending row ``ntr_top:routing``).

The project's own checks on sign-off's extraction and on the final databases:

- Flat timing fails: setup -128.3 ps at SS on 52 endpoints, all across partitions. The worst runs from ``scan_in[12]``
  to a scan input of partition 3's done buffer, and the functional ones run from the grant register into partition 3
  (-18.4 ps). Hold passes at SS (+1.7 ps) and at FF (+2.4 ps). Port budgets fail at both corners, worst
  ``cfg_rdata`` 851.0 ps against 600, ``scan_in`` 651.6 ps against 400 and ``done_data``'s minimum -36.0 ps at FF.
  These stay the pending row ``flat_timing``.
- The clock report passes: core clock insertion 567.7 ps mean at SS and 341.2 ps at FF, skew 83.0 and 79.7 ps, port
  registers within 58.4 and 69.7 ps. The partition reads 327.0 ps, 92.5 ps and 63.2 ps at SS.
- The floorplan check passes on the final database: spares 2.91% in 135 clusters, farthest flop 24.2 um, SLVT 27.1%.
- The scan shift simulation passes on the final netlist: 21 chains, 38,767 flops.
- ``make handoff-A-ntr_top`` on it: HANDOFF PASS, with the L-shaped footprint and outline clear of the notch, on the
  partition's views of this pass (``make handoff-A-ntr_partition`` and ``handoff-B-ntr_partition``: HANDOFF PASS).

Not run in this pass: revision B's top. Its grant path still needs the 122.2 ps that A does not leave (pending row
``revision_b_grant_slack``), so neither its top, nor the XOR of the top against B, nor its hand-off views were built.
``make signoff`` was not run in one go.
