kind = "block"
kit = "asap7"
cells = 56000    # twice the planned 28,000 of the top logic, as a ceiling

[limits]
ir_drop_pct = 1.9    # the top's share of 2.4% at peak, which is 3% at 1.25 times peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]    # 2.5 mW for every macro, so the workload's power also covers MBIST on every macro
fakeram7_256x256 = 2.5

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["axil_clk", "axil_clk_out"]
modes = ["func", "capture", "mbist"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk", "axil_clk", "axil_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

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
name = ["ev*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["exp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["axil_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_link_events_per_kcycle"    # accepted events per 1,000 cycles on the slowest link at full offered load
min = 1700

[[goal]]
figure = "bench_completion_latency_cycles"    # acceptance to counter write, without contention
max = 13

[[goal]]
figure = "bench_mbist_cycles"    # core cycles from the start of the march test to done
max = 39999

[[goal]]
figure = "die_area_um2"    # the 4:1 outline at RTL freeze: 1,065.024 x 266.2 um, four partitions, 10 um channels
max = 283510
