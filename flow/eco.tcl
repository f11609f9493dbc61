# ECO STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/clock_nets.tcl
source tools/route_hooks.tcl

read_db $out_dir/5_route.odb
set_dont_use $grade_dont_use
set ::clock_tree_built 1
read_constraints_strictly
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
route_clock_nets $trunks [join $clock_trunk_layers -] $leaves [join $clock_leaf_layers -]

# PARASITICS
# Sign-off's own extraction where a run has left one file per corner for a layout made from this
# routed database, the router's otherwise. Files older than the database belong to an earlier
# layout, whose new cells and nets they would miss.
set spef_files [glob -nocomplain $::env(FLOW_SIGNOFF_DIR)/parasitics/*.spef]
set spef_ss [lsearch -all -inline -nocase $spef_files */ss.spef]
set spef_ff [lsearch -all -inline -nocase $spef_files */ff.spef]
set routed_time [file mtime $out_dir/5_route.odb]
if {[llength $spef_ss] == 1 && [llength $spef_ff] == 1
    && [file mtime [lindex $spef_ss 0]] > $routed_time && [file mtime [lindex $spef_ff 0]] > $routed_time} {
    read_spef -corner ss [lindex $spef_ss 0]
    read_spef -corner ff [lindex $spef_ff 0]
    set parasitics "sign-off extraction"
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "router extraction"
}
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

# CLOCK LEAVES
# The tree is built to the 60 ps clock limit on estimated wires. On sign-off's extraction a few
# leaf nets came out at 62 ps at SS, so the driver of every leaf net whose slowest sink passes
# 45 ps is made one size larger, which leaves room for the gap between the router's extraction
# and sign-off's.
set clock_slew_target 45.0                   ;# ps
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set upsized 0
foreach leaf $leaves {
    set net [get_nets -quiet $leaf]
    if {$net eq ""} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $clock_slew_target} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavour]} {
            continue
        }
        set step [lsearch -exact $buffer_steps $size]
        if {$step >= 0 && $step < [llength $buffer_steps] - 1} {
            # The tree's cells are kept from repair, so the hold is lifted for the swap alone.
            unset_dont_touch $cell
            replace_cell $cell [lindex $buffer_steps [expr {$step + 1}]]_ASAP7_75t_$flavour
            set_dont_touch $cell
            incr upsized
        }
    }
}
puts "eco: $upsized clock leaf drivers made one size larger"

# Scan enable is freed of its case while the design rules are repaired, as in the tree stage.
# The margin covers the gap between the router's extraction and sign-off's, which left 183 scan
# enable pins at up to 113 ps at SS after a repair to the bare limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_timing $out_dir/6_eco_timing.txt {ss ff}
report_check_types -max_slew -max_capacitance -violators > $out_dir/6_eco_electrical.txt
set channel [open $out_dir/6_eco_summary.txt w]
puts $channel "parasitics read: $parasitics"
puts $channel "cells changed: $changed, nets rerouted: [dict size $touched]"
puts $channel "detailed route markers: [count_drc_markers $out_dir/6_eco_drc.rpt]"
close $channel
exec cat $out_dir/6_eco_timing.txt >> $out_dir/6_eco_summary.txt
