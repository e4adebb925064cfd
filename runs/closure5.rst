Closure run t14
===============

Run t13 could not be routed. Its global route stood at about 100 overflowed
edges in the 5.4 um strips between the weight SRAMs and the clusters, and
the routed t12 layout, read with the cluster's new pin limits, had 410
cluster pins over the 320 ps slew limit on the weight broadcast. Both come
from one topology: every weight bit left one register for the same pin of
all four clusters, so it crossed the weight SRAMs twice. Run t14 is the tile
with the weight registers in two copies, one for each side of the channel.
Each run uses the scripts of the commit that first records it here.

Weight registers for each side
------------------------------

The sequencer's eight 32-bit weight slices now hold a west and an east copy,
each with its own clock gates on the stall enable. Clusters 0 and 2 read the
west copy and clusters 1 and 3 the east one. Both load the same SRAM word at
the same edge, so latency and lockstep are unchanged. The change was
reviewed as the plan was, by one reviewer given the requirements and the
change with its derivation (design review rows R18 and R19). On the RTL the
tile's bench passes all 17 runs, and coverage and mutants pass (run wt_mut,
``signoff run signoff/plover_tile.toml --only lock,design,bench,coverage,mutants``).
The mutant draw is the same as before the change, with the same four
survivors.

At placement the copies stand where their loads are (west copies at x 158
to 186 um, median 165 um, east copies at x 172 to 240 um, median 222 um).
The strips beside the weight SRAMs hold 201 buffers and inverters, 111 of
them on the weight pins whose cluster pins lie in front of the SRAMs (row
R19), against 248 in t13 and 135 in t12.

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - t13 (one register)
     - t14 (two copies)
   * - overflow
     - about 100 edges at pass 40, stopped
     - 0 after 4 extra passes (35 s)
   * - func setup, SS
     - not reached
     - +23.9 ps
   * - func hold, SS / FF
     - not reached
     - +7.8 / -24.4 ps
   * - test-mode hold, SS / FF
     - not reached
     - -120.9 / -50.9 ps (shift)

Reference register of the port budgets
--------------------------------------

The first report of t14's tree stage read -69.2 ps of setup on
``out_axis_tready`` paths into the port registers, where t13 had read
+27.4 ps. The port budgets count from the register nearest the mean clock
arrival, and that register is chosen as the constraints are read. The stage
report read them before its parasitics, so on wire-free latencies the choice
fell on ``u_sequencer.g_weight_slice[1].east_data[11]``, whose clock with
placement parasitics arrives 78 ps after the mean (598.9 ps against
520.7 ps at SS). Read once more after the parasitics, the same tree gives
func setup +20.0 ps, hold +22.0 ps at SS and +9.7 ps at FF. The stage
reports now read the constraints after their parasitics, and the tile's ECO
does too (``ECO_SDC_AFTER_PARASITICS``). The cluster's ECO rounds keep the
old order, so its signed-off layout rebuilds as it was.

Route and ECO
-------------

Detailed route of t14 took 28 minutes and ended with no violation (7,569
at its first pass). The flow's final report on the routed base gave func
setup +50.9 ps and hold -7.0 ps at SS and -26.2 ps at FF, and shift hold
-163.4 ps at SS.

The capture-mode hold round (``eco_test``, 10 ps margin) found 49
endpoints under 0 ps at SS (worst -158.6 ps) and 47 at FF, changed 369
cells and rerouted 1,325 nets to no violation. The functional round
(``eco``) first stopped at its first repair on EST-0104 (inconsistent
parasitics state). The capture round's database holds its fillers tied to
the supply (127,296 fillers with 254,592 connected pins, against none on the
routed base), and removing them once the placement estimates were in marked
the supply nets' parasitics invalid. Removing them first
(``ECO_FILLERS_FIRST``) let the round run: it found nothing over the slew
limit and one hold endpoint at -2.4 ps at FF, which its estimates read at
+7.0 ps, and changed no cell. The flow's final report on that layout
(kept as ``eco_t14a``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, SS
     - hold, FF
   * - func, mbist
     - +34.3 ps
     - +11.2 ps
     - -2.4 ps (``east_data[15]/SI``, a scan path)
   * - shift
     - +873.8 ps
     - -20.0 ps (``scan_in[39]`` into the ring chain)
     - -3.1 ps
   * - capture
     - +873.8 ps
     - -15.4 ps (the same path)
     - -2.4 ps

The capture round had repaired ``scan_in[39]`` with its margin on placement
estimates, and the reroute after it lost that margin. A shift-mode round
(``eco_shift``, 12 ps margin) now stands between the capture and functional
rounds, and the functional round's margin is 12 ps.

Sign-off of the first ECO layout (t14a)
---------------------------------------

A whole sign-off run on that layout (``signoff run signoff/plover_tile.toml
-D variant=eco_t14a -j 6``) was stopped by mistake after 25 of its checks,
before ``drc``, ``levels``, ``goals`` and ``record``. What it reported:

.. list-table::
   :header-rows: 1

   * - check
     - t14a
   * - electrical
     - passes (its pending row from t12s was stale)
   * - slack
     - hold only, two paths: ``scan_in[39]`` into the ring chain at
       -12.5 ps at SS in shift and capture, and the scan path
       ``u_crossbar.gd_data[250]`` to ``east_data[15]/SI`` at -2.4 ps at FF
   * - clocks
     - clock-pin slew 117.4 ps at typical against 60 ps on 22 pins of one
       leaf of the west spine tree; port skew passes
   * - ir
     - 1.59% VDD, 1.56% VSS against the 1.8% share
   * - power, lvs, routing, equiv, gatesim, bench, crossings, macros, grid
     - pass

The clock-pin slew has one cause. The tree stage splits leaves wider than
60 um (``clock_leaves.tcl``) and only then hangs the clock pins that it held
back, the clock gates' and SRAMs', on their nearest leaves. The 16 weight
register gates put several of them on the leaves beside the weight SRAMs,
and leaf ``clknet_leaf_46_clock_spine_west`` came to span 61 by 73 um (x 152
to 213 um) over 28 pins, two of them east of the SRAMs. Running the split
after the hanging would mend this at the tree stage, but would change the
tree that t14 is built on, so the functional ECO round splits the leaves
again instead (``ECO_CLOCK_LEAVES``), before any parasitics are read::

   [INFO FLW-0938] clknet_leaf_46_clock_spine_west: 135.0 um wide, 2 of 27 sinks to clkbuf_leaf_46_clock_spine_west_split_1
   [INFO FLW-0939] 5 leaves split at 60.0 um

The first such round stopped in detailed route on DRT-1231 at
``u_sequencer.g_weight_slice[0].east_data[12]/SI``, a pin whose nets had
kept their wires. A second round that also took up the wires of the cells
in the rows above and below each new cell stopped on the same pin. The split
was then taken out of the ECO, so the final layout keeps that leaf, and the
clock-pin slew stays open with its cause in ``signoff/pending``. The fix for
the next tree is to run the leaf split after the held-back pins are hung.

Final layout and sign-off (t14s)
--------------------------------

With the shift-mode round (155 cells, 750 nets rerouted to no violation) the
functional round found nothing to repair. The flow's final report on the
layout gives func setup +14.4 ps, hold +24.6 ps at SS and +7.2 ps at FF,
shift hold +10.6 ps at SS and +9.6 ps at FF, and no slew or capacitance
violation. The whole sign-off run t14s (``signoff run
signoff/plover_tile.toml -D variant=eco -j 8 --record``, scripts of commit
032f527):

.. list-table::
   :header-rows: 1

   * - figure
     - t12s
     - t14s
   * - setup, worst mode and corner
     - +9.7 ps
     - +15.8 ps (func, SS)
   * - hold, worst mode and corner
     - +8.9 ps (FF)
     - +7.2 ps (FF)
   * - slew pins over the limit
     - 15 (worst 606 ps)
     - 0
   * - clock-pin slew at typical
     - 79.5 ps on 12 pins
     - 117.4 ps on 22 pins
   * - IR, VDD / VSS
     - 1.58% / 1.55%
     - 1.59% / 1.56%
   * - DRC
     - 60 M7.W.2, 1 V1.S.2
     - passes

The run's verdict was SIGNOFF FAIL: 28 checks passed, ``clocks`` stayed open
on its pending row, and ``levels`` failed because the cluster's passing run
s10 had read the tile's RTL before the weight register change::

   fail plover_cluster: build/signoff/plover_cluster/report.json says PASS, but changed since: rtl/plover_sequencer.sv, rtl/plover_tile.sv

The cluster is tested where it stands, by the tile's bench, so its run
counts the tile's RTL. The cluster's whole run was repeated on the same
netlist (s11, ``signoff run signoff/plover_cluster.toml -D variant=eco6 -j 12
--record``): SIGNOFF PASS, 29 checks, with the figures of s10. The tile's
``levels`` check then passes (``--only levels``), and the tile's whole run
repeated after it (t14s2, ``-j 12 --record``, the same layout) gives::

   SIGNOFF OPEN plover_tile (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, faults, record

The project's own checks on the t14 and round 6 netlists, with the scripts
of commit 032f527:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``, t14s with s10)
     - passes in every mode and corner, 29,340 of 29,340 registers clocked;
       func setup +5.8 ps and hold +16.0 ps at SS, hold +5.0 ps at FF;
       stall slack at least 90.5 ps at SS, enable leg 372.9 ps against its
       283 ps share (reported); t12s with s10 read -84.4 ps
   * - tile scan shift
     - 40 chains flushed, 29,315 flops, longest 775, 1,705 s
   * - tile memory BIST
     - passes, all 19 SRAMs clean and each stuck bit found, 926 s
   * - four-state check (``make xcheck-netlist``)
     - passes, ``scan_out`` left out and named
   * - SLVT share
     - 4.4% of 28,526 spine cells
   * - floorplan check (``make tile-check``)
     - passes, channels 9.996 um, and its bad cases fail

Not run: ``make signoff`` as one command from a clean checkout, and the
release.
