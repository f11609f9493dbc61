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

# Orders flops as a U through their box: up the west half, down the east half, so that both
# ends of the chain lie near the south edge and its scan pins.
proc scan_order {flops} {
    set xs [lmap item $flops {lindex $item 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set west {}
    set east {}
    foreach item $flops {
        if {[lindex $item 1] < $middle} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    return [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]
}

proc scan_stitch {} {
    global scan_core_chains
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
    set core_flops [lsort -real -index 1 [lsearch -all -inline -index 3 $flops clk_core]]
    set chains {}
    set count [llength $core_flops]
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_core_chains}]
        set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
        dict set chains $chain [scan_order [lrange $core_flops $first $last]]
    }
    dict set chains 7 [scan_order [lsearch -all -inline -index 3 $flops clk_in]]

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
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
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
        lappend report [format "chain %d: %5d flops, %s, head %s, tail %s" $chain [llength $order] \
            [dict get $domain_of [[lindex $order 0] getName]] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    puts "scan: [join $report "\nscan: "]"
    return $report
}
