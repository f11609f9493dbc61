# FLOORPLAN AND SCAN CHECK
# Holds the placed DEF and the flow's settings to the floorplan and scan targets. Every fault is
# listed, and the run ends with FLOORPLAN PASS or FLOORPLAN FAIL.
source flow/settings.tcl
source flow/clock.tcl
if {[info exists ::env(FLOW_SETTINGS_CASE)]} {
    source $::env(FLOW_SETTINGS_CASE)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "fault: $text"
}

# SETTINGS
if {abs($utilization - 0.53) > 0.005} {
    fault "starting utilization is set to $utilization, not 0.53"
}
if {abs($aspect - 1.4) > 0.01} {
    fault "aspect ratio is set to $aspect, not 1.4"
}
if {[lindex $signal_layers 1] ne "M7"} {
    fault "signals are routed up to [lindex $signal_layers 1], not M7"
}
if {$clock_trunk_layers ne {M6 M7}} {
    fault "clock trunks are set to $clock_trunk_layers, not M6 and M7"
}
if {$supply_pin_layer ne "M9"} {
    fault "block supply pins are set on $supply_pin_layer, not M9"
}
if {$scan_core_chains != 7} {
    fault "$scan_core_chains clk_core chains are set, not 7"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}

read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION AT THE FLOORPLAN
# Components of the floorplan DEF, cells, taps and macros, over the core.
set channel [open $::env(FLOW_FLOORPLAN_DEF) r]
set text [read $channel]
close $channel
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
set design_area 0.0
foreach {-> master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    set cell [[ord::get_db] findMaster $master]
    set design_area [expr {$design_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set floorplan_utilization [expr {$design_area / $core_area}]
puts [format "utilization at the floorplan: %.1f%%" [expr {100 * $floorplan_utilization}]]
if {abs($floorplan_utilization - $utilization) > 0.02} {
    fault [format "utilization at the floorplan is %.1f%%, not within 2 points of %.0f%%" \
        [expr {100 * $floorplan_utilization}] [expr {100 * $utilization}]]
}
set core_ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($core_ratio - $aspect) > 0.02} {
    fault [format "core aspect is %.2f, not %.1f" $core_ratio $aspect]
}

# PLACED DESIGN
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round(($pin_channel - 2 * $macro_halo) * $dbu)}]

# MACROS: HALOS, ORIENTATION AND PIN EDGES
# Every fakeram has its pins on the west edge in R0, so R0 faces west and MY faces east.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 11} {
    fault "[llength $macros] macros placed, not 11"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    switch $orient {
        R0 { set facing west }
        MY { set facing east }
        default {
            fault "$name is placed $orient, which turns its pin edge away from the rows"
            continue
        }
    }

    # The pin edge faces an open channel: no other macro and no core edge within it.
    if {$facing eq "west"} {
        set gap_x0 [expr {[$box xMin] - $channel}]
        set gap_x1 [$box xMin]
    } else {
        set gap_x0 [$box xMax]
        set gap_x1 [expr {[$box xMax] + $channel}]
    }
    if {$gap_x0 < [$core xMin] || $gap_x1 > [$core xMax]} {
        fault "the pin edge of $name faces the core edge"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMin] < $gap_x1 && [$other_box xMax] > $gap_x0
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fault "the pin channel of $name is blocked by [$other getName]"
        }
    }

    # The cells on the macro's own data nets lie mostly on its pin side. Clock nets and nets shared
    # with other loads, such as an address bus into several macros, say nothing of the pin edge.
    # The seed table's write data is left out too: it is configuration from the ingress, written
    # only between frames, and the plan turns that macro toward its address and read registers.
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set front 0
    set behind 0
    set seed_table [string match *u_seed* $name]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [llength [$net getITerms]] > 4} {
            continue
        }
        if {$seed_table && [string match wd_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $macro} {
                continue
            }
            set x [lindex [$cell getLocation] 0]
            if {($facing eq "west") == ($x < $middle)} {
                incr front
            } else {
                incr behind
            }
        }
    }
    if {$front <= 3 * $behind} {
        fault "$name faces $facing, but only $front of [expr {$front + $behind}] cells on its nets lie there"
    }
}

# No standard cell within a macro's halo.
set halo_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend halo_boxes [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach {name x0 y0 x1 y1} $halo_boxes {
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            if {[incr intruders] <= 5} {
                fault "[$inst getName] lies inside the halo of $name"
            }
        }
    }
}

# PINS: SIDES AND LAYERS
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set top_level [[[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    switch -glob $name {
        s_axis_* { set want west }
        m_axis_* { set want east }
        default { set want south }
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
        fault "pin $name is on the $side edge, not $want"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin $name is on [[$box getTechLayer] getName], above the signal layers"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        fault "signal net [$net getName] has special wiring"
        break
    }
}

# CLOCK GATES
# Root gates stand beside the clk_core pin. A bank gate stands within bank_gate_reach of the
# centroid of the flops that its tree reaches, and a normals stage gate within its region.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set clock_pin_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]
set root_found {}
set bank_count 0
foreach gate [clock_gates] {
    set name [clock_gate_instance $gate]
    lassign [cell_centre $gate] x y
    if {[is_root_gate $gate]} {
        lappend root_found $name
        set distance [expr {double(abs($x - $clock_pin_x) + abs($y - $clock_pin_y)) / $dbu}]
        if {$distance > $root_gate_reach} {
            fault [format "root gate %s lies %.1f um from the clk_core pin, over %.0f um" $name $distance $root_gate_reach]
        }
        continue
    }
    incr bank_count
    if {[is_normals_stage_gate $gate]} {
        continue
    }
    set flops [clock_gate_flops $gate]
    if {[llength $flops] == 0} {
        fault "bank gate $name clocks no flop"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        lassign [cell_centre $flop] flop_x flop_y
        set sum_x [expr {$sum_x + $flop_x}]
        set sum_y [expr {$sum_y + $flop_y}]
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    puts [format "bank gate %s: %d flops, %.1f um from their centroid" $name [llength $flops] $distance]
    if {$distance > $bank_gate_reach} {
        fault [format "bank gate %s lies %.1f um from the centroid of its %d flops, over %.0f um" \
            $name $distance [llength $flops] $bank_gate_reach]
    }
}
foreach name $root_gates {
    if {$name ni $root_found} {
        fault "root gate $name not found"
    }
}
puts "clock gates: [llength $root_found] root gates, $bank_count bank gates"

# NORMALS REGIONS
# A normals stage gate or copy serves one region, no stage has two gates in one region, and the
# gate and its flops lie within 10 um of that region, since setup repair and legalization move
# flops across a region's edge and the gates of a region stand side by side at their flops'
# centroid. A region that held fewer than normals_copy_min_flops of a stage's flops got no copy,
# and those flops joined the nearest gate of the stage: a flop may lie outside its gate's region
# only within 10 um of a region where its stage has no gate, and fewer than that many such flops
# of one stage may lie in one region.
set region_slack [expr {round(10.0 * $dbu)}]
set stage_regions [dict create]
set region_gates 0
set joined [dict create]
set strays {}
proc outside_region {box x y slack} {
    lassign $box x_low y_low x_high y_high
    expr {$x < $x_low - $slack || $x > $x_high + $slack || $y < $y_low - $slack || $y > $y_high + $slack}
}
foreach gate [clock_gates] {
    if {![is_normals_stage_gate $gate]} {
        continue
    }
    set flops [clock_gate_flops $gate]
    if {[llength $flops] == 0} {
        continue
    }
    set region [normals_gate_region $gate]
    set box [normals_region_box {*}$region]
    if {[outside_region $box {*}[cell_centre $gate] $region_slack]} {
        fault "normals gate [$gate getName] lies outside region $region"
    }
    set stage [normals_stage $gate]
    foreach flop $flops {
        if {[outside_region $box {*}[cell_centre $flop] $region_slack]} {
            lappend strays [list $stage $flop $gate]
        }
    }
    if {[dict exists $stage_regions "$stage $region"]} {
        fault "normals stage $stage has two gates in region $region"
    }
    dict set stage_regions "$stage $region" 1
    incr region_gates
}
foreach item $strays {
    lassign $item stage flop gate
    set centre [cell_centre $flop]
    lassign [normals_region {*}$centre] column row
    set home ""
    foreach step {{0 0} {-1 0} {1 0} {0 -1} {0 1} {-1 -1} {-1 1} {1 -1} {1 1}} {
        set candidate [list [expr {$column + [lindex $step 0]}] [expr {$row + [lindex $step 1]}]]
        if {![dict exists $stage_regions "$stage $candidate"]
            && ![outside_region [normals_region_box {*}$candidate] {*}$centre $region_slack]} {
            set home $candidate
            break
        }
    }
    if {$home eq ""} {
        set home [list $column $row]
    }
    dict lappend joined "$stage $home" [list [$flop getName] [$gate getName]]
}
set joined_flops 0
dict for {key flops} $joined {
    lassign $key stage column row
    incr joined_flops [llength $flops]
    if {[dict exists $stage_regions "$stage [list $column $row]"]} {
        fault "[llength $flops] flops of normals stage $stage lie in region $column $row, which has a gate\
            of their stage, on another gate (first [lindex $flops 0 0] on [lindex $flops 0 1])"
    } elseif {[llength $flops] >= $normals_copy_min_flops} {
        fault "[llength $flops] flops of normals stage $stage lie in region $column $row without a gate of\
            their stage, at least $normals_copy_min_flops"
    }
}
puts "normals regions: $region_gates stage gates and copies, $joined_flops flops joined to a gate of a\
    neighbouring region"

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to its scan_out port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Loads of a net, followed through buffers and inverters that repair may have put on the chain
# and through lockup latches. Each load comes with the latches passed on the way.
proc chain_loads {net {latches {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [regexp {^(BUF|INV|HB)} $master]
        if {[regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D"} {
            set through 1
            set passed [concat $latches [list $inst]]
        } else {
            set passed $latches
        }
        if {$through} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet] $passed]
                }
            }
        } else {
            lappend loads [list $iterm $passed]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list $bterm $latches]
    }
    return $loads
}

# Clock of a flop or latch at placement: the gate or port that drives its clock pin.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]
    }
    return [$net getName]
}

# A first synchronizer stage takes its D pin, through buffers and inverters, from an input port
# or from a flop of another clock.
proc first_stage {inst} {
    set own [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $own}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set on_chain {}
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
    set want [expr {$chain == $scan_core_chains ? "clk_in" : "clk_core"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set foreign 0
    set end ""
    set reaches_out 0
    set launch ""
    set latch_count 0
    set changes 0
    while 1 {
        set next ""
        foreach item [chain_loads $net] {
            lassign $item load latches
            if {[string match *BTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set reaches_out 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
                set passed $latches
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            fault "[$next getName] is on two chains or a loop"
            break
        }
        dict set on_chain [$next getName] $chain
        set root [clock_root [$next findITerm CLK]]
        if {$root ne $want && [incr foreign] == 1} {
            fault "chain $chain holds [$next getName], clocked by '$root', not $want"
        }

        # A hop to another gate or to the free clock takes one lockup latch on the launching
        # flop's clock net where the flow puts latches (scan_lockup_latches), and none where hold
        # repair serves it. A hop within a gate takes none.
        incr latch_count [llength $passed]
        if {$launch ne ""} {
            set changed [expr {[clock_source $launch] ne [clock_source $next]}]
            incr changes $changed
            if {$changed && [llength $passed] != $scan_lockup_latches} {
                fault "chain $chain passes from [$launch getName] to [$next getName] on another clock\
                    through [llength $passed] lockup latches, not $scan_lockup_latches"
            } elseif {!$changed && [llength $passed] > 0} {
                fault "chain $chain has a lockup latch between [$launch getName] and [$next getName] on one clock"
            }
            foreach latch $passed {
                if {[[$latch findITerm CLK] getNet] ne [[$launch findITerm CLK] getNet]} {
                    fault "lockup latch [$latch getName] is not on the clock of its launching flop [$launch getName]"
                }
            }
        } elseif {[llength $passed] > 0} {
            fault "chain $chain has a lockup latch before its first flop"
        }
        set launch $next
        incr length
        set net [[$next findITerm QN] getNet]
        set end [$next getName]
    }
    if {$end ne "" && [first_stage [$block findInst $end]]} {
        fault "chain $chain ends on $end, the first stage of a synchronizer"
    }
    if {$length == 0} {
        fault "chain $chain is empty"
    } elseif {!$reaches_out} {
        fault "chain $chain does not end on scan_out\[$chain\]"
    }
    puts "chain $chain: $length flops on $want, $changes gate changes, $latch_count lockup latches, ending at $end"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        fault "plain flop [$inst getName] was not swapped to a scan master"
        break
    }
}

if {[llength $faults] > 0} {
    puts "FLOORPLAN FAIL: [llength $faults] fault(s)"
    exit 1
}
puts "FLOORPLAN PASS"
