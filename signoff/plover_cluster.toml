include = ["signoff/plover_cluster.limits.toml", "signoff/plover_cluster.landings.toml"]
design = "designs/plover_cluster.json"
patience = 4

# the flow folder and the flow variant of the final layout (base, or eco after the routed ECO); -D overrides them
[vars]
work = "build/flow/plover_cluster"
variant = "base"

[files]
synth = "$work/results/asap7/plover_cluster/base/1_2_yosys.v"
odb = "$work/results/asap7/plover_cluster/$variant/6_final.odb"
gds = "$work/results/asap7/plover_cluster/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plover_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plover_cluster.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plover_cluster.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/plover_cluster.mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the neighbor-list sram is in the tile's part of the bench, not in the cluster
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# the cluster's port budgets, from the plan's split of the period
[[timing.port]]
name = "st_stall"
input_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "st_req"
output_pct = [0, 85]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# power over the workload's busy window, from the first start to the last result beat, which the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the landing points are generated from the routed cluster
[[rebuilt]]
built = "build/flow/plover_cluster/landings.toml"
committed = "signoff/plover_cluster.landings.toml"

# scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched at the clock tree stage"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster has no clock mux or reset bypass; the tile's clock muxes select scan_clk in test, and the port stays for the tile's test wiring"

[[retimed]]
registers = ["u_bank.result_address"]
reason = "synthesis merges bits 7 to 1 with u_bank.result_buffer_point, which loads the same point on the same enable"
