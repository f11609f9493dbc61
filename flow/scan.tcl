# SCAN SWAP AND STITCH
# Database edits on the linked block. Every plain rising flop (DFFHQNx<n>) becomes SDFHx<n> of the
# same threshold voltage. Flops with an asynchronous clear have no scan twin and stay off the chains.

proc scan_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            continue
        }

        # The instance is rebuilt under its own name, because the scan master has two more pins.
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan masters"
    return $swapped
}

# Clock source port of a clock pin, traced back through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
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
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set pin [[$candidate getMTerm] getName]
                if {$pin in {CLK A}} {
                    set input $candidate
                }
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A first synchronizer stage is a flop whose D pin is driven, through buffers and inverters, by
# an input port or by a flop of another clock.
proc scan_first_stage {inst domain_of} {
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
        if {[dict exists $domain_of [$source getName]]} {
            return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ORDER
# Serpentine through a group's flops in upright strips, from the corner nearest to the point
# where the chain stands. Items are {inst x y ...}. Returns the ordered items.
proc scan_serpentine {items from_x from_y} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
    set strip [expr {min(30.0, max(1.0, sqrt(2.0 * $area / [llength $items])))}]
    set strips [expr {int(($x_high - $x_low) / $strip) + 1}]

    set best {}
    set best_distance Inf
    foreach east {0 1} {
        foreach up {0 1} {
            set keyed {}
            foreach item $items {
                set index [expr {int(([lindex $item 1] - $x_low) / $strip)}]
                if {$east} {
                    set index [expr {$strips - 1 - $index}]
                }
                set rising [expr {($index % 2 == 0) == $up}]
                set key [expr {$rising ? [lindex $item 2] : -[lindex $item 2]}]
                lappend keyed [list $index $key $item]
            }
            set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
            set first [lindex $order 0]
            set distance [expr {abs([lindex $first 1] - $from_x) + abs([lindex $first 2] - $from_y)}]
            if {$distance < $best_distance} {
                set best $order
                set best_distance $distance
            }
        }
    }
    return $best
}

# Groups in a serpentine over the core, by columns of the normals region grid. A group is anchored
# at the centroid of its flops, and the normals stage gates and copies at their region's centre
# in stage order, so that a chain covers one region at a time.
proc scan_group_order {groups} {
    global normals_region_size
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set keyed {}
    dict for {gate items} $groups {
        set count [llength $items]
        set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
        lassign [normals_region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] column row
        set rank 0
        set inst [[ord::get_db_block] findInst $gate]
        if {$inst ne "NULL" && [is_normals_stage_gate $inst]} {
            set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $normals_region_size}]
            set rank [normals_stage $inst]
        }
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $rank $gate]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

# Clock of a flop before the tree: the gate or port that drives its clock pin.
proc scan_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "scan: the clock of [$inst getName] has no driver"
}

# Chain order of one clock root: the flops of each gate together, gates in location order.
proc scan_domain_order {flops} {
    set groups [dict create]
    foreach item $flops {
        dict lappend groups [scan_gate [lindex $item 0]] $item
    }
    set order {}
    set x 0.0
    set y 0.0
    foreach gate [scan_group_order $groups] {
        set part [scan_serpentine [dict get $groups $gate] $x $y]
        lappend order {*}$part
        set x [lindex $part end 1]
        set y [lindex $part end 2]
    }
    return $order
}

# LOCKUP LATCHES
# Where a chain passes to a flop on another gate or on the free clock, the two clocks part at or
# above a gate. With scan_lockup_latches set, a latch open while the launching flop's clock is
# low takes the bit half a cycle later there. It is not set, because in the layout trial the
# 448 latches of the 9-tap grade saved 72 hold buffers in all, while their clock pins drew 290
# more tree buffers: hops between gates that stand side by side mostly meet hold unaided, and
# hold repair serves the rest. Hops within one gate keep plain wires in either case.
proc scan_lockup {block chain index launch} {
    global scan_lockup_master
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] $name]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect [[$launch findITerm QN] getNet]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    return $output
}

proc scan_stitch {} {
    global scan_core_chains scan_lockup_latches
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # DOMAINS
    set domain_of {}
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|DFF)} $master]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root ni {clk_core clk_in}} {
            error "scan: [$inst getName] has no clock root (found '$root')"
        }
        dict set domain_of [$inst getName] $root
        if {[string match SDFH* $master]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root]
        }
    }

    # CHAINS
    set core_flops [scan_domain_order [lsearch -all -inline -index 3 $flops clk_core]]
    set chains {}
    set count [llength $core_flops]
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_core_chains}]
        set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
        dict set chains $chain [lrange $core_flops $first $last]
    }
    dict set chains 7 [scan_domain_order [lsearch -all -inline -index 3 $flops clk_in]]

    # STITCH
    set report {}
    dict for {chain members} $chains {
        set order [lmap item $members {lindex $item 0}]
        if {[llength $order] == 0} {
            error "scan: chain $chain is empty"
        }

        # A chain must not end on a synchronizer's first stage: move such flops forward.
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [scan_first_stage [lindex $order end] $domain_of]} {
            set order [linsert [lrange $order 0 end-1] $tail-1 [lindex $order end]]
            incr tail -1
        }

        set previous [scan_net $block "scan_in\[$chain\]"]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        if {[$in_port getNet] eq "NULL"} {
            $in_port connect $previous
        }
        set launch ""
        set latches 0
        set changes 0
        set wire 0.0
        foreach inst $order {
            if {$launch ne "" && [scan_gate $launch] ne [scan_gate $inst]} {
                incr changes
                if {$scan_lockup_latches} {
                    set previous [scan_lockup $block $chain $latches $launch]
                    incr latches
                }
            }
            [$inst findITerm SI] connect $previous
            if {$launch ne ""} {
                lassign [$launch getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
            }
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
            set launch $inst
        }

        # The RTL ties each scan output low through a buffer, which goes with the new driver.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        $out_port connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set driver [[lindex [$old_net getITerms] 0] getInst]
            set tie_net NULL
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    set tie_net [$term getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
        lappend report [format "chain %d: %5d flops, %s, %d gate changes, %d lockup latches, %.0f um flop to flop, head %s, tail %s" \
            $chain [llength $order] [dict get $domain_of [[lindex $order 0] getName]] $changes $latches $wire \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    puts "scan: [join $report "\nscan: "]"
    return $report
}
