# Avellanedo-NTR

Avellanedo-NTR is the table predication and next-table resolution unit of one switch pipe, in ASAP7 at 850 MHz.
Every packet that leaves the twelve-stage match-action array passes through it. The unit reads the descriptor of the
packet's saved next table, runs four gateway compares on the packet's context, and either sends the packet round the
array again with a new next-table pointer and predication mask, or releases it to the deparser. New packets from the
parser and recirculating packets share the issue bus at one packet per cycle, and a new packet is held back while a
recirculating packet still holds its stateful table and flow bucket.

The top level `ntr_top` holds four copies of one hardened partition `ntr_partition`, 42 SRAMs in all.

![Partition routed](runs/partition_routed.png)

The routed partition of the first full pass (120 x 106.48 um, filler cells drawn blue): descriptor macro top right
below the north strip, the context row in mirrored pairs, flops red, spare clusters green. The placements are in
`runs/partition_placement.png` and `runs/top_placement.png`.

## Status

The design is **not signed off**. The first full pass took the partition through its clock tree, routing and GDS
and ran the sign-off command on it in full; the top has its clock tree and a global route with no overflow, but no
detailed route yet. `signoff/pending` lists every open item with its figure, and `runs/first_full_pass.rst` records
the pass. The RTL is frozen from commit 6aab90e: a later RTL change needs a reason from a report, a review or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty (partition) | 1.176 ns, WNS >= 0 | +2.0 ps routed and extracted; hold +8.5 ps at SS, +4.6 ps at FF | `signoff run` (full) on the partition of the first full pass (tree of 935ce4d, route of ef8547d, 120 x 106.48 um) |
| Partition shift mode | hold >= 0 | -21.5 ps at SS (10 endpoints, exit_data inputs) | same run |
| Partition routing | no violation | 78 router violations, 15 shorts at edge pins | same run |
| Partition clock tree | slew <= 60 ps, port registers within 30 ps | slew 29.6 ps, port skew 31.6 ps (passed), insertion 294 ps at SS | same run |
| Partition utilisation, spares included | 54% +- 3 at placement | 53.4% at 111 x 106.48 um (CI); routed 4,741 um2 of cells, 54.8% on 120 x 106.48 um | floorplan check, CI; sign-off's figures |
| Partition DRC, LVS | clean | 20 DRC markers and one short, all at edge pins | `signoff run --only drc,lvs` on the same GDS |
| Partition power, IR drop | IR <= 1% | not measured: the locked limits name fakeregfile_64x64, which the 96-slot partition does not use | same full run |
| Core clock at SS (top) | 1.176 ns, WNS >= 0 | -145.7 ps at global route (50 endpoints); +8.4 ps at placement, ideal clock | top, flow files of c9087dd, `runs/first_full_pass.rst` |
| Top global route | no overflow | none after nine extra iterations (M4 39%, M2 35%) | same run |
| Top clock tree | port registers within 30 ps of the mean | 676 to 806 ps at SS, port registers spread 123 ps | `scripts/clock_report.tcl` on the same run |
| Issue rate, sustained workload | >= 99.5% | 100% | top bench `workload`, commit 8d04aa0 |
| Recirculation latency, uncontended | <= 10 cycles | 9 | top bench `latency`, commit 8d04aa0 |
| SLVT share (top) | <= 35% of cells | 21.2% | floorplan check at global route |
| Spares and SLVT share (partition, routed) | 2.5% of cell area, every flop within 25 um; SLVT <= 35% | 2.45% (missed), farthest flop 22.2 um; SLVT 20.1% | floorplan check on the routed partition |
| Spares (top) | 2.5% of cell area, every flop within 25 um | 2.31%, farthest flop 22.0 um (missed) | floorplan check at global route |
| Scan chains | every chain shifts | both levels pass on the globally routed netlists | `scripts/scan_shift.py` |
| Reset | no control output unknown after reset | passes at both levels | `make check-reset` |
| Partition cells (first synthesis) | about 24,000 | 24,954 at SLOTS = 96 | `runs/slots_trial.rst` |
| Top cells (first synthesis) | about 16,000 | about 30,900 | `runs/top_first_placement.rst` |
| Mutants (partition, top) | 26 of 30, 14 of 20 | 29/30, 19/20 and 28/30, 19/20 | `signoff --only mutants` |
| Coverage (lines and branches) | 90% | passed at both levels | `signoff --only coverage` |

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
