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
below the north strip, the context row in mirrored pairs, flops red, spare clusters green. The placements are in
`runs/partition_placement.png` and `runs/top_placement.png`.

## Status

The design is **not signed off**. The second full pass rebuilt both levels from an empty build folder. The partition
routes with no violation and passes DRC, LVS, its grid and timing in both modes; three pins are over the SDC's slew
limit, and its power and IR checks cannot run, because the locked limits name a macro that the partition does not
contain. The top (605 x 202 um) has its clock tree and a global route whose last overflow is left to the detailed
router, and its detailed route ended with no violation, but it has no sign-off run yet. `signoff/pending` lists every
open item with its figure, and `runs/second_full_pass.rst` records the pass. The RTL is frozen from commit 6aab90e: a
later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +33.7 ps at SS, +209.6 at TT, +276.5 at FF, routed and extracted | `signoff run` (full, --record) on the partition of the second full pass, flow files of c6d8d96 from the tree on |
| Partition hold, both modes | >= 0 | +10.4 ps at FF, +24.9 at SS | same run |
| Partition shift mode setup | >= 0 | +4,290.7 ps at SS | same run |
| Partition routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS clean | same run |
| Partition clock tree | slew <= 60 ps, port registers within 30 ps | slew 31.9 ps, port skew 27.1 ps, insertion 320 ps at SS, skew 73.8 ps | same run |
| Partition slew | Liberty's, and 280 ps in the SDC | 3 pins at SS over 280 ps (worst 303.5 ps) | same run |
| Partition power, IR drop | IR <= 1% | not measured: the locked limits name fakeregfile_64x64, which the 96-slot partition does not use | same run |
| Partition utilisation, spares included | 54% +- 3 routed | 55.0% (4,844 um2 of cells) at 121.5 x 106.48 um; 46.8% placed (CI holds 47 +- 3) | floorplan check on the final database |
| Spares and SLVT share (partition, routed) | 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 2.61%, farthest flop 21.9 um; SLVT 19.5% | same check |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | -434.5 ps with global-route parasitics and no repair after it; +3.0 ps after the tree | top of the second full pass, flow files of 8599dfe |
| Top hold | >= 0 | -155.7 ps at global route; +4.8 ps after the tree and 6,830 hold buffers | same run |
| Top clock tree | port registers within 30 ps of the mean | 721 to 799 ps at SS after the port-skew step (mean 737 ps), with placement parasitics | the top's tree, flow files of a5a39f0 |
| Top global route | no overflow | 37 wires in four gcells at partition 2's north-west corner, left to the detailed router | top of the second full pass, flow files of 8599dfe |
| Top detailed route | no violation | 0 after eight rounds | top of the second full pass, flow files of 8599dfe; no sign-off run yet |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, commit 8d04aa0 |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, commit 8d04aa0 |
| Scan chains | every chain shifts | partition: 4 chains of 1,561 flops pass on its final netlist; top not yet on a final netlist | `scripts/scan_shift.py` |
| Reset | no control output unknown after reset | passes at both levels | `make check-reset`, this pass |
| Partition cells (first synthesis) | about 24,000 | 24,954 at SLOTS = 96 | `runs/slots_trial.rst` |
| Top cells (first synthesis) | about 16,000 | about 30,900 | `runs/top_first_placement.rst` |
| Mutants (partition, top) | 26 of 30, 14 of 20 | 29/30, 19/20 and 28/30, 19/20 | `signoff --only mutants` |
| Coverage (lines and branches) | 90% | 100% in the partition, passed at the top | `signoff` |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD, OpenSTA (`sta`) and Yosys, Verilator, Icarus Verilog 13 or later and KLayout, and
Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, the function checks of both levels (bench, coverage, mutants), the partition flow through placement with its floorplan check, both levels' early sign-off checks and the failing cases of the project's own checks. `.ci/run` calls it. |
| `make signoff` | Both levels from the sources to GDS, the partition's routed views, the sign-off command on each level in full, then the project's own checks below. Every step runs even if one before it fails. |
| `make lint` | Verilator lint of both levels. |
| `make partition-final`, `make partition-abstract` | The partition to GDS, and its LEF and Liberty views from the routed layout, one corner a session. |
| `make top-final` | The top to GDS on the partition's views. |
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
