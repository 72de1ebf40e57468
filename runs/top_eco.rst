Top post-route ECO
==================

This record covers the first post-route ECO of the rebuilt top (the third pass's top, routed on scaled wire
estimates) and the sign-off run on its result. Every flow run used 8 threads (``FLOW_CORES``). Timing is at SS with
5% derates and 35 ps uncertainty, and hold at FF, unless a line names another corner.

What the routed top missed
--------------------------

The rebuilt top's sign-off run (commit 9acad77) and an OpenROAD session on its routed database with sign-off's SS
and FF extraction (which gave the same -345.9 ps setup and -82.7 ps hold as sign-off) showed four kinds of miss:

- Setup, -345.9 ps: the worst path's last buffer, ``place34072`` (BUFx5), drives 116.8 fF of wire to
  ``u_partition3/cfg_address[11]``, and the pin sees 2.2 ns of slew. The top's flow skips repair after global
  routing, so nothing had mended the long nets that routing made.
- Slew, 296 pins at SS: mostly the scan-enable tree's ends in the issue and exit buffers (470 ps at their SE pins)
  and a few long nets (646 ps worst).
- Port-register skew, 133.5 ps against 58.8 ps at SS. 183 of the core clock's 3,479 port registers were more than
  58.8 ps after the mean (829.6 ps in that session); none were early. The late ones sat behind the issue buffer's
  head clock gate, on 20 leaves from 862 to 955 ps. Its subtree has a level that drives 50 fF through ten BUFx12
  loads (77 ps) and leaves of up to 131 ps. Leaves of the exit and parser buffers' entry gates followed, 30 to 60
  ps late, many still behind the delay cells that the tree's port-skew step had put there for a clock estimated
  earlier than it routed.
- Clock slew, 96 pins over 60 ps at TT: 27 leaf nets over 70 ps at SS, each 25 to 50 um long with 8 to 11
  registers on a BUFx8 (146 ps worst at SS).
- Hold in shift mode, -95.6 ps at SS, from ``rst_n`` into the core reset synchronizer: the shift SDC timed the
  reset pins as ordinary core inputs. It now bounds them as the functional SDC does (commit 60901b3), so this path
  needs no cells.

The ECO stage
-------------

``flow/eco.tcl`` with ``flow/eco_clock.tcl`` (``make top-eco``): the clock edits described in the specification's
Post-route ECO section, then ``repair_design`` with a 5% margin, ``repair_timing -setup`` bounded to 300
iterations, ``repair_timing -hold`` with a 5 ps margin, spare gates up to 2.6% of the cell area, detailed placement
of the new and resized cells only, and rerouting of their nets and their neighbours'.

Runs
----

======================================  =====================================================================
Run                                     Outcome
======================================  =====================================================================
one step, first try                     stopped on a clock net with a single register load (a partition's
                                        clock pin), which the leaf split did not handle; such nets now get a
                                        stronger buffer
one step, second try                    stopped by hand: moving leaves past the tree's port-skew delay cells
                                        left 45 of those cells driving nothing; they are now removed
one step, third try (commit 60901b3)    62 leaves fed from earlier, 45 delay cells removed, 45 leaves split,
                                        one clock buffer upsized; ``repair_design`` fixed the slew misses in
                                        14 s; setup repair stopped at its bound; hold repair found 1,957
                                        endpoints (WNS -131.0 ps on the edited clock) and put in 4,614
                                        buffers; spares 2.34% to 2.60% with 217 gates. It then failed: the
                                        stage's own script had been edited while it ran, and the flow reads
                                        a script as it goes
clock alone, routed first               the clock edits alone (47 cells, 346 nets), so that the repairs could
                                        read their extraction: detailed routing took 22 minutes for its first
                                        round (2,631 violations) and 20 for its second (351), then stopped on
                                        ``DRT-1231`` at ``u_ring_node/input_frame[11]$_DFF_P_/SE``. The retry
                                        did not find the cell, whose name the database keeps with the
                                        netlist's escapes. The retry now tries both spellings, and the cells
                                        in the rows above and below a touched cell have their nets rerouted
                                        too. A second routed step doubles the stage's time, so the flow keeps one
one step, fourth try                    stopped after hold repair on an error in the new neighbour-row code
                                        (a database box has no ``dy``)
one step, fifth try (commit 5557aab)    the same edits and repairs as the third try, 5,132 cells new, resized
                                        or moved and 27,179 nets rerouted. Detailed routing: 47,394
                                        violations after its first round (34 minutes), 2,845 after the
                                        second (27 minutes), then ``DRT-1231`` again at
                                        ``u_ring_node/input_frame[11]$_DFF_P_/SE`` and at
                                        ``u_deparser/u_buffer/g_spare[0].spare[103]$_DFF_P_/D`` in the third.
                                        The retry found the first cell, rerouted its 5 nets and started
                                        detailed routing again: 30,256 violations after its first round,
                                        6,343 after its second, 1,837 after its fourth, then 1,703 from its
                                        ninth round to its thirteenth, where the router stopped. The stage
                                        wrote its database and failed on the violations left
======================================  =====================================================================

Setup repair found no buffer to insert
--------------------------------------

In every one-step run the design repair fixed 171 slew misses with 64 buffers and resized 27 cells, but the setup
repair printed ``RSZ-0075`` (makeBufferedNet failed) 181 times for the drivers of the long nets, inserted no
buffer, and left setup at -293.9 ps after resizing 235 cells: with the extracted wires read from a SPEF the resizer
has no source of estimates, so it cannot plan a buffered net. A session on the same routed top with the same SPEF
and ``est::set_parasitics_src placement`` after reading it (run ``rsz_test``, 4 threads, not a flow run) kept the
extracted parasitics of the nets it did not touch, repaired slew as above, and took setup from -345.9 to -112.0 ps
under the stage's bound of 300 iterations, inserting 40 buffers and removing 46. 51 endpoints were left: the worst
``u_partition3/cfg_wdata[19]``, and on the way the admission credits (-158.6 ps) and the issue buffer's spare
entries (-130.0 ps) had led.
The ECO stage sets that source since the commit after this run; the run recorded here predates it.

State of the run
----------------

The fifth try ended with 1,703 routing violations that nine rounds did not reduce, so its database is no sign-off
candidate. They lie mostly in the north strip (958 of them at y from 140 to 160 um and x from 150 to 450 um), where
the exit and issue buffers' wide registers stand. Hold repair's worst endpoints were there too, on the scan inputs
(SI) of the issue buffer's spare entries. Of the 12,311 hold buffers in the stage's database (from the tree's repair,
its patch and this ECO), 4,387 stand in that window of 300 x 20 um. 663 of the markers name a
supply net, mostly metal spacing and end-of-line rules against the rails on M2 and M3.

Sign-off's timing checks alone (``--only parasitics,slack,clocks,electrical``, run ``signoff_top_eco_timing``, 6
cores) read the fifth try's database after the flow's final report, with the routing violations in place, so the
figures show what the ECO did rather than a result:

=============================  ==============================  ==============================================
Check                          Routed top before the ECO       Fifth try, violations in place
=============================  ==============================  ==============================================
setup, functional              -345.9 ps at SS (333            -216.3 ps at SS (73 endpoints, worst
                               endpoints), -133.0 at TT,       ``u_sequencer/cfg_wdata[31]`` into partition
                               -14.9 at FF                     3); TT and FF met
hold, functional               -62.8 ps at SS, -75.4 at TT,    -42.5 ps at SS (19), -36.2 at TT (105), -46.3
                               -82.7 at FF (1,870 at FF)       at FF (369), the worst into scan inputs of the
                                                               issue buffer
hold, shift                    -95.6 ps at SS on ``rst_n``     as functional: the ``rst_n`` path is gone
slew                           296 pins over at SS, worst      71 at SS, 17 at TT, 16 at FF, worst 1.026 ns at
                               646 ps; 4 over capacitance      ``u_issue/u_link_partition3/_697_/A2``; no pin
                                                               over capacitance
clock slew at TT (60 ps)       96 pins over, worst 129.7 ps    none over, worst 42.9 ps (passes)
port registers (58.8 ps)       133.5 ps at SS (325 over),      80.3 ps at SS (178 over); 55.1 ps at TT and
                               109.4 at TT, 96.2 at FF         47.3 at FF (pass)
=============================  ==============================  ==============================================

Setup at TT (+48.3 ps) and FF (+206.5 ps) and shift setup at every corner (+140.0 ps at SS) pass in this run.
The clock edits did what they were for at TT and FF; at SS the moved leaves' port registers still spread 80 ps from
their mean, with ``u_issue/u_buffer/out_data[179]`` the latest.

Read from these runs for the next one:

- The same pin, ``u_ring_node/input_frame[11]$_DFF_P_/SE``, lost its access point in the third round of detailed
  routing in both the clock-alone run and the fifth try, whose only common edits are those of the clock. The flop stands at x =
  4.9 um, y = 114.2 um, against the west edge where the ring and scan pins are; the other pin of the fifth try,
  ``u_deparser/u_buffer/g_spare[0].spare[103]$_DFF_P_/D``, stands at x = 236.3 um, y = 20.8 um. Their
  neighbourhoods after the clock edits are the first thing to read.
- Detailed routing after an ECO of this size (27,179 nets) takes a full round of 30 minutes or more and about as many
  rounds as a routing from scratch; a retry starts again from the first round.
- The north strip did not route after this hold repair. Chains ordered so that each scan input follows a register
  on a later clock leaf, or delay cells in place of buffer chains, would ask for fewer hold buffers there.
- With placement as the source of estimates the setup repair can buffer; the session above stopped at -112.0 ps, so
  setup on the top needs more than an ECO.

Second pass: two cycles for configuration, delay cells for hold, every net rerouted
-----------------------------------------------------------------------------------

Changes since the fifth try, each from a report above:

- The configuration bus gets two cycles into the partitions (the specification's Timing budgets section, with the
  sequencer's assertion and its case). On the routed top's sign-off extraction at SS, read again in an OpenSTA
  session with the exception, the worst setup path moved from -345.9 ps to -158.6 ps: from the parser queue's
  entries through the issue grant into the admission credits (24 endpoints), then the issue buffer's spare entries
  from the parser head (-130.0 ps) and from the grant (-106.8 ps), and the exit buffer's read pointer into
  partition 3's ``exit_data`` (-121.4 ps).
- The stage reads the top's own SDC (``NTR_ECO_SDC_SOURCE``), lets hold repair use the HB delay cells
  (``NTR_ECO_HOLD_DELAY_CELLS``; the fifth try's 4,614 hold buffers were all BUFx2), and routes every net again
  (``NTR_ECO_REROUTE_ALL``).

======================================  =====================================================================
Run                                     Outcome
======================================  =====================================================================
sixth try, first start (commit          stopped in setup repair on ``GRT-0703`` (no route segment at a pin),
aa954f7)                                after ten iterations had taken setup from -158.6 to -100.0 ps in the
                                        stage's own figures
sixth try, second start (commit         the resizer's source of estimates set after incremental global
c847873)                                routing started: the same stop at the same point. Setup repair with
                                        buffering and incremental global routing do not run together here
sixth try (commit 30a74bc)              no incremental routing: the edits and repairs first, then every
                                        net's wires destroyed and the whole top routed again, globally
                                        (13.6 minutes, 355 wires of overflow allowed as in the flow) and in
                                        detail. The clock edits as in the fifth try (62 leaves moved, 45
                                        delay cells removed, 45 leaves split); setup repair from -158.6 to
                                        -91.5 ps (47 endpoints) in the stage's figures; hold repair on 1,800
                                        endpoints with HB cells; spares 2.38% to 2.60% (182 gates); 2,499
                                        cells new, resized or moved. Detailed routing: 19,138 violations
                                        after its first round, 3,921 after its second, none after its sixth
                                        (63 minutes, 36 GB at its peak). Final report and GDS written
======================================  =====================================================================

The sixth try's database is the first of the top's ECO results to route clean. Sign-off in full on it (commit
30a74bc, 8 cores, 30 minutes) passed 25 of its checks, among them routing (no violation), DRC (no judged marker;
242,007 in the rules that stock blocks break too), LVS, the grid, IR drop (1.22%), power (49.8 mW), gate-level
simulation, equivalence and the RTL proof, and missed four:

=============================  ==============================  ==============================================
Check                          Routed top before the ECO       Sixth try, routed
=============================  ==============================  ==============================================
setup, functional, SS          -345.9 ps (333 endpoints);      -231.9 ps (317 endpoints), the grant into the
                               -158.6 with the two-cycle       issue buffer's spare entries through two HB4
                               exception                       cells that hold repair put on the merge chain;
                                                               +86.9 at TT, +232.1 at FF
hold, both modes               -62.8 at SS, -75.4 at TT,       -110.5 at SS, -107.3 at TT, -107.4 at FF (753
                               -82.7 at FF (1,870 at FF)       endpoints at FF), the spare entries into the
                                                               issue buffer's output registers
port registers (58.8 ps)       133.5 ps at SS                  169.5 ps at SS, 134.8 at TT, 116.1 at FF
clock slew at TT (60 ps)       96 pins over, worst 129.7       12 pins over, worst 84.8 ps
slew and capacitance, SS       296 pins, 4 over capacitance    123 pins (worst 480 ps, scan enables of the
                                                               spare entries), 1 over capacitance
=============================  ==============================  ==============================================

The own checks on it: scan shift passes through all 21 chains; the floorplan check passes, with spares at 2.60% of
the top's cell area; flat timing reads setup -296.4 ps at SS (it was -1,049.8 before the exception) and hold
-110.5 ps.

Why the sixth try came out worse in timing than its own figures:

- The port-skew edit moves a late leaf's buffer onto a net higher in its tree, and judges the move by that net's
  arrival alone. The net's driver then carries the moved buffer too and slows down for every leaf below it. In the
  routed result the issue buffer's head-gate tree has a BUFx12 driving 80 fF on sixteen loads (66 ps at FF) and
  the next level 77 ps, so the output registers' clock arrives about 100 ps later than the stage reckoned. That is
  the hold miss into them and the larger port-register spread.
- Hold repair, reading the same clock, put HB4 cells on the issue merge chain (148 and 113 ps at SS on the worst
  path), which is the spare entries' setup path.
- Every net was routed again, so the extracted parasitics of the nets that the stage did not touch, on which its
  repairs counted, no longer hold exactly; the scan enable nets of the spare entries came out over the slew limit.

The same ECO without the port-skew edit (run ``eco2``, commit 30a74bc with the settings of the commit after it: the
clock-slew split, setup, hold and spares, every net routed again) split 46 leaves, took setup from -158.6 to
-73.8 ps in its own figures (47 endpoints), repaired hold with HB cells, added 196 spare gates (2.36% to 2.60%), and
touched 2,886 cells. Global routing took 12.9 minutes (347 wires of overflow) and detailed routing ended with no
violation after its eighth round (64 minutes; 44.7 GB at its peak, near the machine's 47 GB, so nothing else of size
can run beside it). Sign-off's timing checks on it (``--only parasitics,slack,clocks,electrical``, 4 cores, 12 minutes):

=============================  ==============================  ==============================================
Check                          Sixth try (with the moves)      Without the moves
=============================  ==============================  ==============================================
setup, functional              -231.9 ps at SS (317            -210.3 ps at SS (136 endpoints, 10.37 ns in
                               endpoints, 19.36 ns in all)     all), the parser queue's entries into the
                                                               admission's unit count; +80.1 at TT, +241.2 at
                                                               FF
hold, functional               -110.5 / -107.3 / -107.4 ps     -69.0 / -73.2 / -77.6 ps at SS / TT / FF (363
                               at SS / TT / FF (753 at FF)     endpoints at FF), spare entries into the issue
                                                               buffer's output registers
port registers (58.8 ps)       169.5 / 134.8 / 116.1 ps        136.1 / 111.9 / 98.3 ps
clock slew at TT (60 ps)       12 pins, worst 84.8 ps          15 pins, worst 90.0 ps (output registers of
                                                               the issue buffer)
slew at SS                     123 pins, 1 over capacitance    153 pins (worst 512 ps), 1 over capacitance
=============================  ==============================  ==============================================

Without the moves the ECO is better in every timing figure but clock slew, and the flow's ECO drops the port-skew
edit (commit d2ad2ec); its result is the top's ``eco`` variant. Sign-off in full on it (commit d2ad2ec, 8 cores, 31
minutes, recorded in ``runs/signoff.csv``) gave the same timing figures and passed 25 checks: routing (no violation),
DRC (no judged marker; 243,351 in the rules that stock blocks break too), LVS, the grid, IR drop (1.25%), power
(49.9 mW), gate-level simulation, equivalence, the RTL proof, coverage (98.6% of lines, 97.8% of branches) and the
mutants (93.3%, 95% in control logic). Shift setup is +142.8 ps at SS. The own checks on it: scan shift passes
through all 21 chains; the floorplan check passes, spares 2.60% of the cell area (8,451 um2) with the farthest flop
21.8 um from a cluster and SLVT 20.1%; flat timing reads setup -247.4 ps at SS and hold -71.5 ps at SS and -77.6 at
FF; the clock report gives the core clock 808.2 ps of insertion at SS, 273.7 ps of skew and its port registers
168.4 ps apart. Its port registers are back where the tree left them (133.5 ps at SS before the ECO), and its remaining setup
misses are in the RTL's paths: the admission credits and unit count (-210 ps at SS), the issue buffer's spare
entries from the grant and the parser head, and the exit buffer's read pointer into partition 3.

After that run the sequencer's assertion changed once more (commit bcec5fc): Icarus has no ``$past``, so
``make check-reset`` stopped on the top with a compile error, as a check that cannot run should. The assertion now
keeps a two-bit history of the command loads, which feeds nothing else, so synthesis drops it with the assertion.
With it the reset simulation passes at both levels, the bench passes all 16 items and the case
``sequencer_early_valid`` still stops on the assertion. Sign-off's checks that read the RTL, run at commit bcec5fc
against the same layout (``--only lock,design,bench,equiv,rtl,gatesim,structure``, 6 cores), all pass, equivalence
between the RTL and the layout's netlist included.

A settling pass on that result (run ``eco3``, not part of the flow) was to repair what the whole reroute had
left, on the result's own extraction, rerouting only the touched nets and their neighbours'. Its first start
stopped when a spare gate's name was already taken by the first pass's spares; names now stay unique. Its second
start found 120 slew and 1 capacitance misses (42 buffers, 16 cells resized) and 609 hold endpoints (100 HB cells),
added 21 spare gates, touched 781 cells and rerouted 8,433 nets. Detailed routing stopped in its first round on
``DRT-1231`` at ``u_exit/u_buffer/g_entry[0].entry[372]$_DFF_P_/SE``, a cell that the pass had not touched; the
retry rerouted that cell's nets and started again, and its first round stood at 37,362 violations at 80% after 12
minutes. It was stopped there, for the session's time, so the flow has no settling pass yet.

Read from these runs for the next one:

- Three of the four pins that lost their access point in incremental ECO routes were scan-enable (SE) pins
  (``input_frame[11]`` twice, ``entry[372]`` once; the fourth was a spare entry's D pin). The clock-alone run
  changed no scan-enable net, so the cause is not the repairs' buffers alone; what the cells' surroundings have in
  common has not been read yet, and is the next thing to read before another incremental reroute.
- Rerouting every net costs about an hour of detailed routing and changes the untouched nets' extraction: the
  repairs' figures (setup -73.8 ps, hold met) came out at -210.3 ps and -77.6 ps. A pass that repairs on the result's
  own extraction is still needed, and it needs incremental routing that finishes.
- Port-register skew (136 ps at SS against 58.8) needs the tree, not the ECO: the late registers are the issue
  buffer's output registers behind its head gate, whose subtree is deeper than the others. Balancing it at the tree
  stage, or delaying the early leaves as the tree's port-skew step does, keeps the drivers' loads as they were.
- Setup at SS is set by the RTL's paths: the parser queue's hazard and credit judgement through the issue grant into
  the admission's credits and unit count (about 1.15 ns of logic and wire from the entry registers, 200 to 300 ps of
  it in wire between the west column and the centre of the north strip), the grant and the parser head through the
  merge chain into the issue buffer's entries, and the exit buffer's read pointer into partition 3's ``exit_data``.
