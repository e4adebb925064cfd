BIST on the final netlists
==========================

Memory BIST passes on the netlists of release 1.0, the cluster's ECO round
6 and the tile's layout t16 with its clock ECO, as the clean ``make
signoff`` of commit 9be0139 ran it beside its sign-off runs s14 and t16c.
All 19 SRAMs pass in the clean runs, and each stuck bit is reported in its
own SRAM and in no other.

BIST is simulated on the sign-off netlists of both levels, clean and with a
stuck bit in one SRAM model. ``make cluster-bist`` drives the cluster's
``mb_`` ports, and ``make tile-bist`` reaches the tile only through its
ports, with the register ring as its only access. The bench is
``tests/bist_tb.sv`` and its script ``scripts/bist.sh``.

The tile's netlist holds the four clusters as instances of
``plover_cluster``, and the cluster's netlist serves all four. Cells are the
kit's RVT Verilog models renamed to the L and SL flavors, with 20 ps from
clock to output on every flop as in the scan-shift simulation, and the
clock tree at zero delay. The SRAMs are the project's simulation models in
``tb/models``. Icarus Verilog runs every simulation, with ``clk`` at 943 ps
and ``ring_clk`` at 4.0 ns, in mbist mode (``test_mode`` and ``scan_en`` at
0).

A stuck bit is injected by the plusargs ``+sram_stuck`` (a text that the
instance path must contain, with one ``*`` allowed) and ``+sram_stuck_bit``.
The model then reads that bit of every word as 1. A run passes when every
SRAM's result equals the one expected for it, so a stuck run passes only if
BIST reports the SRAM with the stuck bit, and no other, as failing.

These results rest on the project's simulation models of the SRAMs and the
kit's cell models. They are not silicon results and say nothing about timing.

Release 1.0
-----------

The release's ``make signoff`` ran both benches on the netlists of its
sign-off runs s14 (round 6) and t16c (t16 with its clock ECO).

.. list-table::
   :header-rows: 1

   * - command
     - netlists (md5, first 12 digits)
     - runs
     - wall time
     - result
   * - ``make cluster-bist``
     - s14, f079beef5b2c
     - clean, stuck bit in SRAM 2
     - 17 s
     - pass
   * - ``make tile-bist``
     - t16c, 7c977e7a2697, with s14
     - clean and three stuck bits, three runs at a time
     - 1,219 s
     - pass

These are the netlists of the earlier runs on the same layouts (s10 and s11
for the cluster, t16s for the tile), and every result is the same as in
those runs. The cluster's clean run ends 2,562 cycles after the start
with ``mb_fail`` 0000, and its stuck run with 0100. The tile's four runs
read::

   clean: BIST ring: STATUS reads 0400, done within 20615 clk cycles
   clean: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0000
   stuck_cluster_2_sram_1: BIST ring: BIST_FAIL_BANKS 0200, BIST_FAIL_SPINE 0000
   stuck_weight_sram_1: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0002
   stuck_neighbor_sram: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0004

``make bist-selftest`` is not among the steps of ``make signoff`` and was
not run on the release. Its only recorded run is with the first runs (see
History).

Cluster
-------

The cluster bench drives the ``mb_`` ports as the spine does: a one-cycle
``mb_start`` after reset, then ``mb_done`` and ``mb_fail`` are read. BIST
ended 2,562 cycles after the start in both runs of the release (s14) and of
every earlier run below.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clean
     - bit 5 of SRAM 2 stuck
   * - bank SRAM 0
     - pass
     - pass
   * - bank SRAM 1
     - pass
     - pass
   * - bank SRAM 2
     - pass
     - FAIL
   * - bank SRAM 3
     - pass
     - pass

Tile
----

After both resets the tile bench reads ``ID`` (0x0EC1), writes ``MULT`` with
0xA5C3 and 0x5A3C and reads each back, and writes and reads back
``BIST_SELECT`` = 7. The bench fails unless every response comes in its own
slot, 10 ring cycles after the request. It then writes ``BIST_START``,
checks that ``STATUS`` shows ``BIST_RUNNING`` without ``REFUSED`` and that
``in_axis_tready`` and ``nbr_ready`` are low, and polls ``STATUS`` every 500
``clk`` cycles until ``BIST_DONE``. BIST was done within 20,615 cycles of the
start in the release (t16c) and in every earlier run below, so the
neighbor-list SRAM's engine sets the length. ``BIST_FAIL_BANKS``,
``BIST_FAIL_SPINE`` and the ``BIST_FAIL`` bit of ``STATUS`` are read last.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clean
     - cluster 2 SRAM 1, bit 77
     - weight SRAM 1, bit 100
     - neighbor list, bit 30
   * - cluster 0 bank SRAMs 0 to 3
     - pass
     - pass
     - pass
     - pass
   * - cluster 1 bank SRAMs 0 to 3
     - pass
     - pass
     - pass
     - pass
   * - cluster 2 bank SRAM 0
     - pass
     - pass
     - pass
     - pass
   * - cluster 2 bank SRAM 1
     - pass
     - FAIL
     - pass
     - pass
   * - cluster 2 bank SRAMs 2 and 3
     - pass
     - pass
     - pass
     - pass
   * - cluster 3 bank SRAMs 0 to 3
     - pass
     - pass
     - pass
     - pass
   * - weight SRAM 0
     - pass
     - pass
     - pass
     - pass
   * - weight SRAM 1
     - pass
     - pass
     - FAIL
     - pass
   * - neighbor-list SRAM
     - pass
     - pass
     - pass
     - FAIL
   * - ``BIST_FAIL_BANKS``, ``BIST_FAIL_SPINE``
     - 0x0000, 0x0000
     - 0x0200, 0x0000
     - 0x0000, 0x0002
     - 0x0000, 0x0004

Each SRAM has its own line in the simulation log (``build/bist/tile/``),
and the table groups those with equal results.

History
-------

The runs below were made on earlier layouts or before the release rebuild.
Each gave the results of the tables above.

Sign-off runs s2 and t5s
^^^^^^^^^^^^^^^^^^^^^^^^

The first runs used the final netlists of sign-off runs s2 (the cluster) and
t5s (the tile, layout t5b), as those runs wrote them
(``build/signoff/plover_cluster/layout/final.v`` and
``build/signoff/plover_tile/layout/final.v``). The working tree stood at
commit 36f2586 with uncommitted changes, none of which touched these
netlists. Icarus Verilog 13.0 ran every simulation. Every response of the
ring came in its own slot, and ``ID`` was answered at the first access.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - md5, first 12 digits
   * - cluster
     - s2
     - 4e1b111b8799
   * - tile
     - t5s
     - 95a4c66d16fa

.. list-table::
   :header-rows: 1

   * - command
     - runs
     - wall time
     - result
   * - ``make cluster-bist``
     - clean, stuck bit in SRAM 2
     - 18 s
     - pass
   * - ``make tile-bist``
     - clean, three stuck bits, three runs at a time
     - 1,362 s
     - pass
   * - ``make bist-selftest``
     - stuck bit in SRAM 3, no failure expected
     - 19 s
     - the bench failed on SRAM 3 alone, as required

Cluster, ECO rounds 3 and 6
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make cluster-bist`` ran again on the netlist of ECO round 3, then the
cluster's final layout, as its sign-off run s6 wrote it (md5 a4a65f9bd03b),
with the scripts of commit 19d5895. Both runs gave the results of the table
above: every bank SRAM passes in the clean run, SRAM 2 alone fails with bit
5 stuck, and BIST ended 2,562 cycles after the start (33 s wall). After the
rebuild on a new machine, sign-off run s8 wrote the same netlist (md5
a4a65f9bd03b), and ``make cluster-bist`` passed on it again with the scripts
of commit 4abc7b4. ECO round 6 then became the cluster's final layout, and
``make cluster-bist`` passed on the netlist of its sign-off run s10 (md5
f079beef5b2c) with the scripts of commit dec1da1, with the same results and
the same 2,562 cycles (16 s wall).

Tile, layout t12
^^^^^^^^^^^^^^^^

``make tile-bist`` ran on the netlists of sign-off runs t12s (the tile, md5
2a53570c3fc4) and s8 (the cluster, md5 a4a65f9bd03b), with the scripts of
commit 4abc7b4, in 660 s of wall time for its four runs::

   clean: BIST ring: STATUS reads 0400, done within 20615 clk cycles
   clean: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0000
   clean: BIST PASS
   stuck_cluster_2_sram_1: BIST ring: BIST_FAIL_BANKS 0200, BIST_FAIL_SPINE 0000
   stuck_weight_sram_1: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0002
   stuck_neighbor_sram: BIST ring: BIST_FAIL_BANKS 0000, BIST_FAIL_SPINE 0004

In the clean run all 19 SRAMs pass. In each stuck run the SRAM with the
stuck bit fails and the other 18 pass.

Tile, layout t14
^^^^^^^^^^^^^^^^

Layout t14 carries the weight registers in two copies. ``make tile-bist``
ran on the netlists of sign-off runs t14s (the tile, md5 be63ef7b6efe) and
s10 (the cluster, md5 f079beef5b2c), with the scripts of commit 032f527, in
926 s of wall time for its four runs, with the same log lines as on t12.

Tile, layout t16
^^^^^^^^^^^^^^^^

Layout t16 has a new clock tree and a clock ECO. ``make tile-bist`` ran on
its final netlist (md5 7c977e7a2697, the same file as sign-off run t16s
writes) and the cluster's netlist of run s11 (md5 f079beef5b2c), with the
scripts of commit d38933c, in 719 s of wall time for its four runs, with the
same log lines as on t14.
