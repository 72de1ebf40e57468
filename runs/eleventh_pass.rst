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
