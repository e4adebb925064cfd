Plover-ECU integration
======================

The tile (``plover_tile``) is one hard macro in ASAP7. Four hardened
clusters (``plover_cluster``) and the spine between them are inside it, and
the chip sees only the tile's ports, its supply bumps and its views. This
manual gives what the chip needs to place, supply, clock, test and time the
tile. The ports and registers themselves are defined in the interface
manual, and the reasons behind the plan in the specification.

The manual describes the tile's layout t17 with its clock and cut ECOs
(flow variant ``eco_cuts``) and the cluster's sixth ECO round (flow variant
``eco6``). Their sign-off runs are t17c and s19. Figures
from a layout or a sign-off run name the run, as listed in the table of
runs. The layout tables are written by ``make integration-tables`` from the
final databases and included here. Positions are in um from the tile's lower left corner.

Outline
-------

The table gives the die and core of layout t17 (``eco_cuts``) and the
placement of its four clusters and of the weight and neighbor-list SRAMs.
The outline follows the abstract of the cluster's round 6, so a change of
the cluster's size moves every figure in it. The chip must keep its own
cells out of the outline and route over it only in the reserved M7 bands.

.. include:: layout_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Pins
----

All signal pins are on the west and south edges. The table gives them by
edge, with their layers and positions in layout t17 (``eco_cuts``). The
streams, the neighbor link, ``clk`` and ``rst_n`` are on the west edge level
with the spine. On the south edge the ring, ``scan_clk`` and the chains of
clusters 0 and 2 and chains 32 to 39 stand at the foot of the west column,
and ``test_mode``, ``scan_en`` and the chains of clusters 1 and 3 at the foot
of the channel. The chip must reach each pin on its own layer at these
positions.

.. include:: layout_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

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
clock pins, as sign-off run t17c reports it for the port skew check, where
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
     - 491.7
     - 362.0
     - 287.2
     - t17c
   * - ``ring_clk``
     - 34 ring port registers
     - func, mbist
     - 738.9
     - 536.8
     - 417.9
     - t17c
   * - ``scan_clk``
     - 815 port registers of both domains
     - shift, capture
     - 636.6
     - 475.0
     - 382.0
     - t17c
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
pins. The table gives the VDD and VSS pins of the LEF abstract of layout t17
(``eco_cuts``).

.. include:: layout_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The grid and bumps of layout t17 are those of the flow's power grid and bump
steps, given below with the setting that holds each where there is one. Its
sign-off run t17c reads 1.685% of drop on VDD and 1.657% on VSS at the
workload's power over its busy window (244.6 mW), against the tile's 1.8%
share of the specification's limit. The cluster's run s19 reads 0.528% and
0.526% against its 0.6% share. The derivation of the grid and its trials on earlier
layouts are in the record "Power grid trials".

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

Each cluster's grid in round 6 ends in horizontal M6 straps (0.288 um, a
VDD and VSS pair every 5.4 um), which are its supply pins. The tile's M7
pairs land on them through V6 arrays wherever they cross, so every cluster
is fed along each of its M6 straps at the M7 pairs' positions. The
specification's limit for the spacing of these landings is 25 um. The
cluster's own IR analysis assumes landings every 25 um from its west edge,
which is the widest spacing allowed, and the committed feed points are
generated from the routed cluster by ``make cluster-landings``.

Reserved M7 bands
-----------------

The chip reserves a third of the M7 tracks over the tile for its own
north-south buses. The band period is the core width over
``TILE_M7_BANDS`` (15), and one third of each period is blocked on M7 in the
tile's layout over the full core height. The bands are shifted so that both
clusters' centre columns, where the tile's M7 supply pairs stand, lie in the
middle of a free stretch. The tile's M7 straps and signal wires stay out of
the bands. The table gives the bands of layout t17 (``eco_cuts``). The chip
must run its buses over the tile only in these bands.

.. include:: layout_tables.rst
   :start-after: .. begin bands
   :end-before: .. end bands

The tile's LEF abstract contains the outline, the signal pins, the VDD and
VSS pins and the obstructions, so a router reads the bands from the
abstract itself. As ``make tile-lef-check`` reads it from the views of
layout t17 (``eco_cuts``), it holds:

.. list-table::
   :header-rows: 1

   * - layers
     - obstruction
   * - M1 to M6, M8, M9 and the threshold implant layers
     - one rectangle each, 0, 0 to 355.706, 398.543
   * - M7
     - 17 rectangles over the full die height, which leave the 16 pieces
       of the reserved bands in the table above open

On the other layers the obstruction is the extent of the tile's own shapes
on that layer, which ends 0.694 um short of the east edge and 1.057 um
short of the north edge, so those strips are open. The
supply pins are the M9 straps, 59 shapes of VDD and 58 of VSS, under the
M9 obstruction. They are fed from the bumps and must not be reached by
wires. The 431 signal pins are 312 on the west edge and 119 on the south
edge.

``make tile-lef-check`` checks the written LEF. It fails when an M7
obstruction covers any part of a reserved band, when VDD or VSS is missing,
or when a signal pin lies off the west and south edges. ``make signoff`` runs
it among the tile's own checks.

Scan
----

Every flop of the tile is on a scan chain except the first stage of each
synchronizer. The chains are stitched by location after placement, one
clock domain each, and the cluster's chains pass through its ``scan_in`` and
``scan_out`` pins.

.. include:: layout_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The table gives the chains of layout t17 (``eco_cuts``), the clusters'
chains being those of round 6, with the domain, length and ``scan_out``
polarity of each. ``make tile-scan-shift`` traced and shifted every chain of
this netlist with no error, on the netlist of sign-off run t17c.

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

The selected engines run together, so the 2048-word neighbor-list SRAM sets
the length of a run of all 19. The cluster's four bank SRAMs were done 2,562
``clk`` cycles after the start (s14), and the tile's 19 SRAMs within 20,615
cycles (t17c), which is about 19.4 us at 943 ps. ``BIST_START`` is refused
(``REFUSED`` in ``STATUS``) while a layer runs, a loader is armed, a BIST
runs or the streamer holds unsent results, and when ``BIST_SELECT`` is 0.
``in_axis_tready`` and ``nbr_ready`` are low while BIST runs. BIST leaves
the tested memories at zero and clears their complete flags, so features,
weights or the neighbor list must be loaded again before the next layer.

The record "BIST on the final netlists" gives the results of this sequence
on the netlists of the release rebuild (s14 and t16c), and the run
record "Register crossing and power window, layout t17" on those of s19 and
t17c, clean and with a
stuck bit in one SRAM model. Every SRAM passes in the clean runs, and each
stuck run flags the SRAM with the stuck bit and no other.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases, into ``build/flow/plover_tile/views/`` and
``build/flow/plover_cluster/views/``. ``TILE_FINAL`` and ``CLUSTER_FINAL``
name the results folder of the flow variant that the views come from. By
default these are the release layouts, the cluster's sixth ECO round
(``eco6``) and the tile's clock ECO after its routed ECO rounds
(``eco_clock``). ``make tile-views`` and ``make cluster-views`` make one
level's views. Every timing view is written in an OpenROAD session of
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
     - outline, signal and supply pins, and obstructions open on M7 over
       the reserved bands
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
models of round 6 give each input one setup and one hold value, taken at an
ideal input slew, so they also name a slew limit of 320 ps on every input,
the kit cells' own, and a capacitance limit of 92.16 fF on every output, the
last load of their tables. A parent must meet both for the models to hold.
The tile is built on them, and a chip that times the tile flat needs them
too. ``make flat-timing`` times the tile flat from both levels' sign-off
netlists and each cluster copy's parasitics, and shows how.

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

Both levels give SIGNOFF PASS on the layouts that this manual describes,
the cluster in run s19 and the tile in run t17c, and every own check passes
on them. ``make signoff`` rebuilt the cluster and the tile up to its clock
ECO from a clean clone of commit 34e7d3a, and the cut ECO (commit d9a1b5f),
the tile's views, its sign-off run and its own checks ran in that build
folder after it. ``signoff run --release`` was not run on these layouts.
The last release, 1.0.1 (commit 7f5b5b6), holds the tile's layout t16. What
stays open is given in the README, section "Closed and open".
