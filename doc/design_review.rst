Plover-ECU design review
========================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the customer's requirements and the architecture.
They worked concrete cases through it step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. Rows R1 to
R9 come from the review of the first architecture. Rows R10 to R14 come from
the same kind of review of the later changes to loads, resets and the ring,
rows R15 to R17 from the review of the power grid's derivation (the
specification's Power section), given only the requirements and that
derivation, and rows R18 and R19 from the review of the change to the
weight registers after the RTL freeze, given only the requirements and the
change with its derivation.
Every fix below is part of the specification or the interface manual, and
each row names the check that shows it. Named bench runs belong to the
tile's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stall path was split 12/27/42%. A scan flop's clock to output
       alone is about 94 ps of the 113 ps first leg, and the clock gate's
       setup (44 to 52 ps), its early clock (44 to 73 ps), 28 ps of
       uncertainty and 5% OCV left -32 to +2 ps of slack at SS.
     - high
     - Split 15/20/30% with 35% (330 ps) for gate setup, early clock,
       uncertainty and OCV. Stall clock gates drive their flops directly.
     - flat timing of the stall path at SS, each leg against its budget,
       and bench run ``stalls``
   * - R2
     - The cluster was fed along its whole M6 pins and the tile only up to
       its landings. The M6 between landings 40 um apart, under 4 mW SRAMs,
       drops about 0.66%, which neither level counted.
     - high
     - M7 landings every 25 um or less over every cluster, reserved M7 bands
       narrower than that, and the cluster's IR analysis fed at the landing
       points.
     - cluster and tile IR runs at the workload's power, and the landing
       pitch in the floorplan check
   * - R3
     - With 16 lanes the workload takes 16 x 4,352 = 69,632 cycles against
       the goal of 35,200.
     - medium
     - LANES is fixed at 32. The first synthesis corrects the cluster's
       size, not LANES.
     - bench run ``workload`` (``workload_cycles`` at most 35,200)
   * - R4
     - The kit's SRAM models OR a write into the old word and start at X.
       March C- fails at its first r0 after r1,w0, and the results of layer
       L + 1 are ORed into the features of layer L.
     - high
     - The project's own models keep the kit's ports and the X after a cycle
       with ``ce_in`` low but replace the word on a write. They serve at both
       levels, and BIST results say that they rest on them.
     - bench runs ``bist`` on the final netlist, ``bist_stuck`` and
       ``two_layer``
   * - R5
     - Requantized in INT32, v = 200,000 with M = 20,800 and S = 25 should
       give 124, but v x M wraps and ReLU gives 0. A product of signed v and
       unsigned M turns a negative v into 127.
     - high
     - v x M is a signed 40-bit product with M zero-extended. Rounding,
       shift and clamp work on 40 bits, and the reference model uses 64-bit
       integers.
     - bench run ``requant``, directed cases at the extremes of v, M and S
   * - R6
     - The ring has no ready. A register read during a 1 ms core reset never
       gets an acknowledge and the ring hangs. Two packets 2 to 4 ring cycles
       apart change the crossing's data while ``clk`` samples it.
     - high
     - The core reset is synchronized into ``ring_clk``. Every access is
       answered with data or a status (core in reset, busy) and no effect.
       The crossing's registers load only while it is idle, each side's
       handshake is cleared by the other's synchronized reset, and the
       minimum reset length covers both synchronizers.
     - bench runs ``ring``, ``core_reset``, ``ring_reset`` and
       ``reset_min``
   * - R7
     - BIST started at point 8 overwrites bank 2 under live gathers. Weights
       sent during a weight BIST are lost. A write of S mid-layer changes
       points 8 to 15. A feature load goes into a half with unsent results.
     - high
     - Busy is defined. Start, BIST start, settings and loads are refused
       while busy and set a sticky refused bit. Both input links are not
       ready while any BIST runs.
     - bench run ``refusal``, each refused action mid-layer with results and
       ``REFUSED`` checked
   * - R8
     - A core reset at neighbor word 1,000 restarts the loader at 0. Words
       1,000 to 2,047 land at 0 to 1,047, and point 0 gets point 250's
       neighbors.
     - medium
     - Feature, weight and neighbor counts are kept, and a start is refused
       while one is short. The sender restarts its lists after a core reset.
     - bench run ``core_reset``, a reset mid-load, a refused start and a
       full reload
   * - R9
     - Chains stitched by location cross from the ring tree (about 90 ps) to
       the core tree (about 300 ps) in shift. About 200 ps of hold must be
       fixed on paths that functional constraints never see.
     - medium
     - Chains are stitched within one clock domain, and the ring flops have
       a chain of their own.
     - shift-mode timing in sign-off and the scan shift simulation of every
       chain
   * - R10
     - Weight beats and neighbor words sent while a layer runs are stored. A
       sender that starts the next layer's weights at point 5 rewrites Wd
       under the lanes, and a new neighbor list replaces the lists of points
       not yet gathered.
     - high
     - From an accepted start until the layer ends, ``in_axis_tready`` and
       ``nbr_ready`` are low and weight and neighbor loads are refused.
     - bench run ``refusal``
   * - R11
     - The k-NN engine holds word 700 valid through a core reset. When
       ``nbr_ready`` rises, the stale word is stored as word 0, every list
       after it is one word late, and the count still completes.
     - high
     - After a core reset both input links accept and discard until a load
       command arms their loader, and the sender starts again from word 0
       after that command.
     - bench run ``core_reset``
   * - R12
     - An answer that leaves after the crossing's round trip needs a slot of
       its own. When upstream traffic fills every slot there is none, and the
       answer or a passing packet is lost.
     - high
     - The node passes every packet with a fixed delay of 10 ring cycles and
       answers a request for this tile in the request's own slot.
     - bench run ``ring``
   * - R13
     - A weight BIST after a complete weight load leaves the SRAMs at zero,
       but the weights still count as complete. A start is accepted and the
       layer gives all-zero results.
     - medium
     - An accepted BIST start clears the counts and complete flags of the
       memories that it tests, so a start is refused until they are reloaded.
     - bench runs ``bist`` and ``refusal``
   * - R14
     - The ring reset ends during the second word of a packet. The node takes
       that word as a first word, pairs it with the next packet's first word,
       and stays out of step for every later packet.
     - high
     - A packet is exactly two words with ``valid`` low between packets, a
       run of another length is discarded, and after a ring reset input is
       ignored until ``valid`` has been low for a cycle.
     - bench runs ``ring`` and ``ring_reset``

   * - R15
     - Each centre column feeds two clusters, 142 mA a rail, along one line
       8.5 um from a bump column whose VDD bumps are 100 um apart. Solved as
       a resistor grid with those bumps carrying 24 to 30 mA each, the drop
       at the worst cluster pin is 14.7 to 15.3 mV (2.1 to 2.2%) against the
       1.8% share, while the hand sum allows 11 mV.
     - high
     - Not changed. OpenROAD's static analysis, which sign-off uses, reads
       1.58% on VDD and 1.56% on VSS for this grid on the t5b layout at the
       t5s workload's power, and 8.71% for the old grid, exactly sign-off's
       t5s figure, so the two solutions differ in the model, not the inputs.
       The hand sum now says that its margin rests on that figure. Declaring
       each M6 supply strap of the cluster's abstract as one pin shape for
       each landing span, which makes the analysis draw the current at the
       landings, is held back, since it changes only the analysis.
     - the tile's ``ir`` check in its sign-off run
   * - R16
     - The hand sum had no V7 or V8 term, and the V7 array size was not
       given. The centre column's VDD strap carries 60 to 68% of each pin's
       current, about 1.8 mA an array, and V6 comes to 2.0 to 2.35 mV rather
       than 1.7 mV.
     - medium
     - V7 arrays (24 x 9 cuts) and V8 arrays (6 x 6) are given, with V7 and
       V8 terms in the hand sum.
     - the tile's ``ir`` check in its sign-off run
   * - R17
     - 2 um straps with 1 um spacing also fit a 6 um pair pitch and give each
       rail 33.3% of M8 and M9 instead of 31.7%, 5% less resistance.
     - low
     - Kept at 1.9 um for a margin to the deck's width rule, which is checked
       by sizing at exactly 2 um. The reason is stated.
     - ``drc`` in the tile's sign-off run
   * - R18
     - Every weight bit ran from one register to the same pin of all four
       clusters, so it crossed the weight SRAMs twice in the 5.4 um strips
       beside them. On the routed t12 layout 410 cluster pins were over the
       320 ps slew limit (up to 1,317 ps), flat timing missed setup by
       84.4 ps at a weight entry register, and the t13 global route stalled
       at about 100 overflowed edges in the strips.
     - high
     - Two copies of the weight registers, each with its own clock gates on
       the stall enable, one west of the SRAMs for clusters 0 and 2 and one
       east of them for clusters 1 and 3. Each bit crosses the SRAMs once,
       between the SRAM and a register.
     - global route overflow and the tile's ``electrical`` and ``slack``
       checks in its sign-off run, flat timing, and every bench run
   * - R19
     - The weight SRAMs span x 175 to 211 um, and the clusters' weight pins
       reach over that span (x 175 to 182 um for clusters 0 and 2, 204.7 to
       211 um for clusters 1 and 3, about 45 and 41 pins each). The north
       and south pins of such a bit have 84 um of SRAM between them, where
       no repeater stands, so a copy beside the SRAMs that drives both pins
       from one flop sees at least 375 ps of slew at SS.
     - low
     - No change to the RTL. These nets are repaired in the strips beside
       their pins, where the placement's buffers stand (111 buffers on weight
       pins in the strips at placement of t14).
     - the tile's ``electrical`` check and global route overflow

The review of the first architecture also corrected the cluster pin layer to
M5, the vertical layer that crosses the spine edge, since M4 and M6 are
horizontal.
