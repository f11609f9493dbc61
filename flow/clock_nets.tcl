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
