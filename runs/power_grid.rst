Power grid trials
=================

Runs s2 and t5s failed their IR shares: the cluster read 0.82% on VDD and
0.94% on VSS against 0.6%, the tile 8.71% and 7.01% against 1.8%. The grids
were redesigned on placed and routed databases before any new route, with
``flow/lib/ir_trial.tcl``. It runs OpenROAD's static analysis on one supply
net, with each cell's power from a sign-off power table of the workload
(``power/instances.tsv`` of runs s2 and t5s), the clusters at their own run's
49.7 mW, the SRAMs with the specification's 4 and 3 mW added, and the net fed
only at the points of a feed-point file. Sheet resistances come from the
platform's extraction settings at minimum width, M8 and M9 taking M7's. The
derivation is in the specification's Power section.

Calibration
-----------

On the unchanged layouts the script reads what sign-off read.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off
     - trial script
   * - tile t5b, VDD, bump points of t5s
     - 8.71% (t5s)
     - 8.71%
   * - cluster c8, VDD, landings every 25 um
     - 0.82% (s2)
     - 0.79%

Databases taken before the final report need their late cells tied to the
supply first: on the clock-tree database of c8 the trial read 0.38%, because
the clock buffers had no supply net and drew nothing. The script now runs
``flow/lib/supply_connect.tcl`` first.

Cluster
-------

The worst pins of s2 sit at two BUFx12 clock buffers (``sram_clock_1_buffer``
at the top row between SRAMs 0 and 1, ``clkbuf_leaf_14_clk`` beside SRAM 2).
Of 134,151 pins, 127,297 drop less than 1 mV and 19 drop 4 to 5 mV. The
landing pitch is not the cause.

.. list-table::
   :header-rows: 1

   * - routed c8, grid rebuilt
     - landings
     - VDD
     - VSS
   * - M5 pairs every 5.4 um (c8)
     - 25 um
     - 0.79%
     - not run
   * - M5 pairs every 5.4 um
     - 12 um
     - 0.70%
     - 0.79%
   * - M5 pairs every 5.4 um
     - 8 um
     - 0.70%
     - 0.72%
   * - M5 pairs every 2.7 um
     - 25 um
     - 0.45%
     - 0.47%
   * - M5 pairs every 2.7 um
     - 12 um
     - 0.36%
     - 0.34%
   * - M5 pairs every 2.7 um
     - 8 um
     - 0.36%
     - 0.32%

The cluster's grid now has M5 pairs every 2.7 um (commit 3306de8). Its
landings stay at 25 um, the widest spacing that the tile's floorplan check
allows. Global route of run c10 with that grid had no overflow. On the
global-route database of run c11, with its own tree and placement and the s2
power of each cell (193 new cells at their cell type's mean, 51.0 mW), the
trial reads 0.44% on VDD and 0.44% on VSS.

Tile
----

Sign-off's analysis draws each hardened cluster's power at the middle of
each of its M6 pin shapes, so each cluster's 71 mA a rail enters along its
centre column, and the t5s drop was worst there (60.9 mV inside
``u_cluster_3``). Each trial rebuilt the grid of the routed t5b layout.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
   * - t5s
     - one M7 pair a band period, M8 1.6 um pairs every 25 um, M9 1.6 um
       under bump columns of one net each
     - 8.71%
     - 7.01%
   * - g1
     - M8 and M9 1.8 um pairs every 6 um, two M7 pairs a band period
     - 3.50%
     - 2.07%
   * - g2
     - g1 with an M7 pair added on each centre column where the bands
       allowed (one strap of the east pair fell in a band)
     - 2.72%
     - not run
   * - g3
     - M7 pairs on both centre columns, repeating every band period, bands
       shifted to free them, bumps alternating in rows and columns with
       columns 8.5 um from both centre columns
     - 1.73%
     - 1.66%
   * - g4
     - g3 with M7 straps of 0.7 um and M8 and M9 straps of 1.9 um
     - 1.58%
     - 1.56%

In g1 the last micrometres of M6 decided: the nearest VDD M7 strap stood
6.1 um from cluster 3's centre column, and 2.5 mA a pin over 6.1 um of
0.288 um M6 (1.32 ohm/um) is about 12 mV. The committed grid is g4. On the
placed database of run t6, with its new pins and placement, the same trial
reads 1.58% on VDD and 1.55% on VSS.

Not run: a trial at 1.25 times the workload's power (static drop scales with
current, so it is 1.25 times these figures against the 3% limit), and any
dynamic analysis.
