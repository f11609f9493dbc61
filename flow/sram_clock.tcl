# SRAM CLOCK TAPS
# Every SRAM input needs 50 ps of hold, more than a scan flop's clock-to-output at FF. The SRAM
# clock pins are therefore left out of the tree and hung afterwards, through one buffer beside
# the macro, on a tree net a few stages above the leaves that clock its input registers. The SRAM then
# sees the edge before its registers do, which its read path (over 600 ps of setup slack) affords.

proc sram_clock_detach {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst findITerm clk]
        lappend detached [list [$inst getName] [[$pin getNet] getName]]
        $pin disconnect
    }
    puts "sram clock: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

proc sram_is_register {inst} {
    regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]
}

# Registers that reach the macro's inputs, through combinational cells only.
proc sram_input_registers {macro} {
    set registers {}
    set visited {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {[sram_is_register $inst]} {
                lappend registers $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $registers
}

# Clock nets from a register's clock pin up to the macro's own clock net, through buffers and
# inverters only. Empty where the register is clocked from elsewhere or through a clock gate, so
# that a macro is never hung on another gate's branch, which would stop its clock at the wrong
# cycles.
proc sram_clock_path {register own_net} {
    set path {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $path] < 40} {
        lappend path $net
        if {[$net getName] eq $own_net} {
            return $path
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Box of a net's driver, which is the port for the clock's own net.
proc sram_driver_box {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [$driver getBBox]
    }
    return [[lindex [$net getBTerms] 0] getBBox]
}

# The tap is the highest net, at most min_levels above the leaves of the input registers on the
# macro's own clock, whose driver lies within reach of the macro's clock pin, so that one buffer
# serves. The tree is balanced, so a net that many stages up leads every input register of the
# macro by about as many stages. Where no such net is near, the nearest net one stage up is taken.
proc sram_tap_net {macro registers own_net min_levels reach} {
    set pin_box [[$macro findITerm clk] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set paths {}
    foreach register $registers {
        set path [sram_clock_path $register $own_net]
        if {[llength $path] > 0} {
            lappend paths $path
        }
    }
    for {set level $min_levels} {$level >= 1} {incr level -1} {
        set nearest ""
        set best 0
        foreach path $paths {
            if {[llength $path] <= $level} {
                continue
            }
            set net [lindex $path $level]
            set driver_box [sram_driver_box $net]
            set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
        if {$nearest ne "" && ($best <= $reach || $level == 1)} {
            return [list $nearest $level]
        }
    }
    error "sram clock: no input register of [$macro getName] is clocked from $own_net"
}

# The tap reaches the macro through a chain of buffers no more than reach apart, the first one
# near the tap's driver, so that the trunk keeps its slew.
proc sram_clock_attach {detached buffer_master min_levels reach} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set dbu [$block getDbUnitsPerMicron]
    set report {}
    foreach item $detached {
        lassign $item name old_net_name
        set macro [$block findInst $name]
        set registers [sram_input_registers $macro]
        if {[llength $registers] == 0} {
            error "sram clock: no input registers found for $name"
        }
        set pin [$macro findITerm clk]
        set pin_box [$pin getBBox]
        set to_x [$pin_box xMin]
        set to_y [$pin_box yMin]

        lassign [sram_tap_net $macro $registers $old_net_name $min_levels [expr {$reach * $dbu}]] tap level
        set driver_box [sram_driver_box $tap]
        set from_x [$driver_box xMin]
        set from_y [$driver_box yMin]
        set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set stages [expr {max(1, int(ceil(double($distance) / ($reach * $dbu))))}]

        # Buffers are placed on the straight line and legalized later.
        set net $tap
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set buffer [odb::dbInst_create $block $master ${name}_clock_buffer$stage]
            set output [odb::dbNet_create $block ${name}_clock$stage]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set share [expr {double($stage) / $stages}]
            $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] \
                [expr {round($from_y + $share * ($to_y - $from_y))}]
            $buffer setPlacementStatus PLACED
            set net $output
        }
        $pin connect $net
        lappend report [format "%-28s %4d input registers, tap %s %d stages up, %5.1f um, %d buffers" \
            $name [llength $registers] [$tap getName] $level [expr {double($distance) / $dbu}] $stages]
    }
    puts "sram clock: [join $report "\nsram clock: "]"
}
