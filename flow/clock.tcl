source flow/clock_nets.tcl

# ROOT CLOCK GATES
# Each root gate and its enable flop are locked in a cluster just north of the clk_core pin, so
# that the enable path from the flop to the gate stays short and the gates sit at the tree's root.
# Root gates are found by their instance names, whatever the drive of their cell. Every other
# clock gate is a bank gate and is left to the placer beside its bank.
proc place_root_gates {} {
    global root_gates
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    set names [lmap inst [$block getInsts] {$inst getName}]
    set cells [dict create]
    foreach inst [clock_gates] {
        dict set cells [clock_gate_instance $inst] $inst
    }
    set gates {}
    foreach gate $root_gates {
        if {![dict exists $cells $gate]} {
            error "clock: no clock gate cell found for the root gate $gate"
        }
        set cell [dict get $cells $gate]
        set enables [lsearch -all -inline -glob $names ${gate}_en_q*]
        if {[llength $enables] == 0} {
            error "clock: no enable flop found for $gate"
        }
        lappend gates [list $cell $enables]
    }

    # Two rows above the core edge that span the pin, gates in the lower one and flops above.
    set reach [expr {10 * $dbu}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $pin_x - $reach && [$box xMax] >= $pin_x + $reach} {
            lappend rows [list $row [$box yMin]]
        }
    }
    set rows [lsort -integer -index 1 $rows]
    set gate_row [lindex $rows 2 0]
    set flop_row [lindex $rows 3 0]
    set site [[$gate_row getSite] getWidth]
    set gap [expr {4 * $site}]

    set gate_width 0
    foreach item $gates {
        incr gate_width [expr {[[[lindex $item 0] getMaster] getWidth] + $gap}]
    }
    set gate_x [expr {$pin_x - $gate_width / 2}]
    set flop_x $gate_x
    foreach item $gates {
        lassign $item cell enables
        set gate_x [root_gate_slot $cell $gate_row $gate_x $site $gap]
        foreach enable_name $enables {
            set flop_x [root_gate_slot [$block findInst $enable_name] $flop_row $flop_x $site $gap]
        }
    }

    set bank_gates [expr {[llength [clock_gates]] - [llength $gates]}]
    puts "clock: [llength $gates] root gates locked north of clk_core, $bank_gates bank gates left to the placer"
}

# NORMALS REGIONS
# Each normals stage bank spans the whole normals area, so one grid of regions over the core
# serves every stage. Returns the region {column row} of a point in database units.
proc normals_region {x y} {
    global normals_region_size
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / ($normals_region_size * $dbu)))}]
    set rows [expr {int(ceil(double([$core dy]) / ($normals_region_size * $dbu)))}]
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / double([$core dx]))))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / double([$core dy]))))}]
    return [list $column $row]
}

proc normals_region_box {column row} {
    global normals_region_size
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / ($normals_region_size * $dbu)))}]
    set rows [expr {int(ceil(double([$core dy]) / ($normals_region_size * $dbu)))}]
    list [expr {[$core xMin] + $column * [$core dx] / $columns}] [expr {[$core yMin] + $row * [$core dy] / $rows}] \
        [expr {[$core xMin] + ($column + 1) * [$core dx] / $columns}] [expr {[$core yMin] + ($row + 1) * [$core dy] / $rows}]
}

# Stage of a normals stage gate or copy, or -1 for any other cell. Copies are named without
# brackets, since the timer reads a bracket in a net or cell name as a bus index.
proc normals_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_normals\.g_stage\[([0-9]+)\]\.u_cg_stage\.g_cell\.u_icg$} $name -> stage]
        || [regexp {^u_normals\.stage_([0-9]+)_region_[0-9]+_[0-9]+_gate$} $name -> stage]} {
        return $stage
    }
    return -1
}

proc is_normals_stage_gate {inst} {
    expr {[normals_stage $inst] >= 0}
}

# Region that a normals stage gate serves: a copy's from its name, and the original's where
# most of its flops lie.
proc normals_gate_region {gate} {
    if {[regexp {_region_([0-9]+)_([0-9]+)_gate$} [$gate getName] -> column row]} {
        return [list $column $row]
    }
    set count_of [dict create]
    foreach flop [clock_gate_flops $gate] {
        set box [$flop getBBox]
        dict incr count_of [normals_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set region ""
    dict for {candidate count} $count_of {
        if {$region eq "" || $count > [dict get $count_of $region]} {
            set region $candidate
        }
    }
    return $region
}

# A stage gate keeps the flops of the region that holds most of them, and every other region
# that holds at least normals_copy_min_flops of them gets a copy on the same clock, enable and
# test pin. The flops of a region with fewer join the gate of the nearest region that keeps one,
# counted in regions across and up: a copy's clock pin toggles in every cycle of the root gate,
# and its own tree's wire with it, so a copy for a few flops cost more clock power than the
# longer gated leaf wire that it saves.
proc copy_normals_gates {} {
    global normals_copy_min_flops
    set block [ord::get_db_block]
    set db [ord::get_db]
    set copies 0
    set stages 0
    foreach gate [clock_gates] {
        if {![is_normals_stage_gate $gate]} {
            continue
        }
        set by_region [dict create]
        foreach flop [clock_gate_flops $gate] {
            set box [$flop getBBox]
            set region [normals_region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend by_region $region $flop
        }
        if {[dict size $by_region] < 2} {
            continue
        }
        set kept ""
        dict for {region flops} $by_region {
            if {$kept eq "" || [llength $flops] > [llength [dict get $by_region $kept]]} {
                set kept $region
            }
        }
        set served {}
        dict for {region flops} $by_region {
            if {$region eq $kept || [llength $flops] >= $normals_copy_min_flops} {
                lappend served $region
            }
        }
        set groups [dict create]
        foreach region $served {
            dict set groups $region [dict get $by_region $region]
        }
        dict for {region flops} $by_region {
            if {$region in $served} {
                continue
            }
            lassign $region column row
            set nearest ""
            foreach candidate $served {
                lassign $candidate other_column other_row
                set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $candidate
                    set nearest_distance $distance
                }
            }
            dict lappend groups $nearest {*}$flops
        }
        set by_region $groups
        if {[dict size $by_region] < 2} {
            continue
        }
        incr stages
        dict for {region flops} $by_region {
            if {$region eq $kept} {
                continue
            }
            lassign $region column row
            set size [llength $flops]
            set drive [expr {$size <= 8 ? 2 : $size <= 12 ? 3 : 4}]
            set name "u_normals.stage_[normals_stage $gate]_region_${column}_${row}"
            set copy [odb::dbInst_create $block [$db findMaster ICGx${drive}_ASAP7_75t_R] ${name}_gate]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clock [odb::dbNet_create $block ${name}_clock]
            $clock setSigType CLOCK
            [$copy findITerm GCLK] connect $clock
            foreach flop $flops {
                set pin [$flop findITerm CLK]
                $pin disconnect
                $pin connect $clock
            }
            set box [[lindex $flops 0] getBBox]
            $copy setLocation [$box xMin] [$box yMin]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "clock: $copies normals gate copies for $stages stage gates over several regions"
}

# BANK CLOCK GATES
# The placer leaves a bank gate beside the logic of its enable, since the gate's clock nets are
# not pulled on before the tree: the first placement put two bank gates of the normals unit 66
# and 71 um from their banks. Each bank gate is moved to the centroid of the flops that it
# clocks, and a detailed placement must follow. The normals stage gates and copies of one region
# stand side by side at the centroid of all their flops, in stage order, so that the tree can
# feed them from one buffer.
proc place_bank_gates {} {
    set moved 0
    set regions [dict create]
    foreach gate [clock_gates] {
        if {[is_root_gate $gate] || [$gate getPlacementStatus] in {LOCKED FIRM}} {
            continue
        }
        set flops [clock_gate_flops $gate]
        if {[llength $flops] == 0} {
            error "clock: bank gate [clock_gate_instance $gate] clocks no flop"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            set box [$flop getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $flops]
        if {[is_normals_stage_gate $gate]} {
            dict lappend regions [normals_gate_region $gate] [list $gate $sum_x $sum_y $count]
            continue
        }
        set master [$gate getMaster]
        $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
            [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
        $gate setPlacementStatus PLACED
        incr moved
    }

    # Stage gates of a region in rows of four, centred on their flops.
    dict for {region gates} $regions {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach item $gates {
            lassign $item gate x y flops
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count $flops
        }
        set gates [lsort -integer -index 0 [lmap item $gates {list [normals_stage [lindex $item 0]] [lindex $item 0]}]]
        set master [[lindex $gates 0 1] getMaster]
        set pitch_x [expr {[$master getWidth] + [$master getHeight]}]
        set pitch_y [$master getHeight]
        set per_row 4
        set rows [expr {([llength $gates] + $per_row - 1) / $per_row}]
        set origin_x [expr {round($sum_x / $count - $per_row * $pitch_x / 2.0)}]
        set origin_y [expr {round($sum_y / $count - $rows * $pitch_y / 2.0)}]
        set index 0
        foreach item $gates {
            set gate [lindex $item 1]
            $gate setLocation [expr {$origin_x + ($index % $per_row) * $pitch_x}] \
                [expr {$origin_y + ($index / $per_row) * $pitch_y}]
            $gate setPlacementStatus PLACED
            incr index
            incr moved
        }
    }
    puts "clock: $moved bank gates moved to their banks, normals stage gates in [dict size $regions] regions"
}

proc root_gate_slot {inst row x site gap} {
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
    return [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

# CORE RESET SYNCHRONIZER
# The synchronizer's output is a synchronous reset to nearly every clk_core flop, so its tree is
# shortest from the middle of the core. Its two flops are locked in the row below the seed
# macro's halo, at the macro's centre line.
proc place_core_reset_sync {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops [lsort [lmap inst [$block getInsts] {
        expr {[string match {u_rst_core.stage*} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $flops] != 2} {
        error "clock: expected two core reset synchronizer flops, found [llength $flops]"
    }
    set seed [get_cells -quiet *u_shared*u_seed*u_macro]
    if {[llength $seed] != 1} {
        error "clock: seed macro not found"
    }
    set seed_box [[$block findInst [get_full_name $seed]] getBBox]
    set centre_x [expr {([$seed_box xMin] + [$seed_box xMax]) / 2}]
    set below [expr {[$seed_box yMin] - round($macro_halo * $dbu)}]

    set sync_row {}
    set sync_y 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $below && [$box yMin] > $sync_y
            && [$box xMin] <= $centre_x && [$box xMax] >= $centre_x + 10 * $dbu} {
            set sync_row $row
            set sync_y [$box yMin]
        }
    }
    if {$sync_row eq ""} {
        error "clock: no row below the seed macro for the core reset synchronizer"
    }
    set site [[$sync_row getSite] getWidth]
    set x $centre_x
    foreach name $flops {
        set x [root_gate_slot [$block findInst $name] $sync_row $x $site [expr {4 * $site}]]
    }
    puts "clock: core reset synchronizer locked below the seed macro"
}

