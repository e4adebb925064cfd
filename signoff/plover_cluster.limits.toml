# Plover-ECU cluster partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # twice the cluster's own estimate of 28,000

[limits]
ir_drop_pct = 0.6                  # cluster share; with the tile's 1.8, 2.4% at 1x is 3% at 1.25x peak

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0     # at one access a cycle, an abstract-model estimate

[[goal]]
figure = "die_area_um2"            # 54% at the freeze netlist: 12,467.7 um2 of cells and SRAMs over a 23,088 um2 core, 1.08 um margin, die 157.086 x 151.2 um
min = 23500
max = 24000
