# FLOORPLAN STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/netlist.tcl

read_verilog $::env(FLOW_NETLIST)
link_design keila_dnp
read_constraints_strictly
check_constrained $out_dir

# SIZE
# Flops count at their scan masters' size, since they are swapped once the floorplan stands.
set row_height 0.270
set site_width 0.054
set margin $core_margin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# MACROS
# Positions count from the core's lower left corner. Every fakeram has its pins on the west edge
# in R0, so MY turns them east.
set macro_gap [expr {2 * $macro_halo}]

proc macro_at {pattern x y orientation} {
    global margin
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "floorplan: macro pattern $pattern matches [llength $found] instances"
    }
    set name [get_full_name $found]
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
        -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus LOCKED
    return $inst
}

proc macro_size {pattern} {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells $pattern]]] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Filter rows: two facing columns at the west edge, pins into a shared channel. The west column
# stands flush with the core edge, so that no logic can settle behind it.
lassign [macro_size *u_window*u_row0*u_macro] row_width row_height_um
set filter_west 0.0
set filter_east [expr {$filter_west + $row_width + $pin_channel}]
set filter_top [expr {$core_height / 2 + $macro_gap / 2}]
set filter_bottom [expr {$core_height / 2 - $macro_gap / 2 - $row_height_um}]
macro_at *u_window*u_row0*u_macro $filter_west $filter_top MY
macro_at *u_window*u_row1*u_macro $filter_west $filter_bottom MY
macro_at *u_window*u_row2*u_macro $filter_east $filter_top R0
macro_at *u_window*u_row3*u_macro $filter_east $filter_bottom R0

# Seed table at the centre of the shared unit, pins toward its read registers.
lassign [macro_size *u_shared*u_seed*u_macro] seed_width seed_height
macro_at *u_shared*u_seed*u_macro [expr {$core_width / 2 - $seed_width / 2}] \
    [expr {$core_height / 2 - $seed_height / 2}] $seed_orientation

# Level rows along the north edge, east of the seed. Level 0 faces level 1 across a channel, and
# level 2 faces the channel behind level 1. They sit half a micron below the core edge because
# placement snaps their pins to the tracks.
lassign [macro_size *u_down*u_lvl0_row*u_macro] lvl0_width lvl0_height
lassign [macro_size *u_down*u_lvl1_row*u_macro] lvl1_width lvl1_height
lassign [macro_size *u_down*u_lvl2_row*u_macro] lvl2_width lvl2_height
set level_top [expr {$core_height - 0.5}]
set level_west [expr {$core_width / 2 + $seed_width / 2 + $pin_channel / 2}]
macro_at *u_down*u_lvl0_row*u_macro $level_west [expr {$level_top - $lvl0_height}] MY
set level_west [expr {$level_west + $lvl0_width + $pin_channel}]
macro_at *u_down*u_lvl1_row*u_macro $level_west [expr {$level_top - $lvl1_height}] R0
set level_west [expr {$level_west + $lvl1_width + $pin_channel}]
macro_at *u_down*u_lvl2_row*u_macro $level_west [expr {$level_top - $lvl2_height}] R0

# Tile buffers in the south-east corner. Tile 0 and tile 1 face each other across the writers'
# channel, and tile 2 stands back to back with tile 1 and faces the east strip, which holds the
# drain and the output registers.
lassign [macro_size *u_tiles*u_tile0*u_macro] tile_width tile_height
set tile_west [expr {$core_width - $output_strip - 3 * $tile_width - $pin_channel}]
macro_at *u_tiles*u_tile0*u_macro $tile_west 0 MY
macro_at *u_tiles*u_tile1*u_macro [expr {$tile_west + $tile_width + $pin_channel}] 0 R0
macro_at *u_tiles*u_tile2*u_macro [expr {$tile_west + 2 * $tile_width + $pin_channel}] 0 MY

check_macros

# PINS
# Stream pins on the west and east edges, clocks, resets and scan on the south edge. clk_core
# sits at the middle of the south edge below the root clock gates, clk_in below the ingress.
set centre_y [expr {$margin + $core_height / 2}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
# The input stream enters above the filter-row column, beside the ingress in the north-west corner.
set stream_low [expr {$centre_y + $macro_gap / 2 + $row_height_um + 4}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $stream_low [expr {$stream_low + 50}]] \
    -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]] \
    -pin_names [get_ports {m_axis_*}]
set clock_x [expr {0.47 * $die_width}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$clock_x - 1}] [expr {$clock_x + 1}]] \
    -pin_names [get_ports clk_core]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$clock_x + 2}] [expr {$clock_x + 6}]] \
    -pin_names [get_ports rst_core_n]
set ingress_x [expr {$margin + 0.05 * $core_width}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$ingress_x - 1}] [expr {$ingress_x + 1}]] \
    -pin_names [get_ports clk_in]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$ingress_x + 2}] [expr {$ingress_x + 6}]] \
    -pin_names [get_ports rst_in_n]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.2 * $die_width}] [expr {0.45 * $die_width}]] \
    -pin_names [get_ports {scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# ROWS, TAPS AND GRID
# The rows are cut back by the halo around every macro, which keeps cells clear of its edges.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/power_grid.tcl
check_supplies $out_dir

# SCAN SWAP
scan_swap

# ROOT CLOCK GATES
source flow/clock.tcl
place_root_gates
if {$reset_sync_centred} {
    place_core_reset_sync
}

# RESULTS
write_def $out_dir/2_floorplan.def
write_logical_netlist $out_dir/2_floorplan.v
write_db $out_dir/2_floorplan.odb
