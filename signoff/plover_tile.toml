include = ["signoff/plover_tile.limits.toml", "signoff/plover_tile.bumps.toml"]
design = "designs/plover_tile.json"
patience = 8

# the tile's flow folder and the cluster's hand-off views; others can be given with -D
[vars]
work = "build/flow/plover_tile"
cluster_views = "build/flow/plover_cluster/views"

[files]
synth = "$work/results/asap7/plover_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/plover_tile/base/6_final.odb"
gds = "$work/results/asap7/plover_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plover_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plover_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plover_tile.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/plover_tile.mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "plover_cluster"
lef = "$cluster_views/plover_cluster.lef"
gds = "$cluster_views/plover_cluster.gds"
lib = { slow = "$cluster_views/plover_cluster_slow.lib", fast = "$cluster_views/plover_cluster_fast.lib", typical = "$cluster_views/plover_cluster_typical.lib" }

# the bump feed points are generated with the tile's power grid
[[rebuilt]]
built = "$work/bumps_power.toml"
committed = "signoff/plover_tile.bumps.toml"

# scan flops are swapped in and stitched after synthesis, and the chains through the clusters get port buffers
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched at the clock tree stage"
