Sixth pass: the top's clock feeds and the grant loop's buffers
==============================================================

This pass ran on another new machine, so the partition was built again from an empty folder. Timing is at SS with
5% derates and 35 ps uncertainty, hold at FF, and stage figures are the flow's own on placement or global-routing
estimates unless a line says otherwise.

Partition
---------

``make partition-abstract`` from an empty folder ran from 18:08 to 20:57 UTC (2 hours 49 minutes) on 8 threads, with
the top's placement and tree runs beside it. Detailed routing took 70.1 minutes. The views were written one corner a
session, as before. The routed partition's slow view gives 339.2 ps of clock insertion, against 360.3 ps in the
view written from the tree stage (``4_cts``) that the first top runs below used.

Sign-off of the result (``signoff run signoff/ntr_partition.toml -j 3``, not recorded, 32 minutes) gave the fourth
pass's figures once more:

::

    figures: ... cell_area_um2=4826.1 wire_length_um=2.5312e+05 power_mw=75.38 period_ns=1.176
             setup_slack_ns=0.023553 hold_slack_ns=0.007424 timed_endpoints=29048 ...
    SIGNOFF PASS ntr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Grant loop after the tree
-------------------------

The top of commit d5bcef7, placed on the placed partition's views and given its tree on the tree-stage views, read
-558.4 ps before setup repair and -366.6 ps after it (TNS -19,983 ps, 101 endpoints). Every one of the worst
endpoints started at the issue grant's register. The path from ``grant[4]`` to the admission's credits:

::

    u_issue/u_grant/u_round_robin/_062_/Y    197.9 189.5 um
    place31055/Y   (BUFx16f)   +42.8 ps       321.0 142.6 um
    place31053/A               +151.3 ps wire 491.2 141.5 um
    u_issue/u_grant/rebuffer35215 ... rebuffer39550, back to 282.8 178.5 um
    u_issue/u_grant/_21_/B     1502.2 ps      217.9 189.3 um
    u_admission/credits[20]/D  2148.0 ps      slack -366.6

The grant's output net also feeds partition 3's ``recirc_ready`` pin at x = 525 um. Timing-driven global placement
had buffered that net while the loop's cells were still spread across the strip, and its buffers (``place*``) stay
where they were put when the loop's cells are drawn into their region afterwards. The loop's own loads were then fed
from the far end of a 300 um buffer chain. A placement with only the far loads split off (the second step below)
kept those buffers, and its paths read -452.9 ps in a separate timing run on the placed top, although the flow's
placement report gave +8.5 ps there. That difference was not traced. Its tree stage, on the routed partition's views, stopped setup
repair at -410.3 ps (TNS -2,382 ps) on the same paths and was stopped in hold repair.

``flow/top_regions.tcl`` now takes the placement buffers off every net of the loop's cells once they are drawn in
(471 buffers on this top), and hangs the loads that lie more than 20 um outside the box on a buffer of their own
beside the driver (52 nets). Repair after placement buffers those nets again from where the cells now stand.
``remove_buffers`` was tried for the first step and took out 9,253 buffers across the whole design when given the
list, so the script moves each buffer's loads to its input net itself.

Clock feeds of the partitions
-----------------------------

The trunk hung each partition's branch on the spine, whose nodes each drive 18 to 24 branches. The farthest
partition's pin came 341 ps after the port, its registers 702 ps after it, and every branch of the top was padded to
that with 556 BUFx16f and 126 BUFx2 delay cells. Each partition pin now has a feed of its own from the root buffer,
with buffers every 100 um along the spine's route and no other load (``flow/top_trunk.tcl``).

==============================================  =================  ================  ==================
Top of                                          d5bcef7            feeds only        2c7fcc7
==============================================  =================  ================  ==================
Partition views for the tree                    tree stage         tree stage        routed, after ECO
Farthest partition pin                          341.3 ps           264.0 ps          263.1 ps
Clock target (latest branch's registers)        701.6 ps           624.3 ps          602.4 ps
Trunk delay cells, BUFx16f and BUFx2            556, 126           354, 140          316, 134
Setup before repair after the tree              -558.4 ps          -531.7 ps         -539.2 ps
Setup after the tree stage                      -366.6 ps          not run           -31.0 ps
TNS after the tree stage                        -19,983 ps         not run           -408 ps
Hold after the tree stage                       -0.7 ps            not run           +2.9 ps
Hold buffers                                    4,014 and 43       not run           3,152 and 23
Tree stage time (threads)                       24.3 min (6)       stopped           11.3 min (12)
==============================================  =================  ================  ==================

The feeds-only run had the grant loop's fault still in it, so it was stopped in its setup repair. After the tree
stage of commit 2c7fcc7 only 26 endpoints miss: the grant's register into partition 3's ``recirc_ready`` (-31.0 ps)
and partition 3's ring read data into the sequencer's answer register (-23.3 ps, 25 endpoints). Both cross the
strip from the region or to the ring node. The flow's ``report_clock_skew`` still gives 417.7 ps of setup skew,
which counts the partitions' pins against the top's registers and was not read further.

Note that the top's tree was balanced with the routed partition's views here, while the top was placed on the
placed partition's views, as the Makefile does.

Global routing
--------------

Global routing of that top (12 threads, 31.9 minutes, 3.1 GB) ended with setup met and hold still to repair:

::

    Total          9077145       2805991           30.91%            10 /  6 / 538
    worst slack max 7.4
    worst slack min -87.7

=================================  ======================  ======================
Top of                             5a63863 (fifth pass)    2c7fcc7
=================================  ======================  ======================
Setup at global routing            -60.4 ps                +7.4 ps
Hold at global routing (FF)        -106.3 ps               -87.7 ps
Overflow allowed                   1,017                   538
Global routing time (threads)      32.9 min (6)            31.9 min (12)
=================================  ======================  ======================

The congestion report after the fifth extra iteration had 12,010 wires of overflow inside the partitions' outlines,
mostly the configuration write data (``cfg_wdata``), whose pins are on each partition's west edge and whose nets
tried to cross the row where the partitions leave no horizontal track. They had left the partitions by the tenth
iteration. After the fifteenth, what remained stood at the same place as in the fifth pass, the north mouth of the
channel between partitions 1 and 2 (x 330 to 350 um, y 130 to 150 um), on the exit broadcast, the issue merge's east
and west chains and ``u_issue/merged``.

A count on the globally routed database shows what meets there. Every partition carries its 576 ``exit_data`` and
576 ``recirc_data`` pins along the whole north edge, about 48 pins of each bus in every 10 um, so the mouth has
partition 1's east end and partition 2's west end of both buses on either side of it. The box x 320 to 355 um, y 130
to 155 um also holds 548 cells of the issue buffer, 274 of ``u_issue``'s merge, 172 of the three merge links and 386
placement buffers. Moving the issue buffer's cells north, away from the row's edge at that channel, is the next
change to try. It was not run in this pass.

The hold misses are the partitions' recirculation data into the issue buffer's overflow entries, at FF. Partition
1's clock pin is reached in 124 ps at FF by its own feed, its ``recirc_data`` leaves 241 ps later, and the data
reaches the overflow entry through two gates at 411.6 ps, while that entry's clock, behind 234 ps of trunk delay
cells and the gate copy, arrives at 489.1 ps. At SS the two sides are balanced. The tree stage had repaired these
endpoints on placement estimates, and global routing moves the trunk's arrivals at FF by more than the 10 ps margin.
The top skips repair after global routing (it cannot route in steps while overflow is allowed), so these are left
to the post-route ECO.

Detailed routing
----------------

Detailed routing of that top started at 21:57 UTC on 12 threads and had not finished when this pass ended. Its first
rounds:

::

    [INFO DRT-0199]   Number of violations = 31971.
    [INFO DRT-0267] cpu time = 06:53:24, elapsed time = 00:38:51, memory = 25365.89 (MB), peak = 29579.71 (MB)
    [INFO DRT-0199]   Number of violations = 7124.
    [INFO DRT-0267] cpu time = 10:07:10, elapsed time = 00:53:52, memory = 26750.61 (MB), peak = 31283.53 (MB)

The route's peak of 31.3 GB is two thirds of the machine's memory, against the aim of well under half, so no other
large run can go beside it. Its result, the post-route ECO and sign-off of the top are not part of this record.

Revision B function checks
--------------------------

With the top's patch (``eco/top_rtl.patch``) and its bench patch (``eco/top_bench.patch``) in place, ``make
revb-sources`` applies all five patches, and the function groups of revision B's top configuration pass
(``signoff run signoff/ntr_top_revb.toml --only lock,design,bench,coverage,mutants -j 3``):

::

    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 572 s
    figures: ... bench_issue_rate_pct=100 ... bench_recirc_latency_cycles=9 ...

Lines are 98.7% covered and branches 98.0%, and 96.7% of all mutants and 90% of those in control logic are killed.
Three survivors are listed, among them the admission's ``unit_count != 0`` stuck at 1 in ``unit_uncharged``. The partition's configuration passes the same groups (bench 14 of 14, coverage and mutants). The
revision B top was not synthesised, timed or laid out, because its ECO starts from revision A's final top.

``make revb-spares`` on this pass's routed partition after its ECO finds a free spare for each of the 16 gates and
flops of the partition change within 25 um of the nearest of its registers (``SPARE REACH PASS``). The nearest
distances run from 1.3 to 16.1 um, and the mean distance to all of a gate's registers is up to 33.7 um.

CI time
-------

``make ci`` now runs the function checks (lint, then the bench, coverage and mutants of both levels) beside the
flow's side (the partition's placement and floorplan check, its placed views, the top's synthesis and constraint
checks, both early sign-off runs and the failing cases), each side in its own order. ``.ci/run`` on a clean clone
passed in 2,007 s, on a machine where the top's 12-thread detailed route was running, so the figure is not a clean
measurement. Output times in that run:

================================================  ==========
Step ends                                         After
================================================  ==========
Function checks of both levels                    8.3 min
Partition placed                                  19.1 min
Top synthesised                                   22.8 min
Early sign-off of both levels                     26.3 min
Failing cases, end of CI                          33.5 min
================================================  ==========

The flow's side is now the whole of CI's time, and the partition's placement is most of it. The aim of 20 minutes
is not reached.

Stage times and memory
----------------------

Elapsed time and peak memory of each stage, from the flow's logs of this pass. The partition ran on 8 threads with
top runs beside it. The top's placement and tree ran on 6 and 12 threads, global routing on 12.

==========================================  ====================  ====================
Stage                                       Partition             Top
==========================================  ====================  ====================
Synthesis                                   1.4 min, 0.4 GB       1.8 min, 0.4 GB
Global placement                            3.5 min, 1.2 GB       7.2 min, 1.2 GB
Resizing                                    2.3 min, 0.9 GB       5.2 min, 1.1 GB
Detailed placement and repair               3.0 min, 1.0 GB       6.5 min, 1.3 GB
Clock tree and repair                       4.8 min, 1.2 GB       11.3 min, 1.6 GB
Global routing                              11.5 min, 1.7 GB      31.9 min, 3.0 GB
Detailed routing                            70.1 min, 12.5 GB     over 93 min, 31.3 GB
Final report                                4.3 min, 1.6 GB       --
Post-route ECO                              44 min, 13.3 GB       --
Views, three corners                        3 min                 --
==========================================  ====================  ====================

The partition's post-route ECO spent 36.8 minutes of its 44 in detailed routing (its hold buffers' nets and their
neighbours), so the ECO and the first detailed route are most of the partition's 2 hours 49 minutes.

Revision B partition change
---------------------------

``make revb-partition-eco`` (``eco/partition_change.tcl``) wires the 15 gates and one flop of the partition change
onto the spares that ``eco/spare_reach.tcl`` chooses on revision A's routed partition, moves the seven loads that the
specification names, and routes only the touched nets. Its one run (3 threads, 22:48 to 23:38 UTC) wired 16 spares
and touched 43 nets, with every one of the 67,688 cells unchanged in master, location, orientation and status. Its
detailed route sweeps the whole partition in every round: the first took 29.3 minutes (after 15 minutes of pin
access) and left 362 violations, and the run was stopped in the second, so no revision B database exists yet. The
script stops on a spare sought within 5 um (12 of 16 gates without one) and on a cell moved during the edit. It names
several of this build's synthesised nets, so a rebuild that renames them stops it, and it writes no GDS, SPEF or
synthesis of revision B, which B's sign-off configuration needs.
