Fourth pass: the frozen outline, the top's own clock tree and the grant region
==============================================================================

This record covers the partition rebuilt at the outline fixed at RTL freeze and its sign-off, the top's clock tree
written from the data flow, and the first top builds on the grant-region RTL (commit d4a151d). Flow runs used 8
threads, the experiments and the fourth and fifth top builds 4. Timing is at SS with 5% derates and 35 ps
uncertainty and hold at FF, unless a line names another corner. Stage figures are the flow's own, on placement or
global-routing estimates; only sign-off's are sign-off's.

Partition at 123.0 x 106.48 um
------------------------------

The partition was built again from the committed flow at the frozen outline, its post-route ECO and its three timing
views included (``make partition-abstract``, 55 minutes from an empty folder). Sign-off on it (not recorded) passed
every check but two. Power and IR drop, which now run on the locked macro list, failed only on their pending rows.
Hold missed at FF by 0.3 ps:

::

    fail hold/func/FF: -0.000296 ns (at least 0), u_recirculate_buffer/g_entry[1].entry[546]$_DFF_P_/QN to
         u_recirculate_buffer/data[546]$_DFF_P_/D; 1 of 13320 endpoints miss

An OpenSTA session on sign-off's FF extraction counted 1 endpoint under 3 ps, 4 under 6, 22 under 10 and 908 under
15, all but a few the recirculation buffer's entries into its data register. Flat timing reads hold inside a block 4
to 6 ps worse than the block alone, so the ECO now repairs hold to 12 ps at FF with the HB delay cells (``make
partition-eco``). It put in 47 hold buffers, rerouted 1,088 nets and ended detailed routing with 0 violations.

=========================  ======================  ======================
Figure                     Rebuild, ECO for slew   ECO for slew and hold
=========================  ======================  ======================
Setup SS / TT / FF (ps)    +24.5 / -- / --         +23.6 / +198.8 / +263.7
Hold SS / TT / FF (ps)     -- / -- / -0.3          +27.2 / +16.6 / +7.4
Shift setup SS (ps)        --                      +4,269.0
IR drop                    passes (0.80%)          0.80% against 1%
Power (workload, TT)       75.4 mW                 75.4 mW, 64.1 mW of it the memories
Verdict                    FAIL (slack, pending)   SIGNOFF PASS (``--record``, commit cd6f614)
=========================  ======================  ======================

The floorplan check on the final database read 53.8% utilisation (4,826 um2 of cells), SLVT 19.2% and spares 2.62%
with the farthest flop 20.8 um from a cluster.

The top's clock tree
--------------------

The third pass's top had its core clock's registers at 808 ps mean and 274 ps of skew at SS. Read on its sign-off
extraction, the partitions' pins sat at depth 9 to 14 of the tree (366 to 421 ps), the gates' clock pins at depth 13
to 21 (496 to 698 ps) and the registers at depth 18 to 28: the stock builder had balanced the partitions' 339 ps
inside with delay chains above every register of the top. A single gate drove each 576-bit bank, spread over up to
200 x 100 um (the parser queue's entries), which took 320 ps from gate to registers and 113 ps from first to last.

Experiments on that top's placed database, each one tree build and an estimate (``clock_tree_synthesis`` took 14
to 16 s, the trunk about 2 minutes):

=====================================  =======================  =======================  ===========================
Experiment                             Registers at SS (ps)     Registers at FF (ps)     Hold endpoints under 0, FF
=====================================  =======================  =======================  ===========================
Stock builder                          flops 611 to 953         --                       --
Stock, partitions held off             gates 334 to 560,        --                       --
                                       registers 611 to 765
Own trunk every 50 um (BUFx12)         spine 50 ps a step       --                       --
Trunk every 100 um (BUFx16f), HB4 and  bank means 700 to 723    393 to 451               10,346 under 10 ps
BUFx2 pads
Pads of the trunk cell 40 um apart     690 to 710               444 to 476               10,877
Chains walked by arrival bands         --                       --                       9,130
Chains walked along the tree           --                       --                       4,489
=====================================  =======================  =======================  ===========================

Read from them:

- The trunk costs about 85 ps a 100 um step at SS with BUFx16f, so the partition farthest from the north-centre
  port takes about 375 ps at its pin, and with its 339 ps inside it sets the target for every branch, about 715 ps.
  Denser steps were slower.
- Wire delay scales less than cell delay between the corners. Branches balanced at SS with HB4 pads came out 58 ps
  apart at FF, with the trunk cell as pad 32 ps.
- The hold misses that remain are mostly not skew but derate: a hold check between registers whose clocks part at
  the spine carries 5% on both sides of 400 ps or more, about 40 ps at FF. Walking the chains along the tree keeps
  the shift paths on one branch, which took their misses from about 7,000 to about 100.

Top builds
----------

The builds ran in a second checkout at the named commit, the fourth and fifth beside the third at 4 threads.

=====================  ========  =================================  =================================================
Build                  Commit    Reached                            Outcome
=====================  ========  =================================  =================================================
first                  309c6f9   tree, stopped                      the trunk's path procedure could not see the
                                                                    floorplan variables: the flow sources hooks inside
                                                                    a procedure
second                 8320637   global route, stopped              tree in 5.9 minutes, 6,179 hold buffers; the
                                                                    pads stacked at the spine's nodes and global
                                                                    routing overflowed in 655 gcells around the root
                                                                    node; a chain's first register was 588 ps from
                                                                    its scan input
third                  9ddc9ae   detailed routing (running at the   see below
                                 time of writing)
fourth                 fb3e211   global route                       grant region (not held), spine 10 um up, clock nets on
                                                                    M4 to M7
fifth                  fbe1f29   global route (running at the       clock nets on M6 and M7, estimated as M6
                                 time of writing)
=====================  ========  =================================  =================================================

Third build (the grant-region RTL with the new tree):

==============================  ===================  ==================
Stage                           This build           Third pass
==============================  ===================  ==================
Tree stage time                 6.8 min              21.2 min
Hold endpoints after the tree   5,035                11,156
Hold buffers at the tree        4,985                3,623
Setup after the tree's repair   -29.0 ps             -97.8 ps
Clock branch means (SS / FF)    695-720 / 384-431    --
Delay cells in the trunk        626                  --
Global route time               15.5 min             27.9 min
Overflow allowed                196 gcells           337
Setup at global route           -196.4 ps            -525.2 ps
Hold at global route            -164.5 ps            -67.8 ps
==============================  ===================  ==================

At global routing the worst setup paths ran from the grant register to the admission's credits and unit count
(-196.4 ps, 45 endpoints); the parser queue's judgement no longer shows. Hold was led by the parser's input buffer
(-163.8 ps from ``parser_data``) and the partitions' recirculation outputs into the issue buffer's overflow entries.
The partitions' pins arrived 331 to 429 ps at global routing, against 362 to 380 ps at the tree: the trunk's
branches were routed as signals, on M2 and M3 around the channel mouths. The overflow stood in x 320 to 360 um,
y 130 to 150 um, at partition 2's north-west corner, on the exit broadcast, the issue merge's two chains and
``u_issue/merged``. Detailed routing started at 20,960 violations after its first round (20 minutes, 27 GB).

Fourth build, to global routing: the grant loop's 2,034 cells were given a region of 170 to 220 um by 166 to 196 um.
Read again on a later placement of the same flow, the region held none of them: the cells had been added to the
region alone, which the placers do not read, and every one was placed outside it (see the fifth pass). The change
in setup below came from the other two changes of that build.
Setup at global routing came to -74.8 ps (-73.3 ps grant register to credits, -74.8 ps from the parser input
buffer's read pointer into the queue's entries). Hold stood at -215.2 ps, again the parser's input buffer, and the
partitions' pins were 349 to 452 ps apart: with clock nets on M4 to M7 the horizontal spine took M4. The same 207
gcells overflowed, on the same buses.

Open after this pass
--------------------

- The top is not routed to the end at the time of writing, and no sign-off has run on it.
- Global routing overflows where the exit broadcast, the issue merge's two chains and the merged bus cross above
  partition 2's north-west corner. The buses need the whole height of the north strip there, not the band just
  above the partition row.
- The clock's routed wires differ from its estimate by layer, so branches balanced at the tree drift apart at global
  routing. The fifth build tries clock nets on M6 and M7 with M6's values in the estimate.
- Hold at the inputs and between the partitions and the top rests on the 5% derate over a 715 ps tree; the
  insertion is set by the distance from the north-centre port to the farthest partition's west-edge pin.
