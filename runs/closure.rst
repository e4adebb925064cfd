Closure runs c10, c11, t6 and their sign-off
============================================

These runs rebuilt both levels with the grids of the power grid trials
(``runs/power_grid.rst``), the south-edge test pins at the feet of the
channel and the west column, the scan ports false in func and mbist mode, and
hold repaired in the flow at global route. Each started from the stage that
its inputs changed, by make alone.

Cluster c10 and c11
-------------------

Run c10 rebuilt the cluster from the floorplan with M5 pairs every 2.7 um,
a 20% slew margin for repair, and a 15 ps hold margin at global route. Its
tree met setup and hold on placement estimates (setup +0.3 ps, hold +0.7 ps
at FF, 4,248 hold buffers as in c7). Global route had no overflow
(20.65% of the resources used), so the denser M5 cost no overflow. The hold
repair at global route then took 1,183 s and about 2,900 buffers (+1.6%
area), left one endpoint at -15.2 ps (RSZ-0064), and the incremental route
after it had not ended after 66 minutes. A stack sample showed it in
``FastRouteCore::findNetsNearPosition`` under ``updateDirtyRoutes``, working
through the congestion that the new buffers made. The run was stopped.

Run c11 took the same tree with a 10 ps margin at global route. The repair
met it with 1,218 hold buffers (+0.7% area, 494 s), and the incremental route
after it had not ended after 39 minutes either; a stack sample showed it maze
routing the dirty nets again and again. A global route of the same tree with
no repair, started beside it as a hedge (``SKIP_INCREMENTAL_REPAIR=1``, flow
variant ``hedge``, four threads), ended in 1,150 s with no overflow, and its
database was copied into the base variant for the detailed route; that copy
is the one hand step of these runs, and the cluster's configuration now sets
``SKIP_INCREMENTAL_REPAIR`` so that make gives the same database. Without
repair the global route read setup -64.0 ps (TNS -3,623 ps, 177 endpoints)
and hold -34.3 ps at FF (59 endpoints). Setup, hold and slew are therefore
left to the routed ECO, which now repairs setup before hold.

Tile t6
-------

Run t6 rebuilt the tile from the floorplan. The floorplan check passed with
the new rules (56 bumps, 7 columns of 8 rows alternating VDD and VSS; 16 M7
bands, 33.33% of 5,535 tracks, landings at most 21.8 um apart; 119 south
pins, all in the channel or the west column), and so did its bad cases. The
IR trial on the placed database read 1.58% on VDD and 1.55% on VSS. Placement
met setup by 56 ps.

Its first tree put the 20 ps test-mode hold margin on the port paths too:
three hold buffers on ``out_axis_tready`` cost 39 ps of functional setup
(``u_result_streamer.return_cluster[0]``, -39.2 ps). Test-mode hold now keeps
the flow's 10 ps on paths from ports and adds the 20 ps only on register
paths, and the tree then read -25.6 ps. Global route of that tree ended
without overflow after 37 extra iterations (2,335 s) but stopped in repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'chain_port_scan_in_9/Y' and net 'chain_repeater_scan_in_9_net' ...

The chain repeaters of the scan inputs had taken every pin of the pin
buffer's net, the pin buffer's own output included, so each repeater's input
was left undriven and its output had two drivers. The repeater now takes
only the loads, and the tree stage stops unless each straight run has one
driver and one load. The tile was rebuilt from the tree.

Both levels then took their global route without repair. The cluster's
route (c11, six threads) ended with no router violation in 1 h 21 min, and
its extracted timing read setup -49.3 ps (TNS -1,380 ps, 75 endpoints) and
hold -29.5 ps at FF (69 endpoints), to be repaired by the ECO stage. The
tile's global route without repair (t6, flow variant ``quick``, copied into
the base like the cluster's) ended with no overflow after 37 extra
iterations (2,844 s). It read setup -48.9 ps, all on the result streamer's
return registers behind ``out_axis_tready``, and hold -68.7 ps at FF (TNS
-1,280 ps).

Cluster sign-off s3
-------------------

The whole run on the routed c11 base (``signoff run
signoff/plover_cluster.toml --record``) passed 26 checks, DRC, the LVS trace,
routing, power (49.7 mW) and gate-level simulation among them. IR now meets
its share:

::

   Percentage drop  : 0.48 %      (VDD)
   Percentage drop  : 0.48 %      (VSS)

against 0.82% and 0.94% in s2, fed at the same 168 landing points a rail
(``make cluster-landings`` rebuilt them unchanged). The ``ir`` check still
failed only because the two pending rows for it had nothing left to excuse.
Slack and electrical fail as the route left them: setup -49.3 ps at SS on 75
endpoints (``u_array.accumulate_first`` into the accumulators), hold
-29.5 ps at FF on 69 endpoints and -19.2 ps at TT, 29 pins over the slew
limit at SS (worst ``scan_output_6/A`` 388 ps) and three clock-gate enables
at TT up to 327 ps. SLVT is 11.5% of 56,163 cells (``make cluster-vt``).

The routed ECO (``make cluster-eco``) first failed on RSZ-0089, since the
script had not read the platform's wire resistances, which setup repair
needs. With them it resized and inserted 395 cells (355 hold buffers) and
found no endpoint under 0 ps on its estimates. The detailed route of the
2,377 nets on and beside them ended with no violation (4,568, 192, 137, 0)
and no DRT-1231, the new cells standing a site apart from their neighbours.
The ECO's final report (flow variant ``eco``, extracted, each corner read on
its own) reads:

::

   setup slow wns     -0.1 ps  tns       -0.1 ps
   hold  slow wns     13.2 ps  tns        0.0 ps
   hold  fast wns     -2.7 ps  tns       -2.7 ps
   failing endpoints at any corner: setup 1, hold 1

Its sign-off run s4 (``-D variant=eco``, its own output folder) passes
electrical, with every slew pin of s3 repaired, and leaves setup -0.085 ps at
SS on one endpoint (``u_array.accumulate_first`` into lane 23's accumulator)
and hold -2.7 ps at FF on one (``u_requant``); its other checks had not ended
when this record was written.

Tile t6
-------

The tile's detailed route (eight threads) ended with no violation after
three optimization and two guide iterations (7,802, 1,169, 787, 41, 9, 0).
Its final report reads setup -12.9 ps at SS (the result streamer's return
registers) and hold -68.9 ps at FF (TNS -1,360 ps), which the tile's ECO
(``make tile-eco``) has not yet repaired. SLVT is 3.9% of 25,899 cells
(``make tile-vt``). The route picture shows every test wire down the channel
or the west column and none over a cluster.

Tile sign-off t6s
-----------------

The tile was signed off in two runs of its own: every check but DRC and the
bench's (``--only`` with the rest, run t6s, 1,273 s of checks) and DRC alone
(run t6d). Run t6s passed 18 checks, LVS trace, routing, power (230.9 mW),
equivalence and gate-level simulation among them. IR meets the tile's share,
as the grid trial predicted to the hundredth:

::

   Worstcase IR drop: 1.11e-02 V   Percentage drop  : 1.58 %   (VDD)
   Worstcase IR drop: 1.08e-02 V   Percentage drop  : 1.55 %   (VSS)

against 8.71% and 7.01% in t5s (maps ``runs/plover_tile_ir_*.png``); the
``ir`` check failed only on its stale pending row. Open:

.. list-table::
   :header-rows: 1

   * - check
     - t5s
     - t6s
   * - slack
     - setup -58.3 ps (scan chains in func), hold -7.8 ps at FF in shift
     - setup -31.2 ps (8 endpoints behind ``out_axis_tready``), hold
       -68.9 ps at FF (164 endpoints), no repair after global route
   * - electrical
     - 107 slew pins, worst 748 ps on the scan inputs over the clusters
     - 159 slew pins, worst 856 ps (``u_crossbar.gd_data[430]/SI``); none
       on the test wires
   * - clocks
     - clock-pin slew 64.7 ps at TT, one port register over
     - clock-pin slew 128 ps at TT on 12 crossbar flops, 35 port registers
       up to 75.6 ps from the mean
   * - ir
     - 8.71% VDD, 7.01% VSS
     - 1.58% VDD, 1.55% VSS (met)
   * - crossings
     - pass
     - ``scan_in`` unclocked in func and mbist; a static entry with its
       reason passes in the crossings-only run t6x
   * - macros
     - pass
     - the tile was built on c8's cluster abstract, whose obstructions differ
       from c11's in 10 layers

The goals errored because t6s left the bench out; both goals are met in the
bench. The DRC run t6d had not ended after 65 minutes, when the session
closed, so the tile's DRC on layout t6 is not known. Run s4 read IR 0.48% on
the ECO'd cluster too, and its remaining checks had not ended either. Not run in this session: the tile's ECO, a whole tile run with the
bench and DRC together, ``--record`` for the tile, flat timing, scan shift,
BIST and the four-state check on the new final netlists, and the cluster's
ECO sign-off (its detailed route had not ended).
