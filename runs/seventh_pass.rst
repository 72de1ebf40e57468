Seventh pass: the trunk's pads and the top's route
=================================================

This pass ran on the machine of the sixth, whose build folder survived, so the partition of the sixth pass (its
routed database after the post-route ECO, and its views written one corner a session) is the one the top reads.
Timing is at SS with 5% derates and 35 ps uncertainty, hold at FF, and stage figures are the flow's own on placement
or global-routing estimates unless a line says otherwise.

Hold after global routing
-------------------------

The top of commit 2c7fcc7 met hold after its tree (+2.9 ps) and missed it by 87.7 ps at global routing, from the
partitions' ``recirc_data`` into the issue buffer's overflow entries. One path, read on the tree-stage database and
on the global-routing database of the same run:

====================================================  ==============  ==============
Clock path at FF (ps)                                 after the tree  global routing
====================================================  ==============  ==============
``clkbuf_trunk_clk_spine_1/Y``                        104.7           132.7
``clkbuf_trunk_clk_33_0/Y`` (branch start)            120.7           150.2
``clkbuf_trunk_clk_33_1/Y`` (after nine pads)         290.3           397.9
issue buffer overflow register ``CLK``                367.0           489.1
``u_partition1/clk`` (launch)                         about 124       124.4
====================================================  ==============  ==============

The capture clock came 122 ps later, 78 ps of it in the branch's pads, while the partition's feed did not move. The
pads were trunk buffers with every other one 40 um aside, so each pair carried 40 to 80 um of clock wire. Clock nets
are routed on M6 and M7 only, and those two layers held most of the overflow (333 and 144 wires of 538). The
guides of the pad nets were 55 to 75 um long on M7 for 27 to 38 um of vertical distance, so the router had detoured
them. In all, 316 such pads put about 12 mm of clock wire on M6 and M7.

The pads are now BUFx2 cells side by side in front of each branch's last buffer, with no wire between them. The tree
was built again on the same placement (variant ``pads0``, 4 threads):

========================================  ==============  ==============
Top at the tree and at global routing     2c7fcc7         pads side by side
========================================  ==============  ==============
tree target, SS                           602.4 ps        602.4 ps
pad cells                                 316 BUFx16f,    608 BUFx2
                                          134 BUFx2
setup after the tree                      -31.0 ps        -41.9 ps
hold after the tree (hold buffers)        +2.9 (3,152)    +1.8 (2,681)
setup at global routing                   +7.4 ps         -11.7 ps
hold at global routing                    -87.7 ps        -64.2 ps
overflow (M6, M7)                         538 (333, 144)  352 (242, 55)
global routing time                       31.9 min        41.9 min, on a
                                                          shared machine
========================================  ==============  ==============

Hold at global routing now misses at 735 endpoints, nearly all of them port registers whose leaves came out later
than at the tree stage: ``parser_data`` into the parser buffer's entries (289 endpoints, -64.2 ps), ``exit_data``
into the exit buffer (217, -29.6 ps) and partition 1's outputs into the deparser's overflow entries (149, -34.4 ps).
The port budgets count from the registers' mean arrival, so a leaf that moves later than the rest turns into input
hold misses. The spine is the next suspect: its first node drives 23 branch buffers and 106 fF, and its far end sees
178 ps of slew at SS at global routing.

Continuous integration
----------------------

CI ran every step in one line on its flow side, so the partition's placement (done at 19.1 minutes) was followed by
its views, the top's synthesis, the constraint checks, the early sign-off and the test cases one after another
(2,007 s in all in the sixth pass). Each check now starts once the stage that it reads exists. The top is
synthesized on views of the floorplanned partition, which give the same netlist and database byte for byte as the
placed partition's views, so that synthesis runs beside the placement. CI's flow steps also skip ORFS's metric
reports, which nothing in CI reads (every stage's database keeps its sha1), and the flow gets each level's file list
once instead of working it out at every expansion.

================================  ==========  ==========
Clean-clone ``.ci/run``           commit      time
================================  ==========  ==========
sixth pass, one line              522b769     2,007 s
checks side by side               94a37b9     1,260 s
and no metric reports in CI       5dd7d19     1,093 s
configurations' file list once    f93328b     713 s
================================  ==========  ==========

Each of these runs passed. The first two gave the same 56 verdict lines as before, on a machine shared with the top's detailed
route. The flat-timing case with a halved period still prints SKIP in CI, since CI never places the top; it runs
only where a placed top exists.

Detailed route of the top
-------------------------

The route of commit 2c7fcc7 was started again from its global routing on 8 threads and stopped early in its second
round, once the tree with side-by-side pads had reached global routing: its first round ended at 31,971 violations,
the same count as in the sixth pass. The top with side-by-side pads was then routed on 10 threads, beside
the revision B runs and CI's test runs (4 threads each):

=====  ==========  ==========  ========
Round  violations  time (min)  peak GB
=====  ==========  ==========  ========
0      30,548      56.6        28.9
1      6,787       75.3        29.8
2      5,269       36.1        29.8
3      1,290       19.4        29.8
4      883         8.0         29.8
5      760         7.2         29.8
6      673         7.4         29.8
7      635         6.3         29.8
8      589         7.3         29.8
9      485         7.7         29.8
10     468         12.1        29.8
11     467         --          29.8
12     447         --          29.8
=====  ==========  ==========  ========

The first round's violations by layer differ little from the sixth pass's: M6 metal spacing 3,139 (3,232 before), M2
end-of-line keep-out 4,779 (4,983), and 1,452 cut-spacing violations on V3 to V6 (1,600). The spacing and cut
violations sit in the layers that the top's power grid crosses with a stack of vias from the M2 rails to every M7
strap, one about every 0.54 um along each strap, and in M6, which the clock nets share with those stacks. We have
not yet mapped the markers, so this is a lead for the next pass rather than a finding. The route's memory does not
follow its thread count: 21 GB at 8 threads in the first round against 21.4 GB at 12, and about 17 GB is taken as
soon as the first round starts.

The route stopped after its twelfth round with 447 violations, 4 hours 36 minutes after it started (30.5 GB peak by
the process's own count). From the sixth round on it barely converges, and each round keeps only one or two cores
busy, since the work is in one place. The router's report after its tenth round places 467 of its 468 violations in
two 20 um squares at x 160 to 200 um, y 180 to 200 um: the west half of the grant region and just west of it. They
are end-of-line keep-outs (208), shorts (123), cut spacing (47) and metal spacing (44), on M2 (165), M3 (120) and M4
(97). The region holds 2,103 cells in its 50 x 30 um box, 276 um2 of them (18% by area), but they are the grant
loop's small gates with their pins, so the local wiring on the lowest layers runs out before the area does.
Spreading the loop over a larger box, or padding its cells, is the next change; not tried.

Sign-off of the routed top before its ECO
-----------------------------------------

No post-route ECO ran in this pass. The routed top (variant ``pads0``, final report and extraction by the flow's
``do-finish``, no GDS) was judged by ``signoff run signoff/ntr_top.toml -D final=.../pads0 --only
lock,placement,routing,corners,parasitics,slack,clocks,electrical -j 14``, not recorded. The flow's own final
report read setup -49.5 ps (TNS -119.8 ps) and hold -83.9 ps.

::

    PASS  lock, placement, parasitics, corners
    OPEN  slack       setup/func/SS: -0.049511 ns, u_exit/held_key[50] to u_issue/u_link_partition0/merge_select;
                      7 of 20349 endpoints miss
                      hold/func/SS -0.067888 ns (360 endpoints), TT -0.062187 (713), FF -0.069781 (1,528),
                      parser_data into the parser buffer, partition 1's done_data into the deparser's overflow
                      entries; output_hold/func/FF -0.006076 ns (44 of 1,242 outputs)
    OPEN  electrical  slew/func/SS: 216 pins over, worst spare_c35_flop_1_0/SI 0.8039 ns (at most 0.32);
                      capacitance: 4 pins over, worst u_parser/_5721_/Y 50.43 fF (at most 46.08)
    FAIL  clocks      16 of 17 items passed, 1557 s
                      fail pending/*: nothing fails under the pending row ntr_top:clocks: remove the row
    FAIL  routing     4 of 26 items passed, 2142 s
    SIGNOFF FAIL ntr_top (not signed off): 4 passed; failed: routing, clocks; open: slack, electrical

Every clock item passes on this top: the port registers' spread from their mean and the clock slew that failed
in the third pass (136.1 ps against 58.8, and 15 pins over 60 ps) are within their limits, so the pending row
``ntr_top:clocks`` is removed, as the check asks. From the run's report:

::

    port_skew/func/SS/clk  0.054801 ns (at most 0.0588), u_deparser/u_buffer/out_data[344] at 0.5227, mean 0.5775;
                           0 of 3478 port registers over
    port_skew/func/TT/clk  0.053466 ns, mean 0.4387     port_skew/func/FF/clk  0.053507 ns, mean 0.3608
    slew/func/TT           49.813 ps (at most 60), spare_c45_flop_0_1/CLK; 0 of 9035 pins over

The routing group failed on the router's leftovers (4 of 26 items passed), every marker quoted in the grant region
around x 178 to 181 um, y 187 to 190 um, between cells of ``u_parser/u_judge``: end-of-line keep-outs on M2 to M6
(216 in all), cut spacing on V3 and V4 (33) and cut shorts on V2 (3), among others.

Against the third pass's top after its ECO (setup -210.3 ps at SS, 136 endpoints), setup is now 49.5 ps short on
seven endpoints, before any post-route repair. Hold misses are the port registers' leaves found at global routing,
now on extracted wires, and the slew misses are long scan-in wires (the chains walked along the tree reach across
leaves), the copied clock gates' shared enable nets and a few configuration registers, all of which the skipped
repair after global routing would have buffered.

The project's clock report (``scripts/clock_report.tcl`` on sign-off's layout, with the flow's extraction of the
routed top as its parasitics, since this partial run kept no SPEF) gives the same top from the tree's side:

::

    CLOCK REPORT PASS ntr_top slow: clk insertion 624.1 ps mean, skew 111.4 ps, ... clk port registers skew 102.9 ps
    partition u_partition1: 219.0 ps at the pin + 339.2 ps inside = 558.3 ps, top registers 624.1 ps mean, offset -65.8 ps
    partition u_partition0: offset -14.6 ps, u_partition2 -41.5 ps, u_partition3 -44.6 ps
    CLOCK REPORT PASS ntr_top fast: clk insertion 387.9 ps mean, skew 105.2 ps, clk port registers skew 89.1 ps

The port-register figure here is the spread from first to last, where sign-off's is the largest distance from the
mean. The partitions' registers come 15 to 66 ps before the top's at SS once routed, against a balance within 25 ps
at the tree stage, so data from the partitions reaches the top's registers early. That is the hold miss from
partition 1 into the deparser's overflow entries, and balancing the partitions' feeds on routed wires is part of the
next change to the trunk.
