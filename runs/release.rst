Clean rebuild of commit 9be0139
===============================

``make signoff SIGNOFF_THREADS=7`` was started on a clean clone of commit
9be0139, the first commit whose ``make signoff`` runs the cluster's sign-off
run and checks beside the tile flow. Nothing was copied into that clone's
build folder. The cluster came out of it identical to the layouts that s11,
s12 and the tile's t16 runs were made on, and every cluster step passed.
Its tile steps from synthesis through the functional ECO round then passed
too, each final database the same as t16's (``6_final.odb`` of the base
layout and of the three ECO rounds, md5 79493493ccdd, e31370425ca7,
1c5853dc1064, e8837b402fa0). It was still in the tile's clock ECO when this
record was written, and it cannot reach the tile's sign-off run in the time
available, since the whole command takes about 7 h 45 min on this machine.

The tile's part was therefore run on a second clean clone of the same
commit, which was given copies of the cluster's hand-off views and its scan
chain record from the build folder, and the first clone's cluster sign-off
run. Those views match the ones that the first clone wrote: the LEF, the
three Liberty files, the netlist and the four SDC files byte for byte, the
SPEF apart from its date line and the GDS apart from its record dates. The
second clone ran the tile's make steps of ``make signoff`` one after the
other with the same arguments, then the tile's sign-off run and own checks
with the commands of ``scripts/signoff_all.sh``. This is the computation
that ``make signoff`` does after the cluster's views, split over two
folders. ``make signoff`` has not run to its end as one command.

Cluster
-------

Steps of the first clone, all passing:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - cluster-synth to cluster-finish
     - 4,778
     - base layout
   * - cluster-eco, cluster-eco2, cluster-eco3
     - 2,080, 1,933, 2,069
     - netlists 0c2d7049a59b, 82d10ca29d6a, a4a65f9bd03b (md5), as in the
       build folder
   * - cluster-eco6
     - 2,291
     - netlist f079beef5b2c, as in the build folder
   * - cluster-views, cluster-landings
     - 300, 2
     - views as in the build folder, landings the same file
   * - signoff-cluster (s13)
     - 1,585
     - SIGNOFF PASS, 29 passed
   * - cluster-scan-shift, cluster-vt, cluster-check, cluster-bist
     - 480, 4, 25, 16
     - 8 chains flushed, SLVT share, floorplan rules, BIST clean with the
       stuck bit in SRAM 2 found

Run s13 (``signoff run signoff/plover_cluster.toml -D variant=eco6 -j 7``)
gives::

   SIGNOFF PASS plover_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults

All 109 of its figures equal s11's (setup +1.6 ps, hold +5.0 ps at FF,
power 49.8 mW, IR 0.481% and 0.482%), and its ``record`` check passes
against ``runs/signoff.csv``. Its ``lock`` check is not applicable, since the
clone's folder has no locked limits beside it (``there is no ../shared/lock,
so nothing was compared``); in the checkout that s11 and t16s ran in, it
passes.

Tile
----

Steps of the second clone:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - databases against the build folder's t16
   * - tile-synth, tile-floorplan, tile-place
     - 43, 50, 494
     - ``2_floorplan.odb`` and ``3_place.odb`` the same
   * - tile-cts, tile-grt
     - 526, 525
     - ``4_cts.odb`` and ``5_1_grt.odb`` the same
   * - tile-route, tile-finish
     - 2,154, 544
     - ``5_route.odb``, ``6_final.odb`` and netlist the same, SPEF apart from
       its date line, GDS apart from its record dates
   * - tile-eco (capture, shift and functional rounds)
     - 5,746
     - each round's ``5_route.odb``, ``6_final.odb`` and netlist the same
   * - tile-eco-clock
     - 1,770
     - ``5_route.odb``, ``6_final.odb`` and netlist (7c977e7a2697) the same,
       SPEF apart from its date line, GDS apart from its record dates
   * - tile-views, tile-bumps
     - 157, 0
     - LEF, Liberty, netlist and SDC the same, bump files the same

The tile's first sign-off run on this rebuild, t16m1 (``signoff run
signoff/plover_tile.toml -D variant=eco_clock -j 7``, 2,765 s, with s13 in
its default folder), gives::

   SIGNOFF FAIL plover_tile (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, antenna, faults
   fail plover_cluster: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 32.511, recorded as 231.68 (within 4.63)

Both misses come from the split. The second clone's cluster GDS was the
build folder's copy, whose record dates differ from the GDS that s13
judged, so the levels check found no cluster run for it, and the tile's
power then left out the four clusters' 4 x 49.79 mW (231.68 - 199.16 =
32.52 mW). The IR drop, 0.886% on VDD, left the clusters' currents out for
the same reason. Every other check passes, and every other figure equals
t16s's (setup +27.4 ps, hold +12.1 ps). The first clone's cluster GDS was copied over the second
clone's (same content, s13's file) and the whole run was repeated as t16m
(2,802 s)::

   SIGNOFF PASS plover_tile: 30 passed; not applicable: lock, frozen, antenna, faults

All 118 of its figures equal t16s's: func and mbist setup +27.4 ps at SS,
shift and capture +873.8 ps, hold +18.1 ps at SS and +12.1 ps at FF,
clock-pin slew 48.9 ps at TT, IR 1.586% on VDD, power 231.7 mW, 34,934
workload cycles and a gather latency of 7, 0 DRC and 0 route violations.
Its ``record`` check passes against ``runs/signoff.csv``.

On t16m with s13, ``make flat-timing`` passes in every mode and corner with
29,340 of 29,340 registers clocked (func setup +5.8 ps, hold +16.0 ps at SS
between registers, 1,261 s), and ``make tile-bist`` passes in its four runs
(1,125 s). ``make tile-scan-shift`` flushes all 40 chains (2,086 s).
Of the tile's own checks, the SLVT share (``make tile-vt``), the floorplan
check (``make tile-check``) and the four-state check (``make
xcheck-netlist``) pass too, so every step of ``make signoff`` passed on the
two clones. The scan shift and the four-state check first
failed because the second clone held no cluster database (``FAIL scan shift
tile: no stitched cluster database``, ``FAIL xcheck netlist: no
.../eco6/6_final.v``); the first clone's round 6 database, netlist and scan
chain record were copied in, and both were run again.
