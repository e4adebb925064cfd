Tile placement, runs t1 and t2
==============================

The tile was synthesized with the cluster as a black box (18,199 spine
cells, 13.4% SLVT) and placed with the cluster's abstract and timing model
written from the cluster's placed database (c2), one corner per session.
The outline, 356.4 x 399.6 um, follows from that abstract.

Placed setup at SS met: WNS +65.3 ps on ``clk``, TNS 0; ``ring_clk`` has
+1,891 ps and the crossing bounds (943 ps ``set_max_delay``) +719 ps. The
worst ``clk`` path runs from ``out_axis_tready`` (380 ps outside) through
seven gates into ``u_result_streamer.return_word[0]``, arriving at 827 ps
against 892 ps required. 20,113 spine cells were placed (4.3% SLVT) with
9,279 tap and end cells.

Found and left for the next runs:

* The cluster's ``scan_en`` had no buffer tree, because the functional
  constraints hold it at 0 and repair leaves held nets alone. Its timing
  model therefore showed a 7,705 fF pin, the tile drove it through a buffer
  chain over 40 deep, and the floorplan check's scan rule failed on 307
  flops. Both levels now free ``scan_en`` and ``test_mode`` for repair
  (``flow/lib/free_test_ports.tcl``); the test constraints time them.
* The spine's stall OR (BUFx2, OR4x1, BUFx2) takes about 325 ps from the
  ``st_req`` pins to the ``st_stall`` pins, against its 189 ps share. The
  tile's own timing passes with +370 ps against the cluster model, so only
  the flat leg check will show it.
* Placement's congestion estimate gave 1.09 for the worst 0.5% of tiles.
  Global routing was not run.
* pdngen removed 316 M2 to M5 vias on one M5 strap beside the
  neighbor-list SRAM (PDN-0195).
* The stock clock tree put a BUFx12 under every one of the 12 stall gates in
  a trial, and hung the four clusters and three SRAMs on one macro tree.

Run t2 (commit 9a040b1) placed the tile again on the views of the cluster's
run c4, with the cluster's ``scan_en`` buffered. Setup met with the same
WNS, +65.3 ps, and the floorplan check passed every rule, the scan rule
included (4,263 spine scan flops, ``SE`` on ``scan_en``).
