# ---------------------------------------------------------------------------
# clock_layers.tcl  trunk layers held by laypnr's net rule
# ---------------------------------------------------------------------------
# The layer range of set_routing_layers -clock is a preference that the
# router drops where the trunk layers are crowded. set_net_routing makes it a
# rule of each trunk net, which buffers added later take over.
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set trunk_nets [clock_trunk_nets]
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
utl::info FLW 41 "[llength $trunk_nets] clock trunk nets held to $trunk_layers"
