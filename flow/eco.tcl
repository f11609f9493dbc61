# ECO STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/clock_nets.tcl
source tools/route_hooks.tcl
source flow/extraction.tcl

read_db $out_dir/5_route.odb
set_dont_use $grade_dont_use
set ::clock_tree_built 1
read_constraints_strictly
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
route_clock_nets $trunks [join $clock_trunk_layers -] $leaves [join $clock_leaf_layers -]

# PARASITICS
# The extraction with sign-off's via resistances, from this routed database alone.
extract_wires
report_corner_timing $out_dir/6_eco_before.txt {ss ff}

# REPAIR
# Cells that the repair adds, resizes or moves are recorded, so that only their nets lose
# their wires and are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

set slew_margin 20                           ;# percent of each limit
global_route -start_incremental

# Scan enable is freed of its case while the design rules are repaired, as in the tree stage.
# The margin leaves room for the rerouting that follows, since a repair to the bare limit once
# left 183 scan enable pins at up to 113 ps at SS at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
set_fast_clock_aging 1
repair_timing -hold -hold_margin $hold_margin
set_fast_clock_aging 0
detailed_placement

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    set now [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        dict unset before $name
        if {$was eq $now} {
            continue
        }
        set nets [concat $nets [lindex $was 2]]
    }
    incr changed
    foreach net $nets {
        if {$net ne ""} {
            dict set touched $net 1
        }
    }
}
dict for {name was} $before {
    incr changed
    foreach net [lindex $was 2] {
        if {$net ne ""} {
            dict set touched $net 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/6_eco_drc.rpt -verbose 1
global_connect

# RESULTS
write_def $out_dir/6_eco.def
write_db $out_dir/6_eco.odb

# TIMING ON EXTRACTED WIRES
extract_wires
report_corner_timing $out_dir/6_eco_timing.txt {ss ff}
report_clock_pin_slew $out_dir/6_eco_clock_slew.txt [concat $trunks $leaves] $clock_size_aim
report_check_types -max_slew -max_capacitance -violators > $out_dir/6_eco_electrical.txt
set channel [open $out_dir/6_eco_summary.txt w]
puts $channel "cells changed: $changed, nets rerouted: [dict size $touched]"
puts $channel "detailed route markers: [count_drc_markers $out_dir/6_eco_drc.rpt]"
close $channel
exec cat $out_dir/6_eco_timing.txt $out_dir/6_eco_clock_slew.txt >> $out_dir/6_eco_summary.txt
