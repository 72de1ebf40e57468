# Avellanedo-NTR

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe, in ASAP7 at 850 MHz.
Every packet that leaves the twelve-stage match-action array passes through it. The unit reads the descriptor of the
packet's saved next table, runs four gateway compares on the packet's context, and either sends the packet round the
array again with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the
parser and recirculating packets share the issue bus at one packet per cycle, and a new packet is held back while a
recirculating packet still holds its stateful table and flow bucket.

The top level `ntr_top` holds four copies of one hardened partition `ntr_partition`, 42 SRAMs in all.

![Partition placement](runs/partition_placement.png)

The partition at placement (120 x 100 um): descriptor macro top right, the context row in mirrored pairs, flops red,
other cells blue, spare clusters green. The top's placement is in `runs/top_placement.png`.

## Status

The design is **not signed off**. Both levels are synthesised at full size and placed at 850 MHz on the designed
floorplan. Clock trees, routing, GDS and the full sign-off run are the next work. `signoff/pending` lists every open
item with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +68.6 ps at placement, ideal clock | partition placement, commit bba03fb |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | +31.7 ps at placement, ideal clock | top placement, commit 727243a |
| Top global route | no overflow | no overflow, M4 35%, M6 28% | `make congestion-top`, commit e79bc2e |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, commit 8d04aa0 |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, commit 8d04aa0 |
| Partition utilisation, spares included | 54% +- 3 | 52.2% | floorplan check of the partition placement, commit bba03fb |
| Partition cells (first synthesis) | about 24,000 | 24,954 at SLOTS = 96 | `runs/slots_trial.rst` |
| Top cells (first synthesis) | about 16,000 | about 30,900 | `runs/top_first_placement.rst` |
| Spares (partition) | 2.5% of cell area, every flop within 25 um | 2.82%, farthest flop 21.4 um | floorplan check, commit bba03fb |
| SLVT share (partition) | <= 35% of cells | 23.7% | floorplan check, commit bba03fb |
| Mutants (partition, top) | 26 of 30, 14 of 20 | 29/30, 19/20 and 28/30, 19/20 | `signoff --only mutants` |
| Coverage (lines and branches) | 90% | passed at both levels | `signoff --only coverage` |
| Routing, IR drop, DRC, LVS, hold | sign-off | not run yet | |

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
