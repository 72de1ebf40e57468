# Revision B of the top: A's routed top with the issue priority change made from its spare cells
include = "signoff/ntr_top.limits.toml"
name = "ntr_top-revb"
# revision B's sources, written by make revb-sources from the frozen sources and eco/*.patch
design = "$revb/ntr_top.json"
# a top of about 60,000 cells: every tool gets three times its usual time
patience = 3

[vars]
revb = "build/revb"
# Revision B's partition views: the folder that holds the database, GDS,
# LEF and Liberty of revision B's partition after its change script, the
# layout that ntr_partition_revb.toml signs off. Name it on the command line
# as for revision A, -D partition=build/revb/flow/ntr_partition.
partition = "build/revb/flow/ntr_partition"
# revision A's routed top after its post-route ECO, where B's change starts
revision_a = "build/flow/ntr_top/results/asap7/ntr_top/eco"

# Equivalence is against revision B's RTL synthesised with the top's own
# settings, and the layout is A's after B's change script
[files]
synth = "$revb/flow/ntr_top/1_2_yosys.v"
odb = "$revb/flow/ntr_top/6_final.odb"
gds = "$revb/flow/ntr_top/6_final.gds"

# Metal-only change: no instance is added, moved, resized or swapped, so the
# masks below M1 stay A's; connections may change and any net may be rerouted
[frozen]
start = "$revision_a/6_final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "revision B reuses revision A's masks below M1 and makes its change from A's spare cells"

# Revision B's bench figures: the sustained workload still issues one packet
# per cycle with recirculation first, and an uncontended recirculation still
# re-issues within 10 cycles of its exit record
[[goal]]
figure = "bench_issue_rate_pct"
min = 99.5

[[goal]]
figure = "bench_recirc_latency_cycles"
max = 10

[[macro]]
name = "ntr_partition"
lef = "$partition/ntr_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/ntr_partition_slow.lib", typical = "$partition/ntr_partition_typical.lib", fast = "$partition/ntr_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/ntr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntr_top.shift.sdc"]

# Scan ports carry no data in functional mode, where scan_en holds every scan
# flop on its functional input; their shift budgets are the lock's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan controls at 0"

[[allow]]
what = "unread_input"
names = ["parser_data[574]"]
reason = "the pass record's tracked bit (pass 62) of a new packet: the issue merge clears it, since new packets leave untracked"

[power]
# the sustained part of the workload run, after the descriptors are programmed over the ring
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters through a plain two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronisers are bypassed so that scan capture controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_sequencer.acknowledge", "u_sequencer.core_ready"]
reason = "four-phase request and acknowledge between ring_clk and clk, and the core's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_wdata", "u_sequencer.answer_error", "u_sequencer.answer_rdata"]
reason = "held stable while the synchronised request or acknowledge that qualifies their capture is high"
