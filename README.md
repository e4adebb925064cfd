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

The design is **not signed off**. The last whole `signoff` runs on record
are s2 (cluster) and t5s (tile, layout t5b). Since then both grids were
derived from the current and rebuilt (IR trials 0.45% and 1.58% against the
0.6% and 1.8% shares, `runs/power_grid.rst`), the tile's south-edge test
pins were moved to the feet of the channel and the west column, and both
levels were rebuilt from the floorplan (runs c10, c11 and t6,
`runs/closure.rst`). RTL is frozen at commit f4031cc.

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
| `make signoff` | from a clean checkout, both levels to GDS (cluster, its ECO when chosen, its views and landings, then the tile), `signoff run` on each level and every own check below, with a table of verdicts; fails when any step does not pass (`SIGNOFF_ARGS=--dry-run` lists the steps) |
| `make cluster-place cluster-cts cluster-grt cluster-route cluster-finish` | the cluster from synthesis to GDS, six threads |
| `make cluster-eco`, `make tile-eco` | the setup, hold and slew ECO on a routed level, as the flow variant `eco` |
| `make tile-place tile-cts tile-grt tile-route tile-finish` | the tile on the cluster's hand-off views, eight threads |
| `make views` | hand-off views of both levels from the final databases (`CLUSTER_FINAL`, `TILE_FINAL`): GDS, LEF, Liberty at the slow, typical and fast corners each in its own session, netlist, SPEF and the SDC of each mode as read on the layout |
| `make cluster-landings`, `make tile-bumps` | the feed points that the sign-off configurations include |
| `signoff run signoff/plover_cluster.toml`, then `signoff/plover_tile.toml` | sign-off of each level (`-D variant=eco` for an ECO'd layout) |
| `make flat-timing` | flat timing of the tile with each cluster copy's netlist and parasitics, every mode and corner, every register clocked, stall legs against their budgets |
| `make cluster-vt tile-vt`, `make cluster-check tile-check`, `make cluster-scan-shift tile-scan-shift`, `make xcheck-netlist` | SLVT share, floorplan rules with their bad cases, scan shift through every chain, four-state reset check |
| `make cluster-bist tile-bist` | memory BIST on the final netlists, started and read through the ring, with stuck-bit runs |
| `make ir-maps` | IR maps from each level's sign-off run into `runs/` |
| `flow/lib/ir_trial.tcl` | static IR of a grid on a placed or routed database at the workload's power, used to judge grids before routing (`runs/power_grid.rst`) |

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

The four-state reset check passes on both final netlists of runs s2 and t5s
(`make xcheck-netlist` with `XCHECK_NETLIST` set to the two sign-off
netlists). It leaves `scan_out` out, because outside shift mode that port
shows the last flop of each chain and carries no defined value, and it names
the port and counts its unknown samples in its log (499 of 499 after reset,
since the chains end on flops without reset). Every other output is known.

Every run of the bench drives random `scan_in` in every cycle and fails if
`scan_en` rises, which the false paths from `scan_in` and to `scan_out` in
func and mbist rest on. Both checks were seen to fail on a bad input. A copy
of the bench that pulses `scan_en` for 1 ns fails the workload run, and a
copy of the RTL that feeds `scan_in[0]` into each cluster's multiplier
register fails it too, while the bench with `scan_in` held at 0 passes it.

CI (`.ci/run`) passed at commit 39f5caf in 22 minutes 39 seconds on 15 cores,
against an aim of 20. It now runs the tile's synthesis and `--early` run beside
the cluster's synthesis and placement, and the other jobs at a lower priority.
On the tree of commit 3306de8 with that change it passed in 21 minutes 25
seconds on the same 15 cores, while other jobs kept the load average near 8.
The cluster's synthesis and placement (1,126 s) and its `--early` run (157 s)
are now the whole critical path, and the aim is not met yet.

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

### Surviving mutants

Run s2 catches 27 of 30 drawn mutants (90%) and 18 of 20 in control logic
(90%), above the 85% and 70% bars. Its five survivors were read against the
RTL, and each is equivalent in the tile. No sequence at the tile's ports
changes any cluster output, so no test of the tile's bench can catch them.
Sign-off proves mutants on the cluster alone with free inputs, so they stay
survivors in its count. A copy of the RTL with each mutant in all four
clusters, and with the RTL's assertions left out as in sign-off's mutants,
gave every cluster output the same value in every cycle of the bench's
twelve runs as the RTL itself. That supports the proofs below but does not
replace them.

| mutant | kind | verdict |
|---|---|---|
| `plover_bank_controller.sv:115` `reset_n` stuck at 1 in the read-valid register's reset | all | equivalent in the tile |
| `plover_edge_former.sv:73` `former_valid` stuck at 1 | all | equivalent in the tile |
| `plover_mac_array.sv:92` `early_valid` inverted in `schedule_valid \|\| early_valid` | all | equivalent in the tile |
| `plover_mac_array.sv:59` `advance` stuck at 1 | control | equivalent in the tile |
| `plover_mac_lane.sv:52` `!st_stall` stuck at 1 in a centroid clock gate's enable | control | equivalent in the tile |

`plover_bank_controller.sv:115`. The cluster's reset is the spine's core
reset three clk edges later (the tile's `cluster_rst_n` register and the
cluster's two-stage pipeline), and the crossbar clears `bk_req` at the
spine's first reset edge. `read_valid_reg` is two registers behind the
cluster's `bk_req` entry register, so at the cluster's first reset edge it
loads 0 with or without its reset, and `read_issued`, which keeps its reset,
holds it at 0 until the reset ends.

`plover_edge_former.sv:73`. The sequencer clears the channel, term and
neighbor fields of `wt_ctrl` whenever its valid bit is low, at reset and as
the channel wraps from 63 after the last pass, so an empty former stage holds
channel 0. There `word_done` stays low and no credit moves, and
`element_last` stays low, so the lanes' extra accumulations while idle raise
no `term_end`, and the first element of a layer clears them again. The
centroid registers take the FIFO head while idle and are loaded again from
the layer's first centroid word before they are read. `st_req` differs only
if `st_stall` is high while the former stage is empty, and in the tile every
cluster holds the same item and asks for a stall only for a valid one.

`plover_mac_array.sv:92`. The product clock gate then differs in two states.
With no valid item in the entry, former and element stages the mutant opens
it, and the weight and product registers load values that nothing reads,
since the accumulators open only for a valid element, whose product is
loaded with the gate open either way. With a valid item in the former stage
alone it would close the gate on that item, which needs a run of valid
schedule items one item long. The sequencer's valid stays high for 2,176
cycles a point, and a core reset empties the stages from the entry stage
backwards, as the end of a layer does, before the cluster's own reset clears
them.

`plover_mac_array.sv:59` and `plover_mac_lane.sv:52`. Both differ from the
RTL only at edges where `st_stall` is high. In the tile that happens only at
the start of a layer, while the first centroid word is on its way (5 cycles
a layer in every run of the bench, counted with a probe in a copy of it).
The element, accumulate and reduce stages then hold no valid item and the
requantizer is idle, because a start is accepted only after the previous
layer's last result is written. Later in a layer the FIFO does not run dry,
because word k + 4 is requested once word k is freed and reaches the FIFO
within about 15 cycles, bank conflicts included, while the lanes need it 48
cycles later. With `advance` stuck at 1 the array's control registers move
during that stall, but the valid bits load the values that they hold, and
the other fields are loaded again before a valid item reaches them. Lane
19's centroid gate opens at a stall edge only with `save_centroid` or
`shift` high, and both are low then. A bench that drives the cluster's ports
and raises `st_stall` in the middle of a layer would catch both, but the
spine never does so.
