# Release 1.2: ECO 1 and ECO 2 on the top's release 1.0 database, over the partition's ECO. The frozen table's except
# list is written by scripts/eco_frozen.py from both databases and the ECO's own records.
include = ["signoff/lhe_top.limits.toml", "signoff/lhe_top.bumps.toml", "signoff/lhe_top.common.toml", "signoff/lhe_top_eco.frozen.toml"]
design = "build/eco/designs/lhe_top.json"

[files]
synth = "build/eco/lhe_top/1_synth.v"
def = "build/eco/lhe_top/6_final.def"
gds = "build/eco/lhe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/lhe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/lhe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/src/constraints/lhe_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/src/constraints/lhe_top.sdc"]

[[macro]]
name = "lhe_partition"
lef = "build/eco/lhe_partition/views/lhe_partition.lef"
gds = "build/eco/lhe_partition/6_final.gds"
lib = { slow = "build/eco/lhe_partition/views/lhe_partition_SS.lib", typical = "build/eco/lhe_partition/views/lhe_partition_TT.lib", fast = "build/eco/lhe_partition/views/lhe_partition_FF.lib" }

# The per-macro fail flags are held data: the TAP captures them only while their valid flag, which reaches
# tck through a two-flop synchronizer, is set, and they change only in a read-out that a start precedes.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fails_valid"]
reason = "the valid flag of the per-macro fail register crosses to tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fails"]
reason = "Capture-DR of MBIST_FAILS loads the flags only while the synchronized valid flag is 1, and the flags hold still from well before it rises until after it falls"

# ECO GOALS
# The change, counted from scripts/eco_diff.py: 209 registers (104 core flops and 102 data and 2 synchronizer
# flops on tck for ECO 1, the packer's block end flag for ECO 2), 553 cells of the new cones and 12 clock
# buffers, 774 cells, and repair may add a quarter more. Only the old cones of the changed released registers
# may go (138 cells at this layout, 158 at the first ECO 1 layout), with the hold buffers of the scan links
# that the chains' new cuts replace (4); only the 8 chain tail cells may move; they and the hold buffers that
# the ECO takes down on a released event input under its floor may change size; release 1.0's sign-off
# margins stay.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "cells_moved"
max = 8

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "setup_slack_ns"
min = 0.010149

[[goal]]
figure = "hold_slack_ns"
min = 0.005648
