# Plover-ECU

Plover-ECU is the edge-convolution and max-pool tile of a point-cloud NPU. For
each of up to 512 points it forms edge features from the point's 64-channel
INT8 feature and its 16 neighbors, applies a shared 128-to-64 weight layer
with exact INT32 sums, takes the maximum over the neighbors and requantizes
with ReLU. Four hardened clusters of 32 MAC lanes, each with a ping-pong
feature bank of four 256x128 SRAMs, run in lockstep around a spine that holds
the weight SRAMs, the neighbor list, the gather crossbar, the streams and the
register ring. It is built in ASAP7 for 943 ps (1.06 GHz).

![Routed tile (layout t17 with its cut ECO): four clusters around the spine, weight SRAMs at its centre, neighbor list in the west column, the chip's reserved M7 bands in dark red, and the test wires down the channel and the west column](runs/plover_tile_route.png)

Both levels give SIGNOFF PASS on the layouts of commit d9a1b5f. The cluster's layout is its
sixth ECO round (flow variant `eco6`), as in release 1.0.1, and its sign-off
run s19 gives **SIGNOFF PASS** (29 checks). The tile's layout is t17,
built from synthesis after the register crossing's mend (commit 22ecf5b),
with its ECO rounds, its clock ECO and a last cut ECO (flow variant
`eco_cuts`). Its sign-off run t17c gives **SIGNOFF PASS** (30 checks), and
every own check passes on it: flat timing across the hierarchy, scan shift
through every chain, memory BIST through the ring, the four-state reset
check, the SLVT share, the floorplan rules, the tile's written LEF abstract
and the integration manual's generated layout tables. Both runs take power
and IR drop over the workload's busy window, from the first start command
to the last result beat. The record "Register crossing and power window,
layout t17" (`runs/crossing.rst`) gives the cause, the runs and the figures
before and after.

The databases were built by `make signoff SIGNOFF_THREADS=15` on a clean
clone of commit 34e7d3a, which rebuilt the cluster's netlists of release
1.0.1 byte for byte and t17 up to its clock ECO. The deck found two V1
corner-spacing markers on that layout (runs t17s and t17b), so the cut ECO
was added at commit d9a1b5f and run in that build folder with the tile's
sign-off run and own checks after it. The commits after d9a1b5f change only
documents, run records, the figures in `runs/signoff.csv` and the source
line of the generated layout tables. `make signoff` has
not yet run from a clean clone of a commit with the cut ECO. Release 1.0.1
(commit 7f5b5b6) is the last release, with the tile's layout t16; the run
record "Releases" (`runs/release.rst`) describes it.

The RTL was frozen at commit f4031cc. The weight registers changed after it
at commit 573c1d4, and the register crossing's answer and request registers
at commit 22ecf5b. Figures come from the scripts of the commits that first
record them in the run records.

## Targets

Figures name their run in [runs/runs.rst](runs/runs.rst) and the run
records (`runs/closure.rst` to `runs/closure6.rst`, `runs/crossing.rst`).
SRAM timing and the SRAMs' IR currents rest on the kit's typical-only
abstract model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | cluster +1.6 ps in func and mbist, +1,375.5 ps in shift and capture (s19, ECO round 6); tile +19.8 ps in func and mbist, +892.2 ps in shift and capture, met at SS, TT and FF (t17c); flat timing +5.8 ps between registers (t17c with s19) | met at each level and flat |
| hold at SS and FF | slack >= 0 | cluster +14.1 ps at SS, +5.0 ps at FF, every mode (s19); tile +18.2 ps at SS and +11.4 ps at FF in func and mbist, +11.0 ps and +4.8 ps in shift and capture (t17c); flat timing between registers +16.0 ps at SS and +5.0 ps at FF in every mode (t17c with s19) | met at each level and flat |
| static IR drop at 1.25x peak power | <= 3% per rail (0.6% cluster, 1.8% tile at 1x) | over the workload's busy window: cluster 0.528% VDD, 0.526% VSS (s19, at the tile's landing points); tile 1.685% VDD, 1.657% VSS (t17c, at the bumps) | met at both levels |
| SLVT share | <= 35% of cells | cluster 11.5% of 56,566 (round 6), spine 3.6% of 27,637 (t17 with its cut ECO) (`make cluster-vt tile-vt`) | met |
| cluster utilization at RTL freeze | 54% | 54.0% (12,467.7 um² of cells and SRAMs on 23,090 um² of core at the freeze netlist) | met, outline derived in the specification |
| channels between clusters | <= 12 um | 9.996 um (`make tile-check`, t17) | met |
| gather latency, no bank conflict | <= 9 cycles | 7 (goal in t17c) | met |
| workload, 16 points a cluster | <= 35,200 cycles | 34,934 (goal in t17c) | met |
| cells | cluster 56,000, tile 30,000 | cluster 52,443 at synthesis, 56,566 routed (round 6); spine 18,883 at synthesis, 27,637 routed (t17 with its cut ECO) | within limits |

## Using it

Tools: `signoff` (the project's sign-off tool, required), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (`convert`,
for `make ir-maps` only), Python 3 with docutils, and `rumur` for `make model`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-test, generated cases, four-state reset check, bench, coverage and mutants at both levels, the cluster through global placement, legalized and held to its floorplan rules, `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the Murphi models of the gather protocol and the stall (outside CI) |
| `make signoff` | from a clean checkout, both levels to GDS (cluster, its ECO when chosen, its views and landings, then the tile), `signoff run` on each level and every own check below, with a table of verdicts (the cluster's sign-off run, own checks and stage reports run beside the tile flow, the tile's own checks and stage reports beside its sign-off run); fails when any step does not pass. `SIGNOFF_THREADS` is the number of cores it may use (default 15), and `SIGNOFF_ARGS=--dry-run` lists the steps |
| `make cluster-place cluster-cts cluster-grt cluster-route cluster-finish` | the cluster's databases from synthesis to the finished layout, six threads |
| `make cluster-reports tile-reports` | timing, clock, scan and routing reports of every stage of the base and of the final layout, the tile's four modes side by side |
| `make cluster-eco`, `make cluster-eco2` to `cluster-eco6`, `make tile-eco` | the routed ECO (`flow/lib/eco.tcl`) as flow variants: the cluster's rounds, each on the round before (rounds 4 to 6 on round 3; round 6 is the cluster's final layout), and the tile's capture-mode and shift-mode hold rounds followed by its functional round; `make tile-eco-clock` then moves register clock pins still over the clock slew limit to a neighbouring leaf (flow variant `eco_clock`), and `make tile-eco-cuts` routes again the nets whose V1 cuts sit diagonally within 23 nm of a cut inside a cell (the tile's final layout, flow variant `eco_cuts`) |
| `make tile-place tile-cts tile-grt tile-route tile-finish` | the tile's databases on the cluster's hand-off views, eight threads; only the final layouts (`CLUSTER_FINAL`, `TILE_FINAL`) get GDS and the flow's own metrics |
| `make views` | hand-off views of both levels from the final databases (`CLUSTER_FINAL`, `TILE_FINAL`): GDS, LEF, Liberty at the slow, typical and fast corners each in its own session, netlist, SPEF and the SDC of each mode as read on the layout |
| `make cluster-landings`, `make tile-bumps` | the feed points that the sign-off configurations include |
| `signoff run signoff/plover_cluster.toml`, then `signoff/plover_tile.toml` | sign-off of each level (`-D variant=eco6` for the cluster's final layout, `-D variant=eco_cuts` for the tile's) |
| `make flat-timing` | flat timing of the tile with each cluster copy's netlist and parasitics, every mode and corner, every register clocked, stall legs against their budgets |
| `make cluster-vt tile-vt`, `make cluster-check tile-check`, `make cluster-scan-shift tile-scan-shift`, `make xcheck-netlist` | SLVT share, floorplan rules with their bad cases, scan shift through every chain, four-state reset check |
| `make cluster-bist tile-bist` | memory BIST on the final netlists, started and read through the ring, with stuck-bit runs |
| `make tile-lef-check`, `make tile-lef-selftest` | the tile's written LEF abstract: M7 open over every reserved band, VDD and VSS pins present, every signal pin on the west or south edge; the selftest fails it on the bad abstracts in `tests/cases/` |
| `make integration-tables`, `make integration-tables-check` | the integration manual's layout tables (`doc/layout_tables.rst`, generated) from the final databases and the tile's LEF; the check fails when the committed tables differ from the layout's |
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
under `signoff` at both levels, with coverage and mutants in CI; the Murphi
models; constraints for all four modes at both levels; scan stitched by
location (8 chains a cluster, 7 in the top's core domain, one in the ring
domain) and shifted through every chain of the final netlists; memory BIST
on those netlists through the ring, all 19 SRAMs passing and every stuck bit
found (`runs/bist.rst`); the register crossing's answer and request
registers, which no reset of either side changes while the other side
samples them, with the bench's reset sweep across a read; sign-off power and
IR drop over the workload's busy window; the cluster's sign-off (SIGNOFF
PASS, run s19); the tile's sign-off on layout t17 (SIGNOFF PASS, run t17c);
flat timing on t17 with round 6; the four-state reset check; `make views`;
the integration manual (`doc/integration.rst`) and its generated layout
tables; releases 1.0 (commit 9be0139) and 1.0.1 (commit 7f5b5b6), each
rebuilt by `make signoff` from a clean clone.

Power grids. Over the workload's busy window the tile reads 1.685% of drop on VDD and 1.657% on VSS
against its 1.8% share (t17c), and the cluster 0.528% on VDD and 0.526% on
VSS against its 0.6% share, fed at the tile's landing points (s19). Taken
over the whole workload run, as before, they read 1.586% and 1.561% (t16s)
and 0.481% and 0.482% (s11). Both grids were derived from the current in
the specification and judged by trials on placed and routed databases
before routing (`runs/power_grid.rst`), and the derivation was reviewed
(design review rows R15 to R17). The cluster's M5 pairs are 2.7 um apart.
The tile's M8 and M9 carry 1.9 um pairs every 6 um, M7 pairs stand on the
clusters' centre columns, and the bumps alternate in rows and columns.

South-edge test pins. The test controls and the chains of the east clusters
enter at the foot of the channel, and the ring, `scan_clk` and the chains of
the west clusters and the top at the foot of the west column (moved there
after run t7, see below), each chain pin with a
buffer beside it and a repeater where the channel or column meets the spine.
`make tile-check` holds every south pin there, and its bad case (a pin under
a cluster) fails it. `scan_in` and `scan_out` are false paths in func and
mbist, because `scan_en` is held low there; the specification says so, and
every run of the bench drives random `scan_in` and fails if `scan_en` rises.
A copy of the bench that pulses `scan_en` fails, and so does a copy of the
RTL that feeds `scan_in[0]` into a multiplier register.

Four-state check. `make xcheck-netlist` passes on the final netlists of t17
and cluster round 6. It leaves `scan_out` out, since outside shift mode that port shows
the last flop of each chain, and it names the port and counts its unknown
samples in its log. Every other output is known.

Flat timing. In the test modes the flat session reached only 5,366 register
clock pins, because the kit's ICG passes no rising edge in OpenSTA once its
SE is held at 1. The script now holds `scan_en` at the scan flops and leaves
the gates' SE free, and fails unless every register is clocked: 29,340 of
29,340 in every mode and corner on the netlists of t17 with its cut ECO
and round 6, where every mode passes (setup +5.8 ps and hold +16.0 ps at
SS, hold +5.0 ps at FF in func). The stall path's whole slack binds (86.8 ps
at SS there); the enable leg (372.9 ps against its 283 ps share) is
reported, not failed, as the specification states. The flow's
shift-mode hold repair uses the same hold on `scan_en`. Flat timing judges
the paths between registers, the clusters' included, and reports the port
paths without judging them: their budgets count from a reference register
at the mean clock arrival, which in the flattened design comes from the
clusters' 22,000 flops, while the tile's sign-off and its hand-off
constraints take it from the tile's own registers. On t17 the worst such
path, `out_axis_tready` to the result streamer's `buffer_count[0]`, reads
-13.0 ps of hold in func at SS and -27.6 ps in capture at SS, where the
tile's sign-off reads +18.2 ps and +11.0 ps. The two differ in their
reference register, as above. The difference was not traced further, and
it is listed under Open.

Cluster closure. The routed ECO (`flow/lib/eco.tcl`) ran in rounds, each
on an earlier round's routed database and its own extraction, which reads
as sign-off does (`runs/closure2.rst`). Round 1 repaired 395 cells, round 2
lost 23.8 ps of setup by rerouting a 62-pin net that only passed a changed
cell, and round 3 keeps the wires of such nets and passes timing in every
mode at SS, TT and FF, missing only the slew limit by 2 ps at FF on eight
pins of one net. Round 4 (a 10% slew margin) and round 5 (the driver sized
up at FF, which rerouted the net) both missed those pins (s7, s9). Round 6,
on round 3, moves the far 41 of that net's 62 loads to a buffer of their
own and leaves the driver's wires alone; its worst slew at FF is 278.9 ps.
Its whole sign-off run s10 gives **SIGNOFF PASS** (29 checks, setup +1.6 ps,
hold +5.0 ps at FF, power 49.8 mW, `runs/closure4.rst`), and its scan shift,
memory BIST and SLVT share (11.5%) pass on that netlist.

Tile closure. The spine's clock tree is split at the weight SRAMs into a
west and an east tree, the branches are balanced once on placement
estimates and again on the global routes, and the port branch is found by
tracing clock paths. The weight registers come in a west and an east copy,
so each weight bit crosses the weight SRAMs once, from the SRAM to a
register; with one register for all four clusters the routed t12 had 410
cluster pins over the slew limit and t13's global route did not converge.
The port budgets' reference register is now chosen on the parasitics in the
flow's reports and ECO, as sign-off chooses it. The routed ECO runs a
capture-mode hold round, a shift-mode hold round and the functional round.
Layout t14 met every check but clock-pin slew at typical (117.4 ps against
60 ps on 22 pins, `runs/closure5.rst`). In the tree stage of t16 every clock
gate is hung again on its nearest leaf after it is sized and moved, flops
are taken off the nets that drive leaf buffers, and a leaf with more than
30 fF of clock pins is halved, which took the tree's skew at SS from 199.8 ps
to 85.7 ps. A last clock ECO moved three flops whose routed leaf left them at
64.7 ps to neighbouring leaves. Its whole sign-off run t16s gave SIGNOFF PASS
(`runs/closure6.rst`). Layout t17 is the same flow on the mended register
crossing, from synthesis. Its ECO rounds closed a 41.9 ps setup miss on the
result streamer's buffer, and its clock ECO moved no pin. Its sign-off run
t17s failed only DRC, with two V1 corner-spacing markers (V1.S.2) where the
router's pin access put a clock leaf's cut 18 and 21 nm from the corner of a
cut inside an ICGx*DC clock gate. The router's rules hold no such corner
rule. The cut ECO (`flow/plover_tile/eco_cuts.tcl`) finds every route cut
that comes diagonally closer than 23 nm to a cut inside a cell, three on
t17, and routes their nets again with a blockage over the old cut. Its
sign-off run t17c gives SIGNOFF PASS (`runs/crossing.rst`).

CI (`.ci/run`) takes the cluster through global placement and legalizes it
without resizing for the floorplan check. On clean clones with an empty
HOME it passed in 695 s at commit f973382, beside the tile's detailed route,
in 520 s at commit 1d7c74a, in 535 s at commit cf89e36, in 557 s at commit c1474c4, in 684 s at
commit 5f0d410 (after the weight register change), in 735 s at commit 7e6dbe9, in 537 s at
commit 214eb0a, in 909 s at commit d38933c (beside the tile's ECO), in 919 s at commit 4aac681, in 646 s at commit 9be0139 (beside the clean rebuild), in 668 s at commit d4483ba, which records the release, in 616 s at commit 94a6a71, after the LEF check, the layout tables and the shortened `make signoff`, and in 574 s at commit 7f5b5b6, the release 1.0.1 commit, at the lowest priority beside the first 15 minutes of its `make signoff`, in 634 s at commit f789c3d, which records that run, and in 927 s at commit d9a1b5f, the cut ECO, at the lowest priority beside the tile's sign-off run t17c.

Open. `signoff/pending` holds no row. Still open or not done:

- `make signoff` has not run from a clean clone of a commit with the cut
  ECO. The clean run of commit 34e7d3a built every database up to the
  clock ECO, and the cut ECO, the tile's views, its sign-off run t17c and
  its own checks ran after it in that build folder.
- The sign-off deck draws 288 of the tile's 1,440 windows. The cut ECO
  finds and mends the V1 corner cases next to cells' own cuts on the whole
  tile, but other rules were judged only in the drawn windows, and no other
  draw (`--seed`) was run.
- Flat timing reads the port path from `out_axis_tready` to the result
  streamer's `buffer_count[0]` at -13.0 ps of hold in func and -27.6 ps in
  capture at SS, against +18.2 ps and +11.0 ps in the tile's sign-off.
  The two take their reference register from different sets of flops, and
  the difference was not traced further. The port budgets are the
  sign-off's, so flat timing reports this path and does not judge it.

- The tile's surviving mutant `plover_bank_controller.sv:79` changes only
  when a point's beats and the end of a layer come, by one cycle, which the
  interface manual leaves free (see below).
- The grid review's row R15 predicted 2.1% at the tile's cluster pins; the
  sign-off engine reads 1.55% to 1.76% on the layouts so far (1.685% on
  t17 over the busy window), so the margin rests on its model.
- The SDC sets no slew limit on clock paths, so the clock-path slew script
  that such a limit calls for is not written. Clock-pin slew is judged by
  the sign-off run's `clocks` check.
- The tile's SDC views are not byte for byte repeatable: the timer can write
  the derate pairs of the two SRAM cells in either order, so release
  1.0.1's four SDC files hold the trial's lines in another order. Views are
  compared sorted; the writer was not changed in this release.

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

The tile's own draw on the RTL of commit 22ecf5b (CI) catches 28 of 30
mutants (93.3%) and 17 of 20 in control logic (85%). Four of its five
survivors lie in `u_cluster_3`, and a copy of the RTL with each of them in
`u_cluster_3` alone gave the same tile outputs in every cycle of the bench's
twelve runs, of a sweep of 40 core resets 0 to 39 cycles after a start, and,
for survivor 26, of a sweep of 100 release cycles of `out_axis_tready`,
except where noted. The fifth lies in the register crossing, and a copy of
the RTL with it gave the same `ring_out_` words in every cycle of the
bench's twelve runs. Each was read against the RTL. The proofs are hand
proofs; no formal tool was run on them.

| mutant | kind | verdict |
|---|---|---|
| `plover_mac_array.sv:69` reset value of `accumulate_valid` stuck at 1 | all | equivalent in the tile |
| `plover_bank_controller.sv:79` `result_word[1]` inverted in `result_word == 2'd3` | all | not equivalent, not caught (listed miss) |
| `plover_mac_array.sv:68` `early_valid` inverted | control | equivalent in the tile |
| `plover_requantizer.sv:107` `byte_index[3:0] == 4'hf` inverted for `point_reg` | control | equivalent in the tile |
| `plover_core_registers.sv:195` `access` inverted as the load condition of `cross_bad` | control | equivalent in the tile |

`plover_mac_array.sv:69`. The accumulators then load during the cluster's
reset and in the first cycle after it. `term_end` stays low, because the
sequencer clears `wt_ctrl` before the cluster's reset starts and holds
channel 0 until the next start. The next layer's first element is channel 0,
which clears every accumulator, and nothing reads them before that.

`plover_mac_array.sv:68`. Only the lanes' product pipeline loads
differently. It loads while idle, which nothing reads, and it skips a load
only for a valid item one cycle long. The sequencer's valid stays high for
2,176 cycles a point, so such an item needs a core reset in the cycle after
the layer's first item, and the cluster's reset then stops that item before
it is accumulated.

`plover_requantizer.sv:107`. `point_reg` takes each new point 15 cycles
earlier within the same job. The bank controller reads it only in the cycle
after a word's toggle, when both hold the job's point.

`plover_core_registers.sv:195`. `cross_bad` then loads `unmapped` in every
cycle but the access cycle, so it holds the earlier access's value for one
`clk` cycle after `cross_ack` rises and the new one from then on, since
`request_addr` loads only on a take, which waits for `cross_ack` to fall.
The ring loads its answer at least two `ring_clk` periods after `cross_ack`
rises, behind its synchronizer. Only a `clk` period longer than two
`ring_clk` periods (8 ns) would let it load the old value, and then the round
trip, at least three `clk` and two `ring_clk` periods (32 ns), is longer than
the 5 `ring_clk` cycles (20 ns) that the node allows from the request to the
answer, so the access is answered `CORE_RESET` without reading `cross_bad`.

`plover_bank_controller.sv:79`. Cluster 3 reports each point after its
second result word instead of its fourth. The top waits for all four
clusters, whose requantizers write in the same cycle, so the ports differ
only when a streamer read of that SRAM delays cluster 3's last write by one
or two cycles. Then the point's beats, the end of the layer and
`nbr_ready` come one cycle early, with the same data (2 of the 100 release
cycles). The interface manual fixes no cycle count from a point's last
result write to its first beat or to the end of the layer, so no test from
the specification can tell the two apart, and none was written. This
survivor stays a listed miss.
