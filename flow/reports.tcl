# STAGE REPORTS

# Worst setup and hold slack of each path group at each corner, then the total negative slack.
# The fast corner is read with its clock aging, as sign-off reads it.
proc report_corner_timing {path corners} {
    set channel [open $path w]
    close $channel
    foreach corner $corners {
        set_fast_clock_aging [expr {$corner eq "ff"}]
        if {$corner eq "ff"} {
            set channel [open $path a]
            puts $channel "ff     late clock cell derate $::grade_fast_clock_late"
            close $channel
        }
        foreach {side check} {max setup min hold} {
            with_output_to_variable text \
                [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
                    set channel [open $path a]
                    puts $channel [format "%-6s %-3s %-10s %8.1f" $check $corner $group $slack]
                    close $channel
                }
            }
        }
    }
    set_fast_clock_aging 0
    report_tns -max -digits 1 >> $path
    report_tns -min -digits 1 >> $path
}

# Mean insertion delay of each clock's registers at each corner, and the skew between them.
proc report_clock_summary {path corners} {
    set channel [open $path w]
    foreach clock {clk_core clk_in} {
        foreach corner $corners {
            puts $channel [format "insertion %-8s %-3s %6.1f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    close $channel
    report_clock_skew -digits 1 >> $path
    report_clock_skew -hold -digits 1 >> $path
}

# Markers in a router's violation report; a missing report is an error, not a clean route.
proc count_drc_markers {path} {
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Worst slew over the pins of the clock trees, taken over the loaded corners (SS is the slowest),
# and how many pins are over aim.
proc report_clock_pin_slew {path nets aim} {
    set pins [get_pins -of_objects [get_nets [lmap net $nets {$net getName}]]]
    set highest 0.0
    set highest_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $highest} {
            set highest $slew
            set highest_pin [get_full_name $pin]
        }
        if {$slew > $aim} {
            incr over
        }
    }
    set channel [open $path w]
    puts $channel [format "clock pin slew %.1f ps at %s, %d of %d pins over %s ps" \
        $highest $highest_pin $over [llength $pins] $aim]
    close $channel
}

# CLOCK GATES
# For each gate: the enable's setup slack and its hold slack with the fast corner's clock aging,
# the slew at CLK and GCLK, how far the gate's clock leads its flops, and for a bank gate the
# offset of its flops' mean arrival from that of the free flops of its unit (those under its
# root gate alone).
proc mean_arrival {flops} {
    if {[llength $flops] == 0} {
        return 0.0
    }
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $flops]}]
}

proc report_clock_gates {path} {
    set channel [open $path w]
    puts $channel [format "%-26s %-18s %6s %8s %8s %7s %7s %7s %8s" gate cell flops "setup" "hold" \
        "CLK" "GCLK" "lead" "to free"]
    # Hold is read for every gate under one setting of the clock aging, because each change of it
    # times the design again.
    set_fast_clock_aging 1
    set hold_of [dict create]
    foreach gate [clock_gates] {
        dict set hold_of [$gate getName] [get_property [sta::db_to_sta_pin [$gate findITerm ENA]] slack_min]
    }
    set_fast_clock_aging 0
    set root_arrival [dict create]
    foreach gate [clock_gates] {
        set enable [sta::db_to_sta_pin [$gate findITerm ENA]]
        set setup [get_property $enable slack_max]
        set hold [dict get $hold_of [$gate getName]]
        set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
        set flops [clock_gate_flops $gate]
        set lead [expr {[mean_arrival $flops] - [get_property $clock_pin arrival_max_rise]}]

        set to_free ""
        if {![is_root_gate $gate]} {
            set net [[$gate findITerm CLK] getNet]
            set root NULL
            while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                if {[is_clock_gate $driver]} {
                    set root $driver
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            if {$root ne "NULL"} {
                if {![dict exists $root_arrival [$root getName]]} {
                    dict set root_arrival [$root getName] [mean_arrival [clock_gate_flops $root]]
                }
                set to_free [format %.1f [expr {[mean_arrival $flops] - [dict get $root_arrival [$root getName]]}]]
            }
        }
        puts $channel [format "%-26s %-18s %6d %8.1f %8.1f %7.1f %7.1f %7.1f %8s" [clock_gate_instance $gate] \
            [[$gate getMaster] getName] [llength $flops] $setup $hold [get_property $clock_pin slew_max] \
            [get_property [sta::db_to_sta_pin [$gate findITerm GCLK]] slew_max] $lead $to_free]
    }
    close $channel
}
