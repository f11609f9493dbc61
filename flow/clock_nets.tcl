# CLOCK GATES
# A clock gate is any cell with a GCLK output. The wrapper puts its cell at g_cell.u_icg, so the
# wrapper's instance path is the cell's name without that suffix.
proc is_clock_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}
}

proc clock_gate_instance {inst} {
    regsub {\.g_cell\.u_icg$} [string map {\\ {}} [$inst getName]] {}
}

proc is_root_gate {inst} {
    expr {[clock_gate_instance $inst] in $::root_gates}
}

# Registers that a gate clocks, traced through buffers and inverters but not through other gates.
proc clock_gate_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# CLOCK NETS
# The nets of each clock tree, traced from the clock ports through buffers, inverters and the
# CLK to GCLK arc of clock gates. A leaf net reaches the clock pin of a register or a macro. Every
# other net of the tree is a trunk, and so is every net that loads a clock gate, since a gate
# heads a tree of its own. A net that loads both a gate and a register or macro clock pin is
# also listed as mixed. Returns {trunks leaves mixed} as lists of dbNet.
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
    set mixed {}
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        set gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
                incr gates
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend front $gated
                }
            } elseif {$pin eq "CLK"} {
                incr sinks
            }
        }
        if {$gates > 0} {
            lappend trunks $net
            if {$sinks > 0} {
                lappend mixed $net
            }
        } elseif {$sinks > 0} {
            lappend leaves $net
        } else {
            lappend trunks $net
        }
    }
    return [list $trunks $leaves $mixed]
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

# Makes the driver of every tree net whose slowest pin is over aim one size larger in its own
# family, and repeats on fresh estimates (placement or global_routing) until no net is over or no
# driver can grow. The tree builder drives some nets with inverters, which this pass once left
# alone: a CKINVDCx16 with 153 um of trunk read 55.1 ps at SS in a 13-tap layout. The tree's
# cells are kept from timing repair, so the hold is lifted for the swap alone. Returns the count.
proc size_clock_drivers {nets aim {estimate placement}} {
    set families {
        {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
        {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14
            CKINVDCx16 CKINVDCx20}
    }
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
            if {![regexp {^((?:BUF|INV|CKINVDC)x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
                continue
            }
            set steps {}
            foreach family $families {
                if {$steps eq "" && $size in $family} {
                    set steps $family
                }
            }
            set step [lsearch -exact $steps $size]
            if {$step < 0} {
                continue
            }
            if {$step == [llength $steps] - 1} {
                if {$estimate eq "placement"} {
                    incr grown [split_clock_net $net $inst $aim $families]
                }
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

# On placement estimates, a tree net whose driver is already the largest cell of its family and
# still over aim is split in two by location, and the second half gets a driver of the same cell
# on the first one's input net, beside it. In the 9-tap layout of release 1.3 a BUFx24 trunk
# driver with eight leaf buffers (three of them BUFx24, grown by this sizing) read 57.5 ps at SS.
# The split puts a second load on the net above, whose driver is then grown until that net is
# under aim too. Where it cannot be, because a clock gate or a largest cell drives it, the split
# is taken back: a split below a gate read 64.0 ps at the gate's output, and one below a
# CKINVDCx20 72.0 ps. Returns 1 where the net was split.
proc split_clock_net {net driver aim families} {
    set block [ord::get_db_block]
    set input [[$driver findITerm A] getNet]
    set above [$input getFirstOutput]
    if {$above eq "NULL" || ![regexp {^(BUF|INV|CKINVDC)x} [[[$above getInst] getMaster] getName]]} {
        return 0
    }
    set above [$above getInst]
    set above_master [[$above getMaster] getName]

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [lmap load [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $load 0}]

    set name "[$driver getName]_split"
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $half {
        $iterm disconnect
        $iterm connect $output
    }

    # Beside the driver, so that the input net stays as short as it was: placed at the centroid of
    # its loads, the new buffer put a long wire on the net above and the window's flops 40 ps later.
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED

    # The net above, grown to aim or given back.
    regexp {^((?:BUF|INV|CKINVDC)x[0-9a-z]+)_ASAP7_75t_(\w+)$} $above_master -> size flavour
    set steps {}
    foreach family $families {
        if {$steps eq "" && $size in $family} {
            set steps $family
        }
    }
    set step [lsearch -exact $steps $size]
    set cell [get_cells [$above getName]]
    set kept [$above isDoNotTouch]
    unset_dont_touch $cell
    estimate_parasitics -placement
    while {[clock_net_slew $input] > $aim && $step >= 0 && $step < [llength $steps] - 1} {
        incr step
        replace_cell $cell [lindex $steps $step]_ASAP7_75t_$flavour
        estimate_parasitics -placement
    }
    if {[clock_net_slew $input] > $aim} {
        replace_cell $cell $above_master
        foreach iterm $half {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        if {$kept} {
            set_dont_touch $cell
        }
        puts "clock sizing: [$net getName] left whole, the net above cannot take a second driver"
        return 0
    }
    if {$kept} {
        set_dont_touch $cell
    }
    if {[$driver isDoNotTouch]} {
        set_dont_touch [get_cells [$buffer getName]]
    }
    puts "clock sizing: [$net getName] split, [llength $half] of [llength $loads] loads below [$buffer getName]"
    return 1
}

# GATES OFF MIXED NETS
# The tree builder takes a bank gate's CLK pin as one more sink and may cluster it with registers
# under one leaf buffer. Each gate on such a net is moved up to the input net of that buffer,
# which is a trunk, so the gate's clock arrives a stage before its flops'. Where the driver is no
# buffer, or its input net reaches registers too, the registers get a buffer of their own below
# the net instead. Returns the count of nets mended.
proc separate_clock_gates {mixed buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set mended 0
    foreach net $mixed {
        set gates {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_clock_gate $inst] && $pin eq "CLK"} {
                lappend gates $iterm
            } elseif {[[$inst getMaster] isBlock] || $pin eq "CLK"} {
                lappend sinks $iterm
            }
        }

        set upper NULL
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set upper [[[$driver getInst] findITerm A] getNet]
            foreach iterm [$upper getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] eq "INPUT" && ([[$inst getMaster] isBlock]
                    || ([[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]))} {
                    set upper NULL
                    break
                }
            }
        }
        if {$upper ne "NULL"} {
            foreach iterm $gates {
                $iterm disconnect
                $iterm connect $upper
            }
            puts "clock gates: [llength $gates] gates moved from [$net getName] up to [$upper getName]"
        } else {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $sinks {
                set box [$iterm getBBox]
                set sum_x [expr {$sum_x + [$box xMin]}]
                set sum_y [expr {$sum_y + [$box yMin]}]
            }
            set name [$net getName]_registers
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
            $buffer setPlacementStatus PLACED
            puts "clock gates: [llength $sinks] register clock pins of [$net getName] moved below a new buffer"
        }
        incr mended
    }
    return $mended
}
