# ROUTING STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/clock_nets.tcl
source tools/route_hooks.tcl
source flow/extraction.tcl

read_db $out_dir/4_cts.odb
set_dont_use $grade_dont_use
set ::clock_tree_built 1
read_constraints_strictly

# LAYERS
# Signals use M2 to M7, clock trunks M6 and M7 only, and leaf clock nets M2 to M5.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
route_clock_nets $trunks [join $clock_trunk_layers -] $leaves [join $clock_leaf_layers -]
puts "route: [llength $trunks] clock trunk nets, [llength $leaves] leaf nets"

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage.
global_route -congestion_report_file $out_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $out_dir/5_route_global_timing.txt {ss ff}
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_route_global_electrical.txt

# REPAIR ON GLOBAL ROUTES
# Hold at FF reads worse on routed wires than on the placement's estimates. A leaf whose routes
# bend round a macro can read far slower than its placement estimate (67 ps extracted against
# 38 estimated on a 104 um leaf), so the tree's drivers are sized again on the global routes.
global_route -start_incremental
set resized [size_clock_drivers [concat $trunks $leaves] $clock_size_aim global_routing]
puts "route: $resized clock drivers made larger on global routes"
repair_timing -setup -setup_margin 0
set_fast_clock_aging 1
repair_timing -hold -hold_margin $hold_margin
set_fast_clock_aging 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing $out_dir/5_route_repaired_timing.txt {ss ff}

# DETAILED ROUTE
detailed_route -output_drc $out_dir/5_route_drc.rpt -verbose 1

# RESULTS
# Written before extraction, which drops the router's patches.
write_def $out_dir/5_route.def
write_db $out_dir/5_route.odb

# TIMING ON EXTRACTED WIRES
extract_wires
report_corner_timing $out_dir/5_route_timing.txt {ss ff}
report_clock_summary $out_dir/5_route_clocks.txt {ss ff}
report_clock_pin_slew $out_dir/5_route_clock_slew.txt [concat $trunks $leaves] $clock_size_aim
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_route_electrical.txt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $out_dir/5_route_setup_paths.txt
set_fast_clock_aging 1
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $out_dir/5_route_hold_paths.txt
set_fast_clock_aging 0

set channel [open $out_dir/5_route_summary.txt w]
puts $channel "clock nets: [llength $trunks] trunks, [llength $leaves] leaves"
puts $channel "global route overflow: 0"
puts $channel "detailed route markers: [count_drc_markers $out_dir/5_route_drc.rpt]"
close $channel
exec cat $out_dir/5_route_timing.txt $out_dir/5_route_clock_slew.txt >> $out_dir/5_route_summary.txt
