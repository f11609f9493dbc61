set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}
set out_file $::env(OWN_OUT)
set window $::env(OWN_WINDOW)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach flavour {RVT LVT SLVT} {
    foreach path [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_TT_nldm_*.lib*]] {
        read_liberty $path
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# DESIGN AND PARASITICS
# A placed DEF has no wires, so its nets get placement estimates. A routed layout is read with
# its extracted SPEF.
read_def $::env(OWN_DEF)
set ::env(SDC_MODE) func
read_sdc constraints/keila_dnp.sdc
source $platform_dir/setRC.tcl
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    set parasitics "extracted ($::env(OWN_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ACTIVITY
# OWN_ACTIVITY names the run that wrote the SAIF. From an RTL run, ports and macro pins are read
# directly. Every flop's output takes its register's activity by name (the synthesized flop is
# the register's name with a $_ suffix). Each clock gate, root or bank, passes the gated_clock
# of its wrapper (the cell's name without g_cell.u_icg) to every pin of its tree, down to the
# register clock pins and the clock pins of the gates below it. The remaining pins get the
# tool's propagation through the cell functions, so the figures are estimates without glitches. From a gate-level
# run of the same netlist, every net is in the file and each of its pins takes that activity.
set activity_source $::env(OWN_ACTIVITY)
if {$activity_source ni {rtl gate}} {
    puts "ERROR: OWN_ACTIVITY must be rtl or gate, not $activity_source"
    exit 1
}
read_saif -scope keila_dnp_tb/dut $::env(OWN_SAIF)

set channel [open $::env(OWN_SAIF) r]
set saif [read $channel]
close $channel
if {![regexp {\(DURATION\s+([0-9]+)\)} $saif -> duration_ps] || $duration_ps == 0} {
    puts "ERROR: no activity duration in $::env(OWN_SAIF)"
    exit 1
}
set activity_of {}
set path {}
set levels {}
foreach line [split $saif \n] {
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend levels instance
        lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\(NET} $line]} {
        lappend levels net
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
        set key [join [concat [lrange $path 2 end] [list [string map {\\ {}} $name]]] .]
        dict set activity_of $key [list $low $high $unknown $toggles]
    } elseif {$line eq ")"} {
        if {[lindex $levels end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set levels [lrange $levels 0 end-1]
    }
}

# The duty is taken over the time that the signal is known. The SRAM models drive X on their
# read data between reads, so those nets would otherwise read as mostly low.
set core_period [get_property [get_clocks clk_core] period]
proc annotate {pins entry inverted} {
    global duration_ps core_period
    lassign $entry low high unknown toggles
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    if {$inverted} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pins -clock clk_core \
        -activity [expr {double($toggles) * $core_period / $duration_ps}] -duty $duty
}

set block [ord::get_db_block]
if {$activity_source eq "gate"} {

    # NETS BY NAME
    set nets 0
    set nets_found 0
    set nets_unknown 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
        if {[llength $pins] == 0} {
            continue
        }
        incr nets
        set key [string map {\\ {}} [$net getName]]
        if {![dict exists $activity_of $key]} {
            continue
        }
        set entry [dict get $activity_of $key]
        annotate $pins $entry 0
        incr nets_found
        if {[lindex $entry 2] > 0} {
            incr nets_unknown
        }
    }
    set annotated_share [expr {$nets > 0 ? double($nets_found) / $nets : 0.0}]
    set annotation nets
    puts [format "activity: %d of %d nets (%.1f%%) by name, %d of them unknown for part of the run" \
        $nets_found $nets [expr {100 * $annotated_share}] $nets_unknown]
    if {$annotated_share < 0.99} {
        puts "ERROR: fewer than 99% of the nets take activity from the gate-level run"
        exit 1
    }
} else {

    # REGISTERS BY NAME
    set flops 0
    set flops_found 0
    set gates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(SDFH|DFF)} $master]} {
            incr flops
            set register [regsub {\$_[A-Z0-9_]+_$} $name {}]
            set output [$inst findITerm QN]
            set inverted 1
            if {$output eq "NULL"} {
                set output [$inst findITerm Q]
                set inverted 0
            }
            if {[dict exists $activity_of $register] && $output ne "NULL"} {
                annotate [sta::db_to_sta_pin $output] [dict get $activity_of $register] $inverted
                incr flops_found
            }
        } elseif {[string match fakeram* $master]} {
            foreach iterm [$inst getITerms] {
                set key $name.[[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] && [dict exists $activity_of $key]} {
                    annotate [sta::db_to_sta_pin $iterm] [dict get $activity_of $key] 0
                }
            }
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }

    # GATED CLOCK TREES
    set gated_pins 0
    foreach gate $gates {
        set key [regsub {\.g_cell\.u_icg$} [string map {\\ {}} [$gate getName]] {}].gated_clock

        # A normals gate copy is not in the RTL, and gates its clock exactly as its stage gate.
        if {[regexp {^u_normals\.stage_([0-9]+)_region_[0-9]+_[0-9]+_gate\.gated_clock$} $key -> stage]} {
            set key "u_normals.g_stage\[$stage\].u_cg_stage.gated_clock"
        }
        if {![dict exists $activity_of $key]} {
            puts "ERROR: no activity for the clock gate output $key"
            exit 1
        }
        set pins {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        lappend pins [sta::db_to_sta_pin [$gate findITerm GCLK]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                lappend pins [sta::db_to_sta_pin $iterm]
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pins [sta::db_to_sta_pin $output]
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        annotate $pins [dict get $activity_of $key] 0
        incr gated_pins [llength $pins]
    }
    set annotated_share [expr {$flops > 0 ? double($flops_found) / $flops : 0.0}]
    set annotation flops
    set nets_unknown 0
    puts [format "activity: %d of %d flops (%.1f%%) by register name, %d clock gates with %d tree pins" \
        $flops_found $flops [expr {100 * $annotated_share}] [llength $gates] $gated_pins]
    if {$annotated_share < 0.9} {
        puts "ERROR: fewer than 90% of the flops take a register's activity"
        exit 1
    }
}

# POWER BY GROUP
# Standard-cell power is the total less the macro and pad groups. It includes the clock group
# (tree buffers and clock gates), which is also written apart.
set json_file [file rootname $out_file].json
report_power -format json -digits 4 > $json_file
set channel [open $json_file r]
set json [read $channel]
close $channel
foreach group {Total Macro Pad Clock} {
    if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
            $json -> internal switching leakage total]} {
        puts "ERROR: power group $group missing from the report"
        exit 1
    }
    set total_mw($group) [expr {$total * 1e3}]
    set leakage_mw($group) [expr {$leakage * 1e3}]
}
set cell_mw [expr {$total_mw(Total) - $total_mw(Macro) - $total_mw(Pad)}]
set cell_leakage_mw [expr {$leakage_mw(Total) - $leakage_mw(Macro) - $leakage_mw(Pad)}]

report_power -digits 4 > [file rootname $out_file].report

set channel [open $out_file w]
puts $channel "window $window"
puts $channel "activity $activity_source"
puts $channel "duration_ns [format %.1f [expr {$duration_ps / 1000.0}]]"
puts $channel "parasitics $parasitics"
puts $channel "annotated $annotation"
puts $channel "annotated_pct [format %.1f [expr {100 * $annotated_share}]]"
puts $channel "nets_unknown $nets_unknown"
puts $channel "total_mw [format %.4f $total_mw(Total)]"
puts $channel "macro_mw [format %.4f $total_mw(Macro)]"
puts $channel "clock_mw [format %.4f $total_mw(Clock)]"
puts $channel "cell_mw [format %.4f $cell_mw]"
puts $channel "cell_leakage_mw [format %.4f $cell_leakage_mw]"
close $channel
puts "power $window, $activity_source activity: standard cells [format %.3f $cell_mw] mW of [format %.3f $total_mw(Total)] mW"
