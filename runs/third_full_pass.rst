Third full pass
===============

This pass ran sign-off on the routed top of the second pass for the first time, mended what that run found, added
a post-route ECO stage at both levels, and built the top again. Every flow run used 8 threads (``FLOW_CORES``).
Timing is at SS with 5% derates and 35 ps uncertainty, and hold at FF, unless a line names another corner.

First sign-off of the routed top
--------------------------------

The routed top of the second pass (flow files of 8599dfe, built on the first routed partition's views, whose LEF is
the same as the final partition's) got its GDS, with the partition's GDS merged in, and a full ``signoff run`` in
both modes (commit 356d6d9 with ``patience = 3``, run ``top_old_full``). It passed lock, size, design, bench,
coverage, mutants, constrained and sdc, and every layout check that the pending list had held open: placement,
macros, grid, routing, antenna (the kit has none), DRC (225,014 markers in the 16 rules that stock blocks break too,
none in others, on 257 of 1,281 windows), LVS (wires traced to the pins), equivalence and the RTL proof. Power read
47.2 mW on the workload: the top's cells and the scoreboard SRAMs at the requirements' 1.8 mW each, with the
partitions counted only as far as their timing views state power, which they do not.

It failed or stayed open on these, each mended or carried as stated:

==============================  ====================================================  ===================================
Check                           Finding                                               What followed
==============================  ====================================================  ===================================
gatesim                         all 24 runs stop at the first edge: the partition's   the partition's assertions judge
                                free-list assertion fires from random starts, since   only once its reset has been low
                                its reset comes through a top register that reads     (commit f9a82c8); 24 of 24 runs
                                high at power-up                                      then passed on both netlists
structure                       ``parser_data[574]`` unread                           allowed: the tracked bit of a new
                                                                                      packet, which the issue merge
                                                                                      clears
crossings                       scan_out[20] timed on clk from a ring_clk flop; the   chain 20's pins timed on ring_clk;
                                qualified crossing named by RTL names that            the entry names the netlist's
                                synthesis replaced (frame_* became request_*)         registers (commit 6b0e9a1)
ir                              VSS 88.6% at the first VSS rail above the             the macro grids' halos cut to
                                partitions (20 via stacks over 592 um); VDD 1.90%     1.5 um (commit bfb6311)
slack                           setup -415.8 ps (SS), -66.7 (TT); hold -123.2 (SS),   top rebuilt: scaled estimates,
                                -132.7 (TT), -143.3 (FF); deparser output hold -28.9  layers by resistance, ECO stage
                                ps (FF)
electrical                      939 pins over the slew limit at SS (worst 745 ps),    as above
                                11 over capacitance
clocks                          port registers 139 ps from their mean (limit 58.8),   as above
                                clock slew 450 ps on 28 pins at TT
levels                          the partition's run was not PASS                      the lock's macro list (pending)
==============================  ====================================================  ===================================

The cause of the timing and slew misses was read from the routed wires. Long signal nets carried 1.4 to 1.6 times
the capacitance that the placement estimate gave them, and were routed 1.4 to 2 times their half perimeter, much of
it on M2: the worst path's widest net ran 140 of its 200 um there. The core clock's leaves arrived 5 to 16% later
than estimated, the clock gates' branches the most. With placement parasitics the worst path had +7.6 ps after the
tree, and -415.8 ps extracted:

=============================================  ================  ===============
Net on the worst setup path                    estimated         routed
=============================================  ================  ===============
u_parser/net16630 (146 um half perimeter)      27.6 fF           43 fF, 200 um
head_request (105 um)                          19.3 fF           26 fF, 154 um
net15496 (101 um)                              19.2 fF           30 fF, 165 um
=============================================  ================  ===============

The scan shift simulation passed on this top's final netlist: 21 chains, 33,923 flops, lengths 195 to 2,188.

Partition ECO
-------------

A post-route ECO stage (``flow/eco.tcl``, ``make partition-eco``) repairs the routed partition on its extracted wires
in a variant of its own, from which the views, the GDS and sign-off read. It repaired the 3 pins over the SDC's 280
ps slew limit with one resize and two buffers. Its first route stopped at a pin with no access point (DRT-1231) on a
neighbour of a new buffer, so the stage now reroutes the nets of the cells beside each new or moved cell and, if a
pin is still left without access, that pin's nets, and tries again. It then routed with 0 violations.

``make check-ir`` was first called with its dependency on the partition's ECO, and make rebuilt the partition's base
variant from synthesis, since the RTL had changed. It was stopped at the detailed route, but synthesis to global
route of the base variant are now from the new RTL, while its routed stages and the ECO variant are from before the
change. The partition's second sign-off run (commit 9acad77) read that new synthesis and proved the ECO variant's
netlist equal to it.

The partition's full sign-off run after the ECO passed every check but power and IR, which stop on the locked macro
list: setup +36.6 ps at SS, hold +10.3 ps at FF, no slew or capacitance miss, 0 DRC markers in judged rules, LVS
clean. Its clock report gave an insertion of 342.6 ps at SS, skew 79.6 ps and port-register skew 52.5 ps.

Partition IR drop
-----------------

Sign-off's IR check cannot run on the partition (the locked macro list), so ``make check-ir`` stands in: OpenROAD's
grid analysis on the partition after its ECO, fed over its M6 pins, with the cells' power at TT from an input
activity of 0.1 (not the workload's) and the requirements' SRAM power. It read 18.2 mW of cells and 18.7 mW of SRAMs,
and a worst drop of 0.72% on VDD and 0.79% on VSS, within the partition's 1% share of the 3% budget. Its bad case
cuts the VDD straps from their M6 pins, and the analysis then stops on the floating grid.

The top, built again
--------------------

The top was built again from synthesis on the routed partition's views, with these changes, each from the first
sign-off run above:

- Wire estimates scaled by what routing gave: signal resistance 1.6 and capacitance 1.4 times the platform's, clock
  wires 1.3 and 1.2 times M5's (``NTR_SIGNAL_RC_SCALE``, ``NTR_CLOCK_RC_SCALE``).
- Global routing assigns layers by resistance, with 0.45 of M2 and 0.35 of M3 kept from global routes.
- The macro grids' halos at 1.5 um, so that the first rail above each partition keeps its via stacks.
- Scan chain 20 timed on ring_clk; the crossing and unread-input entries above.

The first build stopped at the tree when the grid fault was found, and the second stalled in setup repair after the
tree at -138 ps for half an hour, on the path from the exit buffer's entries through the parser's hazard check and
the issue grant to the admission credits. Setup repair after the tree is now bounded to 300 iterations, with hold
repaired on its own between two setup passes. The third build gave:

- Placement: setup +5.2 ps on the scaled estimates, after repair inserted 728 buffers in 431 nets.
- Port-register skew step: 373 delay cells; the core clock's port registers from 786 to 947 ps (mean 842) to 847 to
  947 ps (mean 865) at SS.
- Clock tree and repair: setup -97.8 ps (TNS -2.8 ns), hold -1.6 ps, with 3,623 hold buffers from repair and 772
  from the patch step (6,830 in the second pass).
- Global route: 337 wires of overflow, at most 2 in a gcell, most of it in the channel between partitions 1 and 2
  at the north edge (x 300 to 346 um, y 120 to 140 um), left to the detailed router; total usage 32.7% (27% in the
  second pass). With global-route parasitics and no repair: setup -525.2 ps and hold -67.8 ps.

The worst path at global route is a configuration address, ``u_sequencer/command_address[11]`` to
``u_partition3/cfg_address[11]``, whose last buffer drives 120 fF and takes 923 ps of wire (slew 2.8 ns): the
partitions' configuration inputs are spread over 400 um and repair after global routing, which would buffer such a
net on its routed length, is skipped at the top.

The detailed route cleared the overflow and ended with no violation after nine rounds (25,845, 4,032, 2,738, 65, 26,
25, 24, 24 and 0) in 107 minutes on 8 threads, at 34 GB. The flow's final report, with its own extraction, read
setup -346.7 ps (TNS -19.0 ns) against -415.8 ps on the second pass's top.

Sign-off of the rebuilt top
---------------------------

Commit 9acad77 with the routed top of this build, the partition after its ECO (``signoff run --record``, every check
but ``drc`` and ``mutants``), and a run of ``drc`` alone beside it (commit 447d866). DRC found no judged marker:
241,881 markers lie in the 16 rules that stock blocks break too, on 257 of the die's 1,281 windows. The mutants run
on the RTL alone, and the top's RTL is that of the second pass, whose run passed them (the partition's change touches
assertions, which the mutants leave out), so they were left out for time.

Passed: lock, size, design, bench, coverage, gatesim (24 of 24 runs, on both netlists), equivalence, the RTL proof,
structure, crossings, placement, macros, grid, routing (0 violations, no open or short), antenna (the kit has none),
power, IR drop, LVS, corners, parasitics, sdc, constrained, exceptions and goals. Open: slack, electrical, clocks,
and levels (the partition's run is OPEN on the locked macro list).

=====================================  ===========================  ===========================
Figure (top, sign-off)                 second pass, 8599dfe         rebuilt, this pass
=====================================  ===========================  ===========================
DRC markers in judged rules            0                            0
Setup WNS at SS, TT, FF (ps)           -415.8, -66.7, passes        -345.9, -133.0, -14.9
Setup endpoints missing at SS          758, by 70.7 ns in all       333, by 19.0 ns in all
Hold WNS at SS, TT, FF (ps)            -123.2, -132.7, -143.3       -62.8, -75.4, -82.7
Hold endpoints missing at FF           4,771, by 216 ns             1,870, by 35.1 ns
Output hold at FF (ps)                 -28.9                        passes
Pins over slew at SS (worst)           939 (745 ps)                 296 (646 ps)
Pins over capacitance                  11                           4
Port-register skew at SS (limit 58.8)  139.1 ps                     133.5 ps
Clock pins over 60 ps slew at TT       28 (449.7 ps)                96 (129.7 ps)
IR drop VDD, VSS (limit 2%)            1.90%, 88.6%                 1.05%, 1.23%
Power on the workload                  47.2 mW                      49.5 mW
Standard-cell area                     7,653 um2                    8,162 um2
Wire length                            1.47 m                       1.62 m
=====================================  ===========================  ===========================

The worst setup path is now a configuration address, ``u_sequencer/command_address[11]`` to
``u_partition3/cfg_address[11]``: its last buffer drives 117 fF across the partitions, with 741 ps of wire and a
2.2 ns slew at the pin. The worst hold paths run from the exit stage's held keys into the issue buffer's scan inputs.
Both are what the top's ECO stage is for (slew and capacitance, then setup and hold, on the extracted wires); it has
not run on the top yet.

Own checks on the rebuilt top
-----------------------------

- Scan shift: 21 chains, 33,933 flops, lengths 195 to 2,191, pass on the final netlist with the partition's.
- Floorplan check on the final database: SLVT 20.7% of 60,273 cells, macros, keep-outs, channels, pins, layers and
  chains pass; spares fail at 2.44% of cell area (limit 2.5%), because the cell area grew by more than the 25% that
  the spares were sized for. Utilisation is 12.5% of the free core area.
- Clock report: core clock insertion 813.3 ps mean at SS, skew 269.8 ps, port registers 165.4 ps apart; ring_clk
  152.5 ps, 26.6 ps and 25.8 ps.
- Flat timing (both netlists with sign-off's parasitics): setup -1,049.8 ps at SS and -451.8 ps at FF, on the same
  configuration address into partitions 3 and 2, whose 2.2 ns slew the partition's view clips at its pin; hold
  -83.5 ps at SS and -85.3 ps at FF in functional mode, -158.9 ps at SS in shift mode. On the second pass's top the
  same runs gave setup -581.6 ps at SS (the exit buffer's read pointer into partition 2's pipeline) and hold -150.7
  ps at FF.

RTL change after the freeze
---------------------------

One change, for the top's gate-level failure above: in the partition's free list, slot queues, output buffer and the
partition itself, assertions judge only once the block's reset has been low, and the descriptor store's assertion
moved to the partition. The register that notes the reset is read only by assertions, so synthesis drops it: the
partition's sign-off run after the change proved its final netlist equal to the new synthesis and to the RTL.

Not done in this pass
---------------------

- The top's ECO stage (``make top-eco``): sign-off and the own checks read the top as routed.
- Mutants on the rebuilt top, above.
- ``make signoff`` from a clean checkout to the end.
- The path from the exit buffer's entries through the parser's hazard check and the issue grant to the admission
  credits, on which setup repair stalled after the tree at -138 ps on the scaled estimates: it needs the logic moved
  across a register or its modules placed together.
