Twelfth pass: a sixth machine, both partitions signed off again, the top to global routing, and revision B's grant path timed on A
==================================================================================================================================

The eleventh pass's machine was replaced during its top's post-route ECO, so that ECO's held route and everything
after it were lost. Both levels were rebuilt from the committed files on a new machine of the same kind (15 cores, 47
GB), started one target at a time by a driver script that is not committed. This machine ran the flow about twice as
slowly as the last: the partition's detailed route took 56.1 minutes on 8 threads (12.5 GB peak) against 27.7.

Partition, both revisions
-------------------------

``make partition-abstract-placed`` then ``make partition-abstract`` ran from 08:47 to 11:01 UTC (134 minutes).
``signoff run signoff/ntr_partition.toml -j 4`` gave **SIGNOFF PASS** with the recorded figures unchanged (4,826.1
um2 of cells, 253,120 um of wire, 75.38 mW). ``make revb-partition revb-partition-views check-xor-ntr_partition``
found no difference from A on the 13 drawn layers below M1, and ``make signoff-partition-revb`` gave **SIGNOFF PASS**.

Top, placement to global routing
--------------------------------

The top's placement repeated the eleventh pass's exactly: ``make check-floorplan-top`` passed with 129 spare
clusters, 3.18% of the cell area, the farthest flop 21.9 um from one, SLVT 30.4%. ``make top-cts`` (11.5 minutes):
setup -27.2 ps (TNS -519.6 ps), hold +3.1 ps, as in the eleventh pass. ``make top-grt`` (11:12 to 12:48 UTC), with
both repair passes now running to their end (the second pass stopped on ``RSZ-3009`` in the eleventh pass):

=====================================  ===========  ==========  ===========  ========
Point (flow figures)                   Setup (ps)   TNS (ps)    Hold (ps)    Overflow
=====================================  ===========  ==========  ===========  ========
global route                           -32.0        -329.0      -30.8        --
first pass, after its repairs          +5.0         0           +10.0        --
first pass, routed again               -79.8        -2,057.7    -43.3        406
second pass, after its repairs         -84.2        -339.9      +10.0        --
second pass, routed again              -13.9        -29.8       -17.1        385
=====================================  ===========  ==========  ===========  ========

The second pass's worst setup endpoints after its repairs are the exit buffer's overflow-gate copies (``ENA``, -73.8
and -55.3 ps), the clock-gate enables of the eleventh pass. The detailed route was not started: on this machine it
would not have ended inside the session.

Revision B's grant path on A, before A is routed
------------------------------------------------

Revision B's issue asks that A's grant path leave the setup slack that the change's extra logic and wires take, and
the tenth pass found that it did not only at B's sign-off (-217.1 ps). ``eco/top_slack_preview.tcl`` (``make
revb-top-preview``) now measures it on any of A's top databases after the tree: it finds the spares as the change
does, times the 71 endpoints behind the loads that the change moves, wires the change in memory (``top_change.tcl``,
which then writes nothing) and times them again with the counter's flops and every endpoint after a new gate (75),
all nets estimated from placement both times. On the placed top it stops in the spare search (276 flops off the
tree, 4 of 29 gates without a spare), as it should.

=========================================  ===============  ===============  ==========
A's database                               A (ps)           B (ps)           Cost (ps)
=========================================  ===============  ===============  ==========
``4_cts`` (after the tree)                 -14.2            -138.3           124.1
``5_1_grt`` (after both repair passes)     -14.9            -139.0           124.1
=========================================  ===============  ===============  ==========

Both end ``REVB PREVIEW FAILED``, worst at ``u_admission/credits[28]``. B's worst path runs from partition 3's
``recirc_more`` (476 ps at the pin, the partition's clock included) through seven wire buffers (about 420 ps) into the
grant, then through two spares (``spare_c60_nor2_0_3``, ``spare_c60_aoi22_0_6``, the AOI22 at 98 ps of slew into
three placement buffers) to the round robin and the admission's credits. A therefore falls about 125 ps short for B on
this path, and that is a change to A's closure still to be made: either more slack on A's grant path (partition 3's
request arriving earlier, or that path given a margin in A's repairs), or spares of a stronger drive in the grant
region's clusters.
