# signals on M2 to M6 and clocks on M4 to M6, with a quarter of each layer held back for detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# hold at the fast corner fell by 9 to 12 ps from this repair to the routed and extracted database (legalizing
# the new buffers, then detailed routing), and the routed ECO takes the rest. A 15 ps margin put about 2,900
# buffers in (+1.6% area), and the incremental global route after them had not ended after 66 minutes (run c10).
set ::env(HOLD_SLACK_MARGIN) 10
