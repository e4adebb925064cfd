# Plover-ECU

Plover-ECU is the edge-convolution and max-pool tile of a point-cloud NPU. For
each of up to 512 points it forms edge features from the point's 64-channel
INT8 feature and its 16 neighbors, applies a shared 128-to-64 weight layer
with exact INT32 sums, takes the maximum over the neighbors and requantizes
with ReLU. Four hardened clusters of 32 MAC lanes, each with a ping-pong
feature bank of four 256x128 SRAMs, run in lockstep around a spine that holds
the weight SRAMs, the neighbor list, the gather crossbar, the streams and the
register ring. It is built in ASAP7 for 943 ps (1.06 GHz).

![Routed tile (run t5b): four clusters around the spine, weight SRAMs at its centre, neighbor list in the west column](runs/plover_tile_route.png)

The design is **not signed off**. Both levels are routed to GDS with no
router violation and have whole `signoff` runs on record: the cluster (run
s2) fails only on 7 ps of hold at FF, four slew pins and its share of IR
drop; the tile (run t5s, layout t5b) fails on the functional timing of the
scan chains through the clusters (-58 ps), 7.8 ps of hold in shift mode,
the scan inputs' slew, clock slew and port skew on a few pins, and IR drop
far over its share. RTL is frozen at commit f4031cc.

## Targets

Figures name their run in [runs/runs.rst](runs/runs.rst). The cluster runs
c8 and s2 come from the scripts of commit 8f57a03; the tile runs t5b and t5s
from commit 17b6dc9, with the one-off steps that its record gives. SRAM timing
rests on the kit's typical-only abstract model.

| target | specification | measured | state |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | cluster met in every mode (s2); tile -58 ps on 17 scan-chain endpoints in func mode (t5s) | open |
| hold at SS and FF | slack >= 0 | cluster -7.0 ps at FF on 7 endpoints (s2); tile -7.8 ps at FF in shift mode on 21 ring answer registers, -1.1 ps in func mode (t5s) | open |
| static IR drop at 1.25x peak power | <= 3% per rail (0.6% cluster, 1.8% tile at 1x) | cluster 0.82% VDD, 0.94% VSS (s2, fed at the tile's landing points); tile 8.7% VDD, 7.0% VSS (t5s) | open |
| SLVT share | <= 35% of cells | cluster 11.5% routed, spine 4.6% at t5b's clock tree (`make cluster-vt tile-vt`) | met |
| cluster utilization at RTL freeze | 54% | 54.0% (12,467.7 um² of cells and SRAMs on 23,090 um² of core at the freeze netlist) | met, outline derived in the specification |
| channels between clusters | <= 12 um | 9.996 um (`make tile-check`, t5) | met |
| gather latency, no bank conflict | <= 9 cycles | 7 | met (bench) |
| workload, 16 points a cluster | <= 35,200 cycles | 34,934 | met (bench) |
| cells | cluster 56,000, tile 30,000 | cluster 52,443 at synthesis, 56,727 routed; spine 18,493 at synthesis, 23,362 routed | within limits |

## Using it

Tools: `signoff` (the project's sign-off tool, required), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (`convert`,
for `make ir-maps` only), Python 3 with docutils, and `rumur` for `make model`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, generated cases, four-state reset check, bench, coverage and mutants at both levels, the cluster placed and held to its floorplan rules, `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models of the gather protocol and the stall (outside CI) |
| `make cluster-place cluster-cts cluster-grt cluster-route cluster-finish cluster-views` | the cluster from synthesis to GDS and its hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF) |
| `make cluster-eco` | the slew and hold ECO on the routed cluster, as its own flow variant |
| `make tile-place tile-cts tile-grt tile-route tile-finish tile-views` | the tile on the cluster's hand-off views |
| `make cluster-landings`, `make tile-bumps` | the feed points that the sign-off configurations include |
| `signoff run signoff/plover_cluster.toml`, then `signoff/plover_tile.toml` | sign-off of each level |
| `make flat-timing` | flat timing of the tile with each cluster copy's netlist and parasitics, every mode and corner, stall legs against their budgets |
| `make cluster-vt tile-vt`, `make tile-check`, `make cluster-scan-shift tile-scan-shift`, `make xcheck-netlist` | SLVT share, floorplan rules, scan shift through every chain, four-state reset check |
| `make ir-maps` | IR maps from each level's sign-off run into `runs/` |

`build/` is a scratch folder; nothing under it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface manual, design review, protocol models |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the tile's self-checking bench and the SRAM simulation models |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated bench inputs and expected results, and bad cases for the project's checks |
| `constraints/` | SDC by level and mode (func, shift, capture, mbist) |
| `flow/` | flow scripts by block, and shared scripts in `flow/lib/` |
| `signoff/` | sign-off configurations, the specification's limits, generated feed points and the pending list |
| `runs/` | the table of runs, run records, layout pictures and IR maps |

## Closed and open

Closed: the specification and interface manual; RTL freeze at commit f4031cc
with the cluster outline derived at that netlist; the bench's runs passing
under `signoff` at both levels, with coverage (99.7% of lines, 99.3% of
branches) and mutants in CI; the Murphi models; constraints for all four
modes at both levels; the tile's clock-domain crossings, listed after run
t5s and passing in a crossings-only run on the same layout;
scan stitched by location (8 chains of 774 to 775 flops a cluster, 7 of 570
to 571 in the top's core domain, one of 270 in the ring domain) and shifted
through every chain of both final netlists (`make cluster-scan-shift
tile-scan-shift`, 29,059 flops in 40 chains); both levels routed to GDS with
equivalence, gate-level bench, LVS trace, routing and power passing in
`signoff` (runs s2 and t5s); the hand-off views of both levels (GDS, LEF,
Liberty at the slow, typical and fast corners each written in its own
session, netlist, SPEF, and for the tile the SDC of each mode as read on the
layout). The tile's views of t5b were written by the commands of `make
tile-views` run by hand, since the tree script changed after t5b and make
would rebuild from the tree.

CI (`.ci/run`) passed at commit 39f5caf in 22 minutes 39 seconds on 15 cores,
against an aim of 20; most of it is the cluster's synthesis and placement.

Open, each with its figure in `signoff/pending` and the run records:

- Cluster hold at FF (-7.0 ps, 7 endpoints) and four pins over the slew
  limit. The scripted ECO (`make cluster-eco`) repairs both on the routed
  database, but its detailed route stopped twice on a pin without an access
  point (DRT-1231, run c9); the routed base stands.
- IR drop at both levels. The cluster reads 0.82% and 0.94% against its
  0.6% share, worst at large clock buffers (`runs/plover_cluster_ir_*.png`),
  so its grid needs more metal below M6. The tile reads 8.7% and 7.0%
  against 1.8%, worst at the clusters' supply pins, and its map
  (`runs/plover_tile_ir_*.png`) shows the drop rising from the spine's ends to
  its centre, so neither the clusters' 49.7 mW each nor the spine is fed well
  from the bumps above them. Both mean a new floorplan and route.
- The functional-mode timing of the 32 chains through the clusters (worst
  -58 ps), and the slew of their scan input wires, which run about 150 um
  over a cluster on M7 from a port under it (up to 748 ps at the port
  buffer against 320 ps).
- Clock-pin slew at typical over 60 ps on two pins of the weight BIST, and
  one port register 52 ps from the mean against 47 ps (t5s).
- The four-state check on the final netlists (`make xcheck-netlist`) finds
  `scan_out` unknown after reset in functional mode, since the chains end on
  flops without reset; every other output is known. It stays a listed miss.
- Flat timing (`make flat-timing`, both levels' sign-off netlists with each
  cluster copy's parasitics) fails. In func mode at SS it reads setup
  -65.2 ps on the chain from `scan_in[5]` into cluster 0 and hold -0.9 ps at
  an input-stream register. The stall path meets with 33.7 to 437.5 ps of
  slack. Its request leg (99 to 103 ps of 141 ps) and spread (107 to 185 ps
  of 189 ps) are within budget; the enable leg inside each cluster takes
  382 ps against its 283 ps share, paid from the 35% that the plan leaves for
  the gate's setup and early clock.
- The ECO's retry reads the failing pin from the error text, which holds
  only the message ID, so it never runs.
- The SDC sets no slew limit on clock paths, so the clock-path slew script
  that such a limit calls for is not written.

Surviving mutants of run s2 (sign-off draws them), which the bench does not
catch. None of them has been analyzed yet, so each stays listed as a miss:

| mutant | kind |
|---|---|
| `plover_bank_controller.sv:115` `reset_n` stuck at 1 in the read-valid register's reset | all |
| `plover_edge_former.sv:73` `former_valid` stuck at 1 | all |
| `plover_mac_array.sv:92` `early_valid` inverted in `schedule_valid \|\| early_valid` | all |
| `plover_mac_array.sv:59` `advance` stuck at 1 | control |
| `plover_mac_lane.sv:52` `!st_stall` stuck at 1 in a centroid clock gate's enable | control |

Run s2 counts 27 of 30 (90%) and 18 of 20 in control logic (90%) caught, above the
85% and 70% bars.
