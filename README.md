# Plover-ECU

Plover-ECU is the edge-convolution and max-pool tile of a point-cloud NPU. For
each of up to 512 points it forms edge features from the point's 64-channel
INT8 feature and its 16 neighbors, applies a shared 128-to-64 weight layer
with exact INT32 sums, takes the maximum over the neighbors and requantizes
with ReLU. Four hardened clusters of 32 MAC lanes, each with a ping-pong
feature bank of four 256x128 SRAMs, run in lockstep around a spine that holds
the weight SRAMs, the neighbor list, the gather crossbar, the streams and the
register ring. It is built in ASAP7 for 943 ps (1.06 GHz).

![Routed cluster: four feature-bank SRAMs along the north edge, MAC array along the spine edge](runs/plover_cluster_route.png)

The design is **not signed off**. The cluster is routed to GDS and has a
whole `signoff` run on record (run s2), which fails on 7 ps of hold at FF,
four slew pins and its share of IR drop. The tile is routed to GDS on the
trial layout t4 with a whole `signoff` run on record (run t4s), and its
second layout (t5b), which fixes what t4 showed, meets setup within 11.5 ps
at global route. RTL is frozen at commit f4031cc.

## Targets

Figures name their run in [runs/runs.rst](runs/runs.rst). Runs c8, s2, t4 and
t4s come from the scripts of commit 8f57a03, with the exceptions that the
run records give. SRAM timing rests on the kit's typical-only abstract model.

| target | specification | measured | state |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | cluster met in every mode (s2); tile t4s -740 ps on scan ports in func mode, t5b -11.5 ps at global route | open |
| hold at SS and FF | slack >= 0 | cluster -7.0 ps at FF on 7 endpoints (s2); tile t4s -75 ps on scan inputs | open |
| static IR drop at 1.25x peak power | <= 3% per rail (0.6% cluster, 1.8% tile at 1x) | cluster 0.82% VDD, 0.94% VSS (s2, fed at the tile's landing points) | open |
| SLVT share | <= 35% of cells | cluster 11.5% routed (`make cluster-vt`), spine 4.6% at t5b's clock tree (`make tile-vt`) | met |
| cluster utilization at RTL freeze | 54% | 54.0% (12,467.7 um² of cells and SRAMs on 23,090 um² of core at the freeze netlist) | met, outline derived in the specification |
| channels between clusters | <= 12 um | 9.996 um (`make tile-check`, t5) | met |
| gather latency, no bank conflict | <= 9 cycles | 7 | met (bench) |
| workload, 16 points a cluster | <= 35,200 cycles | 34,934 | met (bench) |
| cells | cluster 56,000, tile 30,000 | cluster 52,443 at synthesis, 56,727 routed; spine 23,362 at t5b's global route | within limits |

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
modes at both levels; scan stitched by location (8 chains of 774 to 775 flops
a cluster, 7 of 570 to 571 in the top's core domain, one of 270 in the ring
domain); the cluster routed to GDS with no router violation and every
`signoff` check but slack, electrical and ir passing (run s2).

CI (`.ci/run`) passed at commit CICOMMIT in CITIME on 15 cores.

Open, each with its figure in `signoff/pending` and the run records:

- Cluster hold at FF (-7.0 ps, 7 endpoints) and four pins over the slew
  limit. The scripted ECO (`make cluster-eco`) repairs both on the routed
  database, but its detailed route stopped twice on a pin without an access
  point (DRT-1231); the routed base stands.
- Cluster IR drop, 0.82% on VDD and 0.94% on VSS against its 0.6% share. The worst points are at
  large clock buffers, and the cluster's grid needs more metal below M6, which
  means a new floorplan and route of the cluster.
- The tile. Its whole sign-off run (t4s) is on the trial layout t4 and fails
  widely; the causes (scan ports far from the clusters' scan pins, a cluster
  view with 120 ps too little clock insertion, floating end caps, net names
  equal to instance names, late cells without supply) are fixed in t5b, which
  TILESTATE.
- The scan input ports of the chains through the clusters sit under a
  cluster, so the board's driver sees about 150 um of M7 and their slew at the
  port buffer reads about 510 ps at t5b's global route, over the 320 ps limit.
- Flat timing (`make flat-timing`), the scan shift and four-state checks on
  the final netlists, and the IR maps of the tile, all of which wait for
  t5b's final layout. FLATSTATE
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
