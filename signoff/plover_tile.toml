include = "signoff/plover_tile.limits.toml"
design = "designs/plover_tile.json"
patience = 8

[files]
synth = "build/flow/plover_tile/results/asap7/plover_tile/base/1_2_yosys.v"
odb = "build/flow/plover_tile/results/asap7/plover_tile/base/6_final.odb"
gds = "build/flow/plover_tile/results/asap7/plover_tile/base/6_final.gds"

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
lef = "build/flow/plover_cluster/views/plover_cluster.lef"
gds = "build/flow/plover_cluster/results/asap7/plover_cluster/base/6_final.gds"
lib = { slow = "build/flow/plover_cluster/views/plover_cluster_slow.lib", fast = "build/flow/plover_cluster/views/plover_cluster_fast.lib", typical = "build/flow/plover_cluster/views/plover_cluster_typical.lib" }
