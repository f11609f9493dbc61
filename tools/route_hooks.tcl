# ROUTER HOOKS
# OpenROAD's set_routing_layers gives one range to every clock net. laypnr applies its -clock
# range to trunks alone, and set_net_routing also holds each class of clock net to its own range.
proc route_clock_nets {trunks trunk_layers leaves leaf_layers} {
    set_net_routing -layers $trunk_layers [get_nets [lmap net $trunks {$net getName}]]
    set_net_routing -layers $leaf_layers [get_nets [lmap net $leaves {$net getName}]]
}
