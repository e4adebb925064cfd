Register crossing and power window, layout t17
==============================================

A read over the register ring could be answered ``OK`` with data 0x0000
when ``rst_n`` fell while the ring node was taking the answer. The mend is
in the spine's RTL, so the tile was laid out again from synthesis (layout
t17). The same sign-off runs take power and IR drop over the workload's
busy window instead of the whole workload run. The cluster's RTL and
databases are unchanged.

Cause
-----

The core raises ``cross_ack`` and loads ``cross_rdata`` and ``cross_bad``
on one ``clk`` edge. The ring node loads ``answer_rdata`` and
``answer_bad`` at the ``ring_clk`` edge at which its synchronized
acknowledge meets its request, two ring edges after the synchronizer's
first stage has seen ``cross_ack``. The core reset cleared
``cross_rdata`` and ``cross_bad`` on the edge that cleared ``cross_ack``.
If the reset came inside that interval, the acknowledge was already in the
synchronizer and ``core_serving``, synchronized with the same delay, was
still high, so the node took the cleared word and answered ``OK``. On
silicon the word would change inside the sampling window of the capture
flops, and the answer could be any mix of old bits and zeros.

The request side had the mirror hazard. A ring reset cleared
``cross_write``, ``cross_addr`` and ``cross_wdata`` while the core's
synchronized request could still take them.

Fix
---

Commit 22ecf5b. ``cross_rdata`` and ``cross_bad`` load only on an access
and take no reset, and so do ``cross_write``, ``cross_addr`` and
``cross_wdata`` on an issue. No other register of the crossing is loaded
under a reset of one side while the other side samples it: the request and
acknowledge levels are synchronized and cleared by both resets, as the
specification gives. The reasons of the two ``qualified`` crossing entries
in the tile's sign-off configuration now state the rule.

The bench's run ``core_reset`` starts with a sweep. It reads ``ID`` with
``rst_n`` falling 0 to 36 ns after the ``ring_clk`` edge that samples the
read's first word, in 0.5 ns steps, at three phases of ``ring_clk``
against ``clk``, with the reset held 17 to 30 ns. Every answer must be
``CORE_RESET`` with data zero or ``OK`` with 0x0EC1.

``signoff run signoff/plover_tile.toml --only bench`` in a clone of commit
34e7d3a with ``rtl/`` of release 1.0.1 (commit 7f5b5b6)::

   FAIL  bench        16 of 17 items passed, 36 s
           fail run/test=core_reset: BENCH FAIL, after: ERROR at 3290.849 ns: ID read with rst_n falling 13.0 ns after its first word: OK with data 0000

The run's log holds 40 such errors, at falls of 12.5 to 20.5 ns, each
answered ``OK`` with data 0000. On the mended RTL all twelve runs pass
(CI at 22ecf5b and every later commit).

Layout t17
----------

Layout t17 is the tile built from synthesis with the scripts of release
1.0.1 on the mended RTL, at the threads of ``make signoff``, ending with
the tile's ECO rounds and its clock ECO (flow variant ``eco_clock``), and
then the cut ECO described under Sign-off (``eco_cuts``). The
cluster's databases are those of release 1.0.1: its synthesized and ECO
round netlists rebuilt byte for byte (round 6 f079beef5b2c).

The flow reports, functional setup at SS and hold, against t16:

.. list-table::
   :header-rows: 1

   * - stage
     - t16
     - t17
   * - synthesized cells
     - 19,313
     - 18,883
   * - placed
     - t14's placement
     - +63.8 ps
   * - tree
     - not recorded
     - -31.0 ps
   * - global route
     - +8.9 ps, shift hold -105.0 ps
     - -39.4 ps, shift hold -120.9 ps
   * - routed, before the ECO rounds
     - +28.7 ps
     - -40.8 ps
   * - capture and shift rounds
     - 376 and 27 cells
     - 309 hold buffers (from -165.4 ps at SS), 16 (from -19.7 ps)
   * - functional round
     - +27.5 ps
     - +5.0 ps estimated, from -41.9 ps on ``u_result_streamer.buffer_data[1]``, by 43 threshold swaps, 3 upsizes and 1 hold buffer
   * - clock ECO
     - 3 clock pins moved, +27.6 ps, hold +18.1 ps SS and +12.1 ps FF
     - 0 clock pins moved, +20.4 ps, hold +18.9 ps SS and +11.9 ps FF, shift hold +6.5 ps SS and +2.7 ps FF
   * - spine cells, routed
     - 27,652
     - 27,637

The functional round closed the streamer's buffer paths, which the base
layout missed by 40.8 ps. Why the new synthesis left them slower than t16's
was not looked into. The clock ECO found no register clock pin over the limit
and moved none, so ``eco_clock`` differs from the functional round only by
its refill. The figures above are the flow's own reports (``make
tile-reports``).

The layout was built twice from the same scripts, first in the build folder
of commit 22ecf5b and then by ``make signoff SIGNOFF_THREADS=15`` on a clean
clone of commit 34e7d3a. Both gave the same databases (md5, 12 digits):
base ``6_final.odb`` d5484d3a7a17, ``eco_test`` 1a6040f00068,
``eco_shift`` e1b82640bf45, ``eco`` f913b970bbf8, ``eco_clock``
bcca940a0a9b, netlist 735780689f95. The clean clone's cluster netlists of
rounds 1, 2, 3 and 6 are those of release 1.0.1 (0c2d7049a59b, 82d10ca29d6a,
a4a65f9bd03b, f079beef5b2c).

Power over the busy window
--------------------------

The bench prints the busy window of the workload run, from the first start
command to the last result beat (``power_from_ns`` 6,678.8 ns,
``power_to_ns`` 38,536.2 ns). Both sign-off configurations now take power
from that window. Before, the activity was averaged over the whole
workload run, whose first 6.7 us load features, weights and neighbor lists
with the lockstep arrays gated off.

.. list-table::
   :header-rows: 1

   * - level
     - window
     - run
     - power
     - IR drop VDD
     - IR drop VSS
     - share
   * - cluster, round 6
     - whole run
     - s11
     - 49.8 mW
     - 0.481%
     - 0.482%
     - 0.6%
   * - cluster, round 6
     - busy window
     - s18, s19
     - 52.9 mW
     - 0.528%
     - 0.526%
     - 0.6%
   * - tile, t16
     - whole run
     - t16s
     - 231.7 mW
     - 1.586%
     - 1.561%
     - 1.8%
   * - tile, t17
     - busy window
     - t17s, t17c
     - 244.6 mW
     - 1.685%
     - 1.657%
     - 1.8%

The cluster's worst drop is 3.69 mV on VDD at the clock gate
``u_weight_entry.g_group[2].u_gate.u_icg`` and 3.68 mV on VSS at
``hold6280``, against 4.2 mV. The tile's worst drop is 11.8 mV on VDD at
``u_cluster_3``'s pin point and 11.6 mV on VSS at ``u_cluster_2``'s,
against 12.6 mV. The tile's busy-window figures compare with t16's
whole-run figures, since t17 was not judged over the whole run. Both levels
stay within their shares, so neither grid was changed. The IR maps are drawn again from s19
and t17c (``make ir-maps``).

Sign-off
--------

The cluster's sign-off with the busy window, first in the build folder
(s18) and then in the clean ``make signoff`` of commit 34e7d3a (s19)::

   SIGNOFF PASS plover_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The tile's sign-off run t17s on ``eco_clock`` passed every check but one::

   SIGNOFF FAIL plover_tile: 29 passed; failed: drc

The same layout's base, rebuilt byte for byte in the clean clone, gave the
deck's markers (run t17b, ``signoff run signoff/plover_tile.toml --only drc
-D variant=base``, 1,770 s)::

   FAIL  drc          3 of 4 items passed, 1770 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (169.56, 197.27) in plover_tile, (215.84, 181.27) in plover_tile; stock blocks have none
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others

Both markers lie at the ``CLK`` pins of clock gates, ``ICGx5p33DC`` and
``ICGx8DC``, whose layouts hold V1 cuts and M2 in their pins. The router's
pin access dropped a V1 from M1 to M2 for the leaf net 4 nm by 18 nm and
10 nm by 18 nm from the corners of those cuts, 18.4 and 20.6 nm apart where
the deck wants 23 nm. The router's technology rules have no corner rule for
V1, so it saw nothing (0 violations in every detailed route). Layout t16
passed the same deck on its own routes.

The cut ECO (flow variant ``eco_cuts``, commit d9a1b5f) reads the V1 of
every cell from its LEF pins and obstructions, placed by the cell's
orientation, and the V1 of every routed net from its wire. It found 67,932
cell cuts in 139 masters and three route cuts diagonally within 23 nm of
one::

   [INFO FLW-0951] clknet_leaf_1_clock_spine_east: V1 at (218.844 189.342) is diagonal to a cell cut at (218.872 189.378)
   [INFO FLW-0951] clknet_leaf_0_clock_spine_east: V1 at (215.820 181.242) is diagonal to a cell cut at (215.848 181.278)
   [INFO FLW-0951] clknet_leaf_38_clock_spine_west_split_1_split_1_split_1: V1 at (169.560 197.280) is diagonal to a cell cut at (169.538 197.244)

The first lies in a window that the deck did not draw. The three leaf nets
lost their wires and were routed again with a V1 blockage over each old
cut, which was removed afterwards. The router ended with 0 violations, and
the same search on the three nets found no cut left::

   [INFO FLW-0956] 3 nets routed again, no route cut left too close to a cell cut on them

The round took 697 s at 14 threads (9 min of it the detailed route), and
908 s with its finish, GDS and reports. The flow's reports on ``eco_cuts``
give functional setup +20.3 ps (``eco_clock`` +20.4 ps), hold +18.9 ps at
SS and +11.9 ps at FF, and shift hold +6.5 ps at SS and +2.7 ps at FF, as
before.

The tile's sign-off run t17c on ``eco_cuts`` (``signoff run
signoff/plover_tile.toml -D variant=eco_cuts -j 10``, 1,508 s, in the clean
clone's build folder with s19's cluster views)::

   PASS  drc          4 of 4 items passed
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
           note: 253937 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PASS plover_tile: 30 passed; not applicable: lock, frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - figure
     - t16s (t16, ``eco_clock``)
     - t17c (t17, ``eco_cuts``)
   * - setup, func and mbist, SS and FF
     - +27.4 ps, +205.0 ps
     - +19.8 ps, +204.6 ps
   * - setup, shift and capture, SS and FF
     - +873.8 ps, +910.0 ps
     - +892.2 ps, +918.3 ps
   * - hold, func and mbist, SS and FF
     - +18.1 ps, +12.1 ps
     - +18.2 ps, +11.4 ps
   * - hold, shift and capture, SS and FF
     - +18.1 ps, +12.1 ps
     - +11.0 ps, +4.8 ps
   * - power
     - 231.7 mW (whole run)
     - 244.6 mW (busy window)
   * - IR drop, VDD and VSS
     - 1.586%, 1.561%
     - 1.685%, 1.657%
   * - DRC markers judged
     - 0
     - 0
   * - workload, gather latency
     - 34,934 cycles, 7
     - 34,934 cycles, 7

Its ``record`` check passes (19 of 19 figures within their tolerance of
``runs/signoff.csv``). The tile's figures in that file were renewed from
t17c with ``signoff run --only slack,routing --record`` (setup, hold and
wire length) after power, area and cell figures had been renewed on t17's
``eco_clock``, whose power and area t17c reads the same.

The own checks on ``eco_cuts`` with round 6, in the same build folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - ``tile-scan-shift``
     - PASS, 40 chains, longest 775 flops, 2,357 cycles at 10 ns
     - 1,548
   * - ``flat-timing``
     - PASS, 29,340 of 29,340 registers clocked in every mode and corner; func setup +5.8 ps, hold +16.0 ps SS and +5.0 ps FF between registers; stall slack at least 86.8 ps at SS
     - 133
   * - ``tile-bist``
     - PASS, 4 runs on the netlists of t17c and s19; clean, all 19 SRAMs pass within 20,615 ``clk`` cycles; each stuck run flags its own SRAM and no other
     - 322
   * - ``xcheck-netlist``
     - PASS, 0 unknown in 499 core and 118 ring samples
     - 61
   * - ``tile-vt``
     - PASS, SLVT 3.6% of 27,637 cells
     - 1
   * - ``tile-check``
     - PASS
     - 18
   * - ``tile-lef-check``, ``tile-lef-selftest``
     - PASS, every bad abstract fails
     - 3
   * - ``integration-tables-check``, ``integration-tables-selftest``
     - PASS after the tables were generated again; only their source line changed (``eco_clock`` to ``eco_cuts``)
     - 2
   * - ``tile-reports``
     - PASS
     - 60

The clean run's tile sign-off on ``eco_clock`` was stopped once t17b had
shown the markers, since t17s had already judged that layout. Its scan
shift, flat timing and BIST on ``eco_clock`` did not run.

What went unchecked
-------------------

- The deck judged 288 of the tile's 1,440 windows. The cut ECO searched
  the whole tile for its one kind of case, but no other draw of windows
  (``--seed``) was run, so other rules are known only in the drawn windows.
- ``make signoff`` has not run from a clean clone of a commit with the cut
  ECO (d9a1b5f or later). Its stages ran in the build folder of the clean
  run of 34e7d3a, whose databases up to the clock ECO equal those of t17.
- The cluster was not laid out again; its databases and views are release
  1.0.1's, rebuilt byte for byte.
- In flat timing the port path from ``out_axis_tready`` to the streamer's
  ``buffer_count[0]`` reads -13.0 ps of hold in func and -27.6 ps in
  capture at SS, not judged there, where sign-off reads +18.2 ps and
  +11.0 ps. It was not traced further.
- Why the new synthesis left the streamer's buffer paths 40.8 ps short at
  the routed base, where t16's met, was not looked into.
- ``signoff run --release`` was not run on these layouts.
