Closure runs t15 and t16
========================

Layout t14 met every sign-off check but one. Its clock-pin slew at typical
was 117.4 ps against 60 ps on 22 of 4,525 pins, all on the west spine leaf
``clknet_leaf_46_clock_spine_west`` beside the weight SRAMs. Runs t15 and
t16 rebuild the tile from its tree stage on the same placement, with the
scripts of the commits that first record them here.

Cause
-----

The tree stage hangs the held-back clock gates on their nearest leaves and
then sizes the stall gates. Sizing moves each gate to the centre of its
loads, and nothing hung it again. The weight SRAMs' stall gate and its copy
ended 49 um from the leaf that they hung on, so the leaf's sinks spanned 62
by 73 um, on a leaf that already carried nine large clock gates.

Run t15 (commit 39d0b45) ran the width split a second time after the
sizing. It split that leaf, but the copy of the leaf buffer is fed from the
net above, and that net then ran to the far gates. On the tree stage the
east upper net ``clknet_1_0__leaf_clock_spine_east`` reached 177 um with
221.5 ps at its worst sink at the slow corner, and the two flops that the
tree builder had left on it got worse. ``signoff run signoff/plover_tile.toml
-D variant=base --only clocks`` on t15's routed layout, before its ECO::

   fail slew/func/TT: 133.22 ps (at most 60), u_crossbar.bk_req[1]$_SDFF_PN0_/CLK; 17 of 4525 pins over

The leaf's own flops stayed at 63.1 to 91.4 ps. Its load, not its width,
held them there: an ICGx8DC clock pin is 5.7 to 6.7 fF against 0.5 fF for
an SDFHx1, and the leaf carried 75.1 fF of clock pins where a leaf of 30
flops carries 16 fF. The t15 chain was stopped in its ECO.

Fix
---

Run t16 (commit 7f8070d) does three things after the gates are sized.

* Every clock gate is hung again on the leaf nearest to where it now stands
  (8 gates moved, the weight SRAMs' stall gate and its copy among them).
* A flop on a net that drives leaf buffers moves to the nearest leaf below
  that net (``bk_req[1]`` and ``gd_data[252]``).
* A leaf with more than 30 fF of clock pins is halved, up to three times.
  The west leaf went to four parts and two east leaves to three and two.

A first version of the last step read the slews from the timer after each
split. Every part of a split leaf read the same slew as the leaf before the
split (80.1 ps on each of seven parts), so that version split without
effect, and telling the timer that the network had changed dropped the
constraints (STA-0351). The step now counts the clock pins' capacitance
from the library, which needs no timing.

The flop clock slews at the slow corner on placement estimates, read in a
fresh session on each tree stage's database:

.. list-table::
   :header-rows: 1

   * - pin
     - t15
     - t16
   * - ``u_crossbar.bk_req[1]``
     - 115.4 ps
     - 45.9 ps
   * - ``u_crossbar.gd_data[252]``
     - 55.5 ps
     - 33.2 ps
   * - ``u_weight_store.u_weight_bist.fail[1]``
     - 93.8 ps
     - 42.4 ps
   * - worst flop
     - 115.4 ps
     - 58.6 ps (``cluster_bist_fail[14]``)

The tree stage's own report on t16 gives func setup +24.4 ps, hold +20.5 ps
at SS and +9.7 ps at FF, and a core skew of 85.7 ps at SS (t14: 199.8 ps).

Route and ECO of t16
--------------------

The global route has no overflow, and the detailed route ends with no
violation. The routed ECO then runs its three rounds as for t14.

.. list-table:: Flow reports, func at SS unless noted
   :header-rows: 1

   * - stage
     - setup
     - hold SS / FF
     - shift hold SS / FF
   * - global route
     - +8.9 ps
     - +19.1 / +3.7 ps
     - -105.0 / -48.7 ps
   * - routed, before the ECO
     - +28.7 ps
     - +20.8 / +1.3 ps
     - -156.5 / -76.0 ps
   * - after the three rounds
     - +27.5 ps
     - +22.1 / +12.1 ps
     - +15.7 / +12.1 ps

The capture round changed 376 cells, the shift round 27 and the functional
round none. Each rerouted to no violation.

``--only clocks`` on t16's routed base read two pins over the limit::

   fail slew/func/TT: 64.743 ps (at most 60), cluster_bist_fail[14]$_SDFF_PN0_/CLK; 2 of 4525 pins over

Those flops and ``cluster_bist_fail[12]`` (59.4 ps) sit at the far end of
``clknet_leaf_47_clock_spine_west``, 28 um east of a buffer at the leaf's
west end. They read 67.8 to 72.4 ps at the slow corner on the extracted
parasitics, while no other register clock pin was over 56.4 ps there. The
halving by load did not see that leaf, since its 32 flops carry under 30 fF.
A clock ECO (flow variant ``eco_clock``, commit d38933c) moves every register
clock pin over 60 ps at the slow corner to the nearest other spine leaf and
routes only the leaf nets on each move again. It moved the three flops to
two leaves 21.7 to 23.8 um away, and its route ended with no violation.

Sign-off (t16s)
---------------

The flow's final report on the clock ECO's layout gives func setup +27.6 ps,
hold +18.1 ps at SS and +12.1 ps at FF, and shift hold +15.6 ps at SS. The
first whole sign-off run on it, with t14's pending row still in place,
passed every check of ``clocks`` and failed only on that row::

   fail pending/*: nothing fails under the pending row plover_tile:clocks: remove the row

With the row removed, the whole run t16s (``signoff run signoff/plover_tile.toml
-D variant=eco_clock -j 10 --record``, scripts of commit d38933c) gives::

   SIGNOFF PASS plover_tile: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - t14s2
     - t16s
   * - setup, worst mode and corner
     - +15.8 ps
     - +27.4 ps (func, SS)
   * - hold, worst mode and corner
     - +7.2 ps (FF)
     - +12.1 ps (FF), +18.1 ps at SS
   * - clock-pin slew at typical
     - 117.4 ps, 22 of 4,525 pins over 60 ps
     - 48.9 ps, none over
   * - IR, VDD / VSS
     - 1.59% / 1.56%
     - 1.59% / 1.56%
   * - power
     - 231.7 mW
     - 231.7 mW
   * - workload, gather latency
     - 34,934 cycles, 7
     - 34,934 cycles, 7

The cluster's whole run with the release bars, s12 (``signoff run
signoff/plover_cluster.toml -D variant=eco6 -j 4 --release``), gives SIGNOFF
PASS with 30 checks on the round 6 netlist, setup +1.6 ps and hold +5.0 ps at
FF, as s11. The tile's whole run with the release bars on the same layout,
t16r (``-j 12 --release``, commit 4aac681), gives::

   SIGNOFF PASS plover_tile: 31 passed; not applicable: frozen, antenna, faults

The project's own checks on the t16 netlist (md5 7c977e7a2697) and the
cluster's round 6, with the scripts of commit d38933c:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (on t16s with s11)
     - passes in every mode and corner, 29,340 of 29,340 registers clocked;
       func setup +5.8 ps and hold +16.0 ps at SS, hold +5.0 ps at FF;
       stall slack at least 68.3 ps at SS, enable leg 373.6 ps against its
       283 ps share (reported)
   * - tile scan shift
     - 40 chains flushed, 29,315 flops, longest 775, 1,621 s
   * - tile memory BIST
     - passes, all 19 SRAMs clean and each stuck bit found, 719 s
   * - four-state check
     - passes, ``scan_out`` left out and named
   * - SLVT share
     - 4.6% of 27,652 spine cells
   * - floorplan check
     - passes, and its bad cases fail

Clean rebuild
-------------

``make signoff SIGNOFF_THREADS=8`` was started on a clean clone of commit
39d0b45 beside these runs. It rebuilt the cluster from synthesis through its
sixth ECO round in about 2 h 55 min, and its round 3 and round 6 netlists
match this build folder's (md5 a4a65f9bd03b and f079beef5b2c), so the
cluster's layouts repeat from make alone. It was stopped there, because
that commit's tile tree stage was replaced by t16's. Not run: ``make
signoff`` to its end on a commit with t16's scripts, and the tile's release
run on a clean rebuild.
