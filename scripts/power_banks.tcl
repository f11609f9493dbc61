set banks_file $::env(OWN_BANKS_OUT)
set ::env(OWN_WINDOW) load
set ::env(OWN_ACTIVITY) gate
source scripts/power.tcl

# RTL ACTIVITY
# The busy fraction of a bank is read from the RTL run of the same window, where every register
# and valid bit keeps its source name.
set channel [open $::env(OWN_RTL_SAIF) r]
set rtl_saif [read $channel]
close $channel
if {![regexp {\(DURATION\s+([0-9]+)\)} $rtl_saif -> rtl_duration_ps] || $rtl_duration_ps == 0} {
    puts "ERROR: no activity duration in $::env(OWN_RTL_SAIF)"
    exit 1
}
set rtl_cycles [expr {double($rtl_duration_ps) / $core_period}]
set rtl_activity {}
set path {}
set levels {}
foreach line [split $rtl_saif \n] {
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend levels instance
        lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\(NET} $line]} {
        lappend levels net
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
        set register [regsub {(\[[0-9]+\])+$} [join [concat [lrange $path 2 end] [list [string map {\\ {}} $name]]] .] {}]
        dict lappend rtl_activity $register [list $low $high $toggles]
    } elseif {$line eq ")"} {
        if {[lindex $levels end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set levels [lrange $levels 0 end-1]
    }
}
unset rtl_saif

# VALID BITS BY STAGE
# The longest matching prefix names the valid register whose duty is the bank's busy fraction.
# The filter taps and product tree work on every phase of a pixel, so they follow busy, and the
# normalization behind them follows its request valid.
set stage_valids {
    u_normals                     u_normals.stage_valid
    u_normals.normal              u_normals.normal_live
    u_normals.reduce              u_normals.normal_live
    u_normals.square              u_normals.normal_live
    u_normals.request             u_normals.normal_live
    u_shared                      u_shared.stage_valid
    u_filter                      u_filter.request_valid
    u_filter.g_tap                u_filter.busy
    u_filter.g_product_tree       u_filter.busy
    u_filter.product              u_filter.busy
    u_down                        u_down.nin_valid
    u_down.g_entry1_delayed       u_down.g_entry1_delayed.delay_valid
    u_down.u_mean1                u_down.u_mean1.valid_q
    u_down.u_mean2                u_down.u_mean2.valid_q
    u_window                      u_window.issue
    u_tiles                       u_tiles.pair_valid
}
proc valid_duty {valid} {
    global rtl_activity
    if {![dict exists $rtl_activity $valid]} {
        puts "ERROR: valid register $valid missing from $::env(OWN_RTL_SAIF)"
        exit 1
    }
    set sum 0.0
    set bits [dict get $rtl_activity $valid]
    foreach bit $bits {
        lassign $bit low high
        set sum [expr {$sum + ($low + $high > 0 ? double($high) / ($low + $high) : 0.0)}]
    }
    return [expr {$sum / [llength $bits]}]
}

# A bank of a unit without a valid bit loads at least as often as its busiest bit toggles.
proc busy_fraction {bank} {
    global stage_valids rtl_activity rtl_cycles
    set best ""
    foreach {prefix valid} $stage_valids {
        if {[string first $prefix $bank] == 0 && [string length $prefix] > [string length $best]} {
            set best $prefix
            set source $valid
        }
    }
    if {$best ne ""} {
        return [list [valid_duty $source] $source]
    }
    if {![dict exists $rtl_activity $bank]} {
        return {1.0 unknown}
    }
    set rate 0.0
    foreach bit [dict get $rtl_activity $bank] {
        set rate [expr {max($rate, [lindex $bit 2] / $rtl_cycles)}]
    }
    return [list [expr {min(1.0, $rate)}] toggles]
}

# CELLS BY UNIT AND CLASS
set units {u_normals u_filter u_window u_down u_shared u_tiles u_drain u_ingress}
set scene [sta::cmd_scene]

proc unit_of_name {name} {
    global units
    set head [lindex [split $name .] 0]
    return [expr {$head in $units ? $head : ""}]
}

# Buffers that placement and repair add stand at the top level. Each is charged to the unit that
# drives its input, found by walking back through other such buffers.
proc unit_of_driver {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return other
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return other
        }
        set unit [unit_of_name [string map {\\ {}} [$driver getName]]]
        if {$unit ne ""} {
            return $unit
        }
        set inst $driver
    }
    return other
}

set flop_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
foreach unit [concat $units tree other] {
    foreach class {clock sequential combinational} {
        set power_mw($unit,$class) 0.0
        set cells($unit,$class) 0
    }
}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {![info exists has_model($master)]} {
        set has_model($master) [expr {[get_lib_cells -quiet */$master] ne ""}]
    }
    if {!$has_model($master)} {
        continue
    }
    set cell [sta::db_to_sta_inst $inst]
    set name [string map {\\ {}} [$inst getName]]
    set class combinational
    if {[string match ICG* $master]} {
        set class clock
    } elseif {[regexp $flop_pattern $master]} {
        set class sequential
        lappend flops $inst
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                set class clock
            }
        }
    }
    set unit [unit_of_name $name]
    if {$unit eq ""} {
        set unit [expr {$class eq "clock" ? "tree" : [unit_of_driver $inst]}]
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set total_of($inst) $total
    set internal_of($inst) $internal
    set power_mw($unit,$class) [expr {$power_mw($unit,$class) + 1e3 * $total}]
    incr cells($unit,$class)
}

# CLOCK PINS OF FLOPS
# The power report does not split a cell by pin, so every pin of a flop but its clock is set
# idle and the internal power that is left is the clock pin's at its own activity.
foreach inst $flops {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set_power_activity -pins [sta::db_to_sta_pin $iterm] -activity 0 -duty 0
    }
}

# BANKS
set banks {}
foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    set bank [regsub {(\[[0-9]+\])+$} [regsub {\$_[A-Z0-9_]+_$} $name {}] {}]
    set cell [sta::db_to_sta_inst $inst]
    set clock_pin_mw [expr {1e3 * [lindex [sta::instance_power $cell $scene] 0]}]

    set leaf_mw 0.0
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        set sinks 0
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0 && [info exists total_of($driver)]} {
            set leaf_mw [expr {1e3 * $total_of($driver) / $sinks}]
        }
    }
    if {![dict exists $banks $bank]} {
        dict set banks $bank [list 0 0.0 0.0 0.0]
    }
    lassign [dict get $banks $bank] count bank_mw pin_mw share_mw
    dict set banks $bank [list [incr count] [expr {$bank_mw + 1e3 * $total_of($inst)}] \
        [expr {$pin_mw + $clock_pin_mw}] [expr {$share_mw + $leaf_mw}]]
}

# SAVING BY BANK
# Port registers stay on their clock, and so do banks under 8 flops.
set port_banks {u_ingress.u_fifo.* u_drain.*skid* u_drain.m_axis_* u_drain.out_*}
set rows {}
foreach unit [concat $units other] {
    set saving_mw($unit) 0.0
    set candidates($unit) 0
}
dict for {bank figures} $banks {
    lassign $figures count bank_mw pin_mw share_mw
    lassign [busy_fraction $bank] busy source
    set saving [expr {(1.0 - $busy) * ($pin_mw + $share_mw)}]
    set candidate [expr {$count >= 8}]
    foreach pattern $port_banks {
        if {[string match $pattern $bank]} {
            set candidate 0
        }
    }
    set unit [unit_of_name $bank]
    if {$unit eq ""} {
        set unit other
    }
    if {$candidate} {
        set saving_mw($unit) [expr {$saving_mw($unit) + $saving}]
        incr candidates($unit)
    }
    lappend rows [list $bank $count $busy $source $bank_mw $pin_mw $share_mw $saving $candidate]
}

# REPORT
set channel [open $banks_file w]
puts $channel "design $::env(OWN_DEF)"
puts $channel "activity gate-level $::env(OWN_SAIF), busy from RTL $::env(OWN_RTL_SAIF)"
puts $channel "standard cells [format %.3f $cell_mw] mW, clock group [format %.3f $total_mw(Clock)] mW"
puts $channel ""
puts $channel [format "%-12s %7s %9s %9s %9s %9s" unit cells clock_mw seq_mw comb_mw total_mw]
foreach class {clock sequential combinational} {
    set class_mw($class) 0.0
    set class_cells($class) 0
}
foreach unit [concat $units tree other] {
    set unit_mw 0.0
    set unit_cells 0
    foreach class {clock sequential combinational} {
        set unit_mw [expr {$unit_mw + $power_mw($unit,$class)}]
        incr unit_cells $cells($unit,$class)
        set class_mw($class) [expr {$class_mw($class) + $power_mw($unit,$class)}]
        incr class_cells($class) $cells($unit,$class)
    }
    puts $channel [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" $unit $unit_cells \
        $power_mw($unit,clock) $power_mw($unit,sequential) $power_mw($unit,combinational) $unit_mw]
}
set sum_mw [expr {$class_mw(clock) + $class_mw(sequential) + $class_mw(combinational)}]
puts $channel [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" total \
    [expr {$class_cells(clock) + $class_cells(sequential) + $class_cells(combinational)}] \
    $class_mw(clock) $class_mw(sequential) $class_mw(combinational) $sum_mw]
puts $channel ""

puts $channel [format "%-12s %10s %10s" unit candidates saving_mw]
set saving_total 0.0
foreach unit [concat $units other] {
    puts $channel [format "%-12s %10d %10.3f" $unit $candidates($unit) $saving_mw($unit)]
    set saving_total [expr {$saving_total + $saving_mw($unit)}]
}
puts $channel [format "%-12s %10s %10.3f" total "" $saving_total]
puts $channel ""

puts $channel [format "%-56s %6s %6s %-32s %8s %8s %8s %8s %s" bank flops busy busy_from total_mw clkpin_mw leaf_mw saving_mw candidate]
foreach row [lsort -real -decreasing -index 7 $rows] {
    lassign $row bank count busy source total pin share saving candidate
    puts $channel [format "%-56s %6d %6.3f %-32s %8.4f %8.4f %8.4f %8.4f %s" $bank $count $busy $source \
        $total $pin $share $saving [expr {$candidate ? "yes" : "no"}]]
}
close $channel

if {abs($sum_mw - $cell_mw) > 0.01 * $cell_mw} {
    puts "ERROR: cells by unit add to [format %.3f $sum_mw] mW against [format %.3f $cell_mw] mW of standard cells"
    exit 1
}
puts "banks: [dict size $banks] registers, saving estimate [format %.3f $saving_total] mW of [format %.3f $cell_mw] mW"
