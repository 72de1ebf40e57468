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
