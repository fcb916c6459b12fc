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

# The top's export buffer, which the top-level bench that tests the partition in place needs
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain tails hold the last bit half a cycle for the next level's chain"

[[allow]]
what = "unread_input"
names = ["ev_cpl_data[64]", "ev_cpl_data[65]", "ev_cpl_data[66]", "ev_cpl_data[67]"]
reason = "a completion's opcode class is not used: its histogram index comes from its command's entry"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic of its own; its clock gate and test controls are in the top"
