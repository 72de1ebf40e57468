Fifth pass: the partition on a new machine, the grant region and the top placed beside the partition
====================================================================================================

This pass ran on a machine built afresh (OpenROAD 26Q2, Yosys 0.69). Flow runs of the partition used 8 threads and
of the top 12 for placement and 6 from the tree on. Timing is at SS with 5% derates and 35 ps uncertainty and hold at
FF. Stage figures are the flow's own, on placement or global-routing estimates.

Partition
---------

``make partition-abstract`` from an empty folder took 2 hours 33 minutes (09:16 to 11:49 UTC), with top placement and
experiments running beside it. Detailed routing alone took 64.6 minutes and 12.9 GB, against about 20 minutes in the
fourth pass: its rounds went 9,871, 1,435, 1,120 and 866 violations and reached 0 by the last. Sign-off on the result
(``signoff run signoff/ntr_partition.toml``, not recorded) gave the fourth pass's figures exactly:

::

    figures: ... cell_area_um2=4826.1 wire_length_um=2.5312e+05 power_mw=75.38 period_ns=1.176
             setup_slack_ns=0.023553 hold_slack_ns=0.007424 timed_endpoints=29048 ...
    SIGNOFF PASS ntr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Grant region
------------

On a placement of the top at the flow's settings, every one of the grant loop's cells lay outside its region: the
cells had been added to the region alone, which neither placer reads. Put into a group of the region from the
floorplan on, global placement diverged (GPL-0305) with the group's overflow fixed at 1.55 from its first iteration,
and the same with a box of 80 x 50 um (overflow 21.2), so the placer's region support does not serve here. The region
is now made after global placement: the loop's 2,051 cells are drawn into the box, keeping their relative places,
and the detailed placer legalised all of them inside it (0 outside, HPWL +2%).

Congestion of the placed top
----------------------------

Global routing of the signal nets alone on the placed top (placed partition views, 4 threads, 16.6 minutes) left
overflow only at partition 2's north-west corner (x 340 to 350 um, y 130 to 150 um), on the exit broadcast, the issue
merge's chains and ``u_issue/merged``. A few gcells inside the partition's corner carry 2 wires on 0 capacity.

=====================  ===========  ============
M2 adjustment          0.45         0.30
Total overflow         123          65
=====================  ===========  ============

The top now keeps M2 at 0.30.

Top build (commit 5a63863)
--------------------------

The top was placed on the placed partition's views while the partition routed, and built from the tree on with the
routed partition's views (``make top-grt``).

==============================  ======================
Stage                           Figure
==============================  ======================
Placement (12 threads)          24 minutes
Tree stage time (6 threads)     17.6 minutes
Setup after the tree's repair   -366.4 ps
Hold after the tree             +0.4 ps, 4,021 hold buffers
Global route time (6 threads)   32.9 minutes
Overflow allowed                1,017
Setup at global route           -60.4 ps
Hold at global route            -106.3 ps
==============================  ======================

The tree's setup repair stopped at -366.4 ps and the overflow rose from 65 on signal nets to 1,017 with the tree and
its hold buffers. Neither was read further in this pass: the paths, the congestion map and the clock report of this
build are not analysed, and the top was not routed in detail or signed off.
