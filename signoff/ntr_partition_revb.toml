# Revision B of the partition: A's routed partition with the pass-limit change made from its spare cells
include = "signoff/ntr_partition.limits.toml"
name = "ntr_partition-revb"
# revision B's sources, written by make revb-sources from the frozen sources and eco/*.patch
design = "$revb/ntr_partition.json"

[vars]
revb = "build/revb"
# revision A's routed partition after its post-route ECO, where B's change starts
revision_a = "build/flow/ntr_partition/results/asap7/ntr_partition/eco"

# Equivalence is against revision B's RTL synthesised with the partition's own
# settings, and the layout is A's after B's change script. make
# revb-partition writes both here, and the hand-off reads the same folder.
[files]
synth = "$revb/flow/ntr_partition/1_2_yosys.v"
odb = "$revb/flow/ntr_partition/6_final.odb"
gds = "$revb/flow/ntr_partition/6_final.gds"

# Metal-only change: no instance is added, moved, resized or swapped, so the
# masks below M1 stay A's; connections may change and any net may be rerouted
[frozen]
start = "$revision_a/6_final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "revision B reuses revision A's masks below M1 and makes its change from A's spare cells"

# Revision B's bench figures: both outputs of one port group together at one
# packet per cycle while every packet is dropped at its sixteenth pass, the done
# output alone at one packet per cycle, and an isolated recirculation valid 5
# edges after its exit, within the 10-edge re-issue bound less the top's four
[[goal]]
figure = "bench_output_rate_pct"
min = 99.5

[[goal]]
figure = "bench_done_rate_pct"
min = 99.5

[[goal]]
figure = "bench_recirc_latency_edges"
max = 6

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[power]
# the context store uses the 128-deep macro above 64 slots; its power is the requirements' figure
macro_mw.fakeregfile_128x64 = 1.8

[[mode]]
name = "func"
sdc = ["constraints/ntr_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntr_partition.shift.sdc"]

# Port budgets, derived from the top's wires in the specification (Timing budgets)
[[timing.port]]
name = "exit_*"
modes = ["func"]
input_ns = [0.03, 0.600]

[[timing.port]]
name = "recirc_*"
modes = ["func"]
input_ns = [0.03, 0.450]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [0.03, 0.400]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.03, 0.400]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Each input comes from one of the top's registers in shift mode too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan controls at 0"

[[allow]]
what = "unread_input"
names = [
    "exit_data[512]", "exit_data[513]", "exit_data[514]", "exit_data[515]", "exit_data[516]", "exit_data[517]",
    "exit_data[518]", "exit_data[519]", "exit_data[520]", "exit_data[521]", "exit_data[522]", "exit_data[523]",
    "exit_data[524]", "exit_data[525]", "exit_data[526]", "exit_data[527]", "exit_data[528]", "exit_data[529]",
    "exit_data[530]", "exit_data[531]", "exit_data[532]", "exit_data[533]", "exit_data[534]", "exit_data[535]",
    "exit_data[536]", "exit_data[537]", "exit_data[538]", "exit_data[539]", "exit_data[540]", "exit_data[541]",
    "exit_data[542]", "exit_data[543]", "exit_data[544]", "exit_data[545]", "exit_data[546]", "exit_data[547]",
    "exit_data[548]", "exit_data[549]", "exit_data[550]", "exit_data[551]", "exit_data[552]", "exit_data[553]",
    "exit_data[554]", "exit_data[555]", "exit_data[556]", "exit_data[557]", "exit_data[558]", "exit_data[559]",
]
reason = "the exit record's predication mask (pass record bits 47:0) is rewritten by every resolution outcome and never read"
