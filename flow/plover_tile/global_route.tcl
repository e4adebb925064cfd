# The weight srams fill 84 um of the spine's 95 um at its centre and block M1 to M4, so the nets that cross the
# spine from west to east (about 980: crossbar, weight broadcast, stream loads) have only M6 over the srams and
# M2, M4 and M6 in the strips beside them, where the clusters' pin groups meet. The stock 25% reduction of every
# layer left 14,782 overflowed edges, nine tenths of them there, and with M6 alone at full capacity 54 edges of
# the strips still overflowed after 30 passes. M6 lies above every cell pin and M4 above all but a few, so they
# keep all and 90% of their tracks.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M4 0.10

