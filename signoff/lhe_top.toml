include = ["signoff/lhe_top.limits.toml", "signoff/lhe_top.bumps.toml", "signoff/lhe_top.common.toml"]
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
name = "lhe_partition"
lef = "build/lhe_partition/views/lhe_partition.lef"
gds = "build/lhe_partition/6_final.gds"
lib = { slow = "build/lhe_partition/views/lhe_partition_SS.lib", typical = "build/lhe_partition/views/lhe_partition_TT.lib", fast = "build/lhe_partition/views/lhe_partition_FF.lib" }
