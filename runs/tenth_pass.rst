Tenth pass: both levels rebuilt from an empty folder on a new machine
=====================================================================

The machine of the ninth pass was shut down and its build folder went with it, so this pass rebuilt everything from
the committed files (commit d8a69d5) on a new machine of the same kind (15 cores, 47 GB), whose cores run the flow
about 2.5 times as fast as the last one's. The stages were started by a short driver script, not committed, that
calls the Makefile's targets in order with the prerequisites already built marked old (``make -o``), so that no
stage ran twice. Times below are wall-clock, from the flow's logs.

Partition
---------

``make partition-abstract-placed`` and then ``make partition-abstract`` ran from 17:36 to 18:40 UTC (64 minutes) on
8 threads, with the top's synthesis and placement beside it on 4:

==========================================  ====================
Stage                                       Partition
==========================================  ====================
Synthesis                                   0.5 min, 0.4 GB
Global placement                            1.4 min, 1.2 GB
Resizing                                    0.9 min, 0.9 GB
Detailed placement and repair               1.1 min, 1.0 GB
Clock tree and repair                       2.0 min, 1.2 GB
Global routing                              3.8 min, 1.8 GB
Detailed routing                            26.8 min, 13.0 GB
Final report                                1.9 min, 1.7 GB
Post-route ECO                              19.6 min
Report, GDS and views, three corners        3 min
==========================================  ====================

``signoff run signoff/ntr_partition.toml -j 4`` on the result (18:40 to 18:52) gave SIGNOFF PASS with the recorded
figures unchanged: setup +23.6 ps at SS, hold +7.4 ps at FF, 75.38 mW, 4,826.1 um2 of cells, 253,120 um of wire.
The partition is reproducible from the committed flow on a fourth machine.

Revision B of the partition
---------------------------

``make revb-partition revb-partition-views check-xor-ntr_partition`` (18:40 to 18:51) wired the change from the
spares of the rebuilt partition: the wiring check read 67,688 cells as in A and 34,042 untouched nets with A's
wiring (27 touched), and the XOR against A found no difference on the 13 drawn layers below M1.
``signoff run signoff/ntr_partition_revb.toml`` failed only ``record``, since B had no recorded figures; run once
with ``--record`` (19:08 to 19:20) it gave SIGNOFF PASS: setup +23.3 ps at SS, hold +7.4 ps at FF, 76.44 mW, and the
bench's figures (output rate 100%, re-issue in 5 clock edges). Its rows are now in ``runs/signoff.csv``.

Top to global routing
---------------------

The top was synthesized and placed on the placed partition's views beside the partition's route (17:42 to 17:52),
and built from the tree on with the routed partition's views, on 4 threads:

=====================================  ===========  ==========  ===========  ========  ======================
Point                                  Setup (ps)   TNS (ps)    Hold (ps)    Overflow  Time
=====================================  ===========  ==========  ===========  ========  ======================
after the tree (2,455 hold buffers)    -20.9        --          +0.2         --        6.2 min
global route                           -18.0        --          -103.5       318       14.9 min, 3.1 GB
first repair pass, estimates           +9.2         0           +10.0                  628 hold buffers
first repair pass, routed again        -0.9         -0.9        -36.1        352       pin access 185 s,
                                                                                       global route 699 s
second repair pass, estimates          +0.3         0           +10.0                  57 buffers on 266 nets
                                                                                       for slew; 240 hold
                                                                                       buffers
second repair pass, routed again       -51.2        -85.4       -6.6         326       16.2 min in all
=====================================  ===========  ==========  ===========  ========  ======================

The worst setup endpoint after the second pass is ``u_partition3/exit_valid``: from the exit buffer's
``head_valid`` flop through an AND2x2 with eight loads (167 ps of slew at the next pin), three placement buffers and
two wire buffers to an AND3x1 and two more buffers across to partition 3, the farthest. The next are the issue
buffer's ``out_data`` through the merge chain (-13.5 ps) and the admission's credits (-3.5 ps). 21 pins stay over
the 320 ps slew limit on the new guides (worst ``wire34836/A``, 494 ps), and hold misses by up to 6.6 ps on the
parser queue's entries. Each of these is left to the post-route ECO.

Detailed routing of the top
---------------------------

``make top-final`` (11 threads) ran from 19:35 to 21:02 UTC: detailed routing 76.8 minutes with a peak of 31.2 GB,
then fill, the final report (7.4 minutes) and GDS. The router's violations after each round:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      29,329      4      15          8      4
1      5,212       5      8           9      1
2      3,452       6      8           10     1
3      110         7      4           11     0
=====  ==========  =====  ==========  =====  ==========

The first three rounds took 21.4, 25.9 and 13.9 minutes; the other nine about 15 minutes together. The route ended
with no violation, 1,592,059 um of wire and 860,457 vias. In the seventh pass the same route on the unspread grant
region still held 447 violations after round 12, all in the region's crowded corner; with the grant cells spread
by rank, round 3 is down to 110 and round 11 to none, so the region's tail is gone. The flow's final report reads
setup -82.4 ps (TNS -88.7 ps) on its own extraction.

The top's post-route ECO
------------------------

``make top-eco`` first stopped at once: it named sign-off's extraction by a path relative to the project, which the
ECO read from the flow's folder (fixed in commit a9ff2b0). Run again from 21:12 UTC, sign-off's extraction of the
routed top (``--only parasitics``, 142 s) fed ``flow/eco.tcl`` in held mode:

==============================  ==========  ==========  ==========
Point (sign-off's SS and FF)    Setup (ps)  TNS (ps)    Hold (ps)
==============================  ==========  ==========  ==========
routed top, before the ECO      -82.4       -115.8      -18.5
after repair, on estimates      +6.0        0           +5.1
==============================  ==========  ==========  ==========

The repairs: 61 slew violations (4 cells resized, 11 buffers on 57 nets), setup by 4 buffers and 4 threshold
swaps, 176 hold buffers, and 21 spare gates to bring the spares back to 2.60% of 7,590.2 um2 of cells. 222 cells
were new, resized or moved, and 399 nets were left to route with every other net held (the router's own report of
the base route named no net). That route, on 4 threads, took 29.8 minutes, peaked at 20.7 GB and left 19 violations
after round 10 (873 after round 0, 186, 111, 29, then 23 to 19): 17 shorts and 2 spacing markers, each between a
touched net and a held one, on ``done_data``, the deparser's and the issue merge's ``west_chain`` and the parser
buffer. A held net can't give way, so ``eco/held_retry.tcl`` (commit 6990235) frees the 17 held signal nets that the
report names and routes again with 416 touched nets.

The second route (21:57 to 22:27 UTC, 24.9 minutes of detailed routing, 21.9 GB peak) ended with no violation after
its seventh round (1,032 after round 0, then 158, 93, 30, 29, 29 and 0), and the splice wrote its 416 nets' wires
into the edited database.

Sign-off of the top
-------------------

``make signoff-top`` (``signoff run signoff/ntr_top.toml`` on the ECO variant, with the partition's ECO variant,
8 threads, started 22:32 UTC, not recorded). Timing from its reports (``timing/<mode>/<corner>/sta.tsv``):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +2.6 ps     +179.6 ps   +252.4 ps   +13.2 ps    +13.5 ps    +5.0 ps
shift  +336.6 ps   +491.9 ps   +573.1 ps   +13.2 ps    +13.5 ps    +5.0 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

The ``slack`` group passed every item but one: the pending row for the top's slack had nothing left under it, and
was removed. Groups that passed: lock, size, placement, structure, design, crossings, equiv, coverage, grid, bench,
parasitics, corners, rtl, macros, power (353.08 mW on the workload, each partition counted at its own 75.38 mW), gatesim,
constrained, exceptions, sdc, ir, mutants, levels and goals. The run ended SIGNOFF FAIL at 23:21 UTC (49 minutes);
those that did not pass:

- ``routing``, ``lvs`` and ``drc``: one short, VDD to ``net30092`` on M4 at (201.206, 176.568) um, with an
  end-of-line keep-out marker and two M4.AUX.3 markers (M4 may not bend) at the same place, inside the grant region.
  That net is the ``exit_data[179]`` feed from ``place30093`` (BUFx2) to partitions 0 and 1. The ECO did not touch
  it, and the flow's router reported no violation on the base route; the cause is not yet found.
- ``electrical`` (open under its pending row): 26 pins over the 320 ps slew limit at SS, 11 at TT and FF, worst
  ``wire34836/A`` at 529 ps; nothing over capacitance.
- ``clocks``: 4 of 9,035 clock pins over 60 ps of slew at TT, worst ``spare_c60_flop_0_0/CLK`` at 76.0 ps; the port
  registers' spread and every other clock item passed.
- ``record``: ``runs/signoff.csv`` still holds the third pass's failing top, so six main figures differ (setup, hold,
  cell area 7,590.2 against 8,451 um2, power, synthesis cells, excepted endpoints) and one bench figure has no row.
  It is to be recorded once the top passes.

Each of these stands in ``signoff/pending`` with its figure.

Own checks on the final databases: ``make check-scan`` passed (the partition's 4 chains of 1,561 flops; the top's
21 chains of 195 to 2,208 flops, 34,001 flops), ``make check-reset`` passed at both levels, and ``make
check-floorplan-final`` passed the partition and failed the top on one item: 87 spare clusters, 2.60% of the cell
area, but the farthest flop 27.3 um from a cluster against 25. After the sign-off, ``make check-flat`` failed:
setup -49.0 ps at SS (278 endpoints, all across partitions, TNS -3,810.9 ps), hold -2.2 ps at SS and -2.7 ps at FF
(14 endpoints across partitions), against -247.4 and -77.6 ps on the third pass's top. ``make check-clocks`` passed
at both levels: the top's core clock 620.6 ps mean at SS and 385.9 at FF, skew 103.5 and 94.7 ps, port registers
86.8 ps apart; the partition's 343.7 ps, 77.2 ps and 74.8 ps at SS.

Revision B of the top
---------------------

``make revb-top`` (22:32 to 22:48 UTC, 4 threads) wired the change onto 26 spares of A's top after its ECO and
touched 40 nets, whose held route and splice passed; the wiring check read 284,940 cells as in A and 55,739
untouched nets with A's wiring. ``make check-xor-ntr_top`` found no difference on the 13 drawn layers below M1. Its
sign-off (``make signoff-top-revb``, 22:53 to 23:42 UTC) ended SIGNOFF FAIL. Besides A's short, DRC markers, clock
pins and slew pins, which B keeps, setup fails by -217.1 ps at SS on 73 of 20,353 endpoints, worst from
``u_exit/u_buffer/head_data[509]`` into ``u_admission/credits[29]``: the counter's extra logic on the grant, which A
meets by +2.6 ps, does not fit. Revision B's issue asked for that slack to be checked in A before A's final build;
it was not, and this is where it falls short.

CI
--

A clean clone of commit d8a69d5 passed ``.ci/run`` in 6 minutes 56 seconds with an empty home, and one of commit
a9ff2b0 passed again in 7 minutes 49 seconds while the top's ECO routed beside it. The case ``flat_period_halved`` still reports SKIP in CI,
since CI places no top.
