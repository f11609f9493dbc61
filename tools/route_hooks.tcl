# ROUTER HOOKS
# OpenROAD's set_routing_layers gives one range to every clock net. laypnr applies its -clock
# range to trunks alone, and set_net_routing also holds each class of clock net to its own range.
proc route_clock_nets {trunks trunk_layers leaves leaf_layers} {
    set_net_routing -layers $trunk_layers [get_nets [lmap net $trunks {$net getName}]]
    set_net_routing -layers $leaf_layers [get_nets [lmap net $leaves {$net getName}]]
}

# SETUP REPAIR OF FAILING PATHS
# Before the tree, laypnr's repair_timing sizes every cell together once any end fails. In the
# 9-tap placement with the scan stitched by gate it added 19,528 buffers for 12 failing ends and
# swapped thousands of cells to faster ones, which after the tree left 2,635 ends short of the
# hold margin. With -few_cells at placement, and the full repair in the tree stage, 1,734 ends
# were short.
proc repair_failing_paths {} {
    repair_timing -setup -setup_margin 0 -few_cells
}
