# Release 1.2: ECO 1 and ECO 2 on the partition's release 1.0 database. The frozen table's except list is written by
# scripts/eco_frozen.py from both databases and the ECO's own records.
include = ["signoff/lhe_partition.limits.toml", "signoff/lhe_partition.common.toml", "signoff/lhe_partition_eco.frozen.toml"]
design = "build/eco/designs/lhe_partition.json"

[files]
synth = "build/eco/lhe_partition/1_synth.v"
def = "build/eco/lhe_partition/6_final.def"
gds = "build/eco/lhe_partition/6_final.gds"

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

# ECO GOALS
# The change, counted from scripts/eco_diff.py: the three bist_fail registers of ECO 1 and pwr_idle of ECO 2
# take 23 copied cells and 13 gates that select a released cone (36 cells; 40 for ECO 1 alone before the
# finder kept released cones), and repair may add as many buffers again. Only the old cones of those registers
# may go (13 cells at this layout, 31 at the first ECO 1 layout), no released cell may move or change size,
# and release 1.0's sign-off margins stay, as recorded in runs/signoff.csv.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.005911

[[goal]]
figure = "hold_slack_ns"
min = 0.009091
