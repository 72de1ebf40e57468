include = "signoff/ntr_partition.limits.toml"
design = "designs/ntr_partition.json"

[files]
synth = "build/flow/ntr_partition/results/asap7/ntr_partition/base/1_2_yosys.v"
odb = "build/flow/ntr_partition/results/asap7/ntr_partition/base/6_final.odb"
gds = "build/flow/ntr_partition/results/asap7/ntr_partition/base/6_final.gds"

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan controls at 0"
