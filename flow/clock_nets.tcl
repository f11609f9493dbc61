# CLOCK NETS
# The nets of each clock tree, traced from the clock ports through buffers, inverters and the
# CLK to GCLK arc of clock gates. A leaf net reaches the clock pin of a register or a macro,
# and every other net of the tree is a trunk. Returns {trunks leaves} as lists of dbNet.
proc clock_tree_nets {ports} {
    set block [ord::get_db_block]
    set front {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock nets: no net on clock port $port"
        }
        lappend front [$bterm getNet]
    }
    set seen [dict create]
    set trunks {}
    set leaves {}
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set reaches_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                set reaches_sink 1
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend front [[$inst findITerm GCLK] getNet]
            } elseif {$pin eq "CLK"} {
                set reaches_sink 1
            }
        }
        if {$reaches_sink} {
            lappend leaves $net
        } else {
            lappend trunks $net
        }
    }
    return [list $trunks $leaves]
}

# CLOCK DRIVER SIZING
# Worst slew over the input pins of a net, at the slowest corner.
proc clock_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Makes the driver of every tree net whose slowest pin is over aim one buffer size larger, and
# repeats on fresh estimates (placement or global_routing) until no net is over or no driver can
# grow. The tree's cells are kept from timing repair, so the hold is lifted for the swap alone.
# Returns the count.
proc size_clock_drivers {nets aim {estimate placement}} {
    set steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set resized 0
    for {set pass 0} {$pass < 6} {incr pass} {
        estimate_parasitics -$estimate
        set grown 0
        foreach net $nets {
            if {[clock_net_slew $net] <= $aim} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
                continue
            }
            set step [lsearch -exact $steps $size]
            if {$step < 0 || $step == [llength $steps] - 1} {
                continue
            }
            set cell [get_cells [$inst getName]]
            set kept [$inst isDoNotTouch]
            unset_dont_touch $cell
            replace_cell $cell [lindex $steps [expr {$step + 1}]]_ASAP7_75t_$flavour
            if {$kept} {
                set_dont_touch $cell
            }
            incr grown
        }
        puts "clock sizing pass $pass: $grown drivers one size larger"
        incr resized $grown
        if {$grown == 0} {
            break
        }
    }
    return $resized
}
