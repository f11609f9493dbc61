# CLOCK TREE STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/clock_nets.tcl
source flow/clock.tcl
source flow/reports.tcl
source flow/netlist.tcl

read_db $out_dir/3_place.odb
set_dont_use $grade_dont_use
read_constraints_strictly
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# Trunks run on M6 and M7 and are priced on those layers. Leaves are held to M2 to M5 and the
# router puts most of them on M2 and M3, so clock wires are estimated there: on M5 the leaves
# of the first routed run came out 30 ps slower than estimated.
set_wire_rc -clock -layers {M2 M3}

# BANK GATES
place_bank_gates
detailed_placement

# TREES
set detached [sram_clock_detach]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
sram_clock_attach $detached $sram_tap_buffer $sram_tap_levels $sram_tap_reach
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves mixed
puts "clock gates: [separate_clock_gates $mixed $sram_tap_buffer] mixed nets mended"
detailed_placement
report_cts -out_file $out_dir/4_cts_tree.txt

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean arrival at the port registers once the tree stands.
set ::clock_tree_built 1
read_constraints_strictly
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement
report_corner_timing $out_dir/4_cts_before_repair.txt {ss ff}

# TREE DRIVERS
# The SRAM taps hang on tree nets after the tree is built, and in an earlier run they left a BUFx4
# trunk buffer at 65 ps here and 61 ps at sign-off. Every tree net is brought under the aim on
# these estimates, which read within 10% of the extracted slew on all but a few clock pins.
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
set resized [size_clock_drivers [concat $trunks $leaves] $clock_size_aim]
puts "clock sizing: $resized drivers made larger"
detailed_placement

# Timing repair would resize clock buffers for skew and hold without regard to the clock slew
# limit (a BUFx2 at the root in an earlier run), so the cells of the finished trees are kept.
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
set clock_cells {}
foreach net [concat $trunks $leaves] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend clock_cells [[$driver getInst] getName]
    }
}
set_dont_touch [get_cells $clock_cells]

# PORT BUFFERS
# Every input port must meet a buffer before any logic, and placement repair had taken the one
# on s_axis_tvalid away, so a port net that reaches anything but one buffer gets a new one. The
# scan ports are left as the stitch made them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]
        || [$bterm getName] in {clk_core clk_in} || [string match scan_* [$bterm getName]]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    puts "port buffer: [$bterm getName] had [llength $loads] loads"
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name input_port_buffer -net_name input_port
}

# TIMING REPAIR
# Scan enable is held at 0 by case analysis in func mode, and repair leaves the net of a constant
# port alone, so the case is lifted while the design rules are repaired. The first sign-off
# found 6,629 scan enable pins at up to 290 ps.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# POWER RECOVERY
# Paths with slack to spare give it up for smaller cells and slower thresholds, keeping
# power_recovery_margin in hand at SS for the routed wires. In the layout trial this took 0.24 mW
# of the 9-tap full-load estimate, all in the data logic. The tree cells are kept as built.
repair_timing -recover_power 100 -setup_margin $power_recovery_margin
puts "power recovery: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set before_hold [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
set_fast_clock_aging 1
set hold_missed [sta::endpoint_violation_count min]
repair_timing -hold -hold_margin $hold_margin
set_fast_clock_aging 0
detailed_placement
check_placement -verbose
global_connect

# HOLD BUFFERS AT MACRO INPUTS
# Counted as the buffers new to hold repair that sit in a chain ending on a macro input.
set block [ord::get_db_block]
set old_names [dict create]
foreach name $before_hold {
    dict set old_names $name 1
}
set macro_hold_buffers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && ![dict exists $old_names [[$driver getInst] getName]]} {
            incr macro_hold_buffers
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
    }
}

# REPORTS
estimate_parasitics -placement
report_corner_timing $out_dir/4_cts_timing.txt {ss ff}
report_clock_summary $out_dir/4_cts_clocks.txt {ss ff}
report_clock_pin_slew $out_dir/4_cts_clock_slew.txt [concat $trunks $leaves] $clock_size_aim
report_clock_gates $out_dir/4_cts_gates.txt
set channel [open $out_dir/4_cts_timing.txt a]
puts $channel "hold buffers at macro inputs $macro_hold_buffers"
puts $channel "hold endpoints failing before repair $hold_missed"
puts $channel "cells added by hold repair [expr {[llength [$block getInsts]] - [llength $before_hold]}]"
close $channel
report_check_types -max_slew -max_capacitance -violators > $out_dir/4_cts_electrical.txt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $out_dir/4_cts_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $out_dir/4_cts_hold_paths.txt

# RESULTS
write_def $out_dir/4_cts.def
write_logical_netlist $out_dir/4_cts.v
write_db $out_dir/4_cts.odb
