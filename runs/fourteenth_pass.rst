Fourteenth pass: the read port's order for one loaded port group, the top's L in its hand-off views, and both levels rebuilt on a new machine
==============================================================================================================================================

This pass ran on a new machine (15 cores, 47 GB) with an empty build folder, so both levels were built again from
the committed flow. Every step was started one target at a time by a driver script that is not committed, with
``-o`` on the stages before it.

One port group with new packets on long chains
----------------------------------------------

A load of new packets of one port group in every cycle, on chains of three or more passes, left issue slots empty in
revision A. The top bench's ``onegroup`` run now carries that load (its chain loads, also ``+test=chains`` alone):
each port group in turn, the others idle, from the end of a clear, on chains of three, four and six passes with
every gateway disabled, the array returning each packet 12 cycles after its issue, issue transfers counted over
6,000 cycles after 3,000. On the read port of commit 27019b4 it fails:

=======  ===================  ===================  ====================
Passes   Read port 27019b4    Read port e1c816d    Revision B (27019b4)
=======  ===================  ===================  ====================
3        98.83%               100.00%              100.00%
4        96.77%               100.00%              100.00%
6        97.92%               100.00%              100.00%
=======  ===================  ===================  ====================

Every group gives the same figure. With one group loaded every exit needs one read of that partition's context
port, so the port must read in every cycle. A cycle trace of the three-pass load (a scratch copy of the bench with
the grant, the read port and the buffers printed per cycle) showed the loss: the top granted the parser head, the
recirculation buffer held three with a read in flight, the done queue was empty, and the port read nothing. Later the
buffer ran down to one packet just granted, ``recirc_more`` was low, the parser had no credit, and the slot went
empty. Under the round robin a done packet was read as soon as it arrived, so none was left for those cycles.

The read port now serves recirculation first and reads a done packet once it has been passed over three times
(``rtl/partition/ntr_read_arbiter.sv``, a two-bit count in place of the round robin's flop). Done packets then wait
in their queue for the cycles in which the recirculation buffer is full. Tried on the same scratch bench before the
choice: recirculation strictly first left the done queue starving until every packet had turned done, and the rate
fell to 99.60% at four passes with long empty stretches; a limit of two passed-over reads gave 98.50% at four passes;
three gave 100.00% on chains of two to eight passes in every group; four gave 99.90% at three passes. The top
scoreboard's done bound follows the interface document's new rule (exit + 12 edges, or four edges after the group's
previous done packet; the arbitration run's worst is exactly 12), and the partition bench predicts the new order.
Function sign-off of both levels passes at commit e1c816d (``make signoff-function``), with the survivors of before.

The top's hand-off outline
--------------------------

The top's die inside its own flow stays the 611 x 202 um rectangle with the notch as a full blockage. The hand-off
step now gives the LEF the L as an ``OVERLAP`` footprint (two rectangles, last in ``OBS``), cuts every obstruction
back from the notch and stops on a pin shape there, and redraws the GDS outline on 235/0 as the L.
``scripts/check_handoff.tcl`` checks both for the top; case ``handoff_rectangular`` fails with each of its messages
and ``handoff_l_shaped`` passes. They were tried on a small stand-in top built on the real die with the notch
(outside the repository): HANDOFF PASS, where the previous writer's views fail the new check. The real top's
hand-off views were not built on this pass.

The partition rebuilt
---------------------

``make partition-abstract-placed`` then ``make partition-abstract`` on 8 threads, from 04:58 UTC: synthesis to
placement in 7 minutes, detailed routing in about 20 (11,895, 1,553, 1,133, 16 and 0 violations after its rounds),
final report setup +23.4 ps with no hold miss. The post-route ECO (slew on 3 nets, hold on 69 endpoints with 31
buffers, to 12 ps at FF) then failed twice in its incremental route:

==============================  =======  =========================================================================
ECO route                       Nets     Result
==============================  =======  =========================================================================
incremental, with neighbours    1,330    2,610 and 301 violations after two rounds, then DRT-1231 on
                                         ``u_pipeline/resolved_slot[1]`` (SE); after the retry 12,034 falling to 301
                                         and unchanged through ten more rounds; stopped by the ECO
incremental, no neighbours      142      254 and 126, the same DRT-1231, then 11,859 and 1,688; stopped by hand
every net (``NTR_ECO_ROUTE``    34,388   11,648, 1,462, 1,071, 27, 1, 1 and 0 in seven rounds; final report setup
= all)                                   +18.1 ps
==============================  =======  =========================================================================

The 301 markers of the first were spacing and shorts against VDD and VSS on M1 to M3, 125 of them naming a clock
net and many others the scan-enable buffers' nets, and the same count held from the third round on: the router did not work
on them. After the retry the second route in the same session started as a route of every net, but did not converge
as the flow's own route does. Which of its inputs held the markers was not found. The route of every net keeps the
placement and the global route's guides of the nets whose pins did not change, and is now the partition's ECO route
(``flow/Makefile.inc``). It cost 3.9% of wire length (263,076 um against 253,120 on the last recorded partition),
which failed sign-off's record item at first; the figures were then written with ``--record``.

``signoff run --record`` on that partition: SIGNOFF PASS, every group passing.

===========================  =======================================================
Item                         Result
===========================  =======================================================
setup, func                  +17.0 ps at SS, +208.5 at TT, +314.4 at FF
hold, func                   +9.4 ps at SS, +14.1 at TT, +10.4 at FF
setup, shift                 +4,291.0 ps at SS
clocks                       slew 44.0 ps at TT; port registers within 31.7 ps of
                             their 314.5 ps mean at SS
electrical                   no pin over; worst slew 256.6 ps at SS against 280
IR drop                      0.73% on VDD, 0.80% on VSS (limit 1%)
power                        75.86 mW on the workload at TT
===========================  =======================================================

The floorplan check on the final database passes (utilisation 54.3%, SLVT 17.6%, spares 2.60% in 30 clusters,
farthest flop 22.5 um), the scan shift simulation passes on its 4 chains of 1,561 to 1,562 flops, and the reset
simulation passes at both levels. Revision B's partition, built by ``make revb-partition revb-partition-views`` on it,
gives SIGNOFF PASS with its figures recorded (setup +17.2 ps at SS, hold +10.4 ps at FF), its GDS is equal to A's on
all 13 layers below M1, and ``make handoff-A-ntr_partition handoff-B-ntr_partition`` gives HANDOFF PASS on both.

The top rebuilt
---------------

The top's RTL did not change. ``make top-place`` (4 threads) ran beside the partition from 05:07 to 05:17 UTC on
the placed partition's views; the tree, global route and both repair passes followed once the routed partition's
views existed (07:22 to 08:10), and ``make top-final`` on 11 threads.

========================================  ==========  ==========  ===========
Stage (flow figures, SS setup, FF hold)   Setup (ps)  Hold (ps)   Overflow
========================================  ==========  ==========  ===========
global route                              -3.6        -74.1       285
after repair pass 0                       -12.5       -5.0        267
after repair pass 1                       -26.6       -14.1       304
detailed route, final report              -15.4       588 misses  --
========================================  ==========  ==========  ===========

Detailed routing took 62.8 minutes on 11 threads with a peak of 30.1 GB. Violations after each round: 27,857,
4,736, 3,481, 225, 73, 25, 14, 14, 9, 9, 9 and 9. The nine markers sit where the thirteenth pass's six did: nets
(``recirc_data[1163]``, ``recirc_data[1169]`` and three feeds) run about 2.3 um on M6 into partition 2's north-west
corner (x 346.03 to 348.46 um, y 131.5 to 134.6 um), across its obstruction and its VDD and VSS straps, at the mouth
of the channel between partitions 1 and 2. Two builds on different machines and partitions now end there, so the
corner, not chance, holds them; the cause (pin access at the partition's north edge next to its corner, or the
channel's track supply on M6) was not found on this pass. The post-route ECO reroutes the nets of those markers.

``top_routed_0369109.png`` is that routed top before its ECO (``scripts/layout_boxes.tcl`` on the base variant's
``6_final.odb``, then ``scripts/layout_picture.py`` at 1,200 pixels): partitions and SRAMs yellow, flops red, spare
clusters green, filler blue.

Revision B's grant path was timed again on this top's global route after both repair passes (``make
revb-top-preview``): the change costs 117.1 ps on its 71 endpoints, A +11.5 ps and B -105.7 ps at SS, worst at
``u_admission/unit_count[4]``. A still does not leave B the slack it needs.

What was not done on this pass
------------------------------

The post-route ECO (``make top-eco``) started at 09:23 UTC. On sign-off's extraction of the routed top it read
setup -18.0 ps and hold -16.1 ps; it split 5 clock leaves over 55 ps, repaired slew, setup and hold, and ended at
+7.4 ps and +5.0 ps on its estimates with 395 cells new, resized or moved and 779 nets to route with the rest held,
the nets of the nine markers among them. The first held route left 156 violations after ten rounds (2,929, 778, 513,
250, 214, 194, 180, 175, 169, 165 and 156 along the way; 107 shorts, 77 of them on M2). The held retry then routed
``clknet_0_clknet_tap_clk_6``, the split leaves' feed that had held 23 of the thirteenth pass's markers, without the
tree's double spacing, freed 86 held nets within 0.3 um of 14 markers against fixed shapes and 190 named by the
report: 969 nets in the second held route. That route was still running when this record was written, so the top
has no ECO'd database on this pass.

Not run on this pass's top: its sign-off, flat timing, the port budgets, the clock report, the scan check, the
floorplan check, revision B's top, the XOR of the top and the top's hand-off views, which would be the first real
run of the L-shaped abstract. Every top row of the pending list keeps its earlier figures, except the two rows
updated from this pass (``revision_b``, ``revision_b_grant_slack``).

CI
--

A clean clone passed ``.ci/run`` with an empty home at commits 6f5cfdd (494 s) and 85908c4 (628 s, niced beside the
top's detailed route).
