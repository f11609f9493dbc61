# LAYOUT VIEWS
set out_dir $::env(VIEWS_OUT)
set work_dir $out_dir/work
set corner_names {ss}
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/views_cell.tcl
source flow/netlist.tcl

file mkdir $work_dir
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]

# NETLISTS
write_logical_netlist $work_dir/netlist.v
write_verilog $work_dir/netlist_physical.v
copy_renamed $work_dir/netlist.v $out_dir/$views_cell.v {^module (\S+) } $design
copy_renamed $work_dir/netlist_physical.v $out_dir/${views_cell}_physical.v {^module (\S+) } $design

# ABSTRACT
# The occupied-layers abstract blocks every layer over the whole die, M8 and M9 and the implant
# layers included, which would cover the supply pins. Only M1 to M7 stay blocked over the die,
# and M8 is blocked where the block has straps, so the top can run its own M8 between them.
write_abstract_lef -bloat_occupied_layers $work_dir/occupied.lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            lappend straps [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double([$box xMin]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
if {[llength $straps] == 0} {
    error "views: no M8 supply straps found"
}
append obstructions "    LAYER M8 ;\n[join [lsort -unique $straps] \n]\n  END\n"

set channel [open $work_dir/occupied.lef]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "views: no OBS section in the written abstract"
}
if {[regsub -all -line "^(MACRO|END|  FOREIGN) $design\\M" $text "\\1 $views_cell" text] != 3} {
    error "views: the written abstract does not name $design three times"
}
set channel [open $out_dir/$views_cell.lef w]
puts -nonewline $channel $text
close $channel
