# the black box keeps LANES on each cluster instance, which the netlist readers downstream refuse; the
# hardened cluster is built at its default, so the parameter is dropped
setparam -unset LANES t:plover_cluster
