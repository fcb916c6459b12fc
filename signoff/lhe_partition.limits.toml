kind = "block"
kit = "asap7"
cells = 144000    # twice the planned 72,000 at LANES = 4, as a ceiling

[limits]
ir_drop_pct = 0.5    # the partition's share of 2.4% at peak, which is 3% at 1.25 times peak

[routing]
top_layer = "M6"

[power.macro_mw]    # 2.5 mW for every macro, so the workload's power also covers MBIST on every macro
fakeram7_64x256 = 2.5
fakeram_256x64 = 2.5
fakeregfile_128x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# GOALS

[[goal]]
figure = "die_area_um2"    # the outline at RTL freeze: 257.256 x 151.2 um, from 63% utilization of the placed partition
max = 38898
