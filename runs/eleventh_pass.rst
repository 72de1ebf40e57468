Eleventh pass: spares in the grant region, slew at the far loads, and the top rebuilt
=====================================================================================

The machine of the tenth pass was replaced again and its build folder went with it, so both levels were rebuilt from
the committed files on a new machine of the same kind (15 cores, 47 GB), started one target at a time by a driver
script that is not committed (``make -o`` marks the prerequisites already built). Times are wall-clock from the
flow's logs. Timing figures are the flow's, at SS for setup and FF for hold, unless a line says otherwise.

Partition, both revisions
-------------------------

``make partition-abstract-placed`` and ``make partition-abstract`` ran from 03:04 to 04:11 UTC (67 minutes) on 8
threads; detailed routing took 27.7 minutes at 13.0 GB. ``signoff run signoff/ntr_partition.toml -j 4`` (13
minutes) gave **SIGNOFF PASS** with the recorded figures unchanged (4,826.07 um2 of cells, 253,120 um of wire). ``make
revb-partition revb-partition-views check-xor-ntr_partition`` (13 minutes) built revision B of the partition from it,
with no difference from A on the 13 drawn layers below M1, and ``make signoff-partition-revb`` (21 minutes, 3
threads) gave **SIGNOFF PASS**. The partition's rebuild is now repeated on a fifth machine.

Spare clusters of the top
-------------------------

The tenth pass's top failed the floorplan check on one flop 27.3 um (x plus y) from the centre of its nearest spare
cluster, against 25. ``scripts/spare_cells.tcl`` sets the clusters on a grid that keeps every flop within 22 um of
one at global placement, so the first fix tried was a finer grid (``NTR_SPARE_REACH``). It did not address the cause:

=====================================  ========  ==========  ============  ==================================
Top placed (``make check-floorplan``)  Clusters  Spare area  Farthest      Where
=====================================  ========  ==========  ============  ==================================
grid of 19 um                          113       2.99%       23.5 um       (not read)
grid of 17 um                          129       3.18%       30.8 um       ``u_parser/u_judge`` flops in the
                                                                           grant region
grid of 17 um, the region's clusters   129       3.18%       21.9 um       the same flops
kept in its group
=====================================  ========  ==========  ============  ==================================

A short probe (not committed) listed the farthest flops with their nearest cluster. All of them stand in the grant
region, whose cells are drawn into their box after global placement and held there by an inclusive region. The
detailed placer keeps every other cell out of such a region, so each spare cluster whose grid point fell inside the
box had been legalized to its edge (clusters 43, 48 and 54 at x = 168.6, y = 163.1 and y = 196.8 um), and the loop's
own flops were left far from all of them. ``flow/top_regions.tcl`` now adds the spare cells that stand inside the
box to its group, and the ECO's spare top-up keeps a new spare in its cluster's group. The grid stays at 17 um, and
the clusters inside the region hold three sets each (``NTR_GRANT_SPARE_SETS``), for revision B's change.

The tree
--------

``make top-cts`` (6.7 minutes): setup -27.2 ps (TNS -519.6 ps) and hold +3.1 ps after its repairs; the partitions'
feeds and the leaves as in the tenth pass (42 gate copies, 59 gated leaf nets, 10 taps). Before the post-tree repairs
the worst setup endpoint was a spare flop's scan input (-437.3 ps): the chains walked along the tree now pass
through 129 clusters' spare flops (32,248 um between registers, against 21,278 before the walk).

Slew at global routing
----------------------

In the first repair pass at global routing, 21 pins stayed over the 320 ps slew limit after the repairs, as in the
tenth pass: the far loads of the issue link's select nets (``u_issue/u_link_partition1/_002_`` and partition 2's),
391 ps at the far loads. A scratch session on the global route read 47 ps at their driver, an INVx13 driven by the
``merge_select`` flop, and 391 ps at 22 AO21 loads 20 to 50 um away: the slew is the wire's. ``repair_design`` left
the net as it was, because the stage sets placement as the resizer's source of estimates (so that the nets it
creates can be estimated), and on its estimate the net is short. The post-route ECO has the same blind spot, which is
how the tenth pass's top came to sign-off with 26 pins over the limit.

``flow/slew_split.tcl`` mends such nets: for each signal net that the timer still reads over the limit at a load
after ``repair_design``, the loads at least 60% as far from the driver as its nearest violating load move onto a new
BUFx6f placed halfway from the driver to their centre. The repairs at global routing and, with ``NTR_ECO_SLEW_SPLIT
= 1``, the top's ECO call it after ``repair_design``, and repair slew once more after the timing repairs (whose
buffers and resizes left 172 new misses on the first pass of this build).

The first repair pass of this build stopped at its end with ``STA-0341`` (incomplete command at end of file): the
repair script had been edited while the pass ran, and the pass's database was not written. Both passes were run
again with the edited scripts (the commands of ``make top-grt`` after its global route).

Global routing and detailed routing
-----------------------------------

The flow's global route (19.7 minutes, 3.1 GB) and the first repair pass (``make top-grt``'s commands, 4 threads):

=====================================  ===========  ==========  ===========  ========
Point                                  Setup (ps)   TNS (ps)    Hold (ps)    Overflow
=====================================  ===========  ==========  ===========  ========
global route                           -32.0        -329.0      -30.8        --
first pass, after its repairs          +5.0         0           +10.0        --
first pass, routed again               -79.8        -2,057.7    -43.3        406
=====================================  ===========  ==========  ===========  ========

The first pass's repairs: 471 slew misses (173 buffers on 281 nets, 190 resized), 2 nets split at their far loads
(the two link select nets), setup on 24 endpoints, 122 hold buffers, then 172 new slew misses repaired. Routed
again, its worst setup paths are the clock gates' enables, from the ``exit_valid`` input through two gates and
three buffers to the exit buffer's four head-gate copies (-66.8 ps). The gate copies sit above their leaf trees,
whose clock arrives some 330 ps before the registers' mean, against which the 470 ps input budget counts.

The second pass stopped in its hold repair (``RSZ-3009``, ``insertBufferBeforeLoads: no loads specified`` on
``spare_c0_flop_0_0/QN``): that spare flop ends the chain of ``scan_out[16]`` and drives only the port's buffer,
which is dont-touch. Hold repair now frees the port buffers for its run (``ntr_port_buffers_freed`` in
``flow/ntr_util.tcl``). The second pass run again with that fix in a scratch variant (``p1test``) inserted 339 hold
buffers and ended at setup -84.2 ps on the same clock-gate enables and hold +10.0 ps on estimates. The route was not
held for it: this build's detailed route started from the first pass's database and guides.

``make top-final`` on 11 threads: detailed routing 93.2 minutes, peak 31.7 GB, no violation after its eighth round
(27,569 after round 0, then 5,134, 3,574, 203, 21, 11, 4, 2 and 0); the flow's final report reads setup -54.7 ps
(TNS -1,048.2 ps). The routing check of sign-off on this base route (``signoff run signoff/ntr_top.toml -D
final=.../base --only routing``, 17.5 minutes) found no marker: the tenth pass's short of VDD to ``net30092`` was not
in its base route either, so it came from the ECO's held route or its splice.

Post-route ECO
--------------

On sign-off's extraction of the routed top the ECO read setup -26.6 ps and hold -87.8 ps, with 53 pins over the slew
limit. A first ECO split 5 clock leaves over 55 ps, buffered one net at its far loads, inserted 355 hold buffers and
ended at +18.2 ps and +5.0 ps on its estimates, but 25 placement buffers still read up to 344.7 ps at their own
outputs: their extracted nets are long and ``repair_design`` saw their short estimates. It was stopped in its held
route, and ``flow/slew_split.tcl`` now gives such a buffer the next stronger size. On the same routed top with
sign-off's extraction, the proc alone resized 37 buffers and buffered 14 nets, leaving three pins on two nets whose drivers are logic gates
(``u_scoreboard/_1772_`` and ``u_exit/u_buffer/_3061_``). The second ECO (``make top-eco``) split the same 5
leaves, buffered one net and resized 25 drivers, and ended at +18.2 ps and +5.0 ps with one pin over the limit,
``u_exit/u_buffer/_3061_/Y`` at 330.6 ps: 902 cells new, resized or moved and 1,779 nets to route with the rest held.
