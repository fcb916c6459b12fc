include = ["signoff/lhe_partition.limits.toml", "signoff/lhe_partition.common.toml"]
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
