Plover-ECU integration
======================

The tile (``plover_tile``) is one hard macro of 356.4 x 399.6 um in ASAP7.
Four hardened clusters (``plover_cluster``) and the spine between them are
inside it, and the chip sees only the tile's ports, its supply bumps and its
views. This manual gives what the chip needs to place, supply, clock, test
and time the tile. The ports and registers themselves are defined in the
interface manual, and the reasons behind the plan in the specification.

Positions are in um from the tile's lower left corner. Figures from a layout
or a sign-off run name the run, as listed in the table of runs (runs t5b and
t5s for the tile, s2 for the cluster).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 0, 0 to 356.4, 399.6
   * - core
     - 1.08 in from every edge
   * - clusters 0 to 3
     - NW, NE, SW and SE, each 157.086 x 151.2, placed N, FN, FS and S
   * - west I/O column
     - x 0 to 31.104, with the neighbor-list SRAM
   * - spine
     - y 152.28 to 247.32, with the weight SRAMs at its centre
   * - channel between the clusters
     - x 188.19 to 198.186 (9.996 um)

The values are those of layouts t5b and t6, which share the outline. The outline follows the cluster abstract,
so a change of the cluster's size moves every figure in this table.

Pins
----

All signal pins are on the west and south edges.

.. list-table:: Pins of the placed trial t8 (flow variant west)
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - ports
     - position
   * - west
     - M6
     - ``clk``, ``rst_n``, ``in_axis_*``, ``out_axis_*``, ``nbr_*`` (312
       pins)
     - level with the spine
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_clk``
     - x 21.744 to 29.040, at the foot of the west column
   * - south
     - M3, M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 7 and 16 to 23 (clusters
       0 and 2)
     - x 21.840 to 25.584, at the foot of the west column
   * - south
     - M3, M5
     - ``scan_in`` and ``scan_out`` of chains 32 to 39
     - x 2.124 to 2.628 and 22.320 to 22.992, at the foot of the west column
   * - south
     - M3
     - ``test_mode``, ``scan_en``
     - x 188.748 and 188.820, at the foot of the channel
   * - south
     - M3
     - ``scan_in`` and ``scan_out`` of chains 8 to 15 and 24 to 31 (clusters
       1 and 3)
     - x 195.444 to 197.676, at the foot of the channel

The ring and ``scan_clk`` moved from the channel to the west column after
run t7, where a net from the channel to the ring node had to go round by the
die's south edge. Positions are those of the placed trial t8; the routed
layout of that floorplan has not been built.

No tile wire crosses a cluster. Each chain pin through a cluster has a
buffer beside it and a repeater where the channel or the column meets the
spine.

Port budgets
^^^^^^^^^^^^

Each synchronous port is constrained by an external delay against the mean
clock arrival at the tile's own registers of its clock. The chip must
therefore launch and capture these signals from registers clocked at that
mean arrival (see Clocks). In the SDC views the reference is written as a
``-reference_pin`` on one register of the layout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - external delay
     - left inside
   * - ``in_axis_*``, ``out_axis_*``
     - ``clk``
     - func, mbist
     - 380 ps
     - 563 ps
   * - ``nbr_*``
     - ``clk``
     - func, mbist
     - 470 ps
     - 473 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - func, mbist
     - 1.8 ns
     - 2.2 ns
   * - every synchronous port
     - ``scan_clk``
     - shift, capture
     - 3.0 ns
     - 7.0 ns

In func and mbist the outputs are timed into 4 fF (streams) or 8 fF (the
others), and in the test modes into 8 fF. Inputs are driven by a
``BUFx2_ASAP7_75t_L``. ``rst_n`` and ``ring_rst_n`` have no
budget. Each meets a synchronizer and is bounded to one ``clk`` period
(943 ps) from the port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - clocks
   * - ``clk``
     - 943 ps
     - the core of the spine and every register of the four clusters
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - the ring node and the ring side of the register crossing
   * - ``scan_clk``
     - 10 ns
     - every register in shift and capture

Each domain's root has a clock mux (``plover_clock_mux``, an ``AO22x2`` with
an inverter on its select) that passes ``scan_clk`` when ``test_mode`` is 1.
``test_mode`` is static in every mode and must not change while any clock
runs, because the mux is a plain AND-OR select with no glitch protection.
The clusters take the muxed core clock (``u_core_clock_mux``) on their
``clk`` pins, and the ring node the muxed ring clock (``u_ring_clock_mux``).

Insertion delay
^^^^^^^^^^^^^^^

The table gives the mean arrival of the active edge at the tile's register
clock pins, as sign-off run t16s reports it for the port skew check, where
every port register lies within its limit of that mean. The port budgets
count from this mean. A cluster register is clocked
later than its cluster's ``clk`` pin by the cluster's own figure, which the
cluster's hand-off Liberty views carry as their clock tree paths.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - clock
     - registers
     - modes
     - SS
     - TT
     - FF
     - run
   * - ``clk``
     - 770 stream and neighbor-link port registers
     - func, mbist
     - 491.6
     - 362.8
     - 288.6
     - t16s
   * - ``ring_clk``
     - 34 ring port registers
     - func, mbist
     - 734.8
     - 533.2
     - 414.6
     - t16s
   * - ``scan_clk``
     - 815 port registers of both domains
     - shift, capture
     - 627.0
     - 466.4
     - 373.8
     - t16s
   * - ``clk`` from the cluster's pin
     - cluster, earliest to latest
     - all
     - 145.9 to 260.9
     - 109.3 to 213.1
     - 88.5 to 190.1
     - hand-off Liberty of round 6

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are asynchronous,
low active, and may be asserted alone. Each is synchronized into its own
domain and into the other one, so its low time must cover the synchronizers
and the clusters' reset pipeline, as the specification derives.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time, func and mbist
     - minimum low time, shift and capture
   * - ``rst_n``
     - 17 ns
     - 8 ``scan_clk`` periods (80 ns)
   * - ``ring_rst_n``
     - 17 ns
     - 8 ``scan_clk`` periods (80 ns)

The port behaviour around each reset is given in the interface manual,
section "Reset".

Supply
------

The tile has one supply, VDD and VSS at 0.7 V nominal, and takes it only
from bumps over its area. The chip provides the bumps and nothing else. The
grid from M1 to M9 is the tile's own, and its M9 straps are the tile's supply
pins.

The figures below are those of the current flow scripts for the tile's grid
(its power grid and bump steps), with the setting that holds each where there
is one. The final layout t16 was built with this grid, and its sign-off run
t16s reads 1.59% of drop on VDD and 1.56% on VSS at the workload's power,
with no DRC marker. Layout t14 read the same. Layouts t6, t7 and t12 had the same grid with M7 straps
of 0.70 um, over the deck's 0.64 um maximum (rule M7.W.2), and read 1.58%,
1.76% and 1.58% on VDD. Layout t5b was
built with an earlier grid of one 1.6 um M9 strap under each bump column and
1.6 um M8 pairs every 25 um, and read 8.71% and 7.01%.

.. list-table:: Tile grid and bumps
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - value
     - setting
   * - bump pitch
     - 50 um in both directions
     - ``TILE_BUMP_PITCH``
   * - bump pad
     - 16 um
     - ``TILE_BUMP_PAD``
   * - bump pattern
     - VDD and VSS alternate along every row and every column. The columns
       are placed so that each cluster's centre column lies as near a bump
       column as the pitch allows, and the rows are centred on the core.
     -
   * - M9 (vertical)
     - VDD and VSS straps of 1.9 um in pairs, one pair every 6.0 um from
       1.0 um, which gives each rail about a third of the layer. Every pad covers at
       least two straps of its own net.
     - ``TILE_WIDE_STRAP``, ``TILE_WIDE_PITCH``
   * - M8 (horizontal)
     - the same straps and pitch as M9
     - ``TILE_WIDE_STRAP``, ``TILE_WIDE_PITCH``
   * - M7 (vertical)
     - VDD and VSS pairs of 0.64 um straps, 0.88 um
       centre to centre, on the west clusters' centre column and on the east clusters' centre column,
       each repeated every M7 band period
     -
   * - M6 and M5 outside the clusters
     - 0.288 um pairs every 5.4 um on M6, 0.12 um pairs every 5.4 um on M5
     -
   * - M1 and M2
     - cell rails, 0.018 um, every 0.54 um
     -
   * - vias
     - V6 arrays at a cut pitch of 0.34 by 0.08 um, V8 at 0.114 um and at
       most 6 by 6 cuts
     -

M8 and M9 carry only the supply. The chip must meet the tile's M9 straps from
its bumps and route nothing of its own on M8 or M9 over the tile.

Landings on the clusters
^^^^^^^^^^^^^^^^^^^^^^^^

Each cluster's grid ends in horizontal M6 straps (0.288 um, a VDD and VSS
pair every 5.4 um), which are its supply pins. The tile's M7 pairs land on
them through V6 arrays wherever they cross, so every cluster is fed along
each of its M6 straps at the M7 pairs' positions. The specification's limit
for the spacing of these landings is 25 um. The cluster's own IR analysis
assumes landings every 25 um from its west edge, which is the widest spacing
allowed, and the committed feed points are generated from the routed cluster
by ``make cluster-landings``.

Reserved M7 bands
-----------------

The chip reserves a third of the M7 tracks over the tile for its own
north-south buses. The tile's core width is divided into 15 band periods
(``TILE_M7_BANDS``), and the last third of each period is blocked on M7 in
the tile's layout. The tile's M7 straps and signal wires stay in the other
two thirds.

.. list-table::
   :header-rows: 1

   * - item
     - value (layout t5b)
   * - band period
     - 23.616 um (the core width of 354.24 um over 15)
   * - reserved band
     - 7.872 um wide, full core height (y 1.08 to 398.52)
   * - first band
     - x 16.824 to 24.696, then every 23.616 um up to x 347.448 to 355.32

The current flow scripts shift the bands so that both clusters' centre
columns fall in the middle of a free stretch, so the band positions of the
next layout will differ from those above while the period and width stay.

The tile's LEF abstract is written with every layer from M1 to M9 obstructed
over the whole outline, so it does not show the free bands. Until the
abstract carries them, the chip must take the bands from this section.

Scan
----

Every flop of the tile is on a scan chain except the first stage of each
synchronizer. The chains are stitched by location after placement, one
clock domain each, and the cluster's chains pass through its ``scan_in`` and
``scan_out`` pins.

.. list-table:: Chains of layout t5b
   :header-rows: 1

   * - chains
     - domain
     - flops
     - ``scan_out``
   * - 8k to 8k + 6, in cluster k
     - core
     - 775 each
     - inverted
   * - 8k + 7, in cluster k
     - core
     - 774
     - true
   * - 32 to 34
     - core, spine
     - 571 each
     - inverted
   * - 35 to 38
     - core, spine
     - 570 each
     - true
   * - 39
     - ring
     - 270
     - true

The tile has 29,059 scan flops in 40 chains, which ``make tile-scan-shift``
traced and shifted on the final netlist of layout t5b.

Every scan flop has only an inverted output, so the data inverts at each
flop. A bit applied at ``scan_in`` before rising edge k of ``scan_clk``
appears at ``scan_out`` after edge k + n - 1 of a chain of n flops, and it is
inverted there when n is odd, as the ``scan_out`` column shows. The stitching
step writes the order and polarity of every flop into ``scan_chains.txt``
beside the database, which pattern generation needs.

.. list-table:: Test modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - shift
     - 1
     - 1
     - ``scan_clk``, 10 ns
   * - capture
     - 1
     - 0
     - ``scan_clk``, 10 ns

``test_mode`` is set before ``scan_clk`` starts and is held for the whole
test. Every clock gate is open while ``scan_en`` is 1. ``rst_n`` and
``ring_rst_n`` are held high through shift, as the shift simulation does.
Both domains run on ``scan_clk`` in test, so chain 39 is shifted with the
others.

Memory BIST
-----------

Each of the 19 SRAMs has March C- BIST, run in mbist mode on the functional
clocks with ``test_mode`` and ``scan_en`` at 0. BIST is started and read
through the register ring only, with these registers of the interface
manual.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - addr
     - register
     - use
   * - 0x07
     - ``BIST_SELECT``
     - bit 0 the 16 feature-bank SRAMs, bit 1 the two weight SRAMs, bit 2
       the neighbor-list SRAM
   * - 0x01
     - ``CONTROL``
     - write 0x0010 (``BIST_START``)
   * - 0x02
     - ``STATUS``
     - bit 9 ``BIST_RUNNING``, bit 10 ``BIST_DONE``, bit 11 ``BIST_FAIL``
   * - 0x08
     - ``BIST_FAIL_BANKS``
     - bit 4k + s: SRAM s of cluster k failed
   * - 0x09
     - ``BIST_FAIL_SPINE``
     - bit 0 weight SRAM 0, bit 1 weight SRAM 1, bit 2 neighbor-list SRAM

The selected engines run together. A 256-word SRAM takes about 2,600 ``clk``
cycles and the neighbor-list SRAM about 20,500, so a run of all 19 ends in
about 20 us at 943 ps. ``BIST_START`` is refused (``REFUSED`` in ``STATUS``)
while a layer runs, a loader is armed, a BIST runs or the streamer holds
unsent results, and when ``BIST_SELECT`` is 0. ``in_axis_tready`` and
``nbr_ready`` are low while BIST runs. BIST leaves the tested memories at
zero and clears their complete flags, so features, weights or the neighbor
list must be loaded again before the next layer.

The record "BIST on the final netlists" gives the results of this sequence
on the final netlists of runs s2 and t5s, clean and with a stuck bit in one
SRAM model.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases, into ``build/flow/plover_tile/views/`` and
``build/flow/plover_cluster/views/``. ``TILE_FINAL`` and ``CLUSTER_FINAL``
name the results folder of the flow variant that the views come from. By
default these are the cluster's sixth ECO round (``eco6``) and the tile's
clock ECO after its routed ECO rounds (``eco_clock``). ``make tile-views`` and ``make cluster-views`` make
one level's views. Every timing view is written in an OpenROAD session of
its own with a single corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - content
   * - layout
     - ``plover_tile.gds``
     - the final GDS, with the clusters' GDS merged in
   * - abstract
     - ``plover_tile.lef``
     - outline, pins and supply pins, every layer obstructed
   * - timing model
     - ``plover_tile_slow.lib``, ``plover_tile_typical.lib``,
       ``plover_tile_fast.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with
       propagated clocks and without the board's driving cell
   * - netlist
     - ``plover_tile.v``
     - the final Verilog netlist, clusters as instances of
       ``plover_cluster``
   * - parasitics
     - ``plover_tile.spef``
     - the flow's extraction of the final database
   * - constraints
     - ``plover_tile.func.sdc``, ``.shift.sdc``, ``.capture.sdc``,
       ``.mbist.sdc``
     - each mode's constraints read on the final database at SS and written
       back, so the names and reference pins are the layout's

The cluster's views carry the same set under ``plover_cluster``. Its timing
models give each input one setup and one hold value, taken at an ideal input
slew, so they also name a slew limit of 320 ps on every input, the kit cells'
own, and a capacitance limit of 92.16 fF on every output, the last load of
their tables. A parent must meet both for the models to hold. The tile is
built on them, and a chip that times the tile flat needs them too. ``make
flat-timing`` times the tile flat from both levels' sign-off netlists and
each cluster copy's parasitics, and shows how.

Typical-only SRAM model
-----------------------

The kit models ``fakeram_256x128`` and ``fakeram7_2048x39`` at the typical
corner only. The constraints derate their cells by 10% in place of 5%, and
the slow and fast figures use the same typical arcs. The following rest on
that model:

* every SRAM arc in the three timing models of both levels, and so every
  slack to or from an SRAM, in the clusters and in the spine
* the hold requirement of about 50 ps at the SRAM inputs at every corner
* the SRAM power counted for IR drop (4 mW for each 256x128 and 3 mW for the
  2048x39 at one access a cycle), and so every IR figure

BIST and gate-level results rest on the project's own simulation models of
these SRAMs, not on the kit's and not on silicon.

Sign-off state
--------------

Release 1.0 is commit 9be0139. Both levels give SIGNOFF PASS in their
whole sign-off runs, the cluster in run s11 and the tile in run t16s, and
again in ``make signoff`` on a clean clone of the release commit (runs s14
and t16c), which rebuilt the same databases and views and passed every own
check. ``signoff run --release`` passes on both levels of that rebuild (runs s15
and t16cr). What stays open is given in the README, section
"Closed and open".
``make signoff`` rebuilds both levels, runs both sign-off runs and every own
check, and ends with a table of their verdicts.
