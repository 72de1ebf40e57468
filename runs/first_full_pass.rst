First full pass
===============

Both levels were taken through clock tree synthesis, global and detailed routing and GDS for the first time. The
working runs were made in ``/var/cache/ntr/flow96`` with the flow files of the commit named in each table, and the
release run is ``make signoff`` on a clean clone. Timing in this record is at SS with 5% derates and 35 ps
uncertainty, and hold at FF, as the flow reports it, unless a line names sign-off.

Partition clock tree
--------------------

The stock tree builder put the ten SRAMs on the register tree's leaves, since the clock pins were left on their nets.
Four macro clock pins of 25 fF each and 20 um of wire landed on one BUFx8 leaf, whose output slew was 177 ps at SS.
That leaf and its registers came 90 ps late, and every SRAM input then missed hold::

    414.9 ^ clkbuf_leaf_130_clk_regs/Y (BUFx8_ASAP7_75t_L)     fanout 10, 104.6 fF, slew 177.2
    424.2 ^ u_context_store/u_record_ram/g_depth128.u_ram/wclk (fakeregfile_128x64)
    -89.0   slack (VIOLATED)                                    hold, wdata_in[18]

Hold repair inserted 6,321 buffers and stopped at the flow's buffer limit (RSZ-0060) with -67.7 ps left. We now take
the SRAM clock pins off before the tree (``flow/cts_pre.tcl``) and give each SRAM a BUFx12 of its own beside its
pins, fed from two levels above the nearest register leaf (``flow/cts_post.tcl``). The SRAMs are then clocked 10 to
25 ps ahead of the registers that write them. The HB delay cells, which the platform bars with every other xp
cell, are freed for hold repair only.

=================================  ==========================  ==========================
Figure (partition, 120 x 100 um)   SRAM pins on leaf nets      SRAM buffers, HB cells
=================================  ==========================  ==========================
Hold WNS before repair (ps)        -111.1                      -48.0
Hold endpoints before repair       5,208                       4,965
Hold buffers                       6,321, stopped (RSZ-0060)   4,294
Hold WNS after repair (ps)         -67.7                       +6.0
Setup WNS after the tree (ps)      not reached                 +13.3
=================================  ==========================  ==========================

Partition congestion
--------------------

The first global route of the partition overflowed in its north-east corner and had not converged after 20 extra
iterations. The overflow, summed over 10 x 10 um tiles from the router's report after 15 iterations, sat where the
north bus crosses the descriptor macro::

     y \ x   60   70   80   90  100  110
      90      0   23   71   78   27   12
      80      0   21    5    0    0    0

The descriptor stood flush with the north edge, so the bus bits whose pins lie above it had only M6 to leave by (it
blocks M1 to M4, and M5 runs the wrong way). The die was made 6.48 um taller and the descriptor kept its place, which
leaves a strip of rows and M2 to M4 above it. Global routing then ended with no overflow after five extra iterations
(M2 40%, M3 55%, M4 26%, M5 42%, M6 10%).

=================================  ==========================  ==========================
Figure (partition)                 120 x 100 um                120 x 106.48 um
=================================  ==========================  ==========================
Setup WNS at placement (ps)        +68.6                       +77.4
Setup / hold WNS after tree (ps)   +13.3 / +6.0                +38.0 / +6.7
Hold buffers after the tree        4,294                       3,756
Global route overflow              237 after 15 iterations     0 after 5
Setup WNS after global route (ps)  --                          +11.0 (149 more hold buffers)
=================================  ==========================  ==========================

Detailed routing fell from 10,610 violations to 32 in twelve iterations and then stayed between 30 and 37 for four
more, at about ten minutes each, so the router now stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``) and
what is left is judged by sign-off.

Top clock tree
--------------

The top's tree balances its registers against the partitions' clock pins plus the insertion delay in their views
(323 ps at SS). Thirteen delay buffers at its root bring the top's registers to 676 to 803 ps at SS, against 355 to
394 ps at the partition pins. Three faults showed after the first tree:

* The reset pins' input delay counted from the registers' mean arrival while their bound ignores clock latency, which
  took the whole tree (722 ps) off the bound. Both now count from the clock's edge.
* Without delay cells, hold repair ran out of buffers (RSZ-0060 at 10,734, -87.9 ps left at a scan input).
* With them, one HB4 on the ``parser_valid`` input (187 ps at SS) broke setup to a clock gate's enable by 51.5 ps.
  A second setup pass follows the hold repair now.

=================================  ==========================  ==========================
Figure (top)                       first tree                  fixes above
=================================  ==========================  ==========================
Setup WNS before repair (ps)       -334.8                      -80.9
Hold WNS before repair (ps)        -139.5                      -139.5
Setup / hold WNS after tree (ps)   -58.8 / -3.2                -0.9 / -4.0
=================================  ==========================  ==========================

The top's global route first overflowed over the partitions, which leave only M7 free and no horizontal layer, and
ended with no overflow after nine extra iterations (M2 35%, M3 27%, M4 39%, M5 22%, M6 28%, M7 4%). Its repair at
global route left setup at -145.7 ps on 50 endpoints, all on one path from an exit-buffer entry through the parser's
eligibility and the issue grant into the admission counts, which placement had met by 8.4 ps with an ideal clock.

At global route the top's own checks measured (``scripts/clock_report.tcl`` and ``scripts/check_floorplan.tcl`` on
``5_1_grt.odb`` with estimated parasitics):

==========================================  =====================================================================
Figure (top, global route)                  Value
==========================================  =====================================================================
clk insertion at SS, min / mean / max       675.8 / 727.0 / 805.8 ps (skew 130.0 ps; FF mean 438.9 ps)
clk port registers at SS                    3,479, spread 123.0 ps, against the 30 ps that sign-off allows
Partitions' pins plus their views' 323 ps   678 to 717 ps, 10 to 49 ps ahead of the top's registers
Scoreboard SRAMs against their registers    8 to 20 ps late
Cell area                                   7,591 um2, from 6,476 at placement
Spares                                      2.31% of cell area (under 2.5%), farthest flop 22.0 um
SLVT share                                  21.2% of 55,483 cells
Scan shift, both levels' netlists           pass: 21 chains, 33,845 flops, lengths 195 to 2,183
==========================================  =====================================================================

The top's tree is the cause of both timing misses. Its registers are spread over 590 um and sit 330 ps of delay
buffers behind the root so as to meet the partitions' insertion, and 130 ps of spread at that depth leaves setup and
hold misses on paths between top registers, which placement estimates did not show. The next pass builds the top's
trunk by hand, drives the partitions' clock pins from it directly and balances the leaves against the mean of the
partitions' registers. The top's detailed route was stopped in this pass so that the partition's route could finish
in time for its sign-off run.

Outline
-------

The 120 x 106.48 um outline placed at 47.5%, under the 54% target, so the floorplan check failed it in CI. The
outline is now 111 x 106.48 um, which placed at 53.4% in CI (4,110 um2 over 11,775 um2 of core less 4,084 um2 of
macros). The routed runs of this pass keep the 120 um width.

Partition route and sign-off
----------------------------

The partition's route was redone from its global route with the router stopped after six iterations, which left 78
violations (commit ef8547d's setting; the tree and global route are those of 935ce4d). Sign-off was then run in full
on it (``signoff run signoff/ntr_partition.toml``), and drc and lvs in a run of their own once the GDS was written.

==========================================  =====================================================================
Figure (partition, sign-off)                Value
==========================================  =====================================================================
Setup slack, func, SS / TT / FF             +2.0 / +151.4 / +237.2 ps
Hold slack, func, SS / TT / FF              +8.5 / +9.3 / +4.6 ps
Hold slack, shift, SS / FF                  -21.5 / -20.9 ps (exit_data inputs to pipeline registers)
Clock insertion at SS, skew, port skew      294 ps, 64.1 ps, 31.6 ps (passed); clock-pin slew 29.6 ps
Cells placed, cell area                     33,020 (24,947 at synthesis), 4,741 um2 (4,108 at placement)
Wire length, vias                           253,726 um, 327,104
Router violations, shorts                   78, 15
DRC                                         20 markers, all at edge pins: M4 and M5 bends and spacing (M4.AUX.3 8, M4.S.1 4, M5.AUX.3 2, M5.S.2 6)
LVS                                         the one failing item is the shorts above
Power, IR drop                              not measured (see below)
SLVT share, spares (floorplan check)        20.1%; 2.45% of cell area (under 2.5%), farthest flop 22.2 um
Utilisation (floorplan check)               54.8%: 4,741 um2 over 12,732 um2 of core less 4,084 um2 of macros
==========================================  =====================================================================

Passed outright: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros,
antenna, corners, parasitics, clocks, sdc, constrained and exceptions. The misses:

* Every short sits between a pin at the die edge and a rail or strap beside it: west M4 configuration pins against
  the M2 rails' vias, south M5 done pins and north M5 exit pins against the M5 straps' ends. The pin placer keeps
  pins off the straps but not off their end-of-line keep-outs.
* The 575 spare cells were created after the grid's ``global_connect``, so their 1,150 supply pins were on no net.
  ``flow/spares_and_chains.tcl`` now connects them.
* Power and IR drop were not measured. The locked limits give macro power for ``fakeregfile_64x64``, which the
  96-slot partition does not use, and the power check stops on a macro that is not in the layout. This is a limit
  that misstates the design, and it stays open until the limits name ``fakeregfile_128x64``.
* 48 inputs (``exit_data[512]`` and up) are unread and not yet listed under ``[[allow]]``.
* Shift-mode hold misses at the exit inputs, whose shift budget has no minimum delay.
* The four ``scan_out`` ports meet logic with no buffer between.

RTL freeze
----------

The RTL is frozen from commit 6aab90e, whose RTL every run of this pass used. No report, review or failing test of
this pass called for an RTL change. The reset simulation showed that ``sb_increment`` has no reset, which the
interface allows, since it holds with ``sb_key`` while ``sb_valid`` is low.

Not run in this pass
--------------------

* The top's detailed route, GDS and full sign-off run. Its route was stopped so that the partition's could finish.
* Flat timing across the hierarchy, which needs both levels' extracted layouts.
* The partition's timing views from its routed layout, since the top was not rebuilt on them.
* ``make signoff`` to the end. It was started on a clean clone of commit 935ce4d and stopped in the partition's
  detailed route, whose twenty iterations would not have ended within the session. With six iterations the route
  takes about 65 minutes on eight threads.
