include = "signoff/lhe_top.limits.toml"
design = "designs/lhe_top.json"

[files]
synth = "build/lhe_top/1_synth.v"
def = "build/lhe_top/6_final.def"
gds = "build/lhe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lhe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lhe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lhe_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lhe_top.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

# The partition's SRAMs, which the top's simulation of its RTL needs
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "lhe_partition"
lef = "build/lhe_partition/views/lhe_partition.lef"
gds = "build/lhe_partition/6_final.gds"
lib = { slow = "build/lhe_partition/views/lhe_partition_SS.lib", typical = "build/lhe_partition/views/lhe_partition_TT.lib", fast = "build/lhe_partition/views/lhe_partition_FF.lib" }

# trst_n is released against tck with the TAP's budget; the specification's port limits do not name it.
[[timing.port]]
name = ["trst_n"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 16.0]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axil_n"]
reason = "board resets, asynchronous to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_request_sync.sync_meta*", "u_tap.u_status_sync.sync_meta*"]
reason = "tck is asynchronous to core_clk; MBIST requests and status cross through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
