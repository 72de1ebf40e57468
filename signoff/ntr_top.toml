include = "signoff/ntr_top.limits.toml"
design = "designs/ntr_top.json"
# a top of about 60,000 cells: every tool gets three times its usual time
patience = 3

[vars]
# the hardened partition's views, after its post-route ECO
partition = "build/flow/ntr_partition/results/asap7/ntr_partition/eco"

# the routed top after its post-route ECO (make top-eco)
final = "build/flow/ntr_top/results/asap7/ntr_top/eco"

[files]
synth = "build/flow/ntr_top/results/asap7/ntr_top/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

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
