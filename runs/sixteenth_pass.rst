Sixteenth pass: the read port's level rule, both partitions rebuilt on it, and the top's ECO routing every net
===============================================================================================================

This pass ran on the machine of the fifteenth. Every step was started one target at a time by a driver script that
is not committed, with ``-o`` on the stages before it, and the new partition and top were built in a build folder of
their own so that the trial ECO of the fifteenth pass's top could finish on the partition it was built on.

The read port with one port group on long chains
-------------------------------------------------

The top bench's chain loads now run on tables 1 to 24 of one chain, with new packets entering at table 25 - n for
3, 4, 6, 12, 16 and 20 passes. Revision B drops a packet at the end of its sixteenth pass, so its 20-pass load makes
16 exits a packet. On the read port of commit e1c816d revision B fails the 12-pass load:

::

    BENCH FAIL edge 215973: new packets on chains of 12 passes issue at 99.48% in the slowest group, below 99.5%

A cycle trace of partition 0 in that load (a scratch copy of the bench printing the grant, the recirculation
buffer's occupancy and read in flight, both queues and the top's credit) showed 31 lost reads against 31 empty
issue slots in the window. Each lost read fell in a cycle in which revision B's grant took the parser head after
eight losses, with the recirculation buffer at three (two held, one in flight) and no done packet queued. With one
port group loaded and reads in every cycle, the buffer's level (occupancy plus read in flight) moves by one only in
two kinds of cycle: up when the top issues a new packet and the port reads a recirculating one, down when the head
leaves and the port reads a done packet. At three the read is lost. From two, a done read leaves only the read in
flight, so ``recirc_valid`` is low for a cycle, the top's registered grant passes the partition by, and the slot
two edges later is empty unless the parser has a credit. Revision B spaces its parser grants nine cycles apart under
recirculation, so credits gather and the level wanders over more than the buffer's one step.

The rule kept (``rtl/partition/ntr_read_arbiter.sv``) gives the done read first at a full buffer, where it costs
the level nothing, and in a cycle in which the head stays once the done packet has been passed over three times;
after fifteen passed-over cycles it goes first in any cycle. Tried first on the same scratch bench, chain loads of
3 to 20 passes, worst group:

======================================================  ===========================  ===========================
Read port                                               Revision A                   Revision B
======================================================  ===========================  ===========================
commit e1c816d (recirculation first, done after three)  100.00% on each              99.48% at 12 passes, 99.50%
                                                                                     at 16 and 20
done first whenever the head stays or the buffer is     96.17% at 3 passes, 99.27%   B's grant check fails
full, limit three                                       at 20
the same, limit seven                                   99.60% at 3 passes           B's grant check fails
e1c816d with done first at a full buffer                100.00% on each              99.55% at 12 passes
the same, limit seven                                   99.63% at 3 passes           99.62% at 12 passes
the same, limit fifteen                                 99.63% at 3 passes           99.98% at 12 passes
kept: full buffer, or head stays after three, or        99.93% at 4 passes, 100.00%  99.98% at 12 passes,
fifteen                                                 on the rest                  100.00% on the rest
======================================================  ===========================  ===========================

Done first whenever the head stays takes the done packets that revision A's round robin needs for its own parser
cycles. A longer limit alone lets done packets pile up in revision A, where the recirculation queue then runs dry.
On the kept rule, scratch loads of 1, 2, 5, 7, 8, 10 and 14 passes give 100.00% in A and 100.00% in B but 99.98%
at 10 passes. The remaining empty slots are not full-buffer losses: in A at 4 passes the recirculation queue was
empty and a done read in a draining cycle took the level from two to one (16 empty slots in 24,000 cycles); in B
the done packet reached its limit of fifteen at level two. A buffer with a fourth place would give the level a
second step, at 576 flops a partition; it was not tried.

The benches follow the interface document's rule. The partition bench's read-port model takes the three cases and
counts each (workload: 1,838 reads first at a full buffer, 314 with the head stayed, 32 at the limit), and its
last ``done_backpressure`` window expects 18 recirculations and 4 done packets in the first 18 cycles and the fifth
in cycle 19. The top scoreboard's bound is exit + 24 edges, or 16 after the group's previous done packet, and the
arbitration run now sends its done packets in pairs so that the second meets it exactly. Each check fails once on a
bad input: the partition bench on e1c816d's arbiter (``read port order: 15 recirculations and 7 done in the first 18
cycles, expected 18 and 4``), the bound made one edge tighter (``done packet 664 of group 0 left 24 edges after its
exit, 1 edges past the read-port bound``), and an arbiter with a limit of sixteen. Only the 12-pass load catches
e1c816d's arbiter in B, by one issue (5,969 of 6,000).

Both partitions rebuilt on it
-----------------------------

``make partition-abstract-placed`` then ``make partition-abstract`` on 8 threads in a build folder of their own,
from 18:08 UTC: synthesis to placement in 6.5 minutes, global route at setup +0.1 ps and hold +13.0 ps, detailed
route in 23.2 minutes at 13.0 GB (10,602, 1,434, 1,110, 42, 8, 8 and 0 violations after its rounds), final report
setup +4.9 ps. The post-route ECO (slew, then hold to 12 ps at FF) read +8.4 ps and +12.0 ps on its estimates, and
its route of every net went 10,664, 1,665, 1,275, 38, 12, 12 and 0; the final report reads setup +3.7 ps. The views
were written at 19:19, 71 minutes after the start.

``signoff run --record`` on that partition: SIGNOFF PASS. Revision B, built by ``make revb-partition`` from it
(the change script found its 18 spares again) and judged by ``signoff run --record``: SIGNOFF PASS, with its GDS
equal to A's on all 13 drawn layers below M1 (``make check-xor-ntr_partition``).

=================================  ===========================  ===========================
Figure (sign-off)                  Revision A                   Revision B
=================================  ===========================  ===========================
Setup at SS, TT, FF                +3.3, +196.1, +267.6 ps      +3.5, +195.7, +267.4 ps
Hold at SS, TT, FF                 +13.3, +16.0, +9.2 ps        +13.6, +16.0, +8.8 ps
Slew, worst at SS                  250.8 ps (limit 280)         250.9 ps
Port registers from their mean     40.9 ps at SS (limit 58.8)   41.0 ps
IR drop VDD, VSS                   0.73%, 0.80%                 0.73%, 0.80%
Power on the workload              75.31 mW                     76.01 mW
Wire length                        255,454 um                   255,974 um
=================================  ===========================  ===========================

The worst setup path is now ``recirc_ready`` into the slot queues' links (+17.0 ps before, on ``u_issue`` paths of
the fourteenth pass's partition): the top's ready chooses the read and so the queue that pops. It passes, but it is
the partition's input with the least room. The floorplan check passes on the final database (54.0% utilisation,
spares 2.61% in 29 clusters, farthest flop 22.3 um, SLVT 17.7%).

The fifteenth pass's top with every net routed again
----------------------------------------------------

The top of commit b5de34a, routed clean before its ECO on the partition of commit 1426e69, was given its ECO with
``TOP_ECO_ROUTE=all`` (``make top-eco -o top-final``). The repair touched 344 cells (setup +9.8 ps, hold +5.0 ps on
its estimates), and the route of all 54,064 nets on 11 threads ended clean after twelve rounds (33,550, 8,937, 6,709,
532, 39, 17, 16, 16, 1, 1, 1 and 0) in 75.0 minutes at 33.2 GB. Judged by sign-off without DRC and without the
function group (``--only layout,timing,lvs,equiv``, not recorded):

======================  ============================================================================================
Group                   Result
======================  ============================================================================================
routing, LVS, grid      pass (0 violations, 0 shorts, 0 opens)
clocks                  pass (port registers within 28.8 ps at SS, clock slew 58.1 ps at TT)
slack                   setup +14.8 ps at SS; hold -3.3 ps at SS, -19.7 at TT, -28.9 at FF on ``parser_valid`` into
                        ``u_parser/u_buffer/write_pointer`` (2 to 6 endpoints)
electrical              6 pins over slew at SS and TT (worst ``wire34505/A`` 532.3 ps, ``u_sequencer/wire34152/A`` 473.0
                        ps, against 320)
IR, power               1.12% on VDD, 1.07% on VSS; 353.3 mW
======================  ============================================================================================

So the route of every net converges on the top as it does on the partition, and what it leaves is small. The hold
misses are input paths whose budget is set against a register near the tree's mean arrival: at FF the data reaches
``write_pointer`` at 363.1 ps and its clock at 378.4 ps. That path read -26.4 ps before the ECO and -28.9 ps after,
and the final database has no new cell on it (``parser_valid``, ``wire27131``, then the parser buffer's gates). The
ECO's hold repair began at this very endpoint (-26.0 ps in its own view) and ended at +5.0 ps overall, so its edit
for it was either made elsewhere or undone later in the stage; which was not found. The six slew pins are long nets
whose extracted slew the repair's estimates did not show. Both belong to a second, scripted ECO round on the routed
database. This top was built on the old partition and was not taken further.

The top rebuilt on the new partition
------------------------------------

``make top-place``, ``make top-grt`` and ``make top-final`` in the same build folder, the top on 4 threads and its
detailed route on 11. The partition's new views ask more of the top at its pins: at SS the setup time that the
slow view gives ``exit_valid`` rose from 80.5 to 133.7 ps, ``recirc_ready``'s from 303.3 to 333.6 ps and
``exit_data[501]``'s from -158.8 to -141.9 ps, while the hold times fell by 15 to 25 ps, since the partition's clock
reaches its port registers 12 ps earlier (302.7 ps mean against 314.5). After the tree the top read setup -80.0 ps
on partition 3's ``exit_data[501]`` (-45.6 ps on the fifteenth pass). Both repair passes at global routing met it:

==========================  ==========  ==========  ========
Stage (flow figures)        Setup (ps)  Hold (ps)   Overflow
==========================  ==========  ==========  ========
clock tree, after repair    -80.0       +0.4        --
global route                +61.4       -39.2       0
repair pass 0               +20.3       +10.0       0
repair pass 1               +10.6       +10.0       0
==========================  ==========  ==========  ========

The project's floorplan check passes on the global route's database (spares 2.94% in 135 clusters, farthest flop
24.2 um, SLVT 27.3%, 21 chains). ``make revb-top-preview`` on it: revision B's change costs 122.2 ps on the grant's
75 endpoints (A -0.5 ps, B -122.7 ps at SS, worst ``u_admission/unit_count[5]``), against 109.4 ps on the fifteenth
pass's top.

Its detailed route on 11 threads took 67.5 minutes at 30.9 GB peak and ended after twelve rounds with 4 markers
(34,682, 9,217, 6,672, 424, 30, 19, 12, then 4 in five rounds):

::

    violation type: Metal Spacing
        srcs: net:VSS net:net34814
        bbox = (6.5160, 97.9790) - (6.5340, 97.9930) on Layer M3
    violation type: Metal Spacing
        srcs: obstruction: ... net:parser_data[484]
        bbox = (70.0000, 52.0800) - (70.0370, 52.1040) on Layer M4

The other two are the same VSS spacing on M3 at ``net34814`` and ``net34841``, port nets by the west edge. The
``parser_data[484]`` marker lies on the notch's east edge, where a pin wire meets the notch's routing obstruction.
The flow's final report reads setup -0.01 ps. Judged by the sign-off command before its ECO (``--only
layout,timing,lvs``, not recorded), against the fifteenth pass's top at the same stage:

==================================  ==========================================  ==========================================
Item                                This pass (partition of c9a9db2)            Fifteenth pass (partition of 1426e69)
==================================  ==========================================  ==========================================
setup at SS                         -0.006 ps (1 endpoint, into                 -7.7 ps (5 endpoints)
                                    ``u_admission/unit_count[5]``)
hold at TT, FF                      -17.9 ps (21), -32.7 ps (94), partition     -19.2 ps, -26.4 ps (255)
                                    2's ``done_data`` into the deparser
                                    buffer
slew over 320 ps at SS              14 pins, worst ``place33582/A`` 437.0 ps    22 pins, worst 457.7 ps
routing                             4 markers, as above                         clean
LVS, grid, clocks, IR, power        pass (IR 1.15% and 1.72%, 351.1 mW)         pass
==================================  ==========================================  ==========================================

The floorplan check passes on the final database (spares 2.92%, farthest flop 24.2 um, SLVT 27.3%). Its layout
picture is ``top_routed_c9a9db2.png``. The post-route ECO, which now routes every net again, was not run on it in
this pass, so neither level above the partition is signed off and revision B's top was not rebuilt. The next steps
are that ECO, a second ECO round on the routed database for what it leaves, sign-off with DRC and ``--record``,
revision B's top on it and the tops' hand-off views.
