Fifteenth pass: the channel mouths kept free of cells, and the top rebuilt on them
==================================================================================

This pass ran on the machine of the fourteenth (15 cores, 47 GB), whose build folder had survived: the partition
and its views, revision B's partition and the fourteenth pass's routed top were still there. Every step was started
one target at a time by a driver script that is not committed, with ``-o`` on the stages before it. The RTL did not
change.

Where the top's routing failed
------------------------------

The fourteenth pass's second held ECO route was stopped by the end of that session with 1,306 violations in its
seventh round. Its routed top (commit c041d00) was read again before anything was changed:

- The detailed route's nine markers are three nets (``net29773``, the feed of ``exit_data[50]`` to partitions 2
  and 3 from buffer ``place29774`` at (340.25, 134.46) um in the channel between partitions 1 and 2, ``net29892``
  and ``recirc_data[1163]``) that run on M6 from the channel about 2.3 um into partition 2's north-west corner and
  climb there to M7, across the corner's M6 obstruction and its VSS and VDD straps.
- Every overflowing gcell of the global route after its repair passes (``congestion_repaired.rpt``, 158 entries)
  lies in x 300 to 350 um, y 130 to 150 um: the mouth of that channel and the north strip just above it, including
  gcells inside the corners of partitions 1 and 2 with no capacity at all. The global router had already routed the
  three nets through the corner.
- Global placement had put 1,631 cells into the three channels (958, 499 and 174 from west to east), among them 164
  of placement repair's buffers in the top 26 um of the channel between partitions 1 and 2, 156 of them on nets
  that reach the partitions' ``exit_data`` pins. Of the 1,050 net names
  in the congestion report, 639 were still in the routed database, and 190 of those had a pin on a cell in that
  channel.
- The first held ECO route's 156 violations lay mostly in x 320 to 360 um, y 120 to 160 um, the same place, and 19 at
  the south end of the channel between partitions 0 and 1.

The channels hold, rightly, the cells that serve the partitions' west-edge pins (configuration, clock, reset and
scan, spread over the whole edge), but the buses' buffers there cost two passes through the channel's mouth, where
the north strip's buses also turn down to the partitions' north-edge pins.

The channel mouths
------------------

The top 30 um of each channel (``NTR_CHANNEL_MOUTH``) is now a placement blockage from the floorplan
(``flow/top_macros.tcl``) through global placement and placement repair. Before detailed placement,
``flow/top_mouths.tcl`` sets each cell still inside a mouth at its nearer edge and takes the blockages away, so the
detailed placer legalizes from there and the tree, repair and hold buffers may use the channels later. Two other
forms failed first:

- A blockage over each whole channel: the spare clusters' script found no clear spot within 40 um of a flop that
  global placement had left at the channel's middle (341.25, 78.13 um), since the channel is blocked for 50 um each
  way and flanked by partitions.
- The mouth blockage kept through detailed placement: its row check failed (DPL-0033) on the 672 taps and end caps
  that the blockages cover, which stand there from the floorplan.

After placement the channels held 521, 285 and 134 cells, and the mouth of the channel between partitions 1 and 2
held 4 of placement repair's buffers instead of 164; 29 cells were set outside the mouths before legalization.

The top rebuilt
---------------

The fourteenth pass's top was moved aside (variant ``base_s14``, not committed), and ``make top-place`` then ``make
top-grt`` ran on 4 threads from 10:42 UTC (the floorplan again from the macro step after each of the two failures
above), on the partition of commit 1426e69.

========================================  ==========  ==========  ===========  ==========================
Stage (flow figures, SS setup, FF hold)   Setup (ps)  Hold (ps)   Overflow     Fourteenth pass
========================================  ==========  ==========  ===========  ==========================
placement (ideal clocks)                  +70.5       --          --           +133.9
after the tree                            -45.6       +3.2        --           -288.6, -0.2
global route                              -13.9       -24.9       0            -3.6, -74.1, 285
after repair pass 0                       +22.4       -13.6       0            -12.5, -5.0, 267
after repair pass 1                       +20.8       -3.4        0            -26.6, -14.1, 304
========================================  ==========  ==========  ===========  ==========================

The global route's wire length fell from 1,681,917 um to 1,570,969 um. It took 1,016 s against 656 s: at its tenth
extra round one gcell at (206.34, 163.59) um still carried 192 wires of overflow, the tree's root nets of the exit
buffer's two gate copies with their double spacing, which the later rounds cleared.

``make top-final`` on 11 threads then routed the top in detail from 12:18 UTC in 83.0 minutes with a peak of
31.9 GB. Violations after each round: 34,159, 8,949, 6,738, 458, 70, 29, 17, 17 and 0. The route is clean: the markers
that the thirteenth and fourteenth passes left at partition 2's north-west corner are gone.

The flow's final report on the routed top reads setup -7.7 ps at SS with 210 hold misses on its estimates (the
fourteenth pass: -15.4 ps and 588).

The post-route ECO
------------------

``make top-eco`` started at 13:49 UTC. On sign-off's extraction of the routed top it read setup -7.7 ps and hold
-26.0 ps, with slew up to 457.7 ps against 320 (``u_sequencer/wire34152/A``). It split 5 clock leaves over 55 ps,
found the spares at 2.93% already, and ended at setup +9.8 ps and hold +5.0 ps on its estimates, with one pin still
at 336.2 ps of slew (``u_exit/u_buffer/_3071_/Y``), 350 cells new, resized or moved and 700 nets to route with the
rest held. None of the base route's markers was left to reroute.

The first held route went 2,169, 556, 424, 150, 92, 92, 38 and 38 violations over its rounds and ended with 38. 23
of them name ``clknet_0_clknet_tap_clk_6`` or its split leaf: the feed of the split leaves, a clock net with the
tree's double spacing that gains the new leaf buffers' pins, so the ECO reroutes the whole of it, about 70 um across
the north strip west of the channel between partitions 1 and 2 (x 250 to 320 um, y 143 to 160 um). The same net held
23 of the thirteenth pass's markers and most of the fourteenth's. The others are short M2 conflicts between touched
and held nets, most in the south strip's deparser logic. The held retry dropped that net's rule, freed 163 held nets
within 0.3 um of six markers against fixed shapes and 189 that the report named (889 nets in all); its route started
at 9,371 violations after its first round, the course of the fourteenth pass's retry (8,631, then 2,915, 2,679 and
1,306 by its seventh round), and was stopped after that round.

The routed top passes every clock item of sign-off before its ECO (below), so the split is not needed on it:
``make top-eco`` now splits leaves only when ``TOP_ECO_CLOCK_SLEW`` gives a slew. The ECO without splits, run by hand
in a variant of its own (``eco_nosplit``, the same settings otherwise, the held route on 7 threads), from 14:47 UTC,
ended at the same estimates (+9.8 ps, +5.0 ps, the same slew pin) with 344 cells new, resized or moved and 685 nets to
route. Its held route went 2,003, 481, 343, 94, 92, 92, 15, 15, 15 and 15 violations and ended with 15: ten M2 shorts
between touched and held nets, six of them in the south strip's deparser logic, spacing to VDD and VSS on M3, and one
wire on M4 against partition 1's edge. The held retry then freed 113 held nets within 0.3 um of the five markers
against fixed shapes and 123 that the report named (808 nets in all); its route went 5,235, 1,611, 1,003, 369, 252, 150, 86, 86, 18, 18 and
18 over 11 rounds and ended with 18, so the ECO'd top was neither spliced nor judged. A route of every net, as in the partition's ECO (``TOP_ECO_ROUTE=all``),
needs the top's full detailed route again, about 85 minutes, and did not fit this pass beside the sign-off runs.

The one slew pin that the ECO's repair leaves, ``u_exit/u_buffer/_3071_/Y`` (INVx6, RVT), drives
``broadcast_data[540]`` to all four partitions directly, a net that the ECO does not touch. ``make top-eco`` now
gives it its SLVT twin after either route (``flow/vt_swap.tcl``, ``TOP_ECO_VT_SWAP``), which needs no new
wire. Tried on a copy of the routed top's ``6_1_fill.odb``, it swapped INVx6_ASAP7_75t_R for INVx6_ASAP7_75t_SL;
run again on that copy it stopped on the cell, which had no RVT or LVT master left to swap. It has not run inside
an ECO yet.

The routed top judged before its ECO
------------------------------------

To see all that the ECO has to mend, the routed top was judged as it stands (``signoff run signoff/ntr_top.toml -D
final=.../base -j 10``, not recorded, from 14:35 UTC). Every group passed but these:

=====================  ==========================================================================================
Group                  Result
=====================  ==========================================================================================
slack                  setup -7.7 ps at SS (5 of 20,375 endpoints, worst ``u_issue/u_buffer/overflow_valid[0]`` to
                       ``u_admission/credits[27]``); hold -29.9 ps at SS, -19.2 at TT, -26.4 at FF (255 endpoints,
                       worst ``parser_valid`` to ``u_parser/u_buffer/write_pointer``), the same in shift mode
electrical             22 pins over the slew limit at SS, 7 at TT, 21 at FF (worst ``u_sequencer/wire34152/A``
                       457.7 ps against 320)
routing, lvs, clocks   pass, each failing only on the pending rows of the tenth pass's short, which had nothing
                       left to fail under them; those rows are removed
record, drc            not judged: the run was stopped with the deck's DRC unfinished, to free cores for the ECO's
                       held route
=====================  ==========================================================================================

Power, IR drop, the grid, crossings, equivalence, the bench, gate-level simulation and the SDC groups pass. On sign-off's
extraction of that top, the project's checks gave:

- ``make check-flat``: setup -33.0 ps at SS (71 endpoints, 66 across partitions), hold -39.1 ps at SS (16, none
  across) and -34.0 ps at FF (366, 12 across). Before the ECO, as expected.
- ``make check-clocks``: passes; core clock insertion 586.3 ps mean at SS and 356.5 at FF, skew 66.5 and 64.0 ps,
  port registers 60.3 and 62.6 ps apart; ring clock 169.6 ps and 10.7 ps at SS.
- ``make check-budgets``: fails at SS and FF, as on the thirteenth pass: the delays that the top leaves the
  partition pins exceed the partition's SDC budgets on ``recirc_more`` (896.0 ps against 750), ``cfg_rdata``
  (855.3 against 600), ``done_valid``, ``recirc_valid``, ``exit_valid``, ``rst_n`` and the scan ports, and
  ``done_data`` and ``recirc_data`` miss their minimum at FF by up to 68.7 ps.
- The floorplan check (``scripts/check_floorplan.tcl`` on the routed database): passes, 7,363 um2 of cells, spares
  2.94% in 135 clusters with the farthest flop 24.5 um from one (the tenth pass's top had 27.3), SLVT 27.7%.

``make handoff-A-ntr_top HANDOFF_VARIANT_A=base`` built the top's hand-off views from that routed top, the first
real build of its L-shaped abstract: HANDOFF PASS, with ``SIZE 611 BY 202`` and the ``OVERLAP`` footprint
``0 60 611 202`` and ``70 0 611 60``.

A ``make check-scan`` started on that top's netlist was stopped: its prerequisite chain (``check-scan: top-eco``)
began to rebuild the partition's abstract views, the top's floorplan and placement and the partition's ECO, and
was killed in the partition's ECO before it wrote a result. The rewritten files (the placed partition's views,
the partition's base GDS and the top's floorplan and placement) come from the same inputs at the same thread
counts; the routed databases and the partition's ECO variant were not touched. The scan shift was then run on its
own (``scripts/scan_shift.py`` on the routed top's netlist with the partition's final one, 3 threads): SCAN SHIFT
PASS, 21 chains of 195 to 2,214 flops, 34,031 flops, in 146 s.

What was not done on this pass
------------------------------

No ECO'd top was judged, so the top has no sign-off on this pass, and revision B's top, the XOR of the tops and
revision B's top hand-off views were not run. ``make signoff`` did not run in one go. Revision B's grant
cost was timed on this top's global route (``make revb-top-preview``): 109.4 ps on its 71 endpoints, A -21.2 ps and
B -130.6 ps at SS on placement estimates (the fourteenth pass's top: 117.1 ps).

CI
--

A clean clone passed ``.ci/run`` with an empty home at commit 52382c7 (396 s, beside the ECO's held route).
