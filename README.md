# Avellanedo-NTR

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe, in ASAP7 at 850 MHz.
Every packet that leaves the twelve-stage match-action array passes through it. The unit reads the descriptor of the
packet's saved next table, runs four gateway compares on the packet's context, and either sends the packet round the
array again with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the
parser and recirculating packets share the issue bus at one packet per cycle, and a new packet is held back while a
recirculating packet still holds its stateful table and flow bucket.

The top level `ntr_top` holds four copies of one hardened partition `ntr_partition`, 42 SRAMs in all.

![Partition routed](runs/partition_routed.png)

The routed partition of this build (123.0 x 106.48 um, commit 3870800 with five recirculation places, after its ECO; filler cells drawn blue): the
descriptor macro top right, the context memories in mirrored pairs along the south, flops red, spare clusters green.
The routed top of the third pass is `runs/top_routed.png`, and the placements are in `runs/partition_placement.png`
and `runs/top_placement.png`.

## Status

The design is **not signed off** as a whole.

The partition's recirculation buffer holds five packets (commit 3870800), one for each cycle of the credit loop by
which a done read brings a new packet, so that one port group taking a new packet in every cycle keeps one packet per
cycle at array latencies up to the credit limit in both revisions (specification, Buffers and throughput). Rebuilt
on it and given its post-route ECO routing every net again, the partition gives SIGNOFF PASS, with its figures
recorded (`runs/eighteenth_pass.rst`). The two places came after the outline was locked, so the partition now routes
at 63.7% of its core less macros, above the 54% for which the outline was set. That is a listed miss (pending row
`ntr_partition_utilization`), and the floorplan check reports it as pending against its unchanged targets. Revision
B of the partition, built by its change script from it, gives SIGNOFF PASS with its GDS equal to A's on all 13 drawn
layers below M1 (`make check-xor-ntr_partition`).

The top's RTL changed after the freeze at commit 6aab90e to close setup paths that no ECO could: the one-cycle grant
loop sits in one region beside the issue buffer, the merge select and the exit broadcast start their long wires at
flops, and the merge buffers' spare entries are now overflow entries. Every top port behaves as before, cycle for
cycle; an independent review worked cases through it (the design review's rows G1 to G10). The top builds its own
clock tree from the data flow: gates copied by their banks, leaf trees, a padded trunk of BUFx2 pads side by side,
and a feed of its own from the root to each partition's clock pin, with scan chains walked along the tree. The grant
region's cells are spread evenly by rank at placement (`runs/grant_spread.rst`), the top 30 um of each channel between
partitions is kept free of cells through placement (`runs/fifteenth_pass.rst`), the top is repaired at global routing
in two passes that each route every net again (`make top-grt`, `runs/ninth_pass.rst`), and its post-route ECO routes
every net again (`runs/sixteenth_pass.rst`).

The top is the seventeenth pass's top (the partition of commit c9a9db2 and two post-route ECO rounds, each routing
every net again) given a third round on the partition with five recirculation places (`runs/eighteenth_pass.rst`).
The partition's LEF did not change, so the top's layout stands, and the round (`make top-eco-round`) repaired slew and
hold at FF on the new partition's views and routed every net again. Its slew split now runs on the extracted
parasitics before the slew repair as well as after it, and a buffer whose place would fall over a partition goes into
the nearest channel or strip: the five nets that crossed partition 0 each got one there, where their routes run. Its
route ended clean in 88 minutes at 35.6 GB. One buffer on the net across partition 2 (`place29594`) then read 320.4
ps at SS against 320 and took its SLVT twin, which changes no wire (the round's own `TOP_ECO_VT_SWAP` step, run on
its result).

Judged by the sign-off command in full and recorded, that top gives SIGNOFF FAIL on routing alone, with the other 28
groups passing. Setup +11.0 ps at SS, hold +12.7 ps at SS, +11.2 at TT and +6.6 at FF, no pin over slew (worst 319.5
ps at SS against 320), DRC, LVS, the grid, every clock item, IR drop and power pass, and the pending rows for slack
and slew are removed. What remains open:

- routing: one corner-spacing marker on M3 between `net34804` and `u_parser/buffer_data[147]` at (44.415, 114.276)
  um, which the flow's router did not report (pending row `ntr_top:routing`);
- flat timing across the hierarchy (`make check-flat`): setup fails by 128.3 ps at SS on 52 paths across partitions,
  the worst from `scan_in[12]` to a scan input of partition 3 and the functional ones from the grant register into
  partition 3 (-18.4 ps), while hold passes at both corners; the partition's port budgets are not met on this top
  (`make check-budgets`). Both are the pending row `flat_timing`. One such path was read in views and flat timing,
  and the partition's slow view gives 60.6 ps less setup time at `recirc_ready` than the flat path needs.

The floorplan check passes on it (spares 2.91% in 135 clusters, farthest flop 24.2 um, SLVT 27.1%), and every one of
its 21 scan chains (38,767 flops) shifts. Its layout picture is `runs/top_routed_3870800_eco.png`. On its global route
revision B's change costs 122.2 ps on the grant's endpoints (A -0.5 ps, B -122.7 ps at SS, placement estimates,
sixteenth pass).

Revision B of the top was last built by `make revb-top` on A's top of commit d8a69d5, with its GDS equal to A's on all
13 drawn layers below M1, and failed setup by 217.1 ps on the grant path into the admission's credits. Timed on A's
global route of commit b5de34a, B's change costs 109.4 ps there, which A does not leave (pending row
`revision_b_grant_slack`), so B's top was not built again on this top. The top's hand-off views are built on this
top after its third round (`make handoff-A-ntr_top`, HANDOFF PASS, with the L-shaped footprint clear of the notch), on
the partition's views rebuilt in the same pass from the partition with five places, and B's partition has its own
(HANDOFF PASS). Release 1.0 is not built, and `make signoff` has not run from a clean checkout to the end in one go.
The layout pictures of earlier routed tops are beside it in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +8.4 ps at SS (`recirc_ready` to the slot queues' links), +184.9 at TT, +279.1 at FF, routed and extracted; SIGNOFF PASS | `signoff run --record` on the partition with five recirculation places (commit 3870800), after its ECO (every net rerouted), `runs/eighteenth_pass.rst` |
| Partition hold, both modes | >= 0 | +21.5 ps at SS, +18.1 at TT, +11.1 at FF | same run |
| Partition shift mode setup | >= 0 | +4,282.4 ps at SS | same run |
| Partition routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | same run |
| Partition slew and capacitance | Liberty's, and 280 ps in the SDC | no pin over (worst 245.5 ps at SS) | same run |
| Partition clock tree | slew <= 60 ps, port registers within 58.8 ps of their mean | passes sign-off; port registers within 31.3 ps of their 305.2 ps mean at SS, clock slew 29.6 ps at TT | same run |
| Partition power, IR drop | IR <= 1% (the partition's share of 3%) | 0.73% on VDD, 0.80% on VSS; 77.5 mW on the workload | same run |
| Partition utilisation, spares included | 54% +- 3 routed | **missed**: 63.7% (5,708 um2 of cells) at 123.0 x 106.48 um, with the five recirculation places added after the outline was locked; placed 53.6% against CI's 47% +- 3 (pending row `ntr_partition_utilization`) | floorplan check on the partition's final and placed databases of that build |
| Spares and SLVT share (partition, routed) | 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 2.58% in 30 clusters, farthest flop 22.0 um; SLVT 20.5% | same check |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | +11.0 ps at SS, +199.1 at TT, +305.5 at FF; flat across the hierarchy -128.3 ps at SS on 52 endpoints across partitions (`make check-flat` on the same extraction, pending row `flat_timing`) | `signoff run --record` on the seventeenth pass's top after its third ECO round, on the partition with five recirculation places, with `place29594` in SLVT, `runs/eighteenth_pass.rst` |
| Top hold, both modes | >= 0 | +12.7 ps at SS, +11.2 at TT, +6.6 at FF; shift setup +273.6 ps at SS | same run |
| Top slew and capacitance | Liberty's, with its 320 ps maximum transition (the top's SDC sets no limit of its own) | no pin over (worst `place30188/Y` 319.5 ps at SS), none over capacitance | same run |
| Top clock tree | port registers within 58.8 ps of their mean; clock slew <= 60 ps | every clock item passes: port registers within 36.1 ps of their mean at SS (45.2 at FF), clock slew 44.2 ps; core clock's mean arrival 524.9 ps at SS and 317.2 at FF, skew 83.8 ps | same run |
| Top after the ECO with port-skew leaf moves (tried, not kept) | as above | setup -231.9 ps at SS; hold -110.5 ps; port registers 169.5 ps at SS | `signoff run` on that ECO's result, commit 30a74bc |
| Top rebuilt on the grant-region RTL and its own tree (flow figures, not sign-off) | as above | after the tree: setup -29.0 ps, hold +6.8 ps, registers 695 to 720 ps by branch at SS; at global routing: setup -196.4 ps, -74.8 ps with the spine moved and clock nets on M4 to M7 (its grant region held no cell), hold -164.5 ps | flow runs of commits 9ddc9ae and fb3e211, `runs/fourth_pass.rst` |
| Top with the grant region drawn in after global placement (flow figures, not sign-off) | as above | after the tree: setup -366.4 ps, hold +0.4 ps with 4,021 hold buffers; at global routing: setup -60.4 ps, hold -106.3 ps, 1,017 wires of overflow | flow run of commit 5a63863, `runs/fifth_pass.rst` |
| Top with its own partition clock feeds and the grant loop's placement buffers taken off (flow figures, not sign-off) | as above | after the tree: setup -31.0 ps, hold +2.9 ps with 3,152 hold buffers, clock target 602.4 ps at SS (701.6 before); at global routing: setup +7.4 ps, hold -87.7 ps, 538 wires of overflow | flow run of commit 2c7fcc7, `runs/sixth_pass.rst` |
| Top with the trunk's pads side by side (flow figures, not sign-off) | as above | after the tree: setup -41.9 ps, hold +1.8 ps with 2,681 hold buffers; at global routing: setup -11.7 ps, hold -64.2 ps, 352 wires of overflow; detailed routing 30,548 violations after its first round and 447 after its twelfth and last, 467 of the 468 before that in the grant region, 4 h 36 min, peak 29.8 GB | flow run of commit bfce99f, `runs/seventh_pass.rst` |
| Top of commit bfce99f routed, before its ECO (sign-off groups, not recorded) | as above | setup -49.5 ps at SS (7 endpoints); hold -67.9 ps at SS, -62.2 at TT, -69.8 at FF (1,528 endpoints); 216 pins over slew at SS, 4 over capacitance; every clock item passes (port registers within 54.8 ps of their 577.5 ps mean at SS, clock slew 49.8 ps at TT); 447 router violations in the grant region fail routing | `signoff run signoff/ntr_top.toml -D final=.../pads0 --only lock,placement,routing,corners,parasitics,slack,clocks,electrical`, `runs/seventh_pass.rst` |
| Top of commit b5de34a routed, before its ECO (sign-off, not recorded) | as above | setup -7.7 ps at SS (5 endpoints); hold -29.9 ps at SS, -19.2 at TT, -26.4 at FF (255 endpoints); 22 pins over slew at SS, 7 at TT, 21 at FF (worst 457.7 ps); flat across the hierarchy setup -33.0 ps at SS (66 endpoints across partitions), hold -39.1 ps at SS and -34.0 at FF | `signoff run signoff/ntr_top.toml -D final=.../base`, `make check-flat` on its extraction, `runs/fifteenth_pass.rst` |
| Top on the partition of commit c9a9db2 routed, before its ECO (sign-off groups, not recorded) | as above | setup -0.006 ps at SS (1 endpoint); hold +6.6 ps at SS, -17.9 at TT, -32.7 at FF (94 endpoints, partition 2's `done_data` into the deparser buffer); 14 pins over slew at SS, 4 at TT and FF (worst 437.0 ps); 4 router markers; LVS, grid, every clock item, IR (1.15%, 1.72%) and power (351.1 mW) pass | `signoff run signoff/ntr_top.toml -D final=.../base --only layout,timing,lvs`, `runs/sixteenth_pass.rst` |
| Top routing, LVS, grid | clean | **routing fails**: one Corner_Spacing marker on M3 (`net34804`, `u_parser/buffer_data[147]`) that the flow's router did not report (pending row `ntr_top:routing`); LVS and grid pass | same run |
| Top DRC | no class beyond a stock block's | no judged marker on the sampled windows (265,477 markers in the rules that stock blocks break too) | same run |
| Top IR drop, power | IR <= 2% (the top's share of 3%) | 1.15% on VDD, 1.72% on VSS; 359.9 mW on the workload | same run |
| Top utilisation, spares, SLVT | spares 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 7,428.6 um2 of cells; spares 2.91% in 135 clusters, farthest flop 24.2 um; SLVT 27.1% | the project's floorplan check on that top's final database |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, `signoff run` on the top after its ECO, commit d8a69d5 (100% also at d2ad2ec) |
| Issue rate, one port group taking a new packet every cycle (chain loads) | >= 99.5% | array at 12 cycles, chains of 3, 4, 6, 12, 16 and 20 passes: revision A 100.00% at every length, revision B 100.00% at every length (B drops the 20-pass packets after 16); array at 50, 60 and 70 cycles, 3 passes and a 2 to 4 pass mix: A and B 100.00% on all six; the slowest group each | top bench `onegroup` (its chain loads): `make signoff-function` (A) and `make revb-bench-top` (B) with five recirculation places (commit 3870800). With three (commit c9a9db2) A gave 99.47, 99.43 and 99.40% on 3 passes and 99.53, 99.47 and 99.48% on the mix at 50, 60 and 70 cycles, and 99.93% on 4 passes at 12 (`runs/eighteenth_pass.rst`) |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, same run |
| Scan chains | every chain shifts | partition: 4 chains of 1,857 to 1,858 flops, 7,429 flops; top: 21 chains of 195 to 2,214 flops, 38,767 flops | `make check-scan` on the final netlists of the partition with five recirculation places and of the top after its third ECO round (`runs/eighteenth_pass.rst`) |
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
| `make partition-final`, `make partition-eco`, `make partition-abstract` | The partition to GDS, its post-route ECO (`flow/eco.tcl`) in the `eco` variant (slew and hold unless `PARTITION_ECO_REPAIR` names others), and its LEF and Liberty views from that layout, one corner a session. |
| `make top-grt`, `make top-final`, `make top-eco` | The top to global routing with its two repair passes (`flow/top_grt_repair.tcl`), to GDS, placed on the placed partition's views and built from the tree on with the routed partition's, and its post-route ECO (`flow/eco.tcl` on sign-off's SS and FF extraction of the routed top: clock leaves split only when `TOP_ECO_CLOCK_SLEW` gives a slew, slew with a buffer on the way to far loads that detour, setup, hold with the delay cells, spares topped up, and every net routed again; `TOP_ECO_ROUTE=held` routes the touched nets with every other net held instead, `make top-eco-route`; after either route the cells named by `TOP_ECO_VT_SWAP` take their SLVT twins, `flow/vt_swap.tcl`). Where the route of every net leaves violations, `make top-eco-drc` (`flow/eco_drc.tcl`) routes the nets at each marker again in a session of its own from the saved database. `make top-eco-round` is a further ECO round on the ECO's own result and sign-off's extraction of it, repairing slew and hold at FF alone and routing every net again: slow nets are split on the extraction before and after the slew repair, with a buffer that would stand over a partition put into the nearest channel or strip, and hold is repaired to `TOP_ROUND_HOLD_MARGIN` (8 ps; `TOP_ROUND_MOVE` moves named cells first). |
| `make check-reset` | Four-state reset simulation of both levels (Icarus 13 or later). |
| `make check-scan` | Scan shift simulation through every chain of both final netlists (Verilator). |
| `make check-flat`, `make check-clocks` | Flat timing across the hierarchy, and insertion delay and skew per level, on sign-off's extracted layouts. |
| `make check-budgets` | The partition's port budgets against the delays that the routed top leaves each partition pin, at SS and FF on sign-off's extraction of the top with the partition's views (`scripts/port_budgets.tcl`): an input's arrival and an output's required time, counted from the reference register of the partition's sign-off SDC. |
| `make check-floorplan` | Utilisation, SLVT share, spares, keep-outs, pin sides, macro orientation, channels, layers and scan chains (`FLOORPLAN_STAGE=6_final` for the final databases). |
| `make model` | The Murphi models (outside CI). |
| `make check-xor XOR_A=... XOR_B=... XOR_TOP=... XOR_REPORT=...` | Revision B's GDS against revision A's on every layer below M1, by KLayout (`scripts/xor_below_m1.py`); clean is zero differences on each layer. |
| `make revb-sources`, `make revb-bench-partition`, `make revb-bench-top`, `make revb-spares`, `make revb-partition-eco`, `make revb-partition-views`, `make revb-top-eco`, `make revb-cases` | Revision B: the frozen sources copied with the patches in `eco/` applied, each level's revision B bench on that copy, the free spares near the partition change's registers, the partition change wired from those spares on A's routed partition, with only its own nets routed and every other net and cell checked against A's (`make revb-partition`, `runs/revb_partition.rst`), B's partition views for B's top, the top's spare-reach check (`make revb-top-spares`), the top change on A's final top routed the same way (`make revb-top-eco`), and the failing cases of those steps. |
| `make revb-top-preview` | Revision B's grant path timed on one of A's top databases before A is routed (`eco/top_slack_preview.tcl`, `REVB_PREVIEW_STAGE` 5_1_grt by default): the change wired onto A's spares in memory, the endpoints it reaches timed before and after on placement estimates; it fails below `REVB_PREVIEW_MARGIN` ps. |
| `make handoff` | Hand-off views of each level and revision into `build/handoff/REVISION_LEVEL`: GDS, LEF, final netlist, SDC of each mode, and Liberty and SPEF at SS, TT and FF (`flow/handoff.mk`, `flow/handoff.tcl`), checked by `scripts/check_handoff.tcl`; `doc/integration.rst` gives the integration notes. The partition's views of both revisions were built this way (`make handoff-A-ntr_partition handoff-B-ntr_partition`, both HANDOFF PASS on the partitions rebuilt at commit 0369109). The top's views carry its L-shaped outline (an `OVERLAP` footprint in the LEF, the L as the GDS outline); built from the top on the partition of commit c9a9db2 after its second ECO round (`make handoff-A-ntr_top`), they give HANDOFF PASS (`runs/seventeenth_pass.rst`). Revision B's top views are not built. |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins.
- `doc/interface.rst`: every port and register, the packet format and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with the test or run that covers each.
- `doc/models.rst`: the protocol models and what they leave out.
- `doc/verification.rst`: the benches, coverage and mutants.
- `doc/integration.rst`: the integration notes for the chip (outline, pins, clocks, budgets, power, ring, scan).
- `runs/`: the table of runs and a record of each run that decided something.
