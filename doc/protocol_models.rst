Gather protocol and stall models
================================

The gather dispatchers' credit protocol and the lockstep stall are checked by
two Murphi models in ``model/murphi``. ``make model`` translates them with
rumur, compiles each verifier with ``cc -O2 -mcx16`` and runs it on four
threads. It fails on any violated property, on a deadlock, and on a run longer
than five minutes. It is not part of CI.

Each model updates every register in one rule per clock cycle. What the
surroundings decide (the bank of each word, the cycle in which a word arrives
or is popped, the start of a layer) is a free choice in that rule, so every
order of these events is explored. A message that the receiving state does not
expect is an error. Examples are a word written into a full gather FIFO, a
word for another requester or out of order, a credit above the maximum, and a
word used while the FIFO is empty. Idle fields are undefined, so that states
differ only in what matters.

Gather protocol model
---------------------

``gather_protocol.m`` holds the dispatchers, round-robin arbitration on each
bank, the fixed-latency read path back to the requester's gather FIFO, the
FIFO, and the credit return. Each dispatcher issues a sequence of word reads,
each to a bank chosen freely, and may hold off issuing in any cycle, which
stands for its neighbor-list reads. The edge former pops in any cycle. When
every sequence is complete the next point starts.

.. list-table::
   :header-rows: 1

   * - figure
     - model
     - design
   * - dispatchers
     - 3
     - 4
   * - banks
     - 2
     - 4
   * - gather FIFO entries and credits
     - 2
     - 4
   * - cycles from entering arbitration to the word in the FIFO, no conflict
     - 3
     - 8
   * - registers on the credit return path
     - 1
     - 2
   * - words a sequence
     - 3
     - 68 a pass

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - every word carries the requester that it was read for, and reaches
       only that requester's FIFO
   * - data and order
     - every FIFO write and every pop carries the requester's next sequence
       number
   * - no loss or duplication
     - each bank read is taken by exactly one requester
   * - bounds
     - no word is written into a full FIFO and no credit is returned above
       the maximum
   * - conservation
     - for each dispatcher, the credit counter, its pending request, its words
       in flight, its FIFO entries and its credits in return add up to the
       FIFO depth in every state
   * - fairness
     - a request loses arbitration at most as many times as there are other
       requesters
   * - deadlock
     - rumur's deadlock check finds any state whose only successor is itself.
       The sequences are finite and the only cycle in the state graph passes
       through the start of the next point, so this is the same as every
       dispatcher finishing its sequence.

Stall pipeline model
--------------------

``stall_pipeline.m`` follows two clusters cycle by cycle. It holds the
sequencer, the weight SRAM output, the spine's weight register, each cluster's
``wt_`` register and the edge former's former stage (as schedule positions),
the gather FIFO, the words in flight, the credit counter with its return path,
and ``st_req``. The former stage reads its word in place at the FIFO head and
frees it at the edge that leaves the word's last channel. ``st_stall`` is the
OR of both ``st_req`` in the same cycle, and every lockstep register holds at
an edge where it is high. The FIFO, the words in flight and the credits never
stall. The dispatcher issues whenever it holds a credit, and each word arrives
in issue order between 1 and 6 cycles after its issue, stalled cycles
included. A new layer starts only after the previous one has drained.

.. list-table::
   :header-rows: 1

   * - figure
     - model
     - design
   * - clusters
     - 2
     - 4
   * - cycles the lanes spend on one word
     - 2
     - 16
   * - gather FIFO entries and credits
     - 2
     - 4
   * - words a layer
     - 4
     - 136 a point
   * - cycles from issue to the word in the FIFO
     - 1 to 6
     - 8 to 12
   * - registers on the credit return path
     - 2
     - 2

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - word present
     - the former stage never advances from a valid position whose word is
       not in the FIFO
   * - exact request
     - ``st_req`` is high in a cycle only if the cluster's former stage holds
       a valid position and its FIFO is empty, so there is no stall while the
       word is present
   * - no loss or duplication
     - the FIFO head is always the word that the former stage's position
       names, words are freed in order, no word is written into a full FIFO,
       and credits are conserved as in the gather model
   * - lockstep
     - both clusters hold the same ``wt_`` and former stage positions
   * - bounded stall
     - no stall lasts longer than the largest arrival latency plus the credit
       return (8 cycles in the model, of which 7 are reached)

Rules fixed by the models
-------------------------

Credits
^^^^^^^

The dispatcher's credit counter starts at the FIFO depth of 4. It decreases
when a request enters arbitration, which happens only with the counter above
zero, and it increases when a ``gd_credit`` pulse arrives. A pulse and a new
request in the same cycle leave it unchanged. For each cluster the counter,
the pending request, the words in flight, the FIFO entries and the credits in
return add up to 4 at every edge. A credit comes back only after a pop, so a
FIFO with exactly as many entries as credits cannot overflow, even while the
lanes are stalled, and needs no spare entry.

A credit lost where a pulse meets a new request does not hang the gather
model. The dispatcher runs on with fewer credits, and only the sum above finds
the fault. The testbench must therefore check the sum and not only that every
layer finishes.

Arbitration and order
^^^^^^^^^^^^^^^^^^^^^

Each bank grants one request a cycle, to the first requester after the one
last granted on that bank. A dispatcher holds its request until it is granted
and presents its next request in the following cycle at the earliest. Every
bank has the same latency from grant to FIFO write, so a dispatcher's words
arrive in issue order and at most one a cycle. A latency that depended on the
bank would let two words of one dispatcher meet at its FIFO in one cycle. A
request loses at most three arbitrations, so a bank conflict adds at most
three cycles to the gather latency.

Word use
^^^^^^^^

The edge former's former stage is one register after the cluster's ``wt_``
register. It reads its word in place at the FIFO head and frees the entry, with
a ``gd_credit`` pulse, at the edge that leaves the word's channel ``c[3:0]`` =
15. Because the ``wt_`` register shows the former stage's next position a cycle
ahead, ``st_req`` can be raised in time for every word, the first word of a
layer included. In idle and after the layer's last word the ``wt_`` register
holds valid low, so no request follows the last word.

An earlier version of the stall model took each word into a register straight
from the ``wt_`` register position, at the edge that left the previous word.
That form needs two lead-in cycles after every start, because otherwise the
first take of a layer pops an empty FIFO. It also needs an exception for the
layer's last word, or the request after it never ends. The former stage avoids
both.

Stall request
^^^^^^^^^^^^^

``st_req`` is a register and resets to 0. At each edge the cluster computes it
from its own state in the cycle that the edge ends::

    available       = fifo_entries + gd_valid
    hold_absent     = former_valid && available == 0
    advance_absent  = wt_ctrl_valid
                      && (available == 0 || (available == 1 && former_c == 15))
    st_req         <= st_stall ? hold_absent : advance_absent

Here ``gd_valid`` is the word written at this edge, and ``former_c`` is
``c[3:0]`` of the former stage. ``st_req`` is then high exactly in the cycles
in which the former stage holds a valid position and its word is not in the
FIFO.

A word is present from its first channel to its last, so a stall can only
occur in the first cycle of a word. All clusters are at the same position, so
at every stalled edge every former stage is on channel 0 and its ``wt_``
register on channel 1 of the same word. The two candidates above are then
equal, and ``st_req <= advance_absent`` is exact as well. For the same reason
a word is never freed at a stalled edge. The model checks both forms. The
``st_stall`` select only matters when a word lasts a single cycle, where the
model without it stalls while the word is present. Dropping it takes
``st_stall`` off the D input of ``st_req``, one of the paths that share the
30% leg from the pin.

Stall timing
^^^^^^^^^^^^

A stall ends at the edge that writes the missing word. ``st_req`` is low in
the next cycle, in which the former stage uses the word, and the lockstep
pipeline advances at the edge after it. A word that arrives in a stalled cycle
is written into the FIFO as usual. It cannot end that cycle's stall, because
no path leads from ``gd_`` into the edge former, so a requested stall always
lasts at least one cycle. While several clusters request, ``st_stall`` stays
high until the last request falls.

Results
-------

Both runs used four threads.

.. list-table::
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - time
     - result
   * - ``gather_protocol``
     - 148
     - 1,006,476
     - 7,158,624
     - 114 s
     - no error
   * - ``stall_pipeline``
     - 113
     - 255
     - 590
     - below 1 s
     - no error

Cases for the testbench
-----------------------

Each case below is a counterexample that a model gave for a rule that was then
rejected. The testbench must show the required outcome.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - situation
     - required outcome
   * - several dispatchers request one bank in the same cycle, again and again
     - grants rotate from the requester after the one last granted, and no
       request waits more than three grants
   * - a ``gd_credit`` pulse reaches the dispatcher in the cycle in which its
       next request enters arbitration
     - the counter is unchanged and the credit sum stays at 4
   * - all four credits outstanding, then four words freed in a row
     - four pulses, the counter back at 4 and never above it
   * - the FIFO full while the lanes stall and words are in flight
     - no word arrives while the FIFO holds four
   * - consecutive words of one dispatcher from different banks, the first
       delayed by a conflict
     - the words arrive in issue order, each only in its own cluster's FIFO
   * - the first word of a layer not in the FIFO when the former stage reaches
       point 0, channel 0
     - ``st_req`` is high from that cycle until the edge that writes the word,
       and no element is formed from an empty FIFO
   * - the former stage on channel 15 of a word while the next word is
       missing
     - ``st_req`` is high in the next cycle, and the next word's channel 0
       waits for it
   * - a word missing for several cycles
     - ``st_req`` is high in each of those cycles and low in the cycle after
       the edge that writes the word, even while another cluster still
       requests
   * - the next word written at the edge before its first channel
     - no stall
   * - one cluster's word missing while the others hold theirs
     - every cluster holds, none frees a word at the stalled edge, and all
       resume on the same position
   * - a word that arrives in a stalled cycle
     - the word is written into the FIFO and used later, and nothing is lost
   * - the last word of a layer with the FIFO empty and no word in flight
     - no ``st_req`` after it, and the layer ends
   * - a stall at the start of a word
     - the sequencer and the weight SRAM hold, and in every cycle the lanes
       get the weight and the word of one position

What the models leave out
-------------------------

The gather model leaves out the neighbor-list SRAM and its arbitration, which
appear only as a dispatcher holding off its next request. It also leaves out
feature loads and streamer reads on the bank port, which lose to gathers or
are refused while a layer runs, and the cluster's result write, which loses
to the bank port. Words carry only their requester and sequence number. The
edge former pops at any time, because its schedule is the subject of the stall
model.

The stall model has two clusters instead of four, since the OR of more
requests behaves the same way. A word lasts 2 cycles instead of 16, and the
dispatcher issues as soon as it holds a credit, with the arbitration wait
folded into the arrival latency. The lanes' arithmetic, the max-reduce, the
requantizer and the weight values are not modelled, only the positions that
travel with them.

Neither model covers resets, BIST or scan.
