Closure runs c17 and t13
========================

Run t12s left the tile open on slew, clock-pin slew and DRC, and the cluster
open on eight pins of slew at FF. Each miss was traced on the t12 layout
(``eco/6_final.odb``) before any change, and every fix below went into one
new tile run. Each run uses the scripts of the commit that first records it
here.

Cluster round 6 (c17)
---------------------

Round 3's layout missed only the slew limit, on eight far pins of the
62-pin ``accumulate_first`` net (322 ps at FF against 320 ps, run s8). Round
4's repair margin never saw them, and round 5 sized the driver up, which
rerouted the net and left 21 pins at up to 329 ps (run s9). Round 6
(``make cluster-eco6``, on round 3) leaves the driver and its wires alone:
the loads that lie nearer the over-limit pins than the driver move to a new
BUFx4f of the driver's flavor at their centre, so the driver keeps a lighter
net and the far group gets a short one::

   [INFO FLW-0936] slew at fast: 41 of 62 loads of net4362 moved to slew_split_0
   [INFO FLW-0942] 9 new, resized or moved cells, 41 nets on them and beside them to route again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Sign-off slack and electrical (``--only slack,electrical``)
   :header-rows: 1

   * - figure
     - s8 (round 3)
     - c17 (round 6)
   * - setup, SS
     - +1.6 ps
     - +1.6 ps
   * - hold, FF
     - +4.9 ps
     - +5.0 ps
   * - worst slew, FF
     - 322.0 ps (8 pins over)
     - 278.9 ps (none over)

Round 6 is the cluster's final layout (``CLUSTER_FINAL``), and its views were
written again, now with the pin limits below. The whole sign-off run s10
(``signoff run signoff/plover_cluster.toml -D variant=eco6 -j 6 --record``)
gives SIGNOFF PASS with all 29 checks passed, power 49.8 mW and the figures
in ``runs/signoff.csv``. On the round 6 netlist (md5 ``f079beef5b2c``, scripts of commit dec1da1) the
cluster's scan shift flushes all 8 chains (6,199 flops, 348 s) and its memory
BIST passes clean and finds the stuck bit in SRAM 2.

Diagnosis of t12s
-----------------

The 15 slew pins at SS are on six kinds of net:

.. list-table::
   :header-rows: 1

   * - pins (worst)
     - net
     - cause
   * - ``wire13658/A`` (606 ps), ``wire13657/A`` (518 ps)
     - first and last net of chain 38
     - The top's chains were cut by x, so chain 38 began at
       ``u_crossbar.gd_data[448]`` (250.9, 156.1) and ended at
       ``u_crossbar.rdata_entry[470]``, 220 um east of its ports at the
       foot of the west column. Both nets took the straight way over the
       south-west cluster on M7, and the ECO's repair, which worked on wire
       load models for its new nets (``EST-0027``), put a BUFx2 at either
       end of a 162 um run.
   * - ``place6136/A`` (430 ps), ``place5911/A`` (417 ps)
     - crossbar read data (``rdata_entry[134]``, ``[458]``)
     - 112 um and 135 um along the spine's congested strips beside the
       weight SRAMs; the ECO sized the drivers from BUFx3 to BUFx8 and
       BUFx10, and the wire alone still exceeded the limit.
   * - ``clock_cluster_east/A`` (374 ps)
     - core clock trunk to the east cluster pair
     - 150 um from a repair buffer west of the weight SRAMs to the east
       pair's buffer, across the SRAMs on M5 and M6.
   * - ``_25294_/Y`` and two more (up to 337 ps), ``place4870/Y`` (321 ps)
     - weight broadcast to four cluster pins
     - INVx2 and BUFx2 drivers chosen on placement estimates; the cluster's
       model names no slew limit on its pins, so the far pins were never
       checked.
   * - ``chain_port_scan_out_13/A`` (336 ps), ``_30`` (333 ps)
     - chain ports of the east clusters
     - 150 um straight runs in the channel, repeater sized up to BUFx12 by
       the ECO.

The same weight broadcast is the flat setup miss of -84.0 ps: the INVx3
``_25432_`` drove ``wt_data[226]`` of all four clusters with 84.9 fF, and the
flat session shows 588.4 ps from it to the first buffer inside
``u_cluster_0``. The cluster's model gives each input one scalar setup and
hold value, taken at an ideal input slew, so the tile's own timing could not
see it.

The clock-pin slew of 79.5 ps at typical is on ``clknet_leaf_13_clock_spine_west``,
a leaf of the spine's west tree in the 4.7 um strip between the
neighbor-list SRAM and ``u_cluster_0``, and not on the port branch as the
pending row had said. The tree builder held the SRAM's clock pin back and
then hung it on the nearest leaf, whose buffer is 72.2 um away at the SRAM's
north end, and the far flops of that leaf saw the extra wire.

The 60 M7.W.2 markers are the 60 full-height M7 straps of the tile's grid
(four in each of the 15 band periods), each 0.70 um wide against the deck's
0.64 um maximum.

Fixes for t13
-------------

- ``flow/plover_tile/pdn.tcl``: M7 straps at 0.64 um, same pair pitch. On
  the t12 placed database with its grid rebuilt, ``flow/lib/ir_trial.tcl``
  read 1.59% on VDD and 1.56% on VSS at the t12s workload's power, against
  1.58% and 1.55% for the 0.70 um grid, so the grid keeps its margin to the
  1.8% share.
- ``flow/lib/scan_stitch.tcl``: clocks listed in ``SCAN_WEST_ENDS`` (the
  tile's ``clk`` and ``ring_clk``) are cut by y into bands, and each chain runs
  east along the lower half of its band and back west along the upper half,
  so that both ends are at the spine's west end, above the ports.
- ``flow/plover_tile/cts.tcl``: a middle repeater on each of the 32 straight
  chain runs in the channel.
- ``flow/plover_tile/clock_trunk.tcl``: the trunks to the east cluster pair
  and to the spine's east half get a repeater on either side of the weight
  SRAMs, in line with their buffer.
- ``flow/plover_tile/cts_repair.tcl``: an SRAM clock pin more than 30 um from
  its nearest leaf buffer gets a copy of that buffer beside it.
- ``flow/plover_cluster/views.tcl``: the cluster's timing models carry the
  kit cells' 320 ps slew limit on every input and the table's last load,
  92.16 fF, as the capacitance limit on every output, so that the tile's
  repair and sign-off see the cluster's pins.
- ``flow/plover_tile/config.mk``: placement and the tree stage repair slew to
  80% of each limit (``SLEW_MARGIN = 20``), since routed slew came out up to
  1.35 times the placement estimate on the spine's strips.
- ``scripts/flat_timing.tcl``: only paths between registers are judged. Port
  paths are reported, since their budgets count from a mean register that the
  flattened design takes from the clusters' flops (a ``u_cluster_2``
  accumulator in t12s), while the tile's sign-off and its hand-off
  constraints take it from the tile's own registers
  (``u_crossbar.gd_data[457]``). The -13.6 ps and -27.5 ps on the
  ``in_axis_tdata`` paths were of this kind.

Tile run t13
------------

Placement (``make tile-place``, 7.5 min) found 12 slew violations left for
its final repair and inserted 448 buffers in them; the clock-tree stage
(7.5 min) stitched the top's chains from the spine's west end (chain 38 now
starts at ``u_neighbor_loader.port_wdata[27]``), placed the 32 middle
repeaters and the four trunk repeaters, and gave the neighbor-list SRAM's
clock pin its own copy of the leaf buffer, 71.0 um from the leaf's own.
Tree-stage timing (func, SS): setup +27.4 ps, hold +23.0 ps SS and +13.2 ps
FF; test modes hold +12.0 ps. On the placed database with its 0.64 um M7
straps, ``flow/lib/ir_trial.tcl`` read 1.59% on VDD and 1.56% on VSS at the
t12s workload's power (228.5 mW, 1,799 new cells at their type's mean).

The first global route did not converge. From its 25th to its 40th pass it
stood at about 100 overflowed edges, nearly all in the strips between the
weight SRAMs and the clusters (y 150 to 158 um and 240 to 249 um, x 175 to
210 um), where the clusters' pin groups meet. The strips held 248 buffers
and inverters after placement against 135 in t12, and a trial placement with
the 20% slew margin but without the cluster's pin limits held 138, so the
new buffers come from the pin limits. The nets in overflow were mostly
those buffers' nets and the weight broadcast (``slice_data``). The run was
stopped at pass 41 and global route was started again with more tracks in
the strips (``flow/plover_tile/global_route.tcl``: M2 and M5 at 90%, M4 at
100%). That run came down to 18 edges over by one track by its 45th pass::

   congestion markers by pass: 236 (5), 227 (10), 258 (15), 292 (20), 190 (25), 155 (30), 51 (35), 21 (40), 18 (45)

and stopped on its overflow after the 50th (its log was overwritten by the next try, so the message is not kept). The third try, which left those edges to the
detailed router (``-allow_congestion``), ran the same passes and stopped in
its 48th on an error of the router itself::

   [ERROR GRT-0183] Net gd_data\[166\]: heap underflow during 3D maze routing.

The passes now end at 45, where the second try stood at 18 edges over by one
track. The fourth try ended its 45 passes after 2,194 s with 27 edges over
(4 horizontal, 5 vertical at most on one edge)::

   Total         97885673        769123            0.79%             4 /  5 / 27

and then stopped in the flow's first incremental route after it, the one
around power recovery::

   [ERROR GRT-0116] Global routing finished with congestion.

``global_route`` sets its congestion allowance on every call, and the flow's
incremental routes pass no ``-allow_congestion``. A fifth try added the flag
to every ``-end_incremental`` call. It ran the same 45 passes to the same 27
edges, passed the incremental route, and then stopped where the flow
estimates parasitics on the global routes::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The flow's later steps need a route without overflow, and leaving overflow to
the detailed router is against the rule of starting it only from a route
without overflow, so the flag and its addition to the incremental routes were
taken out again.

Capacity underflow in the relieved strips
-----------------------------------------

Every global route with the strips' region adjustments (the second to fifth
tries, and a trial placement with a 100 um spine, which stopped on GRT-0183
in its sixth pass on the same net ``gd_data[166]``) printed 1,390 warnings (GRT-0113 and GRT-0114) of
this kind, which the t12 route did not print at all::

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65533

Where a region adjustment meets an edge that a macro or cluster already
blocks, the reduced capacity wraps round from 0 to 65,531 or 65,533, so those routes
counted on edges with room for tens of thousands of wires, and their
overflow figures and the heap underflow of GRT-0183 are not evidence about
the strips. The first try's log was overwritten, so whether it printed
these warnings is not known; it had no region adjustment. The region
adjustments and the 45-pass limit were taken out, and the tile's route
settings are those of t12 again.

State after t13
---------------

At the end of this work no tile layout on the cluster's round 6 views is
routed. The tile flow of this commit reaches the end of its tree stage; its
global route, with the settings of t12, stood at about 100 overflowed edges
in the strips beside the weight SRAMs from its 25th to its 40th pass and was
stopped there (the first try), so it has not been run to its end. The tile's last complete layout is t12,
from the scripts of commit 4abc7b4 on the round 3 views, and t12s holds its
figures. The cause of the overflow is the same as that of the 410 cluster
pins over the slew limit on the routed t12: every weight bit runs from one
register to the same pin of all four clusters, crossing the weight SRAMs
twice in the strips. Not tried: weight registers for each side of the
channel (a change to the RTL), and a taller spine, which gives the strips
more tracks but changes the floorplan and the bump pattern.

Not run in this work: the tile's sign-off on any layout with round 6, the
tile's scan shift and BIST on a new netlist, ``make signoff`` as one command.

Reading the weight broadcast on the routed t12 layout with the new cluster
models shows why the limits matter: 410 cluster pins were over 320 ps of
slew at SS, up to 1,317 ps at ``u_cluster_0/wt_data[189]``, against 54 on
placement estimates. Each weight bit leaves one register (the INVx3 driver
of ``wt_data[189]`` stands at (215.2, 175.4) um, east of the SRAMs) for the
same pin of all four clusters, whose pin groups sit at the inner corners on
both sides of the channel, so every bit crosses the weight SRAMs' 36 um
twice, in the strips or on M6 over the SRAMs, where the spine's other 980
crossing nets run.

Flat timing on t12 with round 6
-------------------------------

``make flat-timing`` on the netlists and parasitics of t12s and s10, with the
script that judges register paths alone:

.. list-table::
   :header-rows: 1

   * - mode
     - setup between registers, SS
     - hold between registers, SS / FF
     - worst port path (hold, SS), not judged
   * - func, mbist
     - -84.4 ps (``u_cluster_0`` weight entry, ``wt_data[226]``)
     - +10.1 / +4.7 ps
     - -14.1 ps (``in_axis_tdata[57]``)
   * - shift, capture
     - met
     - +10.1 / +4.7 ps
     - +9.0 ps (shift), -27.8 ps (capture)

All 29,084 registers are clocked in every mode and corner. Only the weight
broadcast's setup miss is left, which the cluster pins' slew limit is meant
to remove in t13.
