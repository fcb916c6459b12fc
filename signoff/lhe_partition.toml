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
