Closure run t14
===============

Run t13 could not be routed. Its global route stood at about 100 overflowed
edges in the 5.4 um strips between the weight SRAMs and the clusters, and
the routed t12 layout, read with the cluster's new pin limits, had 410
cluster pins over the 320 ps slew limit on the weight broadcast. Both come
from one topology: every weight bit left one register for the same pin of
all four clusters, so it crossed the weight SRAMs twice. Run t14 is the tile
with the weight registers in two copies, one for each side of the channel.
Each run uses the scripts of the commit that first records it here.

Weight registers for each side
------------------------------

The sequencer's eight 32-bit weight slices now hold a west and an east copy,
each with its own clock gates on the stall enable. Clusters 0 and 2 read the
west copy and clusters 1 and 3 the east one. Both load the same SRAM word at
the same edge, so latency and lockstep are unchanged. The change was
reviewed as the plan was, by one reviewer given the requirements and the
change with its derivation (design review rows R18 and R19). On the RTL the
tile's bench passes all 17 runs, and coverage and mutants pass (run wt_mut,
``signoff run signoff/plover_tile.toml --only lock,design,bench,coverage,mutants``).
The mutant draw is the same as before the change, with the same four
survivors.

At placement the copies stand where their loads are (west copies at x 158
to 186 um, median 165 um, east copies at x 172 to 240 um, median 222 um).
The strips beside the weight SRAMs hold 201 buffers and inverters, 111 of
them on the weight pins whose cluster pins lie in front of the SRAMs (row
R19), against 248 in t13 and 135 in t12.

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - t13 (one register)
     - t14 (two copies)
   * - overflow
     - about 100 edges at pass 40, stopped
     - 0 after 4 extra passes (35 s)
   * - func setup, SS
     - not reached
     - +23.9 ps
   * - func hold, SS / FF
     - not reached
     - +7.8 / -24.4 ps
   * - test-mode hold, SS / FF
     - not reached
     - -120.9 / -50.9 ps (shift)

Reference register of the port budgets
--------------------------------------

The first report of t14's tree stage read -69.2 ps of setup on
``out_axis_tready`` paths into the port registers, where t13 had read
+27.4 ps. The port budgets count from the register nearest the mean clock
arrival, and that register is chosen as the constraints are read. The stage
report read them before its parasitics, so on wire-free latencies the choice
fell on ``u_sequencer.g_weight_slice[1].east_data[11]``, whose clock with
placement parasitics arrives 78 ps after the mean (598.9 ps against
520.7 ps at SS). Read once more after the parasitics, the same tree gives
func setup +20.0 ps, hold +22.0 ps at SS and +9.7 ps at FF. The stage
reports now read the constraints after their parasitics, and the tile's ECO
does too (``ECO_SDC_AFTER_PARASITICS``). The cluster's ECO rounds keep the
old order, so its signed-off layout rebuilds as it was.
