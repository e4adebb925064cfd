# Plover-ECU

Plover-ECU is the edge-convolution and max-pool tile of a point-cloud NPU. For
each of up to 512 points it forms edge features from the point's 64-channel
INT8 feature and its 16 neighbors, applies a shared 128-to-64 weight layer
with exact INT32 sums, takes the maximum over the neighbors and requantizes
with ReLU. Four hardened clusters of 32 MAC lanes, each with a ping-pong
feature bank of four 256x128 SRAMs, run in lockstep around a spine that holds
the weight SRAMs, the neighbor list, the gather crossbar, the streams and the
register ring. It is built in ASAP7 for 943 ps (1.06 GHz).

![Placed tile: four clusters around the spine, weight SRAMs at its centre, neighbor list in the west column](runs/plover_tile_place.png)

The design is **not signed off**. Both levels are placed with setup met at
the slow corner, and the cluster has its clock tree (run c5). Routing, GDS,
the hand-off views and the first whole `signoff` run are the next work.

## Targets

Layout figures are from commit 9a040b1 (runs c4 and t2 in
[runs/runs.rst](runs/runs.rst)); the bench figures are from
`signoff run --only bench` at commit edaebc0. Placed timing uses
placement parasitics and ideal clocks, and every SRAM timing rests on the
kit's typical-only abstract model, so these are estimates.

| target | specification | measured | state |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | cluster +21.3 ps, tile +65.3 ps, placed | open: not routed |
| hold at SS and FF | slack >= 0 | not measured | open |
| static IR drop at 1.25x peak power | <= 3% per rail (0.6% cluster, 1.8% tile at 1x) | not measured | open |
| SLVT share | <= 35% of cells | cluster 12.4%, spine 4.3%, placed (`make cluster-vt`, `make tile-vt`) | met at placement |
| cluster utilization at RTL freeze | 54% | 54.0% of core at synthesis with scan flops, 55.2% placed | open: RTL not frozen |
| channels between clusters | <= 12 um | 9.996 um | met at placement |
| gather latency, no bank conflict | <= 9 cycles | 7 | met (bench) |
| workload, 16 points a cluster | <= 35,200 cycles | 34,934 | met (bench) |
| cells | cluster 56,000, tile 30,000 | cluster 52,447, spine 18,199 at synthesis | within limits |

## Using it

Tools: `signoff` (the project's sign-off tool, required), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
KLayout, Python 3 with docutils, and `rumur` for `make model`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, generated cases, bench and mutants at both levels, the cluster placed and held to its floorplan rules, `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models of the gather protocol and the stall (outside CI) |
| `make cluster-place`, `make cluster-check` | the cluster through placement, and its floorplan rules |
| `make tile-place`, `make tile-check` | the tile through placement on the cluster's views |
| `signoff run signoff/plover_tile.toml --only bench` | the bench through the sign-off tool |

`build/` is a scratch folder; nothing under it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface manual, design review, protocol models |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the tile's self-checking bench and the SRAM simulation models |
| `model/` | reference model, case generator, Murphi models |
| `tests/cases/` | generated bench inputs and expected results, and bad cases for the floorplan check |
| `constraints/` | SDC by level and mode (func, shift, capture, mbist) |
| `flow/` | flow scripts by block, and shared scripts in `flow/lib/` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, run records and layout pictures |

## Closed and open

Closed: the specification and interface manual; the RTL of every unit at
LANES = 32; the bench's twelve runs, passing under `signoff` at both levels;
coverage (99.7% of lines, 99.3% of branches); mutants (28 of 30 caught, 18 of
20 in control logic); the Murphi models; constraints for all four modes at
both levels, passing `signoff --early`; both levels placed with setup met at
SS and held to their floorplan rules; the four-state reset check on the RTL
and the synthesized netlists.

CI (`.ci/run`) passed at commit 27d7c45 in 25 minutes 40 seconds on 15
cores, against an aim of 20; most of it is the cluster's synthesis and
placement. The cluster's clock-tree and global-route figures (runs c5 and c6)
come from the scripts of that commit.

Scan chains are stitched by location within each clock domain: 8 chains of
774 to 775 flops a cluster, 7 of 570 to 571 in the top's core domain and one
of 270 in the ring domain. `make cluster-scan-shift` and `make
tile-scan-shift` shift two patterns through every chain of the netlists
written from the clock-tree databases in Icarus, and passed with no error
(29,059 flops in 40 chains at the tile); `make scan-shift-selftest` shows the
check failing on a broken chain.

Open: the cluster's hold miss of 0.2 ps at FF after the tree; the tile's clock
tree; routing, GDS and hand-off views of both levels; IR maps; the whole
`signoff` run at each level; the project's own scripts for flat timing and
clock slew on the final layout; the spine's stall OR, which took about 325 ps
against its 189 ps share after placement; and `scan_en`, which placement
buffers as a 33-deep chain rather than a tree. Four
mutants survive (listed in the bench's record below), and RTL freeze and
coverage are not yet declared.

Surviving mutants, each with the reason no port-level test reaches it:

| mutant | reason |
|---|---|
| `plover_mac_array.sv` `accumulate_valid` loses its reset | a legal reset lasts at least 17 ns, so every term still starts by clearing its accumulator |
| `plover_bank_controller.sv` last-word compare, bit 1 inverted | the spine waits for all four clusters' events, and cluster 3 is always read last |
| `plover_mac_array.sv` `early_valid` inverted | adds clock edges to product registers that are overwritten before use; power only |
| `plover_requantizer.sv` byte index compare inverted | reloads the point register with the value it already holds |
