# Avellanedo-NTR

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe, in ASAP7 at 850 MHz.
Every packet that leaves the twelve-stage match-action array passes through it. The unit reads the descriptor of the
packet's saved next table, runs four gateway compares on the packet's context, and either sends the packet round the
array again with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the
parser and recirculating packets share the issue bus at one packet per cycle, and a new packet is held back while a
recirculating packet still holds its stateful table and flow bucket.

The top level `ntr_top` holds four copies of one hardened partition `ntr_partition`, 42 SRAMs in all.

![Partition routed](runs/partition_routed.png)

The routed partition of the second full pass (121.5 x 106.48 um, filler cells drawn blue): descriptor macro top right
below the north strip, the context row in mirrored pairs, flops red, spare clusters green. The routed top of the third
pass is `runs/top_routed.png`, and the placements are in `runs/partition_placement.png` and `runs/top_placement.png`.

## Status

The design is **not signed off**. The partition, after its ECO, passes every check of its sign-off run but power and
IR drop, which cannot run because the locked limits name a macro that the partition does not contain; the project's
own IR check stands in for the latter. The top's latest full sign-off run is still that of the rebuilt top as routed
(commit 9acad77, `runs/third_full_pass.rst`): it routes with no violation and passes LVS, DRC, its grid, IR drop,
gate-level simulation, equivalence and the RTL proof, and misses setup, hold, slew and the port-register skew. The
top's post-route ECO stage now exists (`runs/top_eco.rst`): it moves late clock leaves up their tree for the
port-register skew, splits slow clock leaves, repairs slew, setup and hold, and tops the spares up. Its first full run
on the routed top ended with 1,703 routing violations, most of them in the north strip, where 4,387 hold buffers crowd
a window of 300 x 20 um; it is no sign-off candidate, so the table's other top rows are those of the routed top before
the ECO. Sign-off's timing checks alone, on that database with its violations in place, show what the ECO did: no
clock pin over 60 ps of slew (worst 42.9 ps), port registers within the window at TT and FF and 80.3 ps at SS, setup
-216.3 ps at SS and met at TT and FF, hold -46.3 ps at worst, 71 slew pins at SS, and the shift-mode `rst_n` miss
gone. The shift SDC now bounds the reset pins as the functional one does. Setup on the top misses even with buffering:
a repair session on the routed top stopped at -112 ps with 51 endpoints left, the worst a configuration write into
partition 3. The RTL is frozen from commit 6aab90e; the one change since, which touches only assertions, has its
reason in the third pass's record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +36.6 ps at SS, +209.9 at TT, +293.5 at FF, routed and extracted | `signoff run` (full, --record) on the partition after its ECO, commit 36cb06e |
| Partition hold, both modes | >= 0 | +10.3 ps at FF, +18.4 at TT, +27.4 at SS | same run |
| Partition shift mode setup | >= 0 | +4,293.6 ps at SS | same run |
| Partition routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | same run |
| Partition slew and capacitance | Liberty's, and 280 ps in the SDC | no pin over | same run; 3 pins (worst 303.5 ps) before the ECO |
| Partition clock tree | slew <= 60 ps, port registers within 30 ps | passes sign-off; insertion 342.6 ps at SS, skew 79.6 ps, port registers 52.5 ps apart | same run; `make check-clocks` |
| Partition power, IR drop | IR <= 1% (the partition's share of 3%) | sign-off cannot run it (the locked limits name fakeregfile_64x64); own check: VDD 0.72%, VSS 0.79%, 36.9 mW at TT with input activity 0.1 | `make check-ir`, commit 9acad77 |
| Partition utilisation, spares included | 54% +- 3 routed | 55.0% (4,844 um2 of cells) at 121.5 x 106.48 um | floorplan check on the ECO variant's final database, commit 9acad77 |
| Spares and SLVT share (partition, routed) | 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 2.61%, farthest flop 21.9 um; SLVT 19.5% | same check |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | -345.9 ps at SS (333 endpoints), -133.0 at TT, -14.9 at FF; flat across the hierarchy -1,049.8 ps at SS | `signoff run --record` on the rebuilt top, commit 9acad77 (no ECO yet); `make check-flat` |
| Top hold, both modes | >= 0 | -62.8 ps at SS, -75.4 at TT, -82.7 at FF (1,870 endpoints); shift -95.6 at SS, on `rst_n`, which the shift SDC no longer times for hold | same run |
| Top slew and capacitance | Liberty's | 296 pins over at SS (worst 646 ps), 4 over capacitance | same run |
| Top clock tree | port registers within 58.8 ps of their mean; clock slew <= 60 ps | 133.5 ps; 96 clock pins over 60 ps at TT (worst 129.7 ps); insertion 813.3 ps mean at SS, skew 269.8 ps | same run; `make check-clocks` |
| Top after its ECO's first run (1,703 routing violations left, no sign-off candidate) | as above | setup -216.3 ps at SS, +48.3 at TT, +206.5 at FF; hold -42.5 at SS, -36.2 at TT, -46.3 at FF; 71 slew pins at SS; clock slew 42.9 ps worst at TT (passes); port registers 80.3 ps at SS, 55.1 at TT, 47.3 at FF | `signoff run --only parasitics,slack,clocks,electrical` on the ECO's database, commit 9085da2 |
| Top routing, LVS, grid | clean | 0 router violations after 9 rounds, no open or short, LVS clean (wires traced), grid in one piece | same run |
| Top DRC | no class beyond a stock block's | no judged marker; 241,881 markers only in the 16 rules that stock blocks break too, on 257 of 1,281 windows | `signoff run --only drc` on the rebuilt top, commit 447d866 |
| Top IR drop, power | IR <= 2% (the top's share of 3%) | VDD 1.05%, VSS 1.23%; 49.5 mW on the workload, partitions not counted | `signoff run` on the rebuilt top, commit 9acad77 |
| Top utilisation, spares, SLVT | spares 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 8,162 um2 of cells (12.5% of the free core); spares 2.44% (miss; the ECO adds gates up to 2.60% by its own count), farthest flop 21.8 um; SLVT 20.7% | floorplan check on the rebuilt top's final database |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, `signoff run` on the rebuilt top, commit 9acad77 |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, same run |
| Scan chains | every chain shifts | partition: 4 chains of 1,561 flops; rebuilt top: 21 chains of 195 to 2,191 flops, 33,933 flops | `make check-scan` on the final netlists |
| Reset | no control output unknown after reset | passes at both levels | `make check-reset` on the RTL of commit 9acad77 |
| Partition cells (first synthesis) | about 24,000 | 24,954 at SLOTS = 96 | `runs/slots_trial.rst` |
| Top cells (first synthesis) | about 16,000 | about 30,900 | `runs/top_first_placement.rst` |
| Mutants (partition, top) | 26 of 30, 14 of 20 | pass at both levels (the top's on the second pass's run, same top RTL) | `signoff` |
| Coverage (lines and branches) | 90% | passes at both levels | `signoff` |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys, Verilator, Icarus Verilog 13 or later and KLayout, and
Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the function checks of both levels (bench, coverage, mutants), the partition flow through placement with its floorplan check, both levels' early sign-off checks and the failing cases of the project's own checks. `.ci/run` calls it. |
| `make signoff` | Both levels from the sources to GDS, the partition's routed views, the sign-off command on each level in full, then the project's own checks below. Every step runs even if one before it fails. |
| `make lint` | Verilator lint of both levels. |
| `make partition-final`, `make partition-eco`, `make partition-abstract` | The partition to GDS, its post-route ECO (`flow/eco.tcl`) in the `eco` variant, and its LEF and Liberty views from that layout, one corner a session. |
| `make top-final`, `make top-eco` | The top to GDS on the partition's views, and its post-route ECO (`flow/eco.tcl` with `flow/eco_clock.tcl`: clock leaves moved for port-register skew and split for slew, then slew, setup and hold repair and spares), whose result sign-off and the own checks read. |
| `make check-ir` | Static IR drop of the partition after its ECO, where sign-off's check cannot run. |
| `make check-reset` | Four-state reset simulation of both levels (Icarus 13 or later). |
| `make check-scan` | Scan shift simulation through every chain of both final netlists (Verilator). |
| `make check-flat`, `make check-clocks` | Flat timing across the hierarchy, and insertion delay and skew per level, on sign-off's extracted layouts. |
| `make check-floorplan` | Utilisation, SLVT share, spares, keep-outs, pin sides, macro orientation, channels, layers and scan chains (`FLOORPLAN_STAGE=6_final` for the final databases). |
| `make model` | The Murphi models (outside CI). |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins.
- `doc/interface.rst`: every port and register, the packet format and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with the test or run that covers each.
- `doc/models.rst`: the protocol models and what they leave out.
- `runs/`: the table of runs and a record of each run that decided something.
