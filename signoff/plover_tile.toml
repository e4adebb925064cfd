include = ["signoff/plover_tile.limits.toml", "signoff/plover_tile.bumps.toml"]
design = "designs/plover_tile.json"
patience = 8

# the tile's flow folder, its final layout's flow variant and the cluster's hand-off views; others can be given with -D
[vars]
work = "build/flow/plover_tile"
variant = "base"
cluster_views = "build/flow/plover_cluster/views"

[files]
synth = "$work/results/asap7/plover_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/plover_tile/$variant/6_final.odb"
gds = "$work/results/asap7/plover_tile/$variant/6_final.gds"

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

# power over the workload's busy window, from the first start to the last result beat, which the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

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

# the register ring's crossing into the core: request and acknowledge levels are synchronized, and the
# address, data and answer registers load only on the synchronized handshake while the other side holds them.
# They take no reset, so a reset of the side that holds them cannot change them while the other side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["ports_open", "u_core_registers.cross_ack", "u_ring_node.cross_req"]
reason = "single-bit levels of the handshake and the core's ready state, each through a two-stage synchronizer in the other domain"

# in func and mbist scan_en is held low, so the scan inputs that the constraints leave unclocked there reach only the
# clusters' scan pins, whose flops select their functional inputs; every bench run drives them at random and checks
# that scan_en stays low
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_cluster_*.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in is ignored while scan_en is held low; the bench drives it at random in every functional run"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.g_bit[*].u_first"]
reason = "the core reset is asynchronous at the port and synchronized into the core clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.g_bit[*].u_first"]
reason = "the ring reset is asynchronous at the port and synchronized into the ring clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n_reg"]
reason = "the ring's synchronized reset reaches the core only through the ring-ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_write", "u_ring_node.cross_addr", "u_ring_node.cross_wdata"]
to = ["u_core_registers.request_write", "u_core_registers.request_addr", "u_core_registers.request_wdata"]
reason = "loaded by the ring side only as it raises the request, with no reset, so a ring reset leaves them as the core takes them; loaded in the core only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.cross_rdata", "u_core_registers.cross_bad"]
to = ["u_ring_node.answer_rdata", "u_ring_node.answer_bad"]
reason = "loaded by the core side only as it raises the acknowledge, with no reset, so they hold through a core reset until the next access; loaded in the ring only when the synchronized acknowledge meets its request"
