# The global router takes a clock gate's clock pin for a register pin and
# routes the nets above the gates as leaves, so the trunk nets get their
# layers from this command of the layout tool's own.
set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_names]

# The router may lay closer tracks on the upper layers of a crowded die,
# and puts the trunks' Metal4 wires on them, off the via stacks at the
# trunk pins. This option keeps every wire on the design's tracks.
set global_route_options {-keep_to_tracks}

# The first route of the trunk nets holds every other net as a special
# net without wire, and the router names each of them in one warning.
suppress_message DRT 9828
