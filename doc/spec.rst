Plover-ECU specification
========================

Plover-ECU is the edge-convolution and max-pool tile of a point-cloud NPU. It
computes one edge-convolution layer over a block of 512 points, each with a
64-channel INT8 feature and a list of 16 neighbors from the k-NN engine. The
tile is built in ASAP7 for a core clock of 1.06 GHz (943 ps) and holds about
127,000 placed cells and 19 SRAM macros.

Four identical clusters (``plover_cluster``, placed as ``u_cluster_0`` to
``u_cluster_3``) do the arithmetic, and cluster k owns global points 128k to
128k + 127. They run in lockstep on one weight broadcast from the top
(``plover_tile``), which also holds the neighbor list, the gather path between
the clusters, the streams and the register ring. The ports, registers, ring
packets, refusal rules and the outcome of conflicting requests are given in
the Plover-ECU interface manual, called the interface manual below, and are
not repeated here.

Function
--------

For centroid i with feature x_i and neighbors j = 0 to 15, output channel o
(0 to 63) of the layer is::

    y_i[o]  = requant(C_i[o] + max_j D_ij[o])
    C_i[o]  = sum_c Wc[o][c] * x_i[c]
    D_ij[o] = sum_c Wd[o][c] * (x_j[c] - x_i[c])

where c runs over the 64 input channels. The layer is a shared 128-to-64
weight matrix applied to the edge feature (x_i, x_j - x_i). Its first 64
columns are the centroid half Wc and its last 64 the difference half Wd.

The centroid term does not depend on j, and adding the same value to every
candidate does not change which one is largest. Because the sums are exact
(see Arithmetic), max_j (C + D_j) = C + max_j D_j holds bit for bit. The tile therefore
computes C once per point and D once per neighbor, which shortens a pass from
16 x 128 to 64 + 16 x 64 cycles. Requantization and ReLU follow the maximum,
as in the layer definition.

Arithmetic
----------

Every product and sum is exact. The lanes accumulate in 32-bit registers, and
the bounds below show that no value comes near that width.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - value
     - range
     - signed width
   * - feature x, weight W
     - -128 to 127
     - 8 (INT8)
   * - difference x_j - x_i
     - -255 to 255
     - 9 (INT9)
   * - product, INT8 x INT9
     - -32,640 to 32,640
     - 17
   * - centroid sum C
     - -1,040,384 to 1,048,576 (\|C\| <= 2^20)
     - 22
   * - difference sum D
     - \|D\| <= 2,088,960 < 2^21
     - 22
   * - v = C + max D
     - \|v\| <= 3,137,536 < 2^22
     - 23
   * - v x M
     - below 2^38 in magnitude
     - 40

C reaches +2^20 exactly when all 64 features and weights are -128, so a
register for C must hold 22 signed bits, not 21. The centroid term uses the
same INT8 x INT9 multiplier as the difference term, with x_i sign-extended.

The requantizer applies one multiplier M (16 bits, unsigned) and one shift S
(1 to 31) to the whole layer::

    requant(v) = min(127, max(0, (v * M + 2^(S-1)) >>> S))

M is zero-extended to a signed 17-bit operand and multiplied by the signed
23-bit v to give a signed 40-bit product. The rounding add, the arithmetic
shift and both clamps work on the full 40-bit value. Ties therefore round
towards plus infinity, and the result is an unsigned byte from 0 to 127,
which is also a valid INT8 input for the next layer. The reference model uses
64-bit integers.

The product must not be formed in 32 bits. With M = 20,800 it wraps for any v
above 103,244, well inside the range of v, as the case below shows.

.. list-table::
   :header-rows: 1

   * - step
     - exact (40 bits)
     - INT32
   * - v x M, v = 200,000, M = 20,800
     - 4,160,000,000
     - -134,967,296
   * - add 2^24 and shift by S = 25
     - 124
     - -4
   * - clamp to 0 to 127
     - 124
     - 0

In SystemVerilog, a product of a signed v and an unsigned M is evaluated as
unsigned, which turns a negative v into a large positive value that clamps
to 127 instead of 0. M must be extended and cast to signed before the
multiply.

Units
-----

.. list-table:: Cluster
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - feature bank
     - four 256x128 SRAMs in two halves (ping-pong between layers)
   * - bank controller
     - serves the bank port from the spine and the cluster's own result
       writes
   * - gather FIFO
     - four gathered words, freed entries returned as credits
   * - edge former
     - holds the centroid's four words and broadcasts x_i[c] or
       x_j[c] - x_i[c] to the lanes
   * - MAC array
     - 32 lanes, each an INT8 x INT9 multiplier, a product register and a
       32-bit accumulator
   * - max-reduce
     - in each lane, the saved C and the running maximum of D
   * - requantizer
     - one serial unit, one output a cycle, four result words a point
   * - memory BIST
     - one March C- engine for the four SRAMs, one comparator per SRAM

.. list-table:: Top
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - stream input
     - ``in_axis_`` beats to the feature banks or the weight SRAMs by
       ``tdest``
   * - neighbor loader
     - ``nbr_`` words into the neighbor-list SRAM
   * - sequencer
     - the lockstep schedule, the weight SRAM address and the schedule flags
       (``wt_ctrl``)
   * - weight SRAMs
     - two 256x128, read together as one 256-bit broadcast
   * - weight registers
     - two copies of the 256-bit SRAM output register, one for the west
       clusters (0 and 2) and one for the east clusters (1 and 3)
   * - gather dispatcher
     - one per cluster, issues the cluster's feature reads within its credits
   * - gather crossbar
     - 4x4, 128 bits, with round-robin arbitration at each bank
   * - result streamer
     - reads finished points from the output halves and sends them on
       ``out_axis_``
   * - register ring interface
     - the ring node in the ``ring_clk`` domain and the register crossing
       into ``clk``
   * - memory BIST
     - one engine for the two weight SRAMs, one for the neighbor-list SRAM

Memory maps
-----------

Feature banks
^^^^^^^^^^^^^

Each cluster's bank holds two halves of 128 points. Half h consists of SRAMs
2h and 2h + 1. A layer reads its input from the half named by ``HALF`` and
writes its results into the other, so the results of one layer are the input
of the next once ``HALF`` is flipped.

.. list-table::
   :header-rows: 1

   * - item
     - location
   * - word w (0 to 3) of local point n, half h
     - SRAM 2h + w[1], address {n[6:0], w[0]}
   * - channel 16w + i of that point
     - byte i (bits 8i+7 to 8i) of word w
   * - bank port address ``bk_addr[9:0]``
     - {SRAM, address}

Results use the same layout in the output half.

Weight SRAMs
^^^^^^^^^^^^

Output o is written as o = 16q + i with q = 0 to 3 and i = 0 to 15.

.. list-table::
   :header-rows: 1

   * - item
     - location
   * - weights of output o, channel c, term t
     - SRAM q[0], address {q[1], t, c[5:0]}, byte i
   * - term t
     - 0 for Wc, 1 for Wd

In pass p, lane l computes output 32p + l. Both SRAMs are then read at
address {p, t, c}, SRAM 0 feeding lanes 0 to 15 and SRAM 1 lanes 16 to 31.
The same layout would serve 16 lanes with one SRAM read a cycle.

Neighbor list
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - location
   * - neighbors 4m to 4m + 3 of global point g
     - word 4g + m (m = 0 to 3)
   * - neighbor 4m + j in that word
     - bits 9j + 8 to 9j
   * - bits 38:36
     - written as zero, never read
   * - index bits 8:7
     - the cluster (bank) that owns the neighbor
   * - index bits 6:0
     - the neighbor's local point

Schedule
--------

Every lane owns one output channel. In each cycle the edge former broadcasts
one feature element to all lanes and every lane multiplies it by its own
weight. The sequencer runs the loops point n, pass p, term t, neighbor j and
channel c, with c innermost.

A pass covers 32 outputs. It starts with 64 cycles of the centroid term,
after which each lane saves C. Then come 16 neighbors of 64 cycles each, and
after each one the lane updates its running maximum of D. At the end of the
pass the 32 values C + max D go to the requantizer, which works through them
while the next pass runs.

.. list-table::
   :header-rows: 1

   * - LANES
     - passes a point
     - cycles a pass
     - cycles a point
     - 16 points
   * - 32
     - 2
     - 64 + 16 x 64 = 1,088
     - 2,176
     - 34,816
   * - 16
     - 4
     - 1,088
     - 4,352
     - 69,632

The workload is 16 points a cluster (``POINTS`` = 16). It must finish within
35,200 cycles from the accepted start to the last result beat, as counted by
``LAYER_CYCLES``. The lockstep work takes 34,816 of these. The remaining 384
cycles cover the fill, the drain and any stalls. The fill, from the accepted
start to the first multiply, is about 10 cycles, mainly the first gather. The
drain is about 60 cycles: the last pass's 32 outputs through the requantizer,
the last two result writes, and the 16 result beats of the last point in the
four clusters. About 300 cycles remain for stalls.

LANES is the sizing parameter, and the range 16 to 40 is accepted. Only 16
and 32 are legal. The two weight SRAMs deliver 256 bits, or 32 weights, a
cycle, and LANES must divide the 64 outputs so that every pass is full. Only
32 meets the workload, so the design is built and signed off with LANES = 32.
The cell count of the first synthesis corrects the estimated cluster size, not
LANES.

Gather
------

Each cluster has its own dispatcher in the spine. It reads the point's 16
neighbor indices from the neighbor-list SRAM and issues 68 word reads a pass
in a fixed order: the four centroid words w = 0 to 3, then the four
words of each neighbor j = 0 to 15. A read for index g goes to cluster g[8:7]
at SRAM 2h + w[1], address {g[6:0], w[0]}, of the input half h. The four
dispatchers share the neighbor-list SRAM by round robin.

A dispatcher holds one request until it is granted and issues the next one
only after the grant. Every bank returns its data with the same fixed
latency, so words arrive in the order of issue. A dispatcher issues only when
it holds a credit. It starts with 4 after reset, one for each gather FIFO
entry, and gains one with every ``gd_credit`` pulse from its cluster, which
the cluster sends when the edge former frees an entry. At most one word a
cycle can return to any cluster and at most one leaves any bank, so the
crossbar's outputs never collide.

A cluster uses one gathered word every 16 cycles. Four FIFO entries hold 64
cycles of lane work, against a credit round trip of about a dozen cycles. A
bank conflict delays a request by at most three cycles under round robin, so
conflicts do not reach the lanes in normal operation.

Gather latency
^^^^^^^^^^^^^^

Gather latency is counted from the cycle in which a dispatcher's request
enters arbitration to the cycle in which the word is in the requester's
gather FIFO. It must be at most 9 cycles without a bank conflict. The path
has the register stages below, counted from the request entering arbitration
in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - stage
     - place
   * - 1
     - arbitration and bank-port register
     - spine
   * - 2
     - cluster entry register (``bk_`` inputs)
     - owning cluster
   * - 3
     - SRAM access
     - owning cluster
   * - 4
     - cluster read register (``bk_rdata``)
     - owning cluster
   * - 5
     - spine return register
     - spine
   * - 6
     - crossbar output register
     - spine
   * - 7
     - cluster entry register into the FIFO (``gd_`` inputs)
     - requesting cluster

The word is in the FIFO 7 cycles after its request when the entry register
writes straight into FIFO storage, and 8 cycles after when the FIFO is
written from the entry register one cycle later. Either choice leaves at
least one cycle against the limit. The tile measures the latency of the first
centroid request of each layer (``GATHER_LATENCY``), which meets no conflict
because every cluster's first request goes to its own bank.

Stall
-----

The stall is fixed at one cycle. A cluster raises ``st_req`` from a register
in the cycle before the edge at which its edge former would need a word that
the gather FIFO does not hold. The spine ORs the four requests and buffers
the result out to every lockstep clock gate in the four clusters (as
``st_stall``) and in the top. At an edge where the OR is high, every lockstep
register holds: the sequencer, the weight SRAMs, the weight registers, the
clusters' ``wt_`` registers, edge formers, lanes, max-reduce and
requantizers. The gather FIFO, bank controllers, dispatchers, crossbar and
streamer keep running. Backpressure on ``out_axis_`` never stalls the lanes,
because the results wait in the output half.

The weight SRAMs hold their output through a stall by a gated clock. Holding
their chip enable low does not work, because the SRAM model drives X on
``rd_out`` after a cycle with ``ce_in`` low. Each stall clock gate drives its
flops directly with no buffer below it, so that its clock pin is as late as
possible and the enable gets the most time.

``st_req`` to the clock-gate enables is the only unregistered path across the
cluster boundary. Its period is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - leg
     - share
     - time
     - level
   * - ``st_req`` register clock to cluster pin
     - 15%
     - 141 ps
     - cluster
   * - OR and fanout, cluster pins to cluster pins
     - 20%
     - 189 ps
     - tile
   * - ``st_stall`` pin to the last clock-gate enable
     - 30%
     - 283 ps
     - cluster
   * - gate setup, early clock, uncertainty and OCV
     - 35%
     - 330 ps
     -

The first leg needs 15% because an ASAP7 scan flop alone takes about 94 ps
from clock to output at SS. The remainder needs 35% because the clock gate's
enable setup is 44 to 52 ps and its clock pin can arrive 44 to 73 ps before
the launching flop's, before the 28 ps uncertainty and 5% OCV are counted.
The clock gates in the top take their enable from the OR within the 20% and
30% legs together. In the cluster's constraints ``st_stall`` arrives at 35%
of the period, after the first two legs, and ``st_req`` must leave by 15%.

The whole path's setup slack is the requirement. It must not be negative in
flat timing at SS, with every cluster copy's netlist and parasitics. The
shares are design budgets. The cluster's constraints hold the first leg to its
15% but give the third leg and the remainder 65% together, so a leg over its
share is reported with its path and is not a failure while the path meets.

The exact ``st_req`` rule, the FIFO depth against the credit count, the
credit timing and the arbitration order are checked by Murphi models of
the gather protocol and the stall pipeline, written alongside the RTL. The
document
"Gather protocol and stall models" gives the models, what they check and what they
leave out, and each counterexample found there is a case for the bench.

Loads, layers and busy
----------------------

Features, weights and neighbor lists are loaded between layers. A load
command in ``CONTROL`` arms one loader, clears its count and complete flag,
and the sender then starts from word 0. Only one loader is armed at a time.
A feature load fills one half of every cluster's bank with 2,048 beats, a
weight load is 512 beats and a neighbor load 2,048 words. Words for a loader that is not armed are accepted
and discarded.

A start is accepted only when the input half, the weights and the neighbor
list are complete and the tile is not busy. From the accepted start until the
layer ends, ``in_axis_tready`` and ``nbr_ready`` are low and weight and
neighbor load commands are refused, so the weights and the neighbor list
cannot change while a layer uses them. The layer settings (``MULT``,
``SHIFT``, ``HALF``, ``POINTS``) are also fixed for that time. An accepted
start clears its output half's complete flag, and the finished layer sets
it.

The tile is busy while a layer runs, while a loader is armed, while a BIST
runs, and, for an action that writes a half, while the streamer holds unsent
results in that half. A refused command has no effect apart from setting the
sticky ``REFUSED`` bit. The full rules are in the interface manual, section
"Busy and refusal".

An accepted BIST start clears the counts and complete flags of the memories
that it tests, because March C- leaves them at zero. A start is then refused
until they are loaded again.

Register ring
-------------

The ring connects the NPU's tiles in a loop of 16-bit words at ``ring_clk``.
A packet is exactly two words on consecutive cycles, with ``valid`` low for at
least one cycle between packets. The node passes every packet to
``ring_out_`` 10 cycles after its first word arrives, whether it forwards it
or answers it. A request for this tile (hop count 0) is answered in the
request's own slot, so an answer never needs a slot of its own and the ring's
traffic is not disturbed.

An access reaches the core registers through a request and acknowledge
handshake with two-stage synchronizers (``plover_sync``). The round trip
takes at most 7 ``ring_clk`` cycles, inside the node's 10-cycle delay. The
crossing's address and data registers load only while the crossing is idle,
and its answer registers only as the core acknowledges an access. None of
them takes a reset, so each is stable whenever the other clock samples it,
whatever a reset of the side that holds it does. An access that finds the
crossing busy or the core in reset is answered in its slot with a status and
has no effect. Paths across the crossing are limited to one ``clk`` period.

A run of ``valid`` that is not exactly two cycles long is discarded. After a
ring reset the node ignores ``ring_in_`` until it has seen ``ring_in_valid``
low for one cycle. Without this rule a node that leaves reset in the middle
of a packet would take its second word as a first word and stay out of step
with every later packet.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 943 ps (1.06 GHz)
     - core and all four clusters
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - ring node and the ring side of the crossing
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - every register in shift and capture

``test_mode`` selects ``scan_clk`` for both domains through a clock mux at
each root (``plover_clock_mux``). ``test_mode`` is static in every mode, so
the mux is a plain AND-OR select. In the cluster's shift and capture
constraints the clock on its ``clk`` port is named ``scan_clk``. Clock gates
are ICG cells behind ``plover_clock_gate``, with SE tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - ``clk``, ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``scan_clk``
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - capture
     - ``scan_clk``
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - mbist
     - ``clk``, ``ring_clk``
     - as func, with the BIST select registers set to 1 by case analysis

In func and mbist mode ``scan_in`` is ignored, because every scan flop
selects its functional input while ``scan_en`` is low. ``scan_out`` shows the
last flop of each chain and carries no defined value in these modes. It is a
test output, valid only in shift mode, and not a control output. The paths
from ``scan_in`` and to ``scan_out`` are therefore false in func and mbist.
Every run of the tile's bench drives fresh random values on all 40
``scan_in`` bits in every cycle and fails if ``scan_en`` is high at any clock
edge. The func runs (workload, two_layer, stalls, core_reset, ring_reset,
reset_min, refusal, requant and ring) and the mbist runs (bist and
bist_stuck) check this for both modes. Sign-off's gate-level simulation
repeats them on the final netlists, where ``scan_in`` reaches the chains.

Setup is closed at SS (0.63 V, 100 C) with 28 ps of uncertainty, and hold at
SS and FF with 8 ps, both with 5% OCV. LVT is the main flavor, for the flops
and the clock tree, and SLVT is limited to 35% of the cells.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside
   * - ``in_axis_``, ``out_axis_``
     - ``clk``
     - 380 ps
     - 563 ps
   * - ``nbr_``
     - ``clk``
     - 470 ps
     - 473 ps
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 1.8 ns
     - 2.2 ns
   * - scan and test ports
     - ``scan_clk``
     - 3.0 ns
     - 7.0 ns
   * - cluster ports except ``st_``, cluster side
     - ``clk``
     - 566 ps
     - 377 ps (40%)

Every cluster port but ``st_req`` and ``st_stall`` is registered on both
sides. The spine's side of each such path, including the wire across the
abutment, is the cluster's external delay.

Cluster clock tree
^^^^^^^^^^^^^^^^^^

The tree is built on the root net ``clk`` only. Its sinks are the clock
gates and the ungated registers, and the SRAMs are added once it is built.
No buffer is placed below a clock gate. Each gate is sized until the slew at
its flops' clock pins is under 35 ps at SS on placement parasitics, against
the specification's 60 ps at typical. The slew at the far flops of a gated
net grew up to 1.75 times once the net was routed, which a 50 ps target did
not survive. A gate whose flops are spread too far for the largest ICG is split
by location into two gates that share its enables.

The gated flops are clocked one gate delay after their gates, so the ungated
registers are balanced to them. The tree builder times the gates before they
are sized and delays the register branch too much, so its delay buffers are
removed one at a time until the mean arrivals of the two groups are within
half a buffer delay (about 10 ps at SS).

Two kinds of clock pin are clocked early, each by a buffer of its own fed
from the net above its leaf's parent, which puts them 20 to 40 ps at SS ahead
of the register tree's mean. The SRAM inputs need 50 ps of hold at every corner and have more than 250 ps
of setup to spare. The ``st_req`` register has 15% of the period from its
clock to the pin, while its own input has about 200 ps to spare.

Tile clock tree
^^^^^^^^^^^^^^^

The core clock mux drives three branches. The four cluster clock pins hang on
a short trunk of strong buffers, one between each west and east pair, since
each cluster carries about 260 ps of insertion delay inside. The port
registers get a tree of their own. They are the 770 flops that the stream and
neighbor-link ports reach through logic alone. On the spine's tree their
clock pins were spread 75.6 ps around their mean, against the port skew
limit of 5% of the period (47.2 ps), because the tree's upper levels run
round the weight SRAMs. The spine's other registers are split at the weight
SRAMs' centre line into a west and an east tree, each with a root buffer at
the centre of its pins, fed from one spine root at the mux. The SRAMs fill
84 um of the spine's 95 um, and a single tree over the spine put a high
branch on both sides of them whose wire detoured round them (246 ps of skew
at SS). The ring mux drives the ring's tree.

The SRAM and clock-gate clock pins are taken off the roots before the trees
are built and hung on the nearest leaf of their clock's tree afterwards, so
that they are clocked with the logic around them. The tree builder's sink
clusters are held to 35 um, yet it left leaves up to 108 um wide, where the
SRAMs push its buffers aside. Their far flops saw 128 ps of clock slew at
typical against the 60 ps limit. A leaf wider than 60 um (half perimeter) is
therefore split at the widest gap between its sinks, and the far part gets a
copy of the leaf buffer, driven from the same net. The split runs before the
held-back pins are hung, so that they find more leaves near them.

Each stall gate is then sized and moved to the centre of its loads, and is hung
again on the leaf nearest to where it now stands. In layout t14 the weight
SRAMs' stall gate and its copy stayed on the leaf that they were first hung on,
up to 49 um from its buffer, and the leaf's far pins saw 117.4 ps at typical.
A second split of that leaf (layout t15) put the copy's input wire on the net
above and made that net's own flops worse (133.2 ps), so flops are never left
on a net that drives leaf buffers either. Each is moved to the nearest leaf
below it. Last, a leaf with more than 30 fF of clock pins is halved, up to
three times. A leaf of 30 SDFHx1 flops carries 16 fF and sees 40 to 44 ps at
the slow corner on placement estimates, while the west leaf beside the weight
SRAMs carried 75.1 fF with nine clock gates (an ICGx8DC clock pin is 5.7 to
6.7 fF).

After the routed ECO, a register clock pin still over 60 ps at the slow corner
on the extracted parasitics is moved to the nearest other spine leaf, and only
the two leaf nets are routed again (flow variant ``eco_clock``). Every clock
pin's slew at typical is below its slew at the slow corner, so this holds the
60 ps limit at typical. In layout t16 it moved three flops at the far end of
one leaf, 28 um from its buffer, which had read up to 64.7 ps at typical.

The branches are then balanced at SS on placement parasitics, by BUFx2
delays ahead of whichever branch is early, until the mean arrivals are within
half a buffer delay. The spine's two halves are balanced to each other, the
spine's registers are delayed to the clusters' flops, the port registers to
the spine's registers, and the ring tree to the core tree in the test modes,
where both carry ``scan_clk`` and the crossings between them are timed paths
of one clock. Each branch's registers are found up their clock path to the
branch's root buffer.

The port budgets count from the port registers' own mean arrival, so the port
branch may run late of the spine without cost at the ports. It is delayed
further while the worst setup slack of a path from another register into a
port register is under 50 ps, and only while half the difference to the
slack of the paths leaving the port registers exceeds a buffer delay. Every
picosecond of that delay is hold to repair on each path into the port
registers, so the branch is moved no further than setup needs.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are asynchronous
inputs. Each is synchronized into its own domain and used there as a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. Each
is also synchronized into the other domain. The clusters take the
synchronized core reset as a synchronous input through a two-stage pipeline.
Either reset can be asserted alone. No port accepts a transfer while the
logic behind it is in reset.

A core reset alone clears every core register, the loaders, the sequencer,
the dispatchers, the clusters and the streamer, and it clears every count and
complete flag. SRAM contents are kept but no longer count as loaded. The ring
keeps running and answers accesses to this tile with ``CORE_RESET`` and no
effect, within the windows that the interface manual gives. After the reset
both input links accept and discard words until a load command arms their
loader, so a word that a sender held valid through the reset is drained
rather than stored. The sender starts again from word 0
after the load command.

A ring reset alone clears the ring node and both sides of the register
crossing. The core keeps running and a layer in progress completes.
``ring_out_valid`` is low during the reset.

The interface manual gives the exact port behaviour around each reset. The
minimum low time of either reset is the sum of the delays that it must pass
through. An asynchronous edge can arrive just after a sampling edge, so a
two-stage synchronizer needs three periods of its clock.

.. list-table::
   :header-rows: 1

   * - delay
     - func and mbist
     - shift and capture
   * - other domain's synchronizer, 3 ``ring_clk``
     - 12.0 ns
     - 3 ``scan_clk``
   * - core synchronizer, 3 ``clk``
     - 2.83 ns
     - 3 ``scan_clk``
   * - cluster reset pipeline, 2 ``clk``
     - 1.89 ns
     - 2 ``scan_clk``
   * - minimum low time
     - 16.7 ns, rounded to 17 ns
     - 8 ``scan_clk`` (80 ns)

The same minimum applies to both resets.

Scan
----

The design has full scan. Every flop except the first stage of each
synchronizer is a scan flop. The flow swaps them in after synthesis, because
the kit's scan replacement does not work. Chains are stitched by location
within one clock domain, balanced, and never end on a synchronizer's first
stage. Chains that crossed from the ring tree to the core tree would need
about 200 ps of hold repair in shift on paths that functional timing never
sees.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - estimated flops
   * - 0 to 31, eight in each cluster
     - core
     - about 6,100 a cluster
   * - 32 to 38
     - core, top
     - about 3,500
   * - 39
     - ring
     - about 250

No chain may hold more than 1,000 flops. Eight chains a cluster give room for
8,000 flops, and seven in the top for 7,000.

The chains are stitched after placement. The flops of a clock domain are cut
by x into stripes of equal count, one chain a stripe, and each chain runs up
the west half of its stripe and back down the east half, so that both of its
ends lie near the scan ports on the south edge. In the cluster this gives
chains of 775 flops (chain 7 has 774). The top's ports stand at the foot of
the west column, west of every top flop, so the top's flops are cut by y into
bands instead, and each chain runs east along the lower half of its band and
back west along the upper half, with both ends at the spine's west end. A buffer stands at each ``scan_in``
and ``scan_out`` port, and ``scan_out`` is taken from the last flop's QN.

The ASAP7 scan flop has only an inverted output, so the shift data inverts at
every flop. A flop at position p (from 0 at ``scan_in``) holds the bit
applied at ``scan_in`` p shifts earlier, inverted when p is odd, and a chain
of n flops delivers at ``scan_out`` the inverse of its last flop's state. The
stitching step writes ``scan_chains.txt`` with the databases it produces,
listing every chain's flops in shift order with the polarity of each, for
the shift simulation.

Memory BIST
-----------

Every SRAM has March C- BIST in RTL. There is one engine in each cluster for
its four SRAMs, one in the top for the two weight SRAMs and one for the
neighbor-list SRAM. Each engine has a comparator per SRAM and runs at ``clk``
in mbist mode, one operation a cycle. Each engine tests its SRAMs together,
so a run takes about 2,600 cycles for the feature banks or the weight SRAMs
and about 20,500 for the neighbor list. BIST is selected,
started and read through the ring (``BIST_SELECT``, ``BIST_START``,
``BIST_FAIL_BANKS``, ``BIST_FAIL_SPINE``), and ``in_axis_tready`` and
``nbr_ready`` are low while any BIST runs.

Every simulation uses the project's own models of ``fakeram_256x128`` and
``fakeram7_2048x39``. They keep the kit's ports and drive X on ``rd_out``
after a cycle with ``ce_in`` low, but a write replaces the word. The kit's
models OR a write into the old word, on which March C- fails at its first r0
after r1,w0 and each layer's results would be ORed into the features of the
layer before. BIST results rest on the project's models and are reported as
such. A run with a stuck bit injected into one model instance must fail.

Floorplan
---------

The tile is a rectangle of about 320 x 365 um to start. The four clusters sit
in a 2x2 arrangement around a horizontal spine, with an I/O column on the
west edge.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - NW, NE, SW, SE clusters
     - about 140 x 135 um each
     - clusters 0, 1, 2 and 3, placed R0, MY, MX and R180
   * - spine
     - 95 um tall
     - dispatchers, crossbar, sequencer, weight pipeline, streamer, ring
       interface, the two weight SRAMs at its centre
   * - I/O column
     - about 30 um wide
     - stream and neighbor-link registers, the neighbor-list SRAM
   * - channels NW-NE and SW-SE
     - 10 um wide
     - the ring and test signals, in the SW-SE channel

The width is 30 + 140 + 10 + 140 = 320 um and the height 135 + 95 + 135 =
365 um. The cluster is one hardened block, and its orientations put every
cluster's pins on the spine edge with its pin groups at the inner corner,
next to the weight SRAMs and the crossbar.

The weight SRAMs (16.7 x 84 um) stand side by side at the spine's centre
with their pins facing away from each other. The neighbor-list SRAM (20.3 x
166.6 um) stands in the I/O column beside the spine, where the neighbor link
enters, with its pins towards the spine. SRAMs keep their drawn orientation
or a mirror of it and are never rotated.

The clock, reset, streams and neighbor link enter on the west edge. The ring,
its clock and reset, and the scan and test ports are on the south edge, only
at the foot of the SW-SE channel and of the west column, so that no tile net
crosses a cluster, where no repeater can stand. The test controls
(``scan_en``, ``test_mode``) and the chains of the east clusters (1 and 3)
enter in the channel. The ring, ``scan_clk``, the chains of the west clusters
(0 and 2) and the top's own chains enter at the foot of the west column. The
channel opens into the spine beside the weight SRAMs, whose south strip
carries the clusters' pin groups, so a net from the channel to the ring node
west of the SRAMs can only turn west along the die's south edge. With the
ring in the channel, the first level of the ring's tree went that way and
took 609 ps at SS on global route (run t7). Each chain pin through a cluster has a buffer
beside it and a repeater where the channel or column meets the spine, and the
spine's part of the wire is buffered by the flow. With these ports under the
clusters, their wires ran about 150 um over a cluster on M7 and reached
748 ps of slew against 320 ps (run t5s).

The weight registers come in two copies that load the same SRAM word at the
same edge, one west of the weight SRAMs for clusters 0 and 2 and one east of
them for clusters 1 and 3. Each weight bit then crosses the SRAMs once, as an
SRAM-to-register path with a whole cycle, and each copy reaches its two
cluster pins across the spine on its own side. With a single register for
all four clusters, every weight bit crossed the SRAMs twice in the 5.4 um
strips beside them. On the routed t12 layout 410 cluster pins were over the
320 ps slew limit (up to 1,317 ps at ``u_cluster_0/wt_data[189]``), flat
timing missed setup by 84.4 ps at a cluster's weight entry, and the next
global route (t13) stalled at about 100 overflowed edges in those strips.

Inside a cluster, in the NW frame with the spine to the south, the four
SRAMs stand in a row along the north edge as two mirrored pairs, each pair
with its pin edges facing the bank controller's registers between them. The
MAC array fills the band along the spine edge under the weight pins, and the
edge former sits between the gather pins and the array.

Routing layers
^^^^^^^^^^^^^^

Clusters route signals on M1 to M6 and the tile on M1 to M7. M8 and M9 carry
only power. The chip reserves a third of the M7 tracks over the tile for
north-south buses that cross it. The reservation is made with M7 routing
blockages, one in each of 15 band periods across the core (23.6 um each), so
every band is 7.9 um wide. The bands are shifted so that the clusters' centre
columns fall in the middle of the free stretches, where the grid's M7 pairs
stand (see Power). The tile's own M7 wires and straps use the other two thirds.
Spine-to-cluster signals cross at the abutment on M5, the vertical layer that
crosses the horizontal spine edge, and stay off M7. Cluster pins are on M5.

Power
-----

The limit is a static drop of 3% per rail at 1.25 times the peak workload's
power. Static drop scales with current, so the budget at the workload's own
power is 2.4%. Drops at the two levels add, and the budget is split as
follows.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - budget
   * - tile
     - bumps to cluster pins and spine cells
     - 1.8% (12.6 mV)
   * - cluster
     - cluster pins to its cells
     - 0.6% (4.2 mV)

The peak workload is the sustained workload with random, nonzero INT8
features and weights, which keeps all four MAC arrays busy every cycle. Its
activity comes from the testbench's workload run. SRAM power for IR is
counted as 4 mW for each 256x128 and 3 mW for the 2048x39 at one access a
cycle for every instance. These figures are estimates from an abstract model,
and IR results that rest on them are estimates too.

Currents
^^^^^^^^

At 0.7 V the workload's power over its busy window, from the first start
command to the last result beat (sign-off runs s19 and t17c), gives these currents
on each rail.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current
   * - one cluster, its four SRAMs included
     - 52.9 mW
     - 75.6 mA
   * - spine and west column, three SRAMs included
     - 32.9 mW
     - 47.0 mA
   * - tile
     - 244.6 mW
     - 349.4 mA

Sheet and via resistances are the kit's extraction settings, taken at each
layer's minimum width: M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm a
square, with M8 and M9 at M7's value, and 17.2 ohm a cut for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8.

Cluster grid
^^^^^^^^^^^^

The cluster's grid is M1 and M2 rails on every row, M5 pairs (0.12 um) every
2.7 um and M6 pairs (0.288 um) every 5.4 um. The M6 straps are its power pins.
The tile's M7 straps land on them at a pitch of 25 um or less over every
cluster, and the cluster's sign-off is fed at points every 25 um along each
M6 strap rather than along its whole pins, so the drop along M6 between
landings is counted at the cluster level.

With M5 pairs every 5.4 um the drop was 0.82% on VDD and 0.94% on VSS (run
s2), far above the rest of the cluster at the 19 pins of two BUFx12 clock
buffers. There the current runs along the 18 nm rails to the nearest M2 to M5
via stack, of about 46 ohm a cut through three cut levels. Closer landings do
not help: at 8 um instead of 25 um the drop fell only from 0.79% to 0.70%.
Halving the M5 pitch halves both the rail length and the stack resistance seen
by each cell, at a cost of about 15% of the M5 tracks instead of 7.5%. The
routed c8 layout with its grid rebuilt that way read 0.45% on VDD and 0.47% on
VSS with landings every 25 um (estimate from the grid trial below, at the s2
workload's power).

Tile grid
^^^^^^^^^

Sign-off's analysis draws each cluster's power at the middle of each of its
M6 pin shapes, so each cluster's 75.6 mA a rail enters along its centre column.
The tile grid is built for that path.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share of the layer a rail
   * - M9, vertical
     - VDD and VSS pairs of 1.9 um every 6 um
     - 32%
   * - M8, horizontal
     - VDD and VSS pairs of 1.9 um every 6 um
     - 32%
   * - M7, vertical
     - two pairs of 0.7 um straps, 0.88 um apart, in each 23.6 um band period,
       one pair on the west clusters' centre column and one on the east
       clusters'
     - 6%
   * - M5 and M6 in the spine
     - M5 pairs of 0.12 um and M6 pairs of 0.288 um every 5.4 um
     - 2.2% and 5.3%

The deck limits M8 and M9 to 2 um wide at 1 um spacing, so 1.9 um pairs every
6 um are the densest grid on those layers, and neither layer carries signals.
The bumps alternate VDD and VSS along both rows and columns, 28 of each, and
their columns are placed so that both clusters' centre columns are 8.5 um from
a column. A 16 um pad covers two or three M9 straps of its own net, and each
of those straps is fed at five points under the pad. The straps are 1.9 um
rather than 2 um to keep a margin to the deck's width rule, which is checked
by sizing at exactly 2 um. Via arrays are 6 x 6 cuts on V8, 24 x 9 on V7 and
3 x 2 on V6, at the deck's spacing.

The drop from a bump to a cluster's centre column adds up roughly as follows
(hand estimates for VDD at the currents above, 12.5 mA a bump on average):
V8 under a pad, 0.3 mV; spreading in M9 and M8, about 1.27 ohm a square a
rail, 3.7 mV; the line of 75.6 mA along the centre column drawn in from the
M8 straps on both sides, about 2.1 mV; V7, under 0.1 mV; M7 between the M8
crossings (6 um) and the M6 pins (5.4 um), 2.6 mV; V6, 2.7 mA through each
of 28 pins, shared by two VDD straps, 1.8 mV; and the 0.44 um of M6 from the
strap to the pin's middle, 1.6 mV. The sum, about 12.2 mV or 1.7%, is within
the 1.8% share. The review of
this derivation (design review, row R15) solved the same grid with the bumps
near a centre column carrying 24 to 30 mA each and read 2.1% at the cluster
pins, so the margin rests on the sign-off engine's figure below, and the
tile's sign-off run decides.

The grid was judged on the t5b layout with its grid rebuilt by each candidate
and the t5s workload's power (``flow/lib/ir_trial.tcl``, OpenROAD's static
analysis fed only at the bump points). The same script on the unchanged t5b
grid reads 8.71% on VDD, the figure of sign-off run t5s.

.. list-table::
   :header-rows: 1

   * - tile grid
     - VDD
     - VSS
   * - t5s: one M7 pair a band period, M8 1.6 um pairs every 25 um, M9 1.6 um
       under each bump column, bumps in columns of one net
     - 8.71%
     - 7.01%
   * - M8 and M9 1.8 um pairs every 6 um, two M7 pairs a band period
     - 3.50%
     - 2.07%
   * - M7 pairs on the clusters' centre columns, bands shifted, bumps
       alternating in rows and columns
     - 1.73%
     - 1.66%
   * - M7 straps 0.7 um, M8 and M9 straps 1.9 um
     - 1.58%
     - 1.56%

At the currents above, the tile's sign-off run t17c reads 1.685% on VDD and
1.657% on VSS on layout t17, and the cluster's run s19 reads 0.528% and
0.526% on its sixth ECO round, so both levels keep within their shares.

The grid costs the tile about 22% of the M7 tracks in each free stretch, and
M8 and M9 entirely, which the floorplan gives to power alone.

Sizes and margins
-----------------

The plan sized the cluster at about 28,000 cells and the top at about
15,000. The first synthesis of the full RTL at LANES = 32 (flat Yosys with
the adder map off and ABC skipped, LVT first with SLVT allowed, commit
5a92217) counts more, and the planned sizes are corrected to it. LANES
stays 32, since only 32 meets the workload.

.. list-table:: Cells
   :header-rows: 1

   * - level
     - planned
     - first synthesis
     - placed, with scan flops and repair
   * - cluster
     - about 28,000
     - 52,447
     - 55,591
   * - top (spine)
     - about 15,000
     - 18,199
     - 20,113, plus 9,279 taps
   * - tile, four clusters and the top
     - about 127,000
     - 227,987
     - 242,477

Most of the difference is expected in the lanes, whose multipliers and
32-bit adders and comparators are mapped without ABC for speed at 943 ps. A
trial mapping of the cluster with ABC put the 32 lanes at about 31,000 of
37,332 cells. The flat netlist gives no breakdown by unit. Both levels stay inside the
specification's cell limits (56,000 and 30,000, with 1.5 times that allowed
at synthesis).

The tile has 19 SRAMs: 16 in the clusters, 2 weight SRAMs and the
neighbor-list SRAM.

.. list-table:: Derived figures
   :header-rows: 1
   :widths: 25 25 50

   * - figure
     - value
     - derivation
   * - cluster outline
     - core 154.926 x 149.04 um, die 157.086 x 151.2 um
     - the first synthesis has 6,397.8 um² of standard cells and
       5,617.9 um² of SRAMs (4 x 16.72 x 84 um); swapping its 6,199 flops
       for scan flops adds 451.9 um², for 12,467.7 um². At the
       specification's 54% this needs 23,088 um² of core, which at the
       plan's aspect ratio is 552 rows of 2,869 sites. A 1.08 um margin
       gives the die. The placed database measures 54.7%, taps and repair
       buffers included.
   * - tile outline
     - die 356.4 x 399.6 um
     - the 30 um west column, two clusters and the 10 um channel across;
       two clusters and the 95 um spine up; rounded to the M5 track, the
       site and the row, in a 1.08 um margin
   * - cluster pins
     - 735, about 740
     - ``wt_`` 276, ``bk_`` 269, ``gd_`` 130, ``cfg_`` 30, scan and test 18,
       ``mb_`` 6, ``st_``, ``ev_`` and clock and reset 2 each
   * - pin edge
     - about 71 um of 140 um
     - 735 pins on every second M5 track (96 nm)
   * - channel
     - 10 um
     - about 120 ring and test signals fit in about 5 um on every second
       M3 and M5 track, and the rest keeps routing clear of the cluster
       edges
   * - channel limit
     - 12 um
     - the specification's limit, independent of the cluster outline, since
       a larger cluster widens the tile, not the channel
   * - spine height
     - 95 um
     - the 84-um weight SRAMs standing upright at its centre, with 5 to 6 um
       clear at each cluster edge

RTL freeze
----------

The RTL was frozen at commit f4031cc. Every cluster layout since the first
synthesis (commit 5a92217) and every tile layout up to t13 is built from it.
From here on an RTL change needs a reason from a report, the review table or
a failing test.

One change to the top followed the freeze, with its reason from the routed
t12 layout and the t13 global route: the weight registers in two copies, one
for each side of the channel (row R18 of the design review). The clusters
are unchanged, so the cluster's outline and its signed-off layout stand.

At the frozen netlist the cluster has 6,397.8 um² of standard cells and 5,617.9 um²
of SRAMs. The scan swap at the floorplan replaces 6,199 flops and adds
451.9 um², for 12,467.7 um² of cells and macros. At the specification's 54%
this needs 23,088 um² of core, which is 552 rows of 2,869 sites (154.926 x
149.04 um, 23,090 um²). The 1.08 um margin gives the die of 157.086 x
151.2 um, so the goal on ``die_area_um2`` is 23,751 um² for the cluster.

Not supported
-------------

The tile leaves out the following:

* No SRAM has parity or error correction.
* The weights and the neighbor list are not double-buffered. They are
  reloaded between layers while the tile is idle.
* No load of any kind overlaps a layer.
* Neighbor indices are not checked against ``POINTS``. An index beyond the
  layer's points reads whatever its bank holds.
* BIST runs only when commanded, and a failing SRAM is reported, not
  repaired.
* There is no interrupt. The ring master polls ``STATUS``.
* A start command runs one layer.
