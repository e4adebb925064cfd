# The weight srams fill 84 um of the spine's 95 um at its centre and block M1 to M4, so the nets that cross the
# spine from west to east (about 980: crossbar, weight broadcast, stream loads) have only M6 over the srams and the
# two strips beside them. The stock 25% reduction of M6 leaves too few tracks there, and global routing overflowed
# by 14,782, nine tenths of it over the srams. M6 lies above every cell pin, so it keeps its full capacity.
set_global_routing_layer_adjustment M6 0.0
