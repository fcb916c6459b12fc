include = "signoff/lhe_partition.limits.toml"
design = "designs/lhe_partition.json"

[files]
synth = "build/lhe_partition/1_synth.v"
def = "build/lhe_partition/6_final.def"
gds = "build/lhe_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lhe_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lhe_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lhe_partition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lhe_partition.sdc"]

# PORT BUDGETS
# Events take the top's 285 ps plus its port buffer and strip wire; ports registered on both sides of the
# boundary leave 45% of the period to each level and 71 ps to skew between them.

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ev_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["rst_n", "swp_*", "cfg_*", "bist_*", "pwr_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
