# Avellanedo-NTR

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe, in ASAP7 at 850 MHz.
Every packet that leaves the twelve-stage match-action array passes through it. The unit reads the descriptor of the
packet's saved next table, runs four gateway compares on the packet's context, and either sends the packet round the
array again with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the
parser and recirculating packets share the issue bus at one packet per cycle, and a new packet is held back while a
recirculating packet still holds its stateful table and flow bucket.

The top level `ntr_top` holds four copies of one hardened partition `ntr_partition`, 42 SRAMs in all.

![Partition routed](runs/partition_routed.png)

The routed partition of this build (123.0 x 106.48 um, commit c9a9db2, after its ECO; filler cells drawn blue): the
descriptor macro top right, the context memories in mirrored pairs along the south, flops red, spare clusters green.
The routed top of the third pass is `runs/top_routed.png`, and the placements are in `runs/partition_placement.png`
and `runs/top_placement.png`.

## Status

The design is **not signed off** as a whole. The partition is: rebuilt on the read port of commit c9a9db2, whose
done reads keep the recirculation buffer's level so that one port group with new packets on long chains keeps one
packet per cycle in both revisions, and with its post-route ECO routing every net again, it gives SIGNOFF PASS with
power and IR drop judged by the sign-off command (figures recorded, `runs/sixteenth_pass.rst`). Revision B of the
partition is built by its change script from that partition (its status below), and the hand-off views of both
revisions were last built on the partition of commit 1426e69.

The top's RTL changed after the freeze at commit 6aab90e to close setup paths that no ECO could: the one-cycle grant
loop sits in one region beside the issue buffer, the merge select and the exit broadcast start their long wires at
flops, and the merge buffers' spare entries are now overflow entries. Every top port behaves as before, cycle for
cycle; an independent review worked cases through it (the design review's rows G1 to G10). The top builds its own
clock tree from the data flow: gates copied by their banks, leaf trees, a padded trunk of BUFx2 pads side by side,
and a feed of its own from the root to each partition's clock pin, with scan chains walked along the tree. The grant
region's cells are spread evenly by rank at placement (`runs/grant_spread.rst`), and the top is repaired at global
routing in two passes that each route every net again (`make top-grt`, `runs/ninth_pass.rst`).

Rebuilt from an empty folder at commit d8a69d5 (`runs/tenth_pass.rst`), the top reached global routing with setup
-51.2 ps on partition 3's `exit_valid`, hold -6.6 ps and 326 wires of overflow, and its detailed route on 11 threads
ended with **no violation** after eleven rounds in 76.8 minutes (31.2 GB peak): the grant region's tail of the
seventh pass (447 violations after twelve rounds) is gone. On sign-off's extraction the routed top read setup -82.4
ps at SS and hold -18.5 ps at FF before its ECO; the ECO in held mode took them to +6.0 and +5.1 ps on its estimates
with 222 cells touched. Judged by the sign-off command on that result (`signoff run signoff/ntr_top.toml`, not recorded), the top now meets timing in every corner and mode: setup +2.6 ps at SS, +179.6 at TT and +252.4 at FF, hold +13.2, +13.5 and +5.0 ps, shift setup +336.6 ps at SS. It is still **not signed off** (SIGNOFF FAIL): one short, VDD to `net30092` on M4 at (201.206, 176.568) um in the grant region, fails routing, LVS and DRC (a net the ECO did not touch, cause not yet found); 26 pins stay over the slew limit at SS (worst 529 ps against 320); four spare flops' clock pins read 76 ps of slew at TT against 60; and `record` still compares with the third pass's top. Flat timing across the hierarchy fails at setup -49.0 ps at SS (278 endpoints, all across partitions) and hold -2.7 ps at FF; the project's floorplan check finds a flop 27.3 um from its nearest spare cluster against 25. Scan shift, the reset simulation and the clock report pass. The layout picture of this top is `runs/top_routed_d8a69d5.png`.

Revision B of the top, built by `make revb-top` on that result (26 spares wired, 40 nets routed with the rest held, every cell and every other net as in A), has its GDS equal to A's on all 13 drawn layers below M1 (`make check-xor-ntr_top`). Its sign-off fails setup by -217.1 ps at SS on the grant path into the admission's credits, where the counter's extra logic does not fit the +2.6 ps that A leaves, besides A's misses. The tops' hand-off views and release 1.0 are not built. `make signoff` has not yet run from a clean checkout to the end in one go; its steps ran one target at a time in this pass.

On a sixth machine, about twice as slow, the partition and its revision B were rebuilt from an empty folder at commit 8358e64 and gave SIGNOFF PASS again with the same figures; the top reached global routing, where its second repair pass ended at setup -13.9 ps, hold -17.1 ps and 385 wires of overflow (flow figures), and was not routed in detail (`runs/twelfth_pass.rst`). On that top, `make revb-top-preview` wired revision B's change onto A's spares in memory and timed the grant's endpoints on placement estimates: A -14.9 ps, B -139.0 ps at SS, so the change costs 124.1 ps, which A does not yet leave (pending row `revision_b_grant_slack`).

On the same slower machine, the top of that build was routed in detail (`runs/thirteenth_pass.rst`): 157.3 minutes on 11 threads, 31.4 GB peak, ending with six markers where three nets run on M6 into partition 2's north-west corner at the mouth of the channel between partitions 1 and 2; the flow's final report reads setup -15.1 ps. On sign-off's extraction the ECO started from setup -15.1 ps and hold -43.2 ps and ended at +0.4 and +5.0 ps on its estimates, but its first held route stopped on a clock net's non-default rule, which the splice did not copy; the route and splice now carry it. Run again, that held route left 110 violations, and the retry's second route, with 3,064 nets freed, did not converge (58,114 violations after its first round) and was stopped, so this pass's top has no ECO'd database and was not judged by sign-off. The partition's port budgets are now measured on the top (`make check-budgets`); on the global route's estimates `recirc_more` takes 887.9 ps against its 750. The hand-off views of both partitions are built.

On a seventh machine with an empty build folder (`runs/fourteenth_pass.rst`), the top was built again on this pass's signed-off partition: after both repair passes at global routing setup -26.6 ps, hold -14.1 ps and 304 wires of overflow (flow figures); detailed routing on 11 threads took 62.8 minutes (30.1 GB peak) and ended with 9 markers where three to five nets run on M6 into partition 2's north-west corner, the place of the thirteenth pass's six; the flow's final report reads setup -15.4 ps. On sign-off's extraction its ECO started from setup -18.0 ps and hold -16.1 ps and ended at +7.4 and +5.0 ps on its estimates (5 clock leaves split, 395 cells new, resized or moved, 779 nets to route with the rest held). Its first held route left 156 violations after ten rounds (107 shorts); the held retry then routed the split leaves' feed `clknet_0_clknet_tap_clk_6` without the tree's double spacing and freed 276 held nets, and the second held route was still running when this revision was written, so this pass's top has no ECO'd database and was not judged by sign-off. The layout picture of the routed top before its ECO is `runs/top_routed_0369109.png`. On its global route revision B's change costs 117.1 ps on the grant's endpoints (A +11.5 ps, B -105.7 ps at SS).

On the same machine (`runs/fifteenth_pass.rst`), the top's routing failures were traced to the mouth of the channel between partitions 1 and 2, where placement repair had put 164 of its buffers and every overflowing gcell lay. The top 30 um of each channel is now kept free of cells by global placement and placement repair (`flow/top_macros.tcl`, `flow/top_mouths.tcl`). Rebuilt so, the top's global route and both repair passes end with no overflow (setup +20.8 ps, hold -3.4 ps, flow figures), and detailed routing on 11 threads ends with no violation after nine rounds (83.0 minutes, 31.9 GB); the flow's final report reads setup -7.7 ps. Judged by the sign-off command before its ECO (not recorded), routing, LVS, the grid, every clock item, IR drop and power pass, the corner markers are gone, and what fails is timing (setup -7.7 ps at SS on 5 endpoints, hold -29.9 ps at SS and -26.4 ps at FF on 255) and slew (22 pins over at SS, worst 457.7 ps); the deck's DRC was stopped unfinished to free cores. The project's floorplan check passes on it (spares 2.94%, farthest flop 24.5 um, SLVT 27.7%), so does the scan shift through its 21 chains, and the top's hand-off views, the first real build of its L-shaped abstract, give HANDOFF PASS. The post-route ECO repairs to +9.8 ps and +5.0 ps on its estimates, but its held route did not end clean on this pass: with clock leaves split, the split leaves' feed held 23 of the first route's 38 violations, as in the two passes before; since the routed top passes every clock item, leaves are no longer split by default, and without splits the held route ended with 15 violations (short M2 conflicts between touched and held nets); its retry, with 808 nets, ended with 18 after 11 rounds. A route of every net (`TOP_ECO_ROUTE=all`, about 85 minutes) is the next step. So this pass's top has no ECO'd database and no sign-off. On its global route revision B's change costs 109.4 ps on the grant's endpoints (A -21.2 ps, B -130.6 ps at SS, placement estimates). The layout picture of the routed top before its ECO is `runs/top_routed_b5de34a.png`.

On the same machine (`runs/sixteenth_pass.rst`), the read port was changed so that one port group on chains of up to 20 passes keeps one packet per cycle in revision B too, and both partitions were rebuilt on it and signed off (rows below). The fifteenth pass's top, on the partition before that change, was given its ECO with every net routed again: the route ended clean in 75.0 minutes (33.2 GB), and sign-off without DRC (not recorded) passes routing, LVS, every clock item, IR and power, with setup +14.8 ps at SS, hold -28.9 ps at FF on one input path (`parser_valid` into the parser buffer's write pointer, 6 endpoints) and 6 pins over slew (worst 532.3 ps). The ECO now routes every net by default. The top is being rebuilt on the new partition and has not yet been routed or judged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +3.3 ps at SS (`recirc_ready` to the slot queues' links), +196.1 at TT, +267.6 at FF, routed and extracted; SIGNOFF PASS | `signoff run --record` on the partition rebuilt on the read port of commit c9a9db2, after its ECO (every net rerouted), `runs/sixteenth_pass.rst` |
| Partition hold, both modes | >= 0 | +13.3 ps at SS, +16.0 at TT, +9.2 at FF (the ECO repairs to 12 ps at FF, for the 4 to 6 ps that flat timing reads worse) | same run |
| Partition shift mode setup | >= 0 | +4,269.7 ps at SS | same run |
| Partition routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | same run |
| Partition slew and capacitance | Liberty's, and 280 ps in the SDC | no pin over (worst 250.8 ps at SS) | same run |
| Partition clock tree | slew <= 60 ps, port registers within 58.8 ps of their mean | passes sign-off; port registers within 40.9 ps of their 302.7 ps mean at SS, clock slew 28.4 ps at TT | same run |
| Partition power, IR drop | IR <= 1% (the partition's share of 3%) | 0.73% on VDD, 0.80% on VSS; 75.3 mW on the workload | same run |
| Partition utilisation, spares included | 54% +- 3 routed | 54.0% (4,844 um2 of cells) at 123.0 x 106.48 um | floorplan check on the partition's final database of that build |
| Spares and SLVT share (partition, routed) | 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 2.61% in 29 clusters, farthest flop 22.3 um; SLVT 17.7% | same check |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | +2.6 ps at SS, +179.6 at TT, +252.4 at FF; flat across the hierarchy -49.0 ps at SS (278 endpoints, all across partitions) | `signoff run signoff/ntr_top.toml` on the top of commit d8a69d5 after its post-route ECO (held mode), not recorded, `runs/tenth_pass.rst`; `make check-flat` on its extraction |
| Top hold, both modes | >= 0 | +13.2 ps at SS, +13.5 at TT, +5.0 at FF; flat -2.2 ps at SS, -2.7 at FF; shift setup +336.6 ps at SS | same runs |
| Top slew and capacitance | Liberty's, with its 320 ps maximum transition (the top's SDC sets no limit of its own) | 26 pins over at SS, 11 at TT and FF (worst 529 ps); none over capacitance | same run |
| Top clock tree | port registers within 58.8 ps of their mean; clock slew <= 60 ps | every clock item passes on the top of commit b5de34a before its ECO; own report: insertion 586.3 ps mean at SS and 356.5 at FF, skew 66.5 and 64.0 ps, port registers 60.3 and 62.6 ps apart (the tenth pass's ECO'd top had 4 spare flops' clock pins over 60 ps at TT) | same run; `make check-clocks` on its extraction |
| Top after the ECO with port-skew leaf moves (tried, not kept) | as above | setup -231.9 ps at SS; hold -110.5 ps; port registers 169.5 ps at SS | `signoff run` on that ECO's result, commit 30a74bc |
| Top rebuilt on the grant-region RTL and its own tree (flow figures, not sign-off) | as above | after the tree: setup -29.0 ps, hold +6.8 ps, registers 695 to 720 ps by branch at SS; at global routing: setup -196.4 ps, -74.8 ps with the spine moved and clock nets on M4 to M7 (its grant region held no cell), hold -164.5 ps | flow runs of commits 9ddc9ae and fb3e211, `runs/fourth_pass.rst` |
| Top with the grant region drawn in after global placement (flow figures, not sign-off) | as above | after the tree: setup -366.4 ps, hold +0.4 ps with 4,021 hold buffers; at global routing: setup -60.4 ps, hold -106.3 ps, 1,017 wires of overflow | flow run of commit 5a63863, `runs/fifth_pass.rst` |
| Top with its own partition clock feeds and the grant loop's placement buffers taken off (flow figures, not sign-off) | as above | after the tree: setup -31.0 ps, hold +2.9 ps with 3,152 hold buffers, clock target 602.4 ps at SS (701.6 before); at global routing: setup +7.4 ps, hold -87.7 ps, 538 wires of overflow | flow run of commit 2c7fcc7, `runs/sixth_pass.rst` |
| Top with the trunk's pads side by side (flow figures, not sign-off) | as above | after the tree: setup -41.9 ps, hold +1.8 ps with 2,681 hold buffers; at global routing: setup -11.7 ps, hold -64.2 ps, 352 wires of overflow; detailed routing 30,548 violations after its first round and 447 after its twelfth and last, 467 of the 468 before that in the grant region, 4 h 36 min, peak 29.8 GB | flow run of commit bfce99f, `runs/seventh_pass.rst` |
| Top of commit bfce99f routed, before its ECO (sign-off groups, not recorded) | as above | setup -49.5 ps at SS (7 endpoints); hold -67.9 ps at SS, -62.2 at TT, -69.8 at FF (1,528 endpoints); 216 pins over slew at SS, 4 over capacitance; every clock item passes (port registers within 54.8 ps of their 577.5 ps mean at SS, clock slew 49.8 ps at TT); 447 router violations in the grant region fail routing | `signoff run signoff/ntr_top.toml -D final=.../pads0 --only lock,placement,routing,corners,parasitics,slack,clocks,electrical`, `runs/seventh_pass.rst` |
| Top of commit b5de34a routed, before its ECO (sign-off, not recorded) | as above | setup -7.7 ps at SS (5 endpoints); hold -29.9 ps at SS, -19.2 at TT, -26.4 at FF (255 endpoints); 22 pins over slew at SS, 7 at TT, 21 at FF (worst 457.7 ps); flat across the hierarchy setup -33.0 ps at SS (66 endpoints across partitions), hold -39.1 ps at SS and -34.0 at FF | `signoff run signoff/ntr_top.toml -D final=.../base`, `make check-flat` on its extraction, `runs/fifteenth_pass.rst` |
| Top routing, LVS, grid | clean | clean on the top of commit b5de34a before its ECO: routing, LVS and grid pass, and the flow's router left no violation (the tenth pass's ECO'd top had 1 short, VDD to `net30092`) | `signoff run signoff/ntr_top.toml -D final=.../base` on that top, not recorded, `runs/fifteenth_pass.rst` |
| Top DRC | no class beyond a stock block's | not judged on the top of commit b5de34a: the deck's run was stopped unfinished to free cores; on the fourteenth pass's routed top it found nothing on 261 of 1,302 sampled windows | same run; `runs/fifteenth_pass.rst` |
| Top IR drop, power | IR <= 2% (the top's share of 3%) | IR passes; 353.08 mW on the workload, each partition counted at 75.38 mW (third pass: 1.25%, 49.9 mW without the partitions, commit d2ad2ec) | same run |
| Top utilisation, spares, SLVT | spares 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 7,363 um2 of cells (11.1% of the core less macros); spares 2.94% in 135 clusters, farthest flop 24.5 um; SLVT 27.7% | the project's floorplan check on the top of commit b5de34a before its ECO |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, `signoff run` on the top after its ECO, commit d8a69d5 (100% also at d2ad2ec) |
| Issue rate, one port group taking a new packet every cycle on chains of 3, 4, 6, 12, 16 and 20 passes | >= 99.5% | revision A 100.00%, 99.93%, 100.00%, 100.00%, 100.00% and 100.00%; revision B 100.00%, 100.00%, 100.00%, 99.98%, 100.00% and 100.00% (B drops the 20-pass packets after 16), the slowest group at each length | top bench `onegroup` (its chain loads): `make signoff-function` (A) and `make revb-bench-top` (B) on the read port of commit c9a9db2; on the read port of commit e1c816d B gave 99.48% at 12 passes (`runs/sixteenth_pass.rst`) |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, same run |
| Scan chains | every chain shifts | partition: 4 chains of 1,561 flops; top: 21 chains of 195 to 2,214 flops, 34,031 flops | `make check-scan` on the final netlists, commit d8a69d5 (partition); `scripts/scan_shift.py` on the routed top of commit b5de34a before its ECO (`runs/fifteenth_pass.rst`) |
| Reset | no control output unknown after reset | passes at both levels | `scripts/reset_sim.py` on the grant-region RTL (commit d4a151d) |
| Partition cells (first synthesis) | about 24,000 | 24,954 at SLOTS = 96 | `runs/slots_trial.rst` |
| Top cells (first synthesis) | about 16,000 | about 30,900 | `runs/top_first_placement.rst` |
| Mutants (partition, top) | 26 of 30, 14 of 20 | pass at both levels; the partition's 96.7% of all and 95% in control logic (commit cd6f614), the top's 29 of 30 and 18 of 20 on the grant-region RTL | `signoff`; the top's `--only lock,design,bench,coverage,mutants` after the review's bench additions (commit ddb29f0) |
| Coverage (lines and branches) | 90% | passes at both levels; the partition's 100% and 100%, the top's 98.7% and 98.0% on the grant-region RTL | same runs |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys, Verilator, Icarus Verilog 13 or later and KLayout, and
Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls. Lint and the function checks of both levels (bench, coverage, mutants) run in order beside the partition's flow through placement, and every other check starts as soon as the stage it reads exists, six jobs at a time. These are the SDC checks, the floorplan check, both levels' early sign-off and the failing cases of the project's own checks. The top is synthesized on the floorplanned partition's views, which give the same netlist as the placed ones, and its checks read the placed views. A clean clone of commit f93328b passed in 713 s (11.9 minutes, against 2,007 s in the sixth pass) while the top's detailed route held 10 of the machine's 15 cores. |
| `make signoff` | Both levels from the sources to GDS, the partition's routed views, the sign-off command on each level in full, the project's own checks below, then revision B of both levels, their sign-off, the XOR of each level against A and the hand-off views. Every step runs even if one before it fails. |
| `make lint` | Verilator lint of both levels. |
| `make partition-final`, `make partition-eco`, `make partition-abstract` | The partition to GDS, its post-route ECO (`flow/eco.tcl`) in the `eco` variant, and its LEF and Liberty views from that layout, one corner a session. |
| `make top-grt`, `make top-final`, `make top-eco` | The top to global routing with its two repair passes (`flow/top_grt_repair.tcl`), to GDS, placed on the placed partition's views and built from the tree on with the routed partition's, and its post-route ECO (`flow/eco.tcl` on sign-off's SS and FF extraction of the routed top: clock leaves split only when `TOP_ECO_CLOCK_SLEW` gives a slew, slew with a buffer on the way to far loads that detour, setup, hold with the delay cells, spares topped up, and every net routed again; `TOP_ECO_ROUTE=held` routes the touched nets with every other net held instead, `make top-eco-route`; after either route the cells named by `TOP_ECO_VT_SWAP` take their SLVT twins, `flow/vt_swap.tcl`). |
| `make check-reset` | Four-state reset simulation of both levels (Icarus 13 or later). |
| `make check-scan` | Scan shift simulation through every chain of both final netlists (Verilator). |
| `make check-flat`, `make check-clocks` | Flat timing across the hierarchy, and insertion delay and skew per level, on sign-off's extracted layouts. |
| `make check-budgets` | The partition's port budgets against the delays that the routed top leaves each partition pin, at SS and FF on sign-off's extraction of the top with the partition's views (`scripts/port_budgets.tcl`): an input's arrival and an output's required time, counted from the reference register of the partition's sign-off SDC. |
| `make check-floorplan` | Utilisation, SLVT share, spares, keep-outs, pin sides, macro orientation, channels, layers and scan chains (`FLOORPLAN_STAGE=6_final` for the final databases). |
| `make model` | The Murphi models (outside CI). |
| `make check-xor XOR_A=... XOR_B=... XOR_TOP=... XOR_REPORT=...` | Revision B's GDS against revision A's on every layer below M1, by KLayout (`scripts/xor_below_m1.py`); clean is zero differences on each layer. |
| `make revb-sources`, `make revb-bench-partition`, `make revb-bench-top`, `make revb-spares`, `make revb-partition-eco`, `make revb-partition-views`, `make revb-top-eco`, `make revb-cases` | Revision B: the frozen sources copied with the patches in `eco/` applied, each level's revision B bench on that copy, the free spares near the partition change's registers, the partition change wired from those spares on A's routed partition, with only its own nets routed and every other net and cell checked against A's (`make revb-partition`, `runs/revb_partition.rst`), B's partition views for B's top, the top's spare-reach check (`make revb-top-spares`), the top change on A's final top routed the same way (`make revb-top-eco`), and the failing cases of those steps. |
| `make revb-top-preview` | Revision B's grant path timed on one of A's top databases before A is routed (`eco/top_slack_preview.tcl`, `REVB_PREVIEW_STAGE` 5_1_grt by default): the change wired onto A's spares in memory, the endpoints it reaches timed before and after on placement estimates; it fails below `REVB_PREVIEW_MARGIN` ps. |
| `make handoff` | Hand-off views of each level and revision into `build/handoff/REVISION_LEVEL`: GDS, LEF, final netlist, SDC of each mode, and Liberty and SPEF at SS, TT and FF (`flow/handoff.mk`, `flow/handoff.tcl`), checked by `scripts/check_handoff.tcl`; `doc/integration.rst` gives the integration notes. The partition's views of both revisions were built this way (`make handoff-A-ntr_partition handoff-B-ntr_partition`, both HANDOFF PASS on the partitions rebuilt at commit 0369109). The top's views carry its L-shaped outline (an `OVERLAP` footprint in the LEF, the L as the GDS outline); built from the routed top of commit b5de34a before its ECO (`make handoff-A-ntr_top HANDOFF_VARIANT_A=base`), they give HANDOFF PASS. Revision B's top views are not built. |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins.
- `doc/interface.rst`: every port and register, the packet format and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with the test or run that covers each.
- `doc/models.rst`: the protocol models and what they leave out.
- `doc/verification.rst`: the benches, coverage and mutants.
- `doc/integration.rst`: the integration notes for the chip (outline, pins, clocks, budgets, power, ring, scan).
- `runs/`: the table of runs and a record of each run that decided something.
