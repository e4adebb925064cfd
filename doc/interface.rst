Plover-ECU interface
====================

This manual gives what is seen at the ports and registers of the tile
(``plover_tile``) and of the cluster partition (``plover_cluster``). Every
figure that verification needs is given here once. The function and the
schedule behind these ports are in the specification.

Conventions
-----------

All signals are active high unless the name ends in ``_n``. A transfer on a
valid/ready link happens on a rising edge of its clock where both valid and
ready are high. Bit 0 is the least significant bit. Signed values are two's
complement. A "pulse" is high for exactly one clock cycle.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - west
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - west
     - async
     - core reset, low active
   * - ``in_axis_tdata[127:0]``
     - in
     - west
     - clk
     - feature or weight beat
   * - ``in_axis_tvalid``
     - in
     - west
     - clk
     -
   * - ``in_axis_tready``
     - out
     - west
     - clk
     -
   * - ``in_axis_tlast``
     - in
     - west
     - clk
     - high on the last beat of a load
   * - ``in_axis_tdest[0:0]``
     - in
     - west
     - clk
     - 0 features, 1 weights
   * - ``out_axis_tdata[127:0]``
     - out
     - west
     - clk
     - result beat
   * - ``out_axis_tvalid``
     - out
     - west
     - clk
     -
   * - ``out_axis_tready``
     - in
     - west
     - clk
     -
   * - ``out_axis_tlast``
     - out
     - west
     - clk
     - high on the fourth beat of each point
   * - ``out_axis_tuser[8:0]``
     - out
     - west
     - clk
     - global point index of the beat
   * - ``nbr_data[35:0]``
     - in
     - west
     - clk
     - one neighbor-list word
   * - ``nbr_valid``
     - in
     - west
     - clk
     -
   * - ``nbr_ready``
     - out
     - west
     - clk
     -
   * - ``ring_clk``
     - in
     - south
     -
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - async
     - ring reset, low active
   * - ``ring_in_data[15:0]``
     - in
     - south
     - ring_clk
     - ring word from the upstream node
   * - ``ring_in_valid``
     - in
     - south
     - ring_clk
     -
   * - ``ring_out_data[15:0]``
     - out
     - south
     - ring_clk
     - ring word to the downstream node
   * - ``ring_out_valid``
     - out
     - south
     - ring_clk
     -
   * - ``scan_clk``
     - in
     - south
     -
     - scan clock, 10 ns
   * - ``test_mode``
     - in
     - south
     - static
     - selects ``scan_clk`` for both domains
   * - ``scan_en``
     - in
     - south
     - scan_clk
     - shift enable
   * - ``scan_in[39:0]``
     - in
     - south
     - scan_clk
     - chain inputs
   * - ``scan_out[39:0]``
     - out
     - south
     - scan_clk
     - chain outputs

Chains 8k to 8k+7 run through cluster k, chains 32 to 38 through the top's
core domain and chain 39 through the ring domain. In the RTL the scan
outputs are driven low, and the chains are stitched after placement. On the
layout ``scan_in`` is ignored in func and mbist mode, and ``scan_out`` shows
the last flop of each chain, which has no defined value outside shift mode.
``scan_out`` is therefore not a control output and must not be sampled
outside shift mode.

Reset
-----

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is synchronized into its
own clock and used as a synchronous reset, and each is also synchronized into
the other domain. Either reset can be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time (func, mbist)
     - minimum low time (shift, capture)
   * - ``rst_n``
     - 17 ns
     - 8 ``scan_clk`` periods
   * - ``ring_rst_n``
     - 17 ns
     - 8 ``scan_clk`` periods

The 17 ns cover three ``ring_clk`` periods for the other domain's
synchronizer (12 ns) and five ``clk`` periods for the core synchronizer and
the cluster's reset pipeline (4.7 ns).

A core reset alone clears every core register, the loaders, the sequencer,
the dispatchers, the clusters and the streamer. SRAM contents are not
cleared. After ``rst_n`` falls, a transfer can still take place at the first
four rising edges of ``clk``. From then until 8 to 9 ``clk`` cycles after
``rst_n`` rises, ``in_axis_tready``, ``nbr_ready`` and ``out_axis_tvalid``
are low.

The ring answers an access to this tile with status ``CORE_RESET`` and no
effect when its first word arrives from 3 ``ring_clk`` cycles after ``rst_n``
falls until 3 ``ring_clk`` cycles (12 ns) after it rises. It serves an access
whose first word arrives 7 ``ring_clk`` cycles or more before ``rst_n``
falls, or 6 ``ring_clk`` cycles (24 ns) or more after it rises. An access in
between may be served or answered ``CORE_RESET``, since the reset reaches the
ring through synchronizers. A write served then is undone by the reset.
Packets for other tiles pass through unchanged.

A ring reset alone clears the ring node and the ring side of the register
crossing. ``ring_out_valid`` is low while the ring is in reset. The core keeps
running, and a layer in progress completes. Both sides of the crossing are
cleared. An access that the core had already carried out keeps its effect,
and its response is lost.

After either reset ends, an access in the first cycle is served normally:
the first ``clk`` cycle in which ``in_axis_tready`` or ``nbr_ready`` is high
accepts a transfer, and the ring accepts a packet whose first word arrives 3
``ring_clk`` cycles or more after ``ring_rst_n`` rises, provided that
``ring_in_valid`` was low in the cycle before (see packet framing). An earlier
packet is passed or dropped whole.

Input stream (``in_axis_``)
---------------------------

Beats are routed by ``in_axis_tdest``. A beat is stored only when its
destination's loader is armed by a load command (register ``CONTROL``).
Beats for a destination that is not armed are accepted and discarded, which
lets a sender that was cut off by a core reset drain its pending beat. After
the load command the sender starts again from beat 0.

.. list-table::
   :header-rows: 1

   * - destination
     - beats
     - beat b carries
   * - features (``tdest`` = 0)
     - 2,048
     - word ``w = b[1:0]`` of global point ``g = b[10:2]``; byte ``i`` (bits
       ``8i+7:8i``) is channel ``16w + i`` as INT8
   * - weights (``tdest`` = 1)
     - 512
     - weight SRAM ``b[8]``, address ``b[7:0]``; byte ``i`` is the weight of
       output ``o = 16q + i`` where the address is ``{q[1], t, c[5:0]}`` and
       ``q[0] = b[8]``; ``t`` = 0 is the centroid half ``Wc``, 1 the
       difference half ``Wd``

``in_axis_tlast`` must be high exactly on the last beat of a load (beat 2,047
for features, 511 for weights). A load ends, and its loader disarms, at its
last beat. If ``tlast`` is high on an earlier beat or low on the last beat,
that beat is discarded, the loader disarms with its count incomplete, and the
sticky ``LOAD_ERROR`` bit is set. Once a load is complete, a further beat for
that destination before its next load command is an extra beat: it is
discarded and sets ``LOAD_ERROR``. Beats for a destination whose count is
incomplete and whose loader is not armed (after a core reset, or after a cut
load) are discarded without error.

``in_axis_tready`` is low around a core reset as section "Reset" gives,
while a layer runs (from an accepted start until the last point's results
are written), and while any BIST runs. It may also drop for single cycles
while a feature write waits for its bank port. At other times it is high.

Output stream (``out_axis_``)
-----------------------------

Each finished point leaves as four beats, word ``w`` = 0 to 3 in order; byte
``i`` of word ``w`` is output channel ``16w + i`` as an unsigned value 0 to
127. ``out_axis_tuser`` holds the global point index ``g = 128k + n`` on all
four beats, and ``out_axis_tlast`` is high on the fourth. Points leave in the
order ``n`` = 0, 1, ... and, for each ``n``, clusters ``k`` = 0 to 3. The
stream honours backpressure at any length without stalling the lanes, since
the results wait in the output half until sent. ``out_axis_tvalid`` is low
around a core reset as section "Reset" gives and, once high, stays high with
its data unchanged until the beat is taken. ``out_axis_tdata`` is undefined
while ``out_axis_tvalid`` is low; ``out_axis_tuser`` and ``out_axis_tlast``
are always defined after reset.

Neighbor link (``nbr_``)
------------------------

The k-NN engine sends 2,048 words a layer, in order. Word ``4g + m`` holds
neighbors ``4m`` to ``4m + 3`` of global point ``g``; neighbor ``4m + j`` is
in bits ``9j + 8 : 9j``. An index's bits 8:7 give its cluster and bits 6:0
the local point. Words are stored only while the neighbor loader is armed by
its load command, and are accepted and discarded otherwise. The loader
disarms after the 2,048th word. A word after a complete list and before the
next load command is an extra word: it is discarded and sets ``LOAD_ERROR``.
``nbr_ready`` is low around a core reset as section "Reset" gives, while a
layer runs and while any BIST runs, and high otherwise. ``nbr_valid`` may fall
before a transfer.

Register ring (``ring_``)
-------------------------

The ring carries 16-bit words. A packet is exactly two words on consecutive
cycles with ``valid`` high, and ``valid`` is low for at least one cycle
between packets. Every node passes every packet from ``ring_in_`` to
``ring_out_`` with a fixed delay of 10 ``ring_clk`` cycles from its first
word. A run of ``valid`` that is not exactly two cycles long is discarded.
After a ring reset the node ignores ``ring_in_`` until it has seen
``ring_in_valid`` low for one cycle.

.. list-table:: Request packet
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15
     - 0 (request)
   * - 0
     - 14:12
     - hop count
   * - 0
     - 11:10
     - operation: 0 read, 1 write, 2 and 3 reserved
   * - 0
     - 9:8
     - zero
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - write data (ignored for a read)

A request with a nonzero hop count is forwarded with the count decremented
by one. A request with hop count 0 is for this tile: the node answers it in
the request's own slot, so that its response leaves ``ring_out_`` where the
request would have, 10 cycles after its first word. Responses are forwarded
unchanged.

.. list-table:: Response packet
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15
     - 1 (response)
   * - 0
     - 14:12
     - status
   * - 0
     - 11:10
     - operation, as requested
   * - 0
     - 9:8
     - zero
   * - 0
     - 7:0
     - register address, as requested
   * - 1
     - 15:0
     - read data, or for a write word 1 of the request; zero unless status is
       ``OK``

.. list-table:: Status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``CORE_RESET``
     - the core was in reset; no effect
   * - 2
     - ``BUSY``
     - the register crossing was still serving an earlier access; no effect
   * - 3
     - ``BAD_REQUEST``
     - unmapped address or reserved operation; no effect

Where more than one applies, the first of these is given: ``BAD_REQUEST`` for
a reserved operation, ``CORE_RESET``, ``BUSY``, ``BAD_REQUEST`` for an
unmapped address.

An access to this tile reaches the core registers through a request and
acknowledge handshake between ``ring_clk`` and ``clk``. Its address and data
registers load only while the crossing is idle, so a second access that
arrives before the first has been acknowledged gets ``BUSY``. The round trip
takes at most 7 ``ring_clk`` cycles, inside the node's 10-cycle delay, with
``clk`` at 943 ps. In the shift and capture modes both sides run on
``scan_clk``, the round trip no longer fits the slot, and register accesses
to this tile must not be sent. Packets still pass with their 10-cycle delay.
An access whose first word arrives less than 10 ``ring_clk`` cycles after
that of an earlier access to this tile may get ``BUSY``. A ring master that
waits for each response before the next access to the same tile never sees
``BUSY``.

Registers
---------

Registers are 16 bits wide and live in the ``clk`` domain. Unused bits read
as zero and are ignored on writes. A write to a read-only register is
answered ``OK`` and has no effect. "Refused" means that the write has no
effect except that the sticky ``REFUSED`` bit is set; its response is still
``OK``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x0EC1
   * - 0x01
     - ``CONTROL``
     - WO
     - command bits, reads as zero (below)
   * - 0x02
     - ``STATUS``
     - RO
     - state bits (below)
   * - 0x03
     - ``MULT``
     - RW
     - requantizer multiplier M, 16 bits unsigned
   * - 0x04
     - ``SHIFT``
     - RW
     - requantizer shift S in bits 4:0, 1 to 31
   * - 0x05
     - ``HALF``
     - RW
     - bit 0: input half of the next layer; the output half is the other
   * - 0x06
     - ``POINTS``
     - RW
     - bits 7:0: points a cluster in the next layer, 1 to 128
   * - 0x07
     - ``BIST_SELECT``
     - RW
     - bit 0 feature banks (16 SRAMs), bit 1 weight SRAMs, bit 2 neighbor-list
       SRAM
   * - 0x08
     - ``BIST_FAIL_BANKS``
     - RO
     - bit ``4k + s``: SRAM ``s`` of cluster ``k`` failed the last BIST
   * - 0x09
     - ``BIST_FAIL_SPINE``
     - RO
     - bit 0 weight SRAM 0, bit 1 weight SRAM 1, bit 2 neighbor-list SRAM
   * - 0x0A
     - ``POINTS_DONE``
     - RO
     - local points finished in the current or last layer
   * - 0x0B
     - ``GATHER_LATENCY``
     - RO
     - cycles from the first gather request of the last layer (cluster 0,
       centroid word 0) entering arbitration to the word in cluster 0's
       gather FIFO
   * - 0x0C
     - ``FEATURE_COUNT``
     - RO
     - feature beats stored since the last feature load command
   * - 0x0D
     - ``WEIGHT_COUNT``
     - RO
     - weight beats stored since the last weight load command
   * - 0x0E
     - ``NEIGHBOR_COUNT``
     - RO
     - neighbor words stored since the last neighbor load command
   * - 0x0F
     - ``LAYER_CYCLES_LO``
     - RO
     - bits 15:0 of the cycle count from the last accepted start to that
       layer's last result beat, and before that beat the count so far
   * - 0x10
     - ``LAYER_CYCLES_HI``
     - RO
     - bits 31:16 of that count

.. list-table:: ``CONTROL`` bits
   :header-rows: 1

   * - bit
     - name
     - action
   * - 0
     - ``START``
     - start a layer
   * - 1
     - ``LOAD_FEATURES``
     - arm the feature loader for the half in bit 8; clear that half's
       complete flag and ``FEATURE_COUNT``
   * - 2
     - ``LOAD_WEIGHTS``
     - arm the weight loader; clear its complete flag and ``WEIGHT_COUNT``
   * - 3
     - ``LOAD_NEIGHBORS``
     - arm the neighbor loader; clear its complete flag and
       ``NEIGHBOR_COUNT``
   * - 4
     - ``BIST_START``
     - run BIST on the SRAMs that ``BIST_SELECT`` names
   * - 5
     - ``CLEAR_ERRORS``
     - clear ``REFUSED`` and ``LOAD_ERROR``
   * - 8
     - ``FEATURE_HALF``
     - the half that ``LOAD_FEATURES`` arms

A write with more than one of bits 0 to 4 set is refused. ``CLEAR_ERRORS``
may be combined with any of them and acts first.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``RUNNING``
     - a layer runs: from the accepted start until the last point's results
       are written in every cluster
   * - 1
     - ``STREAMING``
     - set by an accepted start, clear once every result beat of the started
       layers has been taken
   * - 2
     - ``FEATURES_ARMED``
     - the feature loader is armed
   * - 3
     - ``WEIGHTS_ARMED``
     -
   * - 4
     - ``NEIGHBORS_ARMED``
     -
   * - 5
     - ``HALF0_COMPLETE``
     - half 0 holds a complete feature set
   * - 6
     - ``HALF1_COMPLETE``
     -
   * - 7
     - ``WEIGHTS_COMPLETE``
     - 512 weight beats stored since the last weight load command
   * - 8
     - ``NEIGHBORS_COMPLETE``
     - 2,048 words stored since the last neighbor load command
   * - 9
     - ``BIST_RUNNING``
     -
   * - 10
     - ``BIST_DONE``
     - the last BIST has finished
   * - 11
     - ``BIST_FAIL``
     - an SRAM failed the last BIST
   * - 12
     - ``REFUSED``
     - sticky: a command or setting was refused
   * - 13
     - ``LOAD_ERROR``
     - sticky: a load had a misplaced or missing ``tlast``, or an extra beat
       or word arrived after a complete load

Busy and refusal
^^^^^^^^^^^^^^^^

The tile is busy while a layer runs, while a loader is armed and its count is
incomplete, while a BIST runs, and, for an action that writes a half, while
the streamer holds unsent results in that half.

.. list-table::
   :header-rows: 1

   * - action
     - refused when
   * - ``START``
     - a layer runs, a loader is armed, a BIST runs, the streamer holds
       unsent results in the new output half, the input half is not
       complete, the weights or neighbor list are not complete, ``SHIFT`` is
       0, or ``POINTS`` is 0 or above 128
   * - ``LOAD_FEATURES``
     - a layer runs, a loader is armed, a BIST runs, or the streamer holds
       unsent results in the half named
   * - ``LOAD_WEIGHTS``, ``LOAD_NEIGHBORS``
     - a layer runs, a loader is armed, or a BIST runs
   * - ``BIST_START``
     - a layer runs, a loader is armed, a BIST runs, the streamer holds
       unsent results, or ``BIST_SELECT`` is 0
   * - write of ``MULT``, ``SHIFT``, ``HALF``, ``POINTS``
     - a layer runs
   * - write of ``BIST_SELECT``
     - a BIST runs

Only one loader is armed at a time, so loads go one after another. An
accepted ``BIST_START`` clears the complete flags and counts of the memories
that it tests, because March C- leaves them at zero; a start is then refused
until they are reloaded. An accepted ``START`` clears its output half's
complete flag, and the finished layer sets it. A core reset clears all
complete flags.

Where a register write and a hardware update meet in one cycle, the
hardware update of a sticky bit wins: a ``CLEAR_ERRORS`` in the cycle in
which ``REFUSED`` or ``LOAD_ERROR`` is set leaves the bit set.

Cluster ports
-------------

Every cluster port but ``st_req``, ``st_stall`` and the test ports
(``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) is registered inside
the cluster and on the spine side. All are on the edge that faces the spine.
``LANES`` is 32.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - clock (``scan_clk`` in the test modes, through the tile's mux)
   * - ``rst_n``
     - in
     - synchronous reset, low active, from the tile's synchronizer
   * - ``wt_data[255:0]``
     - in
     - byte ``l`` is lane ``l``'s weight
   * - ``wt_ctrl[19:0]``
     - in
     - schedule flags of the same cycle (below)
   * - ``gd_data[127:0]``
     - in
     - gathered word
   * - ``gd_valid``
     - in
     - a gathered word is present
   * - ``gd_credit``
     - out
     - pulse: one gather FIFO entry was freed
   * - ``bk_req``
     - in
     - bank port access
   * - ``bk_we``
     - in
     - 1 write, 0 read
   * - ``bk_addr[9:0]``
     - in
     - SRAM ``bk_addr[9:8]``, word address ``bk_addr[7:0]``
   * - ``bk_wdata[127:0]``
     - in
     - write data
   * - ``bk_rdata[127:0]``
     - out
     - read data
   * - ``bk_rvalid``
     - out
     - read data present
   * - ``st_req``
     - out
     - stall request, from a register
   * - ``st_stall``
     - in
     - the OR of all four ``st_req``
   * - ``cfg_mult[15:0]``, ``cfg_shift[4:0]``, ``cfg_half``, ``cfg_points[7:0]``
     - in
     - layer settings, static while a layer runs
   * - ``ev_point``
     - out
     - pulse: the four result words of a point are written
   * - ``ev_layer``
     - out
     - pulse with the ``ev_point`` of the layer's last point
   * - ``mb_start``
     - in
     - pulse: run BIST on the four SRAMs
   * - ``mb_done``
     - out
     - the last BIST has finished (held until the next start)
   * - ``mb_fail[3:0]``
     - out
     - SRAM ``s`` failed the last BIST (held until the next start)
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - the cluster's chains

``wt_ctrl`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid: this cycle carries a weight for every lane
   * - 6:1
     - channel ``c``
   * - 7
     - term: 0 centroid, 1 difference
   * - 11:8
     - neighbor ``j`` (0 during the centroid term)
   * - 12
     - pass (lanes cover outputs ``32 pass + l``)
   * - 19:13
     - local point ``n``

The lockstep pipeline (sequencer, weight SRAMs, weight registers, the
clusters' ``wt_`` registers, edge formers, lanes, max-reduce and
requantizers) advances on every ``clk`` edge at which ``st_stall`` is low and
holds every register at an edge where it is high. A cluster raises ``st_req``
in the cycle before the edge at which its edge former would take a word that
its gather FIFO does not hold. The gather FIFO, bank controller, dispatchers,
crossbar and streamer never stall.

Bank port timing: a read presented at the cluster's ``bk_`` pins in cycle t
returns on ``bk_rdata`` with ``bk_rvalid`` in cycle t + 3. A write takes
effect in the SRAM at the end of cycle t + 1. The bank port wins a conflict
with the cluster's own result write on one SRAM; the result write then waits
for the next cycle in which that SRAM is free. The cluster holds one result
word, and the next follows 16 cycles later, so while a layer runs the spine
leaves each output-half SRAM free at least once in every 16 cycles. A read of
a word in the cycle in which it is written returns the old word.
``ev_point`` pulses in the cycle after the point's fourth result write takes
effect, so a read presented at the pins from that cycle on returns the new
word.

Gather data: each ``gd_valid`` cycle puts ``gd_data`` into the gather FIFO,
which holds 4 words. The spine sends no word without a credit. Credits start
at 4 after reset. A dispatcher spends a credit when its request enters
arbitration, and a ``gd_credit`` pulse in the same cycle leaves its count
unchanged, so that credits held, requests waiting, words in flight, words in
the FIFO and credits on their way back always add up to 4.

Conflicts and order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - four dispatchers on one bank
     - round robin: the requester after the last one granted on that bank
       goes first, so a request loses at most three arbitrations and a bank
       conflict adds at most 3 cycles of gather latency; each dispatcher
       holds its request until granted, and every bank returns a word a fixed
       number of cycles after its grant, so its words arrive in issue order
   * - gathers, feature loads and streamer reads on one bank port
     - gathers first, then the feature load write, then the streamer's read
   * - bank port against the cluster's result write on one SRAM
     - the bank port; the result write waits
   * - streamer against gathers
     - the streamer waits; results stay in the output half
   * - four dispatchers on the neighbor-list SRAM
     - round robin as for a bank
   * - ring write against a hardware update of a sticky bit
     - the hardware update
   * - ring write of a setting against a start in the same cycle
     - cannot occur: one crossing serves one access at a time
   * - any access while busy
     - refused as listed above
   * - any access in core reset
     - status ``CORE_RESET``, no effect, in the windows of section "Reset"
