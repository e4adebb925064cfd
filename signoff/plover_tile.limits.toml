# Plover-ECU tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # twice the tile's own estimate of 15,000

[limits]
ir_drop_pct = 1.8                  # tile share; with the cluster's 0.6, 2.4% at 1x is 3% at 1.25x peak

[timing]
max_delay_ns = 0.943               # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "nbr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0     # at one access a cycle, an abstract-model estimate
macro_mw.fakeram7_2048x39 = 3.0

[[goal]]
figure = "bench_workload_cycles"   # 16 points a cluster, start command to last result beat
max = 35200

[[goal]]
figure = "bench_gather_latency_cycles"   # request into arbitration to word in the requester's FIFO, no conflict
max = 9
