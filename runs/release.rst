Release 1.0
===========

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
----------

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
--------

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
--------------------------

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
------------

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
-----------------------------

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
