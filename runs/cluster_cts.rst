Cluster clock tree and global route, runs c5 and c6
===================================================

Run c5 continued from the placed database of c4 (commit 9a040b1, scripts
since committed) through scan stitching and the clock tree. The chains are
stitched by location into eight chains of 775 flops (chain 7 has 774). The
stall clock gates are kept out of the tree builder and sized for the clock
slew limit, so no buffer stands below any of them; the SRAM clock pins hang
on the register tree. Timing after the tree is from placement parasitics,
with the constraints sourced again so that port budgets follow the tree.

The flow's stage report::

    4_cts, func mode, parasitics: placement estimate
    setup slow wns      0.6 ps  tns        0.0 ps
    hold  slow wns      7.1 ps  tns        0.0 ps
    hold  fast wns     -0.2 ps  tns       -0.2 ps
    clock arrival slow all registers   6203 pins  min  240.4  mean  264.9  max  317.2  spread   76.8 ps
    clock pin slew slow    max   50.7 ps at u_bank.u_result_buffer.g_group[1].slice[27]$_DFF_P_/CLK
    clock gates: 280, 0 pins other than flop clocks below them

A first tree in the same run left the ``st_req`` register's clock pin at
120 ps of slew and setup at -15.9 ps; the rerun sized the gates and the leaf
drivers against a 50 ps target at SS, which leaves room for routed wire
under the 60 ps limit at typical. The gate count rose from 195 to 280 where
groups were split to meet that target.

.. list-table::
   :header-rows: 1

   * - figure
     - c4, placed
     - c5, clock tree
   * - setup WNS at SS
     - +21.3 ps
     - +0.6 ps
   * - hold WNS at SS / FF
     - not run
     - +7.1 / -0.2 ps
   * - clock skew at SS
     - ideal
     - 76.8 ps
   * - worst clock-pin slew (SS)
     - not run
     - 50.7 ps

Run c6 routed the c5 database globally with no overflow on any layer
(M2 and M3 at 32% of their resources, M4 to M6 at 8 to 13%)::

    [INFO GRT-0096] Final congestion report:
    Total          2472878        489043           19.78%             0 /  0 /  0
    5_1_grt, func mode, parasitics: global route estimate
    setup slow wns    -17.2 ps  tns      -59.2 ps
    hold  slow wns      3.6 ps  tns        0.0 ps
    hold  fast wns     -3.2 ps  tns     -109.8 ps
    failing endpoints at any corner: setup 5, hold 66

Global-route parasitics cost 18 ps of setup against the placement estimate
and moved 66 endpoints below the hold margin at FF. Both are within reach of
repair after global routing; detailed routing should start only once they
are repaired. Not done in this record: that repair, detailed routing, fill,
GDS, views and the shift-mode report.
