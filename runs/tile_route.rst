Tile clock tree and global route, runs t4 and t5
================================================

Run t4 placed the tile again and built its clock tree and global route on
the cluster's views from the cluster's clock-tree database (c7's stage,
written before c8 was routed). The clusters' clock pins hang on their own
trunk from the core clock mux, and the spine's tree is built below a root
buffer; balancing buffers go ahead of whichever branch is early, so that the
clusters' flops (pin arrival plus the view's insertion delay) meet the mean
of the spine's registers. The chains through the clusters got a strong
buffer at each tile port, with the ports in the channel between the south
clusters.

The global route needed 38 of 50 extra passes and 50 minutes to clear the
overflow in the strips beside the weight SRAMs, where about 980 nets cross
the spine and only M2, M4 and M6 run east-west::

    [INFO GRT-0096] Final congestion report:
    M2             1183611        169049           14.28%             0 /  0 /  0
    M6             1189320        161373           13.57%             0 /  0 /  0
    Total          6854677        817451           11.93%             0 /  0 /  0

Every functional path met at global route except those of the scan ports,
and 101 pins were over the 320 ps slew limit::

    5_1_grt func setup slow: worst -555.6 ps, total -5121.2 ps
    5_1_grt func setup slow violator: scan_out[15] -555.6 ps
    5_1_grt func setup slow violator: u_cluster_1/scan_in[5] -299.3 ps
    5_1_grt func violations: max slew 101, max capacitance 0
    5_1_grt func stall leg from u_cluster_0/st_req to the four st_stall pins and the spine's gates: 123.2, 123.7, 151.0, 150.4, 348.8 ps

Two causes were found in the paths and the layout:

- The clusters' scan pins sit at the outer end of each cluster's pin row
  (33.6 to 35.7 um from the cluster's west edge in its own frame), so from
  the channel between the south clusters each chain ran about 310 um along
  the spine's south edge. With M1 to M6 blocked over the clusters, that
  wire went on M2 to M4 through the spine's crowded strips; single segments
  took up to 406 ps and 1,162 ps of slew. The chain ports now stand on the
  south edge under each pair of clusters' scan pins, in the nearest stretch
  of M7 that the reserved bands leave free, with their buffers at the
  spine's south edge above them.
- The cluster's view gave 132 ps of clock insertion; the routed cluster
  (c8) has 250 ps. The tile had balanced its trunk to the smaller figure,
  so the clusters' flops were clocked about 120 ps after the spine's. The
  tile now reads the routed cluster's hand-off views when they exist.

The pin regions were also lost at the placement's pin step, which places
the pins again; the same regions are now set ahead of it
(``PRE_IO_PLACEMENT_TCL``). Instances that the tile's clock and stall
scripts created had the names of their output nets, which the Verilog of
the netlist cannot hold; the nets are now named apart.

Run t4's global route was carried on to detailed routing and GDS, so that a
whole sign-off run of the tile stands on record while run t5 rebuilds the
tile with these fixes. Its final report stopped on the grid check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_536_2_Right_2576/VSS at location (28.998um, 145.800um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Rows of 0.65 um remain between the neighbor-list SRAM's halo and the south
and north-west clusters' halos. They hold end caps only, and no M5 strap
crosses them, so their rails float. Rows narrower than 2 um are now removed
with their caps at the tap stage (``narrow_rows.tcl``); t4's routed
database and t5's placed one had the same script applied, which also takes
out the rails and the M1 to M2 vias along them.

Run t5 placed and built the tree again. At the clock tree, on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - t4, clock tree
     - t5, clock tree
   * - cluster clocks against the spine's registers
     - +108 ps (on the routed view)
     - +7.2 ps, 5 balancing buffers ahead of the spine
   * - clk insertion at SS, mean
     - 423 ps
     - 527 ps
   * - stall leg, st_req to st_stall pins
     - 121 to 157 ps
     - 107 to 143 ps (budget 189 ps)
   * - stall leg, st_req to the spine's gates
     - 348 to 382 ps
     - 347 to 381 ps (budget 471 ps)

At t5's global route (16 minutes, no overflow after 20 extra passes) the
functional scan paths still failed, by up to 732.6 ps at ``scan_out[14]``::

    wire9339 354.0 154.7
    wire9338 193.7 1.4
    wire6499 194.9 74.5
    chain_port_scan_out_14 323.4 155.2
    scan_out[14] 321.588 0.0

Placement's repair had buffered the port nets towards the ports, and the
buffers that could not stand over a cluster were legalized into the channel
between the south clusters, 130 um off the path. Run t5b removes those
buffers (115 of them) when it puts the port buffers at the spine's edge, and
marks the wire from each port buffer to its pin, which runs over the cluster
on M7, as not to be touched by repair.

Run t4s is the whole ``signoff run signoff/plover_tile.toml`` on t4's routed
layout (``-D work=build/r1/flow/plover_tile``), with the routed cluster's
views and GDS (c8) standing in for the clusters::

    PASS lock, rebuilt, size, placement, design, corners, bench, coverage, exceptions, constrained, sdc, routing, mutants, goals
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim: Failed to detect width for identifier \chain_port_scan_in_11
    FAIL grid         12 supply pins are on no net of their kind: stall_or_south/VDD, stall_or_south/VSS, ...
    FAIL parasitics   87 of 24472 loaded nets have no or partial parasitics: chain_port_scan_out_3, ...
    FAIL electrical   slew/func/SS: 136 pins over; worst wire9476/A 1.413 ns (at most 0.32)
    FAIL slack        output_setup/func/SS: -0.74004 ns, u_cluster_1/scan_out[7] to scan_out[15]; hold/shift/FF: -0.075481 ns, scan_in[11] to u_cluster_1/scan_in[3]
    FAIL clocks       port_skew/func/SS/clk: 0.061151 ns (at most 0.04715), u_sequencer.g_weight_slice[0].slice_data[15]$_DFF_P_/CLK
    FAIL macros       lef/plover_cluster: 10 differences from the LEF that the layout was made with
    FAIL lvs          2 shorts into u_cluster_2 and u_cluster_3
    FAIL drc          1 of V1.S.2 at (170.85, 171.35)
    FAIL levels, ERROR record

Figures: 18,493 cells at synthesis, die 142,420 um², 458,560 um of wire,
setup -740 ps and hold -75 ps, all on the scan ports. The tile's own
functional paths met.

Every failure but the DRC marker, the clock-gated port registers and the
scan input wires is traced to a cause that t5 or t5b removes: the chain
ports' placement, the clock-tree abstract of the cluster (``macros`` and the
shorts in ``lvs``), instances and nets of one name in the netlist (which the
Verilog reader rejects, so seven checks could not run), and cells added after
the grid without supply. The slew of the scan input wires over the cluster,
the port skew of the sequencer's gated registers and the DRC marker are open.

Run t5b is t5's placement with those buffers removed, taken through the
tree, global route (no overflow, 17 minutes), detailed route (1 h 9 min on
eight threads, no violation) and the final report. The narrow rows and their
rails were taken out of t5's placed database by ``narrow_rows.tcl`` before
the tree, and the M1 to M2 vias along those rails out of the global-route
database before detailed routing. The chain ports' output nets kept their
ports' names while the ports moved to the new buffers, which the written
Verilog reads as one net through the buffer; ``port_net_names.tcl`` swapped
the names on the routed database, and the tree stage now runs it.

The flow's final report (extracted parasitics, ``report_stage.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - t4, global route
     - t5b, global route
     - t5b, routed
   * - func setup WNS at SS
     - -555.6 ps
     - -11.5 ps (4 endpoints)
     - -55.9 ps (16 endpoints, 13 on scan paths)
   * - func hold WNS at SS / FF
     - +23.2 / +5.3 ps
     - +11.2 / +3.2 ps
     - +10.5 / -1.7 ps
   * - shift hold WNS at FF
     - not kept
     - +4.0 ps
     - -7.8 ps
   * - slew violations
     - 101
     - 72
     - 107
   * - clk insertion at SS, mean and skew
     - 423.4 ps, 151.4 ps
     - 542.3 ps, 114.0 ps
     - 511.0 ps, 124.5 ps
   * - stall leg to the st_stall pins
     - 121 to 157 ps
     - 108 to 147 ps
     - 105 to 183 ps (budget 189 ps)
   * - stall leg to the spine's gates
     - 349 to 382 ps
     - 333 to 369 ps
     - 298 to 376 ps (budget 471 ps)

The routed setup misses are the functional-mode timing of the chains through
the clusters (``u_cluster_0/scan_in[5]`` -55.9 ps, ``scan_out[15]``
-32.9 ps) and three ``u_result_streamer.buffer_data`` registers (-5.1 ps).
Most slew violations are the scan input ports' wires over the clusters.

Run t5s is the whole ``signoff run signoff/plover_tile.toml`` on t5b, with
the routed cluster's (c8) views and GDS::

    OPEN  slack        setup/func/SS: -0.058275 ns (at least 0), scan_in[5] to u_cluster_0/scan_in[5]; 17 of 11219 endpoints miss
    OPEN  slack        hold/shift/FF: -0.007798 ns (at least 0), u_core_registers.cross_rdata[1]$_SDFFE_PN0P_/QN to u_ring_node.answer_rdata[1]$_DFFE_PP_/D; 21 of 11217 endpoints miss
    OPEN  electrical   slew/func/SS: 107 pins over; worst chain_port_scan_in_14/A 0.748 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/clk: 0.052405 ns (at most 0.04715); slew/func/TT: 64.69 ps (at most 60), u_weight_store.u_weight_bist.check_value$_SDFF_PP0_/CLK
    OPEN  ir           drop/VDD: 8.7063 % (at most 1.8), 60.9 mV at u_cluster_3 (276.729, 77.403); drop/VSS: 7.0053 % (at most 1.8)
    OPEN  drc          rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances'
    OPEN  crossings    48 crossings with no [[crossing]] entry (func and mbist), 2 (capture)
    OPEN  levels, record
    figures: synth_cells=18493 die_area_um2=1.4242e+05 cell_area_um2=3410.4 wire_length_um=4.3925e+05 power_mw=231.56 setup_slack_ns=-0.058275 hold_slack_ns=-0.007798

Equivalence with the synthesized netlist, the RTL match, the gate-level
bench (25 runs), structure, power, the LVS trace, routing, parasitics, the
grid and the macros all passed; they are reported as failed only because the
pending list still held rows for t4s's faults, which are now removed. The
crossings are now listed (synchronizers for the handshake levels, the two
resets, and the address, data and answer registers as qualified by them),
and a crossings-only run on t5b passes them.

The IR map (``plover_tile_ir_VDD.png``) shows the drop rising from the
spine's east and west ends to its centre, so the spine's cells draw their
current along the spine rather than from the bumps above them. The grid's
connection from the M7 straps down into the spine is the first thing to
read in the next pass, together with the M7 and M8 that feed each cluster's
49.7 mW.

Flat timing (``make flat-timing``) read t5s's and s2's sign-off netlists and
parasitics, with the cluster's parasitics for each of the four copies. At SS
in func mode::

    func slow setup worst slack -65.2 ps at u_cluster_0/gather_data[14]$_DFF_P_/SI
    func slow hold worst slack -0.9 ps at u_stream_input.buffer_data[0][108]$_DFFE_PP_/D
    func slow clock clk: 28811 register clock pins, insertion 425.1 to 614.5 ps, mean 498.6 ps, skew 189.5 ps
    func slow stall u_cluster_1 to u_cluster_2: request 99.5 ps (budget 141.4), spread 155.7 ps (budget 188.6), enable 382.3 ps (budget 282.9), slack 41.3 ps
    func slow stall u_cluster_0 to top gates: request 99.4 ps (budget 141.4), request to gate enable 299.8 ps (budget 471.5), slack 437.5 ps

Every stall path meets (33.7 to 437.5 ps of slack), but the leg from each
cluster's ``st_stall`` pin to its last clock-gate enable is 382 ps against
the 30% (283 ps) share, so the cluster uses about 100 ps of the 35% that the
plan keeps for the gate's setup, early clock, uncertainty and OCV. The first
runs of the script lacked the tree-built flag, so the port budgets counted
from an ideal clock (hold -527 ps on the ring inputs), and crashed the timer
when a pin was looked up by name; both are fixed, and the numbers above come
from the fixed script.

.. list-table:: Flat timing of t5s and s2, worst slack by mode and corner
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
     - stall legs over budget
   * - func
     - -65.2 ps (chain into cluster 0)
     - -0.9 ps (input stream)
     - -3.5 ps (cluster 2 FIFO scan input)
     - 16 enable legs of 20 paths
   * - mbist
     - -65.2 ps
     - -0.9 ps
     - -3.5 ps
     - 16 enable legs of 20 paths
   * - shift
     - met
     - -2.9 ps (input stream)
     - -7.8 ps (ring answer register)
     - not checked in test modes
   * - capture
     - met
     - -16.3 ps (input stream)
     - -7.8 ps (ring answer register)
     - not checked in test modes

In the test modes the flat session finds only 5,366 register clock pins on
``scan_clk`` against 28,811 on ``clk`` in func mode, so the clusters' flops
are not all reached by the test clock there; this is not explained yet, and
the test-mode rows above cover only what was reached.
