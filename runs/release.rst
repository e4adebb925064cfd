Releases
========

Release 1.0.1
-------------

Release 1.0.1 is commit 7f5b5b6. It keeps the layouts of release 1.0 and
changes no database, netlist, view or limit. It adds the check of the
tile's written LEF (``make tile-lef-check``) and the integration manual's
generated layout tables (``make integration-tables``, checked by
``integration-tables-check``) to ``make signoff``, and it shortens ``make
signoff`` so that it fits into one working session. ``make signoff
SIGNOFF_THREADS=15`` ran once, uninterrupted, on a clean clone of 7f5b5b6
with nothing copied into its build folder, and ended with ``make signoff:
PASS`` after 5 h 6 min (section "Clean run" below). The commits after 7f5b5b6
change only the README and the run records.

Where the time went
^^^^^^^^^^^^^^^^^^^

Release 1.0's run spent 7 h 2 min in flow steps and 1 h 41 min in sign-off
runs and checks. Every flow step ran one after another, and so did much
that no later step reads:

- each stage of the base layouts wrote its timing report on the way, the
  tile's in four modes one after another (about 100 s a report for the
  cluster, and two extractions of the tile in each of the route stage's
  four reports);
- every intermediate layout (the cluster's base and rounds 1 to 3, the
  tile's base, ``eco_test``, ``eco_shift`` and ``eco``) ran the flow's own
  metrics and grid analysis in its finish stage, and most wrote a GDS;
- the views of each level were written in seven sessions one after another;
- flat timing ran its eight sessions one after another, and tile BIST its
  four runs three at a time.

Inside an ECO round the detailed router holds most of the time, because it
visits the whole block even though the round reroutes only a few thousand
nets. The log of the cluster's round 2 (the build folder's run below, six
threads) gives:

.. list-table::
   :header-rows: 1

   * - part of the round
     - seconds
   * - reading, repair and legalization (``eco.tcl`` up to FLW-0942)
     - 75
   * - incremental global route and pin access
     - 439
   * - detailed route (DRT-0194 to DRT-0198)
     - 908
   * - finish (fill 10 s, extraction and files 58 s)
     - 68

The same round, run side by side at 9 threads, gave the same
``5_route.odb``, and its finish the same ``6_final.odb``, netlist, DEF and
parasitics (apart from the SPEF's date line). The router's database does
not depend on its thread count here, so the ECO rounds of both levels now
take 14 threads, the cores that are free while they run.

Changes
^^^^^^^

- The stage targets (``cluster-cts`` to ``cluster-finish``, ``tile-cts`` to
  ``tile-finish``, the ECO rounds) name their databases. ``cluster-reports``
  and ``tile-reports`` write every stage report of the base and of the
  final layout, the tile's four modes side by side, and ``make signoff``
  runs them beside the tile flow and beside the tile's sign-off run.
- An intermediate layout is finished without the flow's metrics and grid
  analysis and without GDS. GDS is written only for the final layouts,
  whose views ask for it.
- The ECO rounds run at 14 threads (commit 91cdb27), the views sessions of
  each level side by side.
- ``SIGNOFF_THREADS`` is the number of cores that ``make signoff`` may use
  (default 15). The cluster's sign-off run gets those left by the tile flow
  (6), the tile's those left by its checks (10). Flat timing runs its eight
  sessions at once, tile BIST its four runs at once.

Clean run
^^^^^^^^^

The run started at 02:58:42 and ended at 08:04:53, one invocation of ``make
signoff SIGNOFF_THREADS=15`` in a fresh clone of 7f5b5b6. CI ran beside it
at the lowest priority during its first 15 minutes (cluster synthesis to
the tree stage). Every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0, seconds
     - trial, seconds
     - release 1.0.1, seconds
   * - cluster synthesis, floorplan, placement
     - 4,778 from synthesis to finish
     - 97, 55, 351
     - 133, 71, 423
   * - cluster tree, global route, detailed route, finish
     -
     - 195, 440, 2,273, 75
     - 241, 496, 2,204, 67
   * - cluster rounds 1, 2 and 3
     - 2,080, 1,933, 2,069
     - 1,823, 1,499, 1,284 (6 threads)
     - 939, 852, 914 (14 threads)
   * - cluster round 6
     - 2,291
     - 983 (14 threads)
     - 975 (14 threads)
   * - cluster views, landings
     - 300, 2
     - 61, 1
     - 56, 1
   * - tile synthesis, floorplan, placement, tree, global route
     - 63, 85, 817, 664, 551
     - 38, 51, 403, 327, 310
     - 44, 49, 415, 350, 313
   * - tile detailed route, finish
     - 1,938, 445
     - 1,591, 54
     - 2,068, 68
   * - tile ECO (capture, shift and functional rounds)
     - 5,318
     - 2,812 (14 threads)
     - 3,453 (14 threads)
   * - tile clock ECO
     - 1,866
     - 1,201 (14 threads)
     - 1,414 (14 threads)
   * - tile views, bumps
     - 154, 0
     - 33, 0
     - 36, 0
   * - flow steps in all
     - 25,354 (7 h 2 min)
     - 15,957 (4 h 26 min)
     - 15,582 (4 h 20 min)
   * - cluster sign-off run, beside the tile flow
     - 1,361 (7 threads)
     - 1,174 (6 threads)
     - 1,332 (6 threads)
   * - tile sign-off run
     - 2,848 (7 threads)
     - 1,872 (10 threads)
     - 2,130 (10 threads)
   * - tile scan shift, beside the tile's sign-off run
     - 2,172
     - 2,037
     - 2,306
   * - flat timing, after the tile's sign-off run
     - 1,355
     - 185
     - 224
   * - tile BIST, beside flat timing
     - 1,219
     - 577
     - 659
   * - after the flow steps
     - 4,203 (second invocation 6,060)
     - 2,449
     - 2,789 (46 min)
   * - whole run
     - about 8 h 45 min in two invocations
     - 5 h 7 min, cluster base built first
     - 5 h 6 min in one invocation

The cluster's four ECO rounds took 3,680 s at 14 threads, against 8,373 s
in release 1.0 and 5,589 s in the trial. The tile's detailed route, its
ECO rounds and its clock ECO took 18 to 30% longer than in the trial, with
the same thread counts and the same databases, and nothing else ran beside
the ECO rounds. In the tile's capture round the router's CPU time was
2 h 26 min against 2 h 9 min in the trial, and the single-threaded fill
step 11.0 s against 7.9 s, so the cores of this session ran slower than
the trial's. The cluster's sign-off run and checks ran beside the tile's
placement, tree, global route and detailed route (05:01 to 05:44), and
the cluster's stage reports ended there too (735 s).

Comparison with release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every database that release 1.0 recorded was rebuilt byte for byte (md5,
first 12 digits):

.. list-table::
   :header-rows: 1

   * - database
     - md5, release 1.0 and release 1.0.1
   * - cluster netlists of rounds 1, 2, 3 and 6
     - 0c2d7049a59b, 82d10ca29d6a, a4a65f9bd03b, f079beef5b2c
   * - tile ``6_final.odb`` of the base, ``eco_test``, ``eco_shift``,
       ``eco`` and ``eco_clock``
     - 79493493ccdd, e31370425ca7, 1c5853dc1064, e8837b402fa0,
       81b88e3ad22c
   * - tile clock ECO ``5_route.odb``
     - 6736a787ac4b
   * - tile netlist
     - 7c977e7a2697

The cluster's rounds 1 to 3 ran at 14 threads here and at six in the trial,
with the same netlists, so every ECO round of both levels has now been
seen to give the same database at two thread counts.

The views equal those of the trial (table under "Trial in the build
folder"): LEF, Liberty and netlists of both levels, the cluster's four SDC
files, and both SPEF files apart from their date lines. The tile's four SDC
files hold the same lines as the trial's, but the two pairs of cell
derates for the SRAMs (``fakeram_256x128`` and ``fakeram7_2048x39``) are
written in the other order. Sorted, each equals the trial's (func
4fc598ad51ee, shift ca8d93fb523d, capture 2626864e8ffc, mbist
176f2fd48273). The GDS files of both levels, with the dates of their
library and structure records (194 in the tile, 168 in the cluster) set to
zero, equal the trial's (tile 42dcf5121c86, cluster 56a7f4da77d7).

Verdicts
^^^^^^^^

The run's table, from the sign-off runs on::

   signoff-cluster            PASS         1332  build/signoff_all/signoff-cluster.log
   cluster-scan-shift         PASS          446  build/signoff_all/cluster-scan-shift.log
   cluster-vt                 PASS            3  build/signoff_all/cluster-vt.log
   cluster-check              PASS           24  build/signoff_all/cluster-check.log
   cluster-bist               PASS           15  build/signoff_all/cluster-bist.log
   cluster-reports            PASS          735  build/signoff_all/cluster-reports.log
   signoff-tile               PASS         2130  build/signoff_all/signoff-tile.log
   tile-reports               PASS          372  build/signoff_all/tile-reports.log
   tile-scan-shift            PASS         2306  build/signoff_all/tile-scan-shift.log
   xcheck-netlist             PASS           78  build/signoff_all/xcheck-netlist.log
   tile-vt                    PASS            3  build/signoff_all/tile-vt.log
   tile-check                 PASS           28  build/signoff_all/tile-check.log
   tile-lef-check             PASS            3  build/signoff_all/tile-lef-check.log
   integration-tables-check   PASS           19  build/signoff_all/integration-tables-check.log
   flat-timing                PASS          224  build/signoff_all/flat-timing.log
   tile-bist                  PASS          659  build/signoff_all/tile-bist.log
   make signoff: PASS

Run s17 is the cluster's sign-off run and t16e the tile's. They give::

   SIGNOFF PASS plover_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS plover_tile: 30 passed; not applicable: lock, frozen, antenna, faults

The ``lock`` check is not applicable in a clone outside this checkout's
folder, as for release 1.0. ``signoff run --only lock`` passes on both
levels in this checkout at 7f5b5b6.

Every figure in the two runs' reports equals the figure of the run that
the README cites, except the bench's wall time (``rtl_simulation_s``): 109
of 109 against s11 (and s16), and 118 of 118 against t16s (and t16d). Their
``record`` checks pass (18 and 19 items). The eight flat-timing logs are byte for byte those of the trial
(29,340 of 29,340 registers clocked in every mode and corner). Scan shift
flushes 8 chains in the cluster and 40 in the tile (longest 775 flops),
tile BIST passes its four runs (every stuck bit found in its own SRAM and
no other), the four-state reset check finds 0 unknown control outputs in
499 core and 118 ring samples, and the SLVT shares are 11.5% and 4.6%.
The LEF check reads M7 open over 16 of 16 reserved bands, VDD and VSS
present (59 and 58 shapes on M9) and 431 signal pins on the west and south
edges, and the layout tables regenerated from the rebuilt databases equal
the committed ones. Both checks' bad cases fail as they must.

``signoff run --release`` was not run again on these layouts. They are the
layouts that s15 and t16cr judged with the release bars, byte for byte.

Trial in the build folder
^^^^^^^^^^^^^^^^^^^^^^^^^

The machine had been replaced, so the build folder started empty. The
cluster's stages from synthesis to finish were built with their own make
targets, then ``make signoff SIGNOFF_THREADS=15`` ran from them in the same
folder. The Makefile changed during the run: the cluster's rounds 1 to 3
ran at six threads, and round 6, the views and every later step at the
Makefile of commit 91cdb27. The step times are therefore those of a mixed
run. They stand beside the clean run's in the table under "Clean run".

The tile's placement and tree stages ran beside the cluster's sign-off run
in release 1.0 and in the trial. The cluster's stage reports (507 s) and the tile's (323 s)
ran beside the tile flow and beside the tile's sign-off run, off the path.
From the start of the cluster's synthesis at 21:25:54 to the end of ``make
signoff`` at 02:33:16 the trial took 5 h 7 min. In it, rounds 1 to 3 of the
cluster ran at six threads for 4,606 s. Round 6 took 983 s at 14 threads
against 2,291 s before. The clean run, with every round at 14 threads, took
5 h 6 min in one invocation.

Every database that release 1.0 recorded was rebuilt byte for byte (md5,
first 12 digits): the cluster's netlists of rounds 1, 2, 3 and 6
(0c2d7049a59b, 82d10ca29d6a, a4a65f9bd03b, f079beef5b2c), where round 6
ran at 14 threads and the others at six; the tile's ``6_final.odb`` of the
base, ``eco_test``, ``eco_shift``, ``eco`` and ``eco_clock`` (79493493ccdd,
e31370425ca7, 1c5853dc1064, e8837b402fa0, 81b88e3ad22c), the clock ECO's
``5_route.odb`` (6736a787ac4b) and the tile's netlist (7c977e7a2697), every
tile round at 14 threads. Release 1.0 did not record the views by md5, so
the trial's are given here for the next comparison:

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - cluster
   * - LEF
     - 35331d4adc9b
     - f16068d68425
   * - Liberty, slow, typical, fast
     - 46d92419a26c, a4f70815be56, ba4d8eee5c07
     - f27ede02c69e, bf203912c28f, a75a48a3761e
   * - netlist
     - 7c977e7a2697
     - f079beef5b2c
   * - SDC, func, shift, capture, mbist
     - b2be05aa3880, 5900f59d68c9, 03e474047a4c, 1c2dcae0572f
     - 57a2ba7f1ec0, dbc3777bad48, 7bc58b52e9bb, 565043077499
   * - SPEF without its date line
     - 27e803ea7e6c
     - f83dcf53a1a8

The GDS files carry the dates of their records and are not compared by md5.

The trial's table (``make signoff: PASS``), from the sign-off runs on::

   signoff-cluster            PASS         1174  build/signoff_all/signoff-cluster.log
   cluster-scan-shift         PASS          336  build/signoff_all/cluster-scan-shift.log
   cluster-vt                 PASS            2  build/signoff_all/cluster-vt.log
   cluster-check              PASS           19  build/signoff_all/cluster-check.log
   cluster-bist               PASS           12  build/signoff_all/cluster-bist.log
   cluster-reports            PASS          507  build/signoff_all/cluster-reports.log
   signoff-tile               PASS         1872  build/signoff_all/signoff-tile.log
   tile-reports               PASS          323  build/signoff_all/tile-reports.log
   tile-scan-shift            PASS         2037  build/signoff_all/tile-scan-shift.log
   xcheck-netlist             PASS           61  build/signoff_all/xcheck-netlist.log
   tile-vt                    PASS            2  build/signoff_all/tile-vt.log
   tile-check                 PASS           23  build/signoff_all/tile-check.log
   tile-lef-check             PASS            3  build/signoff_all/tile-lef-check.log
   integration-tables-check   PASS            3  build/signoff_all/integration-tables-check.log
   flat-timing                PASS          185  build/signoff_all/flat-timing.log
   tile-bist                  PASS          577  build/signoff_all/tile-bist.log
   make signoff: PASS

Its sign-off runs are s16 (cluster) and t16d (tile)::

   SIGNOFF PASS plover_cluster: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plover_tile: 31 passed; not applicable: frozen, antenna, faults

Their ``record`` checks pass against ``runs/signoff.csv`` (18 and 19
items), and their figures are those of s11 and t16s: cluster setup +1.6 ps,
hold +5.0 ps, 49.8 mW, IR 0.482%; tile setup +27.4 ps, hold +12.1 ps,
231.7 mW, IR 1.586%, 34,934 cycles. Flat timing clocks 29,340 of 29,340
registers in every mode and corner, with setup +5.8 ps, hold +16.0 ps at
SS and +5.0 ps at FF between registers and a stall slack of at least
68.3 ps. BIST finds every stuck bit in its own SRAM and no other, scan
shift flushes 8 chains in the cluster and 40 (29,315 flops) in the tile,
and the SLVT shares are 11.5% and 4.6%.

``doc/layout_tables.rst`` was written by ``make integration-tables`` from
the trial's databases once the tile's views existed, so that the run's
``integration-tables-check`` compared it with a fresh copy. Its selftest
passed on the same databases (a copy with the die width changed fails, as
do a missing database and the abstract of another macro); ``make
signoff`` now runs it with the check. ``tile-lef-check`` ran with its
selftest.

The tail is the tile's sign-off run followed by BIST (2,449 s). The tile's
scan shift beside them comes next at 2,037 s, since its one simulation of
all 40 chains runs on one core, and it outlasts the sign-off run alone.

Release 1.0
-----------

Release 1.0 is commit 9be0139. ``make signoff SIGNOFF_THREADS=7`` was run
on a clean clone of it, with nothing copied into its build folder, and every
step passed: both levels rebuilt to GDS with their ECO rounds and views,
SIGNOFF PASS in both sign-off runs, and every own check. The commits after
9be0139 change only the README, the integration manual and the run
records.

The command ran in two invocations in the same folder. The first built
every stage of both levels from synthesis to the tile's views and bump
files, ran the cluster's sign-off run (s13) and checks beside the tile
flow, and was stopped from outside two minutes into the tile's sign-off
run, with the tile's scan shift beside it. The second invocation was the
same command. Make found every database up to
date, so the flow steps wrote nothing (the placement stages' timing reports
were written again, 25 s and 11 s), and the command then ran both sign-off
runs and every own check from the start. Its table is the one below.

Flow steps
^^^^^^^^^^

Steps of the first invocation, every one passing:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result against the build folder that s11 and t16s judged
   * - cluster-synth to cluster-finish
     - 4,778
     - base layout
   * - cluster-eco, cluster-eco2, cluster-eco3
     - 2,080, 1,933, 2,069
     - netlists 0c2d7049a59b, 82d10ca29d6a, a4a65f9bd03b (md5), the same
   * - cluster-eco6
     - 2,291
     - netlist f079beef5b2c, the same
   * - cluster-views, cluster-landings
     - 300, 2
     - LEF, Liberty, netlist and SDC the same, SPEF apart from its date
       line, GDS apart from its record dates, landings the same file
   * - tile-synth, tile-floorplan, tile-place, tile-cts, tile-grt
     - 63, 85, 817, 664, 551
     - databases the same
   * - tile-route, tile-finish
     - 1,938, 445
     - ``6_final.odb`` 79493493ccdd, the same
   * - tile-eco (capture, shift and functional rounds)
     - 5,318
     - ``6_final.odb`` e31370425ca7, 1c5853dc1064, e8837b402fa0, the same
   * - tile-eco-clock
     - 1,866
     - ``6_final.odb`` 81b88e3ad22c, ``5_route.odb`` 6736a787ac4b, netlist
       7c977e7a2697, the same
   * - tile-views, tile-bumps
     - 154, 0
     - LEF, three Liberty files, netlist and four SDC files the same, SPEF
       apart from its date line, GDS apart from its record dates, bump
       files the same

The flow steps took 7 h 2 min from the start of synthesis to the bump
files.

Verdicts
^^^^^^^^

The second invocation's table, from its sign-off runs on (the flow steps
above it each passed in 0 to 25 s)::

   step                 verdict   seconds  log
   signoff-cluster      PASS         1361  build/signoff_all/signoff-cluster.log
   cluster-scan-shift   PASS          407  build/signoff_all/cluster-scan-shift.log
   cluster-vt           PASS            2  build/signoff_all/cluster-vt.log
   cluster-check        PASS           25  build/signoff_all/cluster-check.log
   cluster-bist         PASS           17  build/signoff_all/cluster-bist.log
   signoff-tile         PASS         2848  build/signoff_all/signoff-tile.log
   tile-scan-shift      PASS         2172  build/signoff_all/tile-scan-shift.log
   xcheck-netlist       PASS           73  build/signoff_all/xcheck-netlist.log
   tile-vt              PASS            3  build/signoff_all/tile-vt.log
   tile-check           PASS           27  build/signoff_all/tile-check.log
   flat-timing          PASS         1355  build/signoff_all/flat-timing.log
   tile-bist            PASS         1219  build/signoff_all/tile-bist.log
   make signoff: PASS

Run s14 is the cluster's sign-off run and t16c the tile's. They give::

   SIGNOFF PASS plover_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS plover_tile: 30 passed; not applicable: lock, frozen, antenna, faults

The ``lock`` check is not applicable in a clone outside this checkout's
folder, because the tool finds no locked limits beside it and so compares
nothing. The sign-off configurations and
limits are the same at 9be0139 and at the commits after it, and
``signoff run --only lock`` passes on both levels in this checkout.

Comparison with the README
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every figure in the two runs' reports equals the figure of the run that the
README cites, except the bench's wall time (``rtl_simulation_s``): 109 of
109 against s11, and 118 of 118 against t16s. Their ``record`` checks
pass against ``runs/signoff.csv``. The own checks give the README's
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - clean run
   * - cluster setup at SS, hold at FF
     - +1.6 ps, +5.0 ps
     - +1.6 ps, +5.0 ps (s14)
   * - cluster IR, VDD and VSS
     - 0.481%, 0.482%
     - 0.481%, 0.482%
   * - cluster power
     - 49.8 mW
     - 49.8 mW
   * - tile func setup at SS, hold at FF
     - +27.4 ps, +12.1 ps
     - +27.4 ps, +12.1 ps (t16c)
   * - tile IR, VDD and VSS
     - 1.586%, 1.561%
     - 1.586%, 1.561%
   * - tile power, workload, gather latency
     - 231.7 mW, 34,934 cycles, 7
     - 231.7 mW, 34,934 cycles, 7
   * - flat timing, func at SS
     - setup +5.8 ps, hold +16.0 ps, stall slack 68.3 ps
     - the same, in 29,340 of 29,340 registers
   * - flat timing, hold at FF
     - +5.0 ps
     - +5.0 ps in every mode
   * - scan shift
     - 8 chains a cluster, 40 in the tile
     - 8 and 40 chains flushed, 0 errors
   * - BIST
     - 19 SRAMs clean, 3 stuck bits found in the tile, 1 in the cluster
     - the same
   * - SLVT share
     - 11.5% cluster, 4.6% spine
     - the same

The eight flat-timing logs are byte for byte those of the flat-timing run
on t16s with s11 in the build folder. No difference was found, so neither
the README nor the flow changed.

Release runs
^^^^^^^^^^^^

With both levels passing, ``signoff run --release`` was run on the clean
clone's layouts, the cluster as run s15 (``signoff run
signoff/plover_cluster.toml -D variant=eco6 -j 4 --release``, about 36 min)
and the tile beside it as run t16cr (``-D variant=eco_clock -j 6
--release``, about 54 min), each with an ``--out`` of its own, so the
tile's ``levels`` check read s14::

   SIGNOFF PASS plover_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS plover_tile: 30 passed; not applicable: lock, frozen, antenna, faults

Both reports carry the release bars, and every figure but the bench's wall
time equals that of the release runs s12 and t16r in this checkout's build
folder, which passed 30 and 31 checks there with the ``lock`` check
included.

Earlier rebuild on two clones
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before the run above, the same commit's tile steps were run on a second
clean clone that was given copies of the cluster's views, while the first
invocation was still in the tile's ECO. That clone rebuilt every t16
database byte for byte. Its first sign-off run, t16m1, failed the
``levels`` and ``record`` checks, because the copied cluster GDS had other
record dates than the GDS that s13 had judged::

   fail plover_cluster: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 32.511, recorded as 231.68 (within 4.63)

With no cluster run found for that GDS, the tile's power left out the four
clusters' 4 x 49.79 mW. With s13's GDS copied in, run t16m gave SIGNOFF
PASS, 30 passed, with every figure equal to t16s's, and flat timing, tile
BIST, scan shift, the four-state check, the SLVT share and the floorplan
check passed on it. Scan shift and the four-state check first failed in
that clone for want of the cluster's round 6 database, which was then
copied in. The clean run above replaces that split record.
