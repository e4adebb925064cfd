Plover-ECU runs
===============

Every run of the flow that decided something is listed here, failed ones
too. Timing is setup at SS (0.63 V, 100 C) in the functional mode, with 5%
OCV, 28 ps uncertainty, scan flops and clock gates in, and ideal clocks
until a tree is built. Placed figures come from the flow's own report with
placement parasitics, not from ``signoff``. Hold, global-route overflow and
DRC are not measured before the clock tree and routing, and stand as "not
run". SRAM timing rests on the kit's typical-only abstract model, so every
figure here is an estimate until sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 10 14 10 9 8 8 9 7 18

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - c1
     - cluster
     - before 5a92217
     - placed
     - -65
     - not kept
     - not run
     - not run
     - not run
     - 52,447 cells at synthesis
   * - c2
     - cluster
     - before 5a92217
     - placed
     - +1.2
     - 0
     - not run
     - not run
     - not run
     - 55,578 cells, 54.7%
   * - c3
     - cluster
     - 5a92217
     - placed
     - +28.0
     - 0
     - not run
     - not run
     - not run
     - 55,591 cells, 12,623 um² (55%)
   * - t1
     - tile
     - before 9a040b1
     - placed
     - +65.3
     - 0
     - not run
     - not run
     - not run
     - 20,113 spine cells, die 356.4 x 399.6 um

   * - c4
     - cluster
     - 9a040b1
     - placed
     - +21.3
     - 0
     - not run
     - not run
     - not run
     - 56,079 cells, 55.2%
   * - t2
     - tile
     - 9a040b1
     - placed
     - +65.3
     - 0
     - not run
     - not run
     - not run
     - 20,113 spine cells, on the views of c4

   * - c5
     - cluster
     - c4 and the clock scripts of this commit
     - clock tree
     - +0.6
     - 0
     - SS +7.1, FF -0.2
     - not run
     - not run
     - 280 clock gates, skew 76.8 ps

   * - c6
     - cluster
     - 27d7c45
     - global route
     - -17.2
     - -59.2
     - SS +3.6, FF -3.2 (66 endpoints)
     - 0
     - not run
     - 370,814 um of wire
   * - t3
     - tile
     - 27d7c45, on the cluster's placed views
     - clock tree
     - -318.4
     - -4,118.6
     - SS +18.6, FF +4.3
     - not run
     - not run
     - clk skew 130.7 ps at SS

   * - c7
     - cluster
     - 8f57a03 (scripts)
     - clock tree
     - -0.6
     - -0.6
     - SS +6.6, FF -1.6
     - not run
     - not run
     - 411 clock gates, spread 96.9 ps
   * - c8
     - cluster
     - 8f57a03 (scripts)
     - routed
     - +11.8
     - 0
     - SS +8.7, FF -6.5 (6 endpoints)
     - 0
     - 0
     - 56,727 cells, 57.6%
   * - s1
     - cluster
     - c8, configuration before 8f57a03
     - sign-off
     - met
     - 0
     - FF -7.0 (7 endpoints)
     - 0
     - clean
     - IR 0.68% VDD, 0.77% VSS over whole pins
   * - c9
     - cluster
     - 8f57a03, c8
     - ECO
     - not run
     - not run
     - stopped (DRT-1231)
     - not run
     - not run
     - 1,087 hold buffers placed, route stopped twice
   * - s2
     - cluster
     - c8, configuration of this commit
     - sign-off
     - met
     - 0
     - FF -7.0 (7 endpoints)
     - 0
     - clean
     - IR S2IR at the landing points
   * - t4
     - tile
     - before 8f57a03
     - global route
     - -555.6
     - -5,121.2
     - SS +23.2, FF +5.3
     - 0
     - not run
     - 101 slew pins, clk skew 151.4 ps
   * - t4s
     - tile
     - t4 routed, configuration of this commit
     - sign-off
     - -740
     - not kept
     - FF -75 (scan inputs)
     - 0
     - 1 marker (V1.S.2)
     - 17 checks failed, see ``tile_route.rst``
   * - t5
     - tile
     - 8f57a03
     - global route
     - -732.6
     - -3,582.0
     - SS +12.0, FF -6.4
     - 0
     - not run
     - stray port buffers in the channel
   * - t5b
     - tile
     - 17b6dc9 with the one-off steps of its record
     - global route
     - -11.5
     - -24.9
     - SS +11.2, FF +3.2
     - 0
     - not run
     - 23,362 spine cells, clk skew 114.0 ps
   * - t5b
     - tile
     - 17b6dc9
     - routed
     - -55.9
     - -387.9
     - SS +10.5, FF -1.7
     - 0
     - 0
     - 107 slew pins, clk skew 124.5 ps
   * - t5s
     - tile
     - t5b, configuration of 17b6dc9
     - sign-off
     - -58.3
     - not kept
     - FF -1.1 (1 endpoint)
     - 0
     - 3 V1.S.2 markers
     - IR 8.7% VDD, 7.0% VSS
   * - c10
     - cluster
     - 3306de8
     - global route, stopped
     - +0.3 (tree)
     - 0 (tree)
     - tree: FF +0.7
     - 0
     - not run
     - incremental route after 2,900 hold buffers not ended in 66 min
   * - c11
     - cluster
     - 20eafdb
     - routed
     - -49.3
     - -1,380
     - FF -29.5 (69 endpoints)
     - 0
     - 0 router violations
     - 56,163 cells, SLVT 11.5%
   * - s3
     - cluster
     - c11, configuration of b2dcec2
     - sign-off
     - -49.3
     - not kept
     - FF -29.5
     - 0
     - 0 router violations
     - IR 0.48% VDD, 0.48% VSS; power 49.7 mW
   * - t6
     - tile
     - e6fc083
     - routed
     - -48.9 (global route)
     - -647.5 (global route)
     - FF -68.7 (global route)
     - 0
     - 0 router violations
     - IR trial 1.58% VDD, 1.55% VSS placed
   * - c12
     - cluster
     - 0008be5
     - ECO round 2
     - -23.4
     - -74.9
     - FF +4.9
     - 0
     - 0 router violations
     - 27 cells changed, 183 nets rerouted
   * - s5
     - cluster
     - 0008be5
     - sign-off
     - -23.4
     - not kept
     - met
     - 0
     - not reached
     - electrical passes; setup fails on 6 endpoints
   * - c13
     - cluster
     - 19d5895
     - ECO round 3
     - +0.1
     - 0
     - FF +4.9
     - 0
     - 0 router violations
     - 38 cells changed, 260 nets rerouted; SLVT 11.5% of 56,562
   * - s6
     - cluster
     - 19d5895
     - sign-off
     - met
     - 0
     - met
     - 0
     - pass
     - IR 0.48% VDD, 0.48% VSS; 8 pins at 322 ps of slew at FF
   * - c14
     - cluster
     - 76d79f2
     - ECO round 4
     - -9.9
     - -17.8
     - FF +5.0
     - 0
     - 0 router violations
     - 11 cells changed, 50 nets rerouted
   * - s7
     - cluster
     - 76d79f2
     - slack and electrical only
     - -9.6
     - not kept
     - met
     - 0
     - not run
     - the same 8 pins at 322 ps of slew at FF; not the final layout
   * - t7
     - tile
     - 3a38087
     - routed
     - -114.4
     - -2,191.7
     - FF -410.4
     - 0
     - 0 router violations
     - 27,092 cells, SLVT 3.8%
   * - t7s
     - tile
     - 3a38087
     - sign-off, no ECO
     - -114.1
     - not kept
     - SS -423.8
     - 0
     - not ended
     - IR 1.76% VDD, 1.74% VSS; macros pass
   * - t8
     - tile
     - 76d79f2
     - global route
     - -168.9
     - -63,225
     - FF -105.5
     - 0
     - not run
     - trial, flow variant ``west``
   * - c15
     - cluster
     - 0623233
     - ECO round 3, rebuilt
     - +0.1
     - 0
     - FF +4.9
     - 0
     - 0 router violations
     - repeats c13: 38 cells changed, 260 nets rerouted, netlist identical
   * - t9
     - tile
     - 17dd9e5
     - global route
     - -93.7
     - -7,302.1
     - FF -51.4
     - 0
     - not run
     - trial on the placed cluster's views; spine tree split
   * - t10
     - tile
     - b17c5dc
     - global route
     - -84.3
     - -5,066.7
     - FF -10.8
     - 0
     - not run
     - trial; branches balanced again on the routes
   * - s8
     - cluster
     - 2051c4e
     - sign-off, rebuilt round 3
     - +1.6
     - 0
     - FF +4.9
     - 0
     - pass
     - open: electrical only (8 pins at 322 ps at FF), as s6
   * - c16
     - cluster
     - f53743f
     - ECO round 5
     - +0.2
     - 0
     - FF +5.0
     - 0
     - 0 router violations
     - 7 cells changed, 34 nets rerouted; not the final layout
   * - s9
     - cluster
     - f53743f
     - slack and electrical only
     - met
     - not kept
     - met
     - 0
     - not run
     - 21 pins at up to 329 ps of slew at FF
   * - t11
     - tile
     - 2051c4e
     - routed, no ECO
     - -42.7
     - -71.5
     - FF -19.6
     - 0
     - 0 router violations
     - 26,296 spine cells; test-mode hold -169.1 at SS
   * - t12
     - tile
     - 4abc7b4
     - ECO, two rounds on t11
     - +23.7
     - 0
     - FF +8.7
     - 0
     - 0 router violations
     - 27,090 spine cells, SLVT 4.0%; test-mode hold +6.8 at SS
   * - t12s
     - tile
     - 4abc7b4
     - sign-off
     - +9.7
     - 0
     - FF +8.9
     - 0
     - 60 M7.W.2, 1 V1.S.2
     - IR 1.58% VDD, 1.55% VSS; 15 slew pins; all modes and corners met
   * - c17
     - cluster
     - 46973d2
     - ECO round 6, on round 3
     - +0.2
     - 0
     - FF +5.0
     - 0
     - 0 router violations
     - 9 cells changed, 41 nets rerouted; 41 of the 62 loads of accumulate_first on a buffer of their own; the final layout
   * - s10
     - cluster
     - 46973d2
     - sign-off, round 6
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks; worst slew 278.9 ps at FF; power 49.8 mW
   * - t13
     - tile
     - 46973d2 to 6ac8a98
     - tree stage, global route failed
     - +27.4 at the tree stage
     - 0
     - SS +23.0, FF +13.2 at the tree stage
     - about 100 edges at pass 40 (first try); later tries not valid (capacity underflow)
     - not run
     - round 6 views with pin limits; five global routes: about 100 markers at pass 40 (stopped by hand); four more with region adjustments in the strips, which wrapped 1,390 edge capacities from 0 to about 65,530 (GRT-0113, GRT-0114), stopped on overflow, GRT-0183, GRT-0116 and EST-0005; adjustments taken out
   * - t14
     - tile
     - 573c1d4, 5f0d410
     - global route
     - +23.9
     - 0
     - SS +7.8, FF -24.4 (TNS -44.0); shift SS -120.9, FF -50.9
     - 0 after 4 extra passes
     - not run
     - weight registers in two copies; 201 buffers in the strips beside the weight SRAMs (t13 248); tree stage +20.0 ps once the port budgets' reference is chosen on the parasitics (-69.2 ps before)
   * - t14
     - tile
     - 5f0d410
     - routed, before the ECO
     - +50.9
     - 0
     - SS -7.0, FF -26.2; shift SS -163.4, FF -75.8
     - 0
     - 0 router violations (28 min)
     - 28,002 spine cells; 4 slew pins in the flow's final report
   * - t14a
     - tile
     - 25b69d2
     - ECO, capture and functional rounds
     - +34.3
     - 0
     - FF -2.4 (func); shift SS -20.0
     - 0
     - 0 router violations
     - capture round 369 cells, functional round none; sign-off run stopped after 25 checks: hold on two paths, clock-pin slew 117.4 ps at TT, electrical, IR 1.59%/1.56% and DRC (a run of its own) pass
   * - t14
     - tile
     - 032f527
     - ECO, capture, shift and functional rounds
     - +14.4
     - 0
     - SS +24.6, FF +7.2; shift SS +10.6, FF +9.6
     - 0
     - 0 router violations
     - shift round 155 cells, functional round none; two functional rounds with a clock leaf split stopped on DRT-1231; 28,526 spine cells, SLVT 4.4%
   * - t14s
     - tile
     - 032f527
     - sign-off, ECO layout
     - +15.8
     - 0
     - FF +7.2
     - 0
     - pass
     - SIGNOFF FAIL: 28 passed, clocks open (117.4 ps at TT on 22 pins), levels failed on the cluster's run s10 (before the weight register change); IR 1.59%/1.56%; power 231.7 mW
   * - s11
     - cluster
     - 7e6dbe9
     - sign-off, round 6 again
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, on the tile's new RTL; the tile's levels check then passes
   * - t14s2
     - tile
     - 860f76d
     - sign-off, ECO layout again
     - +15.8
     - 0
     - FF +7.2
     - 0
     - pass
     - SIGNOFF OPEN: 29 passed, open clocks only (117.4 ps at TT on 22 pins)
   * - t15
     - tile
     - 39d0b45
     - routed, before the ECO
     - +54.0
     - 0
     - SS -20.3, FF -9.3; shift SS -169.0, FF -81.5
     - 0
     - 0 router violations
     - width split run again after the gates' sizing; ``--only clocks`` on this layout: 133.2 ps at TT on 17 pins (``bk_req[1]``, on the net above the split leaf); stopped in its ECO
   * - t16
     - tile
     - 7f8070d
     - global route
     - +8.9
     - 0
     - SS +19.1, FF +3.7; shift SS -105.0, FF -48.7
     - 0
     - not run
     - gates hung again after sizing, flops off upper nets, leaves over 30 fF halved; tree stage skew 85.7 ps at SS (t14 199.8 ps), worst flop clock slew 58.6 ps at SS on placement estimates (t15 115.4 ps)
   * - t16
     - tile
     - 7f8070d
     - routed, before the ECO
     - +28.7
     - 0
     - SS +20.8, FF +1.3; shift SS -156.5, FF -76.0
     - 0
     - 0 router violations
     - ``--only clocks``: 64.7 ps at TT on 2 pins (``cluster_bist_fail[14]``, ``[15]``)
   * - t16
     - tile
     - 7f8070d
     - ECO, capture, shift and functional rounds
     - +27.5
     - 0
     - SS +22.1, FF +12.1; shift SS +15.7, FF +12.1
     - 0
     - 0 router violations
     - 376, 27 and 0 cells
   * - t16c
     - tile
     - d38933c
     - clock ECO (``eco_clock``)
     - +27.6
     - 0
     - SS +18.1, FF +12.1; shift SS +15.6, FF +12.1
     - 0
     - 0 router violations
     - 3 flop clock pins moved to neighbouring leaves; 27,652 spine cells
   * - t16s
     - tile
     - d38933c
     - sign-off, clock ECO layout
     - +27.4
     - 0
     - FF +12.1, SS +18.1
     - 0
     - pass
     - SIGNOFF PASS, 30 checks (``--record``); clock-pin slew 48.9 ps at TT, 0 of 4,525 pins over; IR 1.59% / 1.56%; power 231.7 mW
   * - s12
     - cluster
     - d38933c
     - sign-off with ``--release``, ECO round 6
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, with the release bars
   * - t16r
     - tile
     - 4aac681
     - sign-off with ``--release``, clock ECO layout
     - +27.4
     - 0
     - FF +12.1
     - 0
     - pass
     - SIGNOFF PASS, 31 checks, with the release bars
   * - s13
     - cluster
     - 9be0139
     - sign-off in ``make signoff`` on a clean clone, ECO round 6 rebuilt
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, all 109 figures as s11
   * - t16m1
     - tile
     - 9be0139
     - sign-off of the tile rebuilt on a second clean clone (t16's databases)
     - +27.4
     - 0
     - FF +12.1
     - 0
     - pass
     - SIGNOFF FAIL: levels and record, since the cluster GDS copy's dates differed from s13's
   * - t16m
     - tile
     - 9be0139
     - as t16m1, with s13's cluster GDS in the second clone
     - +27.4
     - 0
     - FF +12.1
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, all 118 figures as t16s
   * - s14
     - cluster
     - 9be0139
     - sign-off in the clean ``make signoff`` (release 1.0), ECO round 6 rebuilt
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, all 109 figures as s11
   * - t16c
     - tile
     - 9be0139
     - sign-off in the clean ``make signoff`` (release 1.0), clock ECO layout rebuilt; not the clock ECO stage row of the same name at d38933c above
     - +27.4
     - 0
     - FF +12.1, SS +18.1
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, all 118 figures as t16s; every own check of ``make signoff`` passes
   * - s15
     - cluster
     - 9be0139
     - sign-off with ``--release`` on the clean ``make signoff``'s layout
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, with the release bars (lock not applicable in the clone)
   * - t16cr
     - tile
     - 9be0139
     - sign-off with ``--release`` on the clean ``make signoff``'s layout
     - +27.4
     - 0
     - FF +12.1
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, with the release bars (lock not applicable in the clone)
   * - s16
     - cluster
     - 91cdb27
     - sign-off in the trial ``make signoff`` for release 1.0.1, build folder (rounds 1 to 3 built at b482b99), round 6 rebuilt at 14 threads
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, figures as s11, 1,174 s at 6 threads
   * - t16d
     - tile
     - 91cdb27
     - sign-off in the same trial, t16 with its clock ECO rebuilt byte for byte at 14 threads
     - +27.4
     - 0
     - FF +12.1
     - 0
     - pass
     - SIGNOFF PASS, 31 checks, figures as t16s, 1,872 s at 10 threads
   * - s17
     - cluster
     - 7f5b5b6
     - sign-off in the clean ``make signoff`` of release 1.0.1 (one invocation), ECO rounds 1 to 6 rebuilt at 14 threads
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, all 109 figures as s11, 1,332 s at 6 threads
   * - t16e
     - tile
     - 7f5b5b6
     - sign-off in the same run, t16 with its clock ECO rebuilt byte for byte
     - +27.4
     - 0
     - FF +12.1, SS +18.1
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, all 118 figures as t16s, 2,130 s at 10 threads; every own check of ``make signoff`` passes
   * - s18
     - cluster
     - 22ecf5b
     - sign-off of round 6 with power over the busy window (build folder)
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, 52.9 mW, IR 0.528% VDD and 0.526% VSS, 1,428 s at 6 threads
   * - t17
     - tile
     - 22ecf5b
     - routed, before the ECO rounds
     - -40.8
     - not kept
     - not kept
     - 0
     - 0 router violations
     - 18,883 cells at synthesis; tree -31.0, global route -39.4 (shift hold -120.9)
   * - t17
     - tile
     - 22ecf5b
     - ECO rounds and clock ECO (``eco_clock``)
     - +20.4
     - 0
     - SS +18.9, FF +11.9; shift SS +6.5, FF +2.7
     - 0
     - 0 router violations
     - 309, 16 and 47 cells; 0 clock pins moved; 27,637 spine cells
   * - t17s
     - tile
     - 22ecf5b
     - sign-off of t17 (``eco_clock``)
     - +20.4
     - 0
     - FF +5.4
     - 0
     - fail
     - SIGNOFF FAIL, 29 passed, failed: drc; 244.6 mW over the busy window
   * - s19
     - cluster
     - 34e7d3a
     - sign-off in ``make signoff`` on a clean clone, round 6 rebuilt byte for byte
     - +1.6
     - 0
     - FF +5.0
     - 0
     - pass
     - SIGNOFF PASS, 29 checks, figures as s18, 1,496 s at 6 threads
   * - t17b
     - tile
     - 34e7d3a
     - ``--only drc`` on the base layout of the same rebuild (t17's databases byte for byte)
     - not run
     - not run
     - not run
     - not run
     - 2 markers
     - V1.S.2 at (169.56, 197.27) and (215.84, 181.27); 288 of 1,440 windows
   * - t17
     - tile
     - d9a1b5f
     - cut ECO (``eco_cuts``) on ``eco_clock``
     - +20.3
     - 0
     - SS +18.9, FF +11.9; shift SS +6.5, FF +2.7
     - 0
     - 0 router violations
     - 3 clock leaf nets routed again; 697 s at 14 threads
   * - t17c
     - tile
     - d9a1b5f
     - sign-off of t17 with its cut ECO (``eco_cuts``)
     - +19.8
     - 0
     - FF +11.4, SS +18.2; shift FF +4.8
     - 0
     - pass
     - SIGNOFF PASS, 30 checks, 244.6 mW, IR 1.685% VDD and 1.657% VSS, 0 DRC markers judged, 1,508 s at 10 threads; every own check passes

Records: ``cluster_place.rst`` (c1 to c4), ``tile_place.rst`` (t1, t2),
``cluster_cts.rst`` (c5, c6), ``cluster_route.rst`` (c7 to c9, s1, s2),
``tile_route.rst`` (t3 to t5b, t4s, t5s), ``power_grid.rst`` (grid trials),
``closure.rst`` (c10, c11, s3, t6 and its sign-off), ``closure2.rst``
(c12 to c14, s5 to s7, t7, t7s, t8), ``closure3.rst`` (c15 to t12s), ``closure4.rst`` (c17 to t13), ``closure5.rst`` (t14 to t14s2), ``closure6.rst`` (t15 to t16r) and ``release.rst`` (release 1.0: the clean ``make signoff`` with s13, s14, t16c, its release runs s15 and t16cr; t16m1, t16m; the trial for release 1.0.1 with s16 and t16d; release 1.0.1's clean ``make signoff`` with s17 and t16e) and ``crossing.rst`` (t17, t17s, s18, s19, t17b, t17c). Run t3 was a first trial of the tile's
tree; its miss came from the same two causes that t4 shows.
The layout pictures are ``plover_cluster_place.png`` (c2),
``plover_tile_place.png`` (t1), ``plover_cluster_route.png`` (c17, ECO round 6) and
``plover_tile_route.png`` (t17 with its cut ECO). ``make ir-maps`` drew the IR maps
``plover_cluster_ir_VDD.png`` and ``plover_cluster_ir_VSS.png`` from s19
(worst 0.528% and 0.526% of 0.7 V, red at the 0.6% share) and
``plover_tile_ir_VDD.png`` and ``plover_tile_ir_VSS.png`` from t17c
(worst 1.685% and 1.657%, red at the 1.8% share), at the workload's power
over its busy window. In the spine the tile's drop is highest beside the
weight SRAMs at its centre, and its worst points are the clusters' own
pin points, where sign-off draws each cluster's current.
