# PLACEMENT STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/clock.tcl
source flow/netlist.tcl

read_db $out_dir/2_floorplan.odb
read_constraints_strictly
set_routing_layers -signal [join $signal_layers -]

# GLOBAL PLACEMENT
# Once the placement stands, the normals stage gates are copied into the regions that hold their
# flops and the chains are stitched gate by gate. Neither moves a cell before legalization: the
# scan nets, placed again with the rest, drew a configuration register away from its loads at
# the chains' jumps between gates (-81.8 ps), and flops placed again after the copies drifted out
# of their copy's region. Timing still weights the nets, but the buffers that the timed passes
# plan are dropped again, because they split off loads of paths that meet with room to spare.
# Slew, load and fanout limits are repaired below.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow $place_keep_resize
copy_normals_gates
scan_stitch

# READ REGISTERS AT THE MACROS
# A macro's read data goes straight into a register in front of its pin edge. Once the read
# registers sat behind a clock gate, the placer drew those of u_tile1 to the drain in the east
# strip, across the back of u_tile2, and 75 of its 128 read nets crossed both macros. Each
# register that takes a macro output is moved in front of that output's pin, and legalization
# then spreads them in the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $macro || ![regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            if {$west} {
                set x [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu) - $width}]
            } else {
                set x [expr {[$box xMax] + round(($macro_halo + 1.0) * $dbu)}]
            }
            $register setLocation $x $pin_y
            incr moved
        }
    }
}
puts "place: $moved read registers moved in front of their macros' pins"

# Left to the placer, a bank gate settles beside its enable logic, up to 90 um from its flops.
place_bank_gates

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_design

# Setup repair adds buffers along every path that it touches, so it runs only where the placement
# misses the clock. Kept to the failing paths, it left the placer's slew buffers on u_tile1's
# write data behind that macro, against its pin edge.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constrained $out_dir
check_macros
check_supplies $out_dir

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/3_place_wns.txt
report_tns -digits 1 >> $out_dir/3_place_wns.txt
report_worst_slack -min -digits 1 >> $out_dir/3_place_wns.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/3_place_electrical.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $out_dir/3_place_paths.txt
source flow/unit_timing.tcl
report_unit_timing $out_dir/3_place_units.txt [expr {0.05 * [get_property [get_clocks clk_core] period]}]

# RESULTS
write_def $out_dir/3_place.def
write_logical_netlist $out_dir/3_place.v
write_db $out_dir/3_place.odb
