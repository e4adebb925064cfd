Cluster placement, runs c1 to c4
================================

The cluster was synthesized flat (52,447 cells, 12,015.7 um² with the four
SRAMs), its flops swapped to scan flops after the floorplan, and placed
timing-driven in the 157.1 x 151.2 um outline. The three runs below differ
only in placement hooks and in one constraint.

c1: the stall legs
------------------

The first placement missed by 65 ps. Its worst paths were the two halves of
the stall path: ``u_edge.st_req`` to the ``st_req`` pin through a port buffer
placed away from the pin, and ``st_stall`` to the lane clock-gate enables.
The report of this run was overwritten by the next one and is not kept.

Fixes for c2: the ``st_req`` register and its output inverter are fixed
beside the pin before global placement, with no port buffer on that net
(``flow/plover_cluster/place_stall.tcl``); setup repair runs with placement
parasitics before legalization (``place_repair.tcl``); scan flops may be
sized by the resizer.

c2: met with the stall budget at 70%
------------------------------------

WNS +1.2 ps, TNS 0, 55,578 cells, 54.7% utilization. The worst endpoints were
all on ``st_stall``, which the constraints then let arrive at 70% of the
period::

    u_edge.st_req$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  877.16  876.00    1.16 (MET)
    u_array.g_lane[13].u_lane.u_accumulator_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  860.32  856.19    4.13 (MET)

A 70% input delay charges the gate setup (49 to 54 ps) and the uncertainty
to the 30% leg, which leaves the leg about 200 ps where the specification
gives it 283 ps plus the 35% reserve. The constraint was wrong, not the
placement: ``st_stall`` arrives after the 15% and 20% legs, so its input
delay is 35% of the period, and the remaining 65% covers the leg and the
reserve.

c3: rebuilt from commit 5a92217
-------------------------------

A clean checkout rebuilt the cluster through placement in 18 min 39 s on
4 threads and met timing with the corrected stall budget. WNS +28.0 ps,
TNS 0, 55,591 cells, design area 12,623 um² (55%). The worst path is now
the element broadcast into the lane multipliers::

    Startpoint: u_edge.element[1]$_DFF_P_
    Endpoint: u_array.g_lane[28].u_lane.product[16]$_DFF_P_
       10   30.3  110.7   87.2   87.2 ^ u_edge.element[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                                 851.6   data arrival time
                                 879.6   data required time
                                  28.0   slack (MET)

One register feeds 32 multipliers through three buffer levels (about
200 ps) before a ripple of MAJ cells. That margin will shrink once the clock
tree and routing are in.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - c1
     - -65
     - not kept
     - stall legs
   * - c2
     - +1.2
     - 0
     - ``u_edge.st_req`` D, from ``st_stall``
   * - c3
     - +28.0
     - 0
     - ``g_lane[28].u_lane.product[16]``
   * - c4
     - +21.3
     - 0
     - lane product, as in c3

c4: test ports buffered
-----------------------

Run t1 showed the cluster's ``scan_en`` with no buffer tree. Commit 9a040b1
frees ``scan_en`` and ``test_mode`` from their functional case analysis for
the resizer. c4 then met with WNS +21.3 ps, TNS 0, 56,079 cells and 55.2%
utilization; the 488 added cells are mostly the new ``scan_en`` buffers.
repair_design built them as a chain 33 buffers deep rather than a tree,
which the 10 ns shift period tolerates but which is left as an open item
for the clock and scan stage. The floorplan check's trace of ``SE`` back
to ``scan_en`` stopped at 32 levels and failed on every flop in CI; it now
follows up to 64.

Not checked in these runs: hold, the clock tree's slew below the stall
gates (the ICGx1 gates drive 33 to 35 flops and reach 221 to 235 ps of slew
with placement wires, against a 60 ps limit, so the gates must be sized
before the tree is accepted), scan stitching and global routing.
