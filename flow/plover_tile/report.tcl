# the platform gives m8 and m9 no resistance, which stops the flow's own drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells added after the grid was connected get their supply pins here
source $::env(PLOVER_ROOT)/flow/lib/supply_connect.tcl
