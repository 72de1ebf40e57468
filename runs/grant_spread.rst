Grant region spread at placement
================================

The routed top of commit bfce99f (variant ``pads0``) ended its detailed route with 447 violations, every one in a
7 x 6 um spot at x 174.5 to 181.3 um, y 186.0 to 192.3 um, on the west side of the grant region (170 166 220 196).
This run moves the region's cells apart at placement and follows the top to global routing. Timing is the flow's
own reading at SS (hold at FF), as in the other top records.

Cause
-----

``flow/top_regions.tcl`` draws the grant loop's cells into the box after global placement by scaling their
coordinates linearly. In ``pads0`` the members' global placement spans x 11 to 524 um and y 38 to 160 um, so they
are scaled by about 0.09 in x and 0.21 in y, and every clump of the global placement survives. The judge's key
compares in ``u_parser/u_judge`` (XOR2x2, AND4x1 and OR4x1 cells) land on top of one another, and the detailed
placer packs them into the nearest rows. We measure the peak cell-area density over 10 x 8 um windows stepped by
2 um inside the region, counting every cell but fillers, taps and decaps, clipped to the window:

::

    GRANT DENSITY pads0_3_place peak 99.0% at x 182 y 186 (466 cells), region 2103 cells 276.3 um2 18.4%

The window at x 174 to 184 um, y 184 to 192 um over the violations reads 66%, while the region as a whole holds
18%. Global routing sees none of this. Neither run's congestion report has an overflowing gcell in the region.

Change
------

``NTR_GRANT_SPREAD`` selects the mapping. The default ``scale`` is the linear map, unchanged, so the committed
flow builds the same top as before. ``rank N`` sorts the members by their centre x and gives each an x span in
proportion to its area across the box (less its 2 um margin). The same order cuts them into ``N`` columns of equal
cell area, and inside each column they are sorted by centre y and spread over the box's height the same way. Order
is kept in x over the whole box and in y within each column.

A single column evens out only the two marginal densities. The far east members of the global placement also lie
to the south, and on the committed flow's globally placed members one column left a window at 74% before
legalization, against 40% with 5 columns and 30% with 8. We took 5 columns, about one 10 um window each. After
legalization, the half-perimeter of the nets whose every pin is a member fell from 12.7 mm in ``pads0`` to 6.9 mm,
because the detailed placer no longer has to push the clump apart.

Runs
----

Each run started from ``pads0``'s synthesis and floorplan in a work folder of its own, with the make line of the
top's flow (``FLOW_VARIANT`` of its own, ``NUM_CORES=4``, the partition's ``eco`` views and BUFx2 trunk pads), and
ran placement, the tree and global routing. ``pads0``'s placement came from a run on 6 threads, and the global
placer does not give the same result on 4 (2,035 members before the far-load buffers, against 2,051). So we also
ran the default flow on 4 threads as a control (``scale4``). Its global placement matches the ``rank 5`` run's
exactly (same member count and spread), so the two differ only in the mapping.

======================================  ====================  ====================  ====================
Run                                     pads0 (scale,         scale4 (scale,        spread (rank 5,
                                        6 threads)            4 threads)            4 threads)
======================================  ====================  ====================  ====================
peak window density, placed             99.0%                 99.1%                 40.4%
at                                      x 182, y 186          x 182, y 186          x 206, y 168
window over the old violations          66%                   59%                   28%
cells in the region                     2,103 (18.4%)         2,082 (18.3%)         2,082 (18.3%)
setup after placement (ideal clocks)    +68.4 ps, TNS 0       +70.4 ps, TNS 0       +75.1 ps, TNS 0
setup after the tree                    -41.9 ps, TNS -557    -36.4 ps, TNS -820    -79.4 ps, TNS -554
hold after the tree (hold buffers)      +1.8 ps (2,681)       +3.1 ps (2,577)       -0.7 ps (2,790)
setup at global routing                 -11.7 ps, TNS -21.8   -74.7 ps, TNS -284.7  -99.7 ps, TNS -263.9
hold at global routing                  -62.2 ps              -51.0 ps              -39.6 ps
overflow, total                         352                   457                   479
overflow M2, M3, M4, M5, M6, M7         18, 11, 21, 5,        27, 25, 27, 25,       67, 112, 73, 59,
                                        242, 55               247, 106              76, 92
placement (3 steps)                     18.9 min              16.5 min              15.5 min
tree                                    15.8 min              10.7 min              11.9 min
global routing                          42.0 min              37.2 min              37.0 min
======================================  ====================  ====================  ====================

The densities hold at every stage, since the tree's and repair's cells stay out of the region. The peak of the
``rank 5`` run sits at the box's south-east corner, where members in one column are still correlated in x and y.
The overflow of all three runs lies at partition 2's north-west corner (x 320 to 360 um, y 120 to 160 um), where
the configuration already allows it, and none in the grant region.

Setup
-----

By the flow's figures, the spread top misses setup at global routing by 88 ps more than ``pads0`` and by 25 ps more
than the control. That is more than the 15 ps we allowed. Most of the gap to ``pads0`` comes with the new global
placement, not with the spreading: the control, with the linear map, reads -74.7 ps. None of the worst paths of the
spread top goes through a member. Read again on the global-routing databases with the port budgets taken from the
routed tree, as in the seventh pass's figures, the runs' violators are:

::

    pads0    -11.7  u_exit/held_key[*] -> u_issue/u_link_partition0/merge_select (through the judge)
              -8.8  u_issue/u_grant/u_round_robin/grant[*] -> u_partition3
    scale4   -74.7  u_issue/u_link_partition0/merge_select -> u_issue/u_buffer/out_data[*] (6 endpoints)
             -38.0  merge_select -> u_issue/u_buffer/g_overflow[*].overflow[*] (2)
             -18.8  u_exit/u_buffer/head_valid -> u_partition0
    spread   -55.1  u_exit/u_buffer/head_valid -> u_partition0
             -54.8  scan_in[*] -> u_partition2
             -18.4  u_exit/u_buffer/head_valid -> u_partition3

That reading gives the spread top -55.1 ps (TNS -128.7, 4 endpoints) against the control's -74.7 ps (TNS -241.1,
12 endpoints). The flow's own -99.7 ps for the spread top is the path from ``scan_in[11]`` into partition 2, which
reads -54.8 ps again. The two readings differ only on port paths, whose budgets follow the tree, and we have not
traced that difference further. The grant loop's path that limited ``pads0`` is not among the spread top's
violators. Hold at global routing is better than in either run with the linear map.

Not run
-------

No detailed route and no sign-off ran on either 4-thread top, so we do not yet know whether the router's
violations go away. That needs the spread top's detailed route, which takes about 4.5 hours and 30 GB at 10
threads. A second mapping (recursive bisection, about 24% peak before legalization) was tried only on
``pads0``'s globally placed members outside the flow. The committed flow keeps ``scale``, and ``NTR_GRANT_SPREAD='rank 5'`` is
given on make's command line for the trial.
