Cluster clock tree, route and first sign-off, runs c7, c8 and s1
================================================================

Run c7 built the cluster's clock tree again from the placed database of c4
with the clock gates sized to 35 ps at SS on placement parasitics in place
of 50 ps. In c6 the far flops of a gated net had up to 1.75 times the slew
once the net was globally routed, which a 50 ps target at SS did not leave
room for under the 60 ps limit at typical. The gate count rose from 280 to
411, since more gates were split to meet the tighter target.

Run c8 took c7 through global and detailed routing to the final report and
GDS, with the flow's stock stages and the scripts of this commit::

    [INFO GRT-0096] Final congestion report:
    M2             462170        148406           32.11%             0 /  0 /  0
    M3             624151        199546           31.97%             0 /  0 /  0
    Total          2471299        493215           19.96%             0 /  0 /  0
    [INFO DRT-0267] cpu time = 05:22:08, elapsed time = 01:23:51, memory = 15392.68 (MB), peak = 16644.18 (MB)
    detailed route violations: 0

The flow's stage reports (``report_stage.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - c7, clock tree
     - c8, global route
     - c8, routed
   * - setup WNS at SS
     - -0.6 ps
     - -6.8 ps (7 endpoints)
     - +11.8 ps
   * - hold WNS at SS / FF
     - +6.6 / -1.6 ps
     - +4.9 / -3.7 ps (36 endpoints)
     - +8.7 / -6.5 ps (6 endpoints)
   * - clock arrival spread at SS
     - 96.9 ps
     - not reported
     - 98.1 ps
   * - worst clock-pin slew, SS / typical
     - 39.6 ps / not reported
     - not reported
     - 42.2 / 36.4 ps
   * - clock gates
     - 411
     - 411
     - 411
   * - cells, utilization
     - not reported
     - not reported
     - 56,727 cells, 57.6% of 23,090 um²

The global route took 28 minutes and the detailed route 1 h 46 min on four
threads. Setup came out 18.6 ps better than at global route, as the routed
parasitics of the short nets are below the global route's estimate.

Run s1 is the first whole ``signoff run signoff/plover_cluster.toml`` on
c8's GDS. It failed with these lines::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail slew/func/SS: 4 pins over; worst scan_output_7/A 0.376 ns (at most 0.32), _85632_/A 0.3612 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.00698 ns (at least 0), bk_wdata[77] to bank_write_data[77]$_DFF_P_/D; 7 of 13361 endpoints miss
    FAIL  equiv        fail registers: 6199 of 6199 registers' next states differ from the synthesised netlist
    FAIL  rtl          fail macros: 28 of 556 macro inputs differ from the RTL: u_bank.g_sram[3].u_sram.u_macro/addr_in[1], ...
    FAIL  gatesim      fail final/test=bist_stuck,...: BENCH FAIL, after: ERROR at 20342.849 ns: BIST_FAIL: STATUS 0400, expected 0800 under mask 0800
    FAIL  ir           fail drop/VDD: 0.68186 % (at most 0.6), 4.77 mV at sram_clock_1_buffer (48.6, 149.85)
    FAIL  ir           fail drop/VSS: 0.76529 % (at most 0.6), 5.36 mV at clkbuf_leaf_14_clk (86.67, 82.62)
    ERROR record       runs/signoff.csv has no row for plover_cluster

Setup, every other timing check, routing, DRC, the traced LVS, power
(49.7 mW) and 20 other checks passed. The causes:

- ``test_mode`` enters the cluster for the tile's test wiring and drives
  nothing inside, since the clock muxes are in the tile. It is listed under
  ``[[allow]]``.
- Four pins over the slew limit and the hold miss at FF are mended by a
  scripted ECO on the routed database (``flow/plover_cluster/eco.tcl``,
  run c9).
- ``equiv`` and ``rtl`` compared the scan muxes, which the RTL lacks; the
  scan is now listed under ``[[inserted]]`` with ``scan_en`` held at 0.
  Synthesis merges ``u_bank.result_address[7:1]`` with
  ``u_bank.result_buffer_point``, which load the same point on the same
  enable, so the SRAM address inputs had no partner register; those
  registers are listed under ``[[retimed]]``.
- The stuck-bit SRAM model searched for its instance as
  ``u_cluster_2.u_bank.g_sram[1]``, and the flattened netlist names it
  ``\u_u_bank.g_sram[1].u_sram.u_macro``, so no bit was stuck and BIST
  correctly found no fault. The models now take one ``*`` in the pattern,
  and the run gives ``u_cluster_2.*g_sram[1].``.
- The IR drop is over the cluster's 0.6% share even with the whole M6
  pins as sources, and the share is to be met at the tile's landing points,
  which the configuration now names. The cluster's grid needs more metal
  below M6, which means a new floorplan and route of the cluster. That is
  not done in this pass, so ``ir`` stays open.

Run c9 is the scripted ECO (``make cluster-eco``) on c8's routed database
with c8's extracted parasitics at both corners. With a 12 ps hold margin it
placed 1,697 hold buffers for 1,763 endpoints; its detailed route of the 3,425
changed nets stopped after 50 minutes::

    [ERROR DRT-1231] Pin u_fifo.g_entry\[1\].u_entry.g_group\[1\].slice\[3\]$_DFF_P_/SE does not have access point

The second attempt took a 10 ps margin (1,087 buffers) and also routed the
nets of the cells beside each new one, 6,235 nets in all. It stopped in its
second pass after 95 minutes on another untouched pin::

    [ERROR DRT-1231] Pin u_edge.g_centroid\[2\].u_centroid.g_group\[0\].slice\[24\]$_DFF_P_/SI does not have access point

The script's retry, which routes the named pin's net again, never ran,
because the Tcl error carries only the message ID and not the pin. The
routed base (c8) stands, and its hold and slew misses stay open. A smaller
ECO (a margin near 6 ps) and a way to read the failing pin are the next
steps.

Run s2 is the second whole sign-off run on c8, with the configuration of
this commit: scan under ``[[inserted]]``, the merged result address under
``[[retimed]]``, ``test_mode`` under ``[[allow]]``, the feed points at the
tile's 25 um landing pitch, and the SRAM model that finds its instance in
the netlist.
