# HOLD AND CLOCK TREE FIGURES
# Every corner is timed in a session of its own, as sign-off times it, so that no figure mixes
# corners. RECOVERY_PART names the corner, or layout for the figures that need no timing.
set part $::env(RECOVERY_PART)
set flow_dir $::env(RECOVERY_FLOW_DIR)
set def_path [expr {[info exists ::env(RECOVERY_DEF)] ? $::env(RECOVERY_DEF) : "$flow_dir/final.def"}]
set sdc_mode func

proc fail {message} {
    puts "RECOVERY FAIL: $message"
    exit 1
}

if {$part ni {layout ss tt ff}} {
    fail "unknown part $part"
}
if {![file exists $def_path]} {
    fail "no layout at $def_path"
}

# PARASITICS
# Checked before the layout is read, so that a missing file stops the run at once.
if {$part ne "layout"} {
    set spef_dir $::env(RECOVERY_SPEF_DIR)
    set spef_files [lmap path [glob -nocomplain -directory $spef_dir *.spef] {
        expr {[string equal -nocase [file rootname [file tail $path]] $part] ? $path : [continue]}
    }]
    if {[llength $spef_files] != 1} {
        fail "[llength $spef_files] parasitics files for corner $part in $spef_dir"
    }
}

set corner_names [expr {$part eq "layout" ? "ss" : $part}]
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/clock_nets.tcl
source flow/netlist.tcl

read_def $def_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(RECOVERY_OUT) w]

# A section's figures follow its table.
set figures {}
proc figure {name value} {
    lappend ::figures "figure $name $value"
}

proc row {format args} {
    puts $::report [format $format {*}$args]
}

proc section {title} {
    foreach line $::figures {
        puts $::report $line
    }
    set ::figures {}
    if {$title ne ""} {
        puts $::report "\n# $title"
    }
}

# NAMES AND CELLS
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc unit_of {name} {
    expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_latch {inst} {
    regexp {^(DHL|DLL)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![is_clock_gate $inst]}
}

# Repair cells carry a base name and a count (hold12, load_slew300).
proc repair_prefix {name} {
    if {[regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]+$} $name -> prefix]} {
        return $prefix
    }
    return ""
}

proc hold_names {cells} {
    dict filter $cells script {name value} {expr {[repair_prefix $name] eq "hold"}}
}

# Instance names and masters in a DEF's COMPONENTS section.
proc def_components {path} {
    if {![file exists $path]} {
        fail "no layout at $path"
    }
    set channel [open $path r]
    set components [dict create]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set components [string map {\\ {}} $name] $master
        }
    }
    close $channel
    if {[dict size $components] == 0} {
        fail "no components in $path"
    }
    return $components
}

# CLOCK OF A REGISTER
# The first clock gate above a clock pin, through buffers and inverters. A root gate or a port
# reached first means the free clock, kept with that root's name.
set clock_of_net [dict create]
proc clock_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {none -}
    }
    set start [$net getName]
    if {[dict exists $::clock_of_net $start]} {
        return [dict get $::clock_of_net $start]
    }
    set found {none -}
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set found [list free [[lindex $ports 0] getName]]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set gate [clock_gate_instance $inst]
            set found [list [expr {[is_root_gate $inst] ? "free" : "gate"}] $gate]
            break
        }
        if {![is_buffer $inst]} {
            set found [list other [[$inst getMaster] getName]]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    dict set ::clock_of_net $start $found
    return $found
}

# Kind of a hop between two registers by their clocks.
proc hop_kind {launch capture} {
    lassign $launch launch_kind launch_root
    lassign $capture capture_kind capture_root
    if {$launch_kind eq "gate" && $capture_kind eq "gate"} {
        return [expr {$launch_root eq $capture_root ? "within_gate" : "between_gates"}]
    }
    if {$launch_kind eq "free" && $capture_kind eq "free"} {
        return [expr {$launch_root eq $capture_root ? "free_clock" : "between_roots"}]
    }
    if {"gate" in [list $launch_kind $capture_kind] && "free" in [list $launch_kind $capture_kind]} {
        return gate_and_free
    }
    return unknown_clock
}

# Launching register of a scan input, back through buffers, inverters and latches to a QN
# pin. Returns the register's instance, a port's name, or an empty string.
proc scan_launch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_latch $inst]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$driver getMTerm] getName] eq "QN" && [is_register $inst]} {
            return $inst
        } else {
            return ""
        }
    }
    return ""
}

# Routed length of a net, along the centre lines of its wire paths, in um.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] == 2} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [expr {double($length) / $::dbu}]
}

# CLOCK TREES
# Nets, cells and sinks (register and macro clock pins) of each clock's tree.
set tree [dict create]
foreach clock {clk_core clk_in} {
    lassign [clock_tree_nets $clock] trunks leaves
    set sinks {}
    foreach net [concat $trunks $leaves] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && ([[$inst getMaster] isBlock] || [is_register $inst])} {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $leaves] == 0 || [llength $sinks] == 0} {
        fail "no clock tree of $clock in $def_path"
    }
    dict set tree $clock [dict create trunks $trunks leaves $leaves sinks $sinks]
}

# NORMALS STAGES
# Stage of a normals register, by the stage gate that clocks it.
proc normals_stage {inst} {
    lassign [clock_source [$inst findITerm CLK]] kind gate
    if {$kind eq "gate" && [regexp {^u_normals\.g_stage\[([0-9]+)\]\.u_cg_stage$} $gate -> stage]} {
        return $stage
    }
    return ""
}

if {$part eq "layout"} {
    set final_cells [dict create]
    foreach inst [$block getInsts] {
        dict set final_cells [plain_name $inst] $inst
    }
    set stage_cells [dict create]
    foreach stage {3_place 4_cts 5_route 6_eco} {
        dict set stage_cells $stage [def_components $flow_dir/$stage.def]
    }

    # SCAN CHAINS
    # Each chain is followed from its scan input to its scan output through every buffer,
    # inverter and latch between a QN pin and the next SI pin. A layout whose chains cannot be
    # followed stops the report here.
    set chain_count [expr {$scan_core_chains + 1}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_name "scan_out\[$chain\]"
        if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
            fail "scan chain $chain: no net on scan_in\[$chain\]"
        }
        set net [$in_port getNet]
        set launch {}
        set flops 0
        set wire 0.0
        set changes 0
        set hold_cells 0
        set latches 0
        set seen [dict create]
        while {1} {
            # Every SI pin and scan output reachable from this net through buffers and latches
            set found {}
            set front [list [list $net [list $net]]]
            set visited [dict create [$net getName] 1]
            while {[llength $front] > 0} {
                lassign [lindex $front 0] here path
                set front [lrange $front 1 end]
                foreach bterm [$here getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        lappend found [list port [$bterm getName] $path]
                    }
                }
                foreach iterm [$here getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    set next NULL
                    if {$pin eq "SI" && [is_register $inst]} {
                        lappend found [list si $iterm $path]
                    } elseif {[is_latch $inst] && $pin eq "D"} {
                        set next [[$inst findITerm Q] getNet]
                    } elseif {[is_buffer $inst] && [llength $path] < 32} {
                        set next [[$inst findITerm Y] getNet]
                    }
                    if {$next ne "NULL" && ![dict exists $visited [$next getName]]} {
                        dict set visited [$next getName] 1
                        lappend front [list $next [concat $path [list $next]]]
                    }
                }
            }
            if {[llength $found] != 1} {
                fail "scan chain $chain: [llength $found] scan inputs or outputs follow [$net getName]"
            }
            lassign [lindex $found 0] kind target path
            foreach hop_net $path {
                set wire [expr {$wire + [wire_length $hop_net]}]
            }
            foreach hop_net [lrange $path 1 end] {
                set cell [[$hop_net getFirstOutput] getInst]
                if {[repair_prefix [plain_name $cell]] eq "hold"} {
                    incr hold_cells
                }
                if {[is_latch $cell]} {
                    incr latches
                }
            }
            if {$kind eq "port"} {
                if {$target ne $out_name} {
                    fail "scan chain $chain ends on $target"
                }
                break
            }
            set flop [$target getInst]
            if {[dict exists $seen [$flop getName]]} {
                fail "scan chain $chain: [plain_name $flop] is reached twice"
            }
            dict set seen [$flop getName] 1
            incr flops
            set clock [clock_source [$flop findITerm CLK]]
            if {[llength $launch] > 0 && $launch ne $clock} {
                incr changes
            }
            set launch $clock
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "scan chain $chain: [plain_name $flop] has no QN net"
            }
        }
        if {$flops == 0} {
            fail "scan chain $chain holds no flops"
        }
        lappend chains [list $chain $flops $wire $changes $hold_cells $latches]
    }

    # HOLD BUFFERS
    # Hold repair names its buffers hold<n> in the tree, routing and ECO stages alike, so the
    # stage that inserted a buffer is the first database that holds its name.
    section "HOLD BUFFERS"
    set hold_buffers [hold_names $final_cells]
    row "%-6s %9s %9s %9s" stage inserted removed "in final"
    set previous [hold_names [dict get $stage_cells 3_place]]
    foreach {stage label} {4_cts tree 5_route route 6_eco eco} {
        set names [hold_names [dict get $stage_cells $stage]]
        set inserted 0
        set kept 0
        dict for {name master} $names {
            if {![dict exists $previous $name]} {
                incr inserted
                incr kept [dict exists $hold_buffers $name]
            }
        }
        set removed [llength [lmap name [dict keys $previous] {expr {[dict exists $names $name] ? [continue] : 1}}]]
        row "%-6s %9d %9d %9d" $label $inserted $removed $kept
        figure hold_buffers_$label $kept
        set previous $names
    }
    set hold_masters [dict create]
    dict for {name inst} $hold_buffers {
        dict incr hold_masters [[$inst getMaster] getName]
    }
    row "masters: %s" [join [lmap {master count} [lsort -stride 2 -integer -index 1 -decreasing $hold_masters] {
        expr {"$master $count"}}] ", "]
    figure hold_buffers [dict size $hold_buffers]

    set latch_cells 0
    set lockup_named 0
    set lockup 0
    dict for {name inst} $final_cells {
        set latch [is_latch $inst]
        set named [string match -nocase *lockup* $name]
        incr latch_cells $latch
        incr lockup_named $named
        incr lockup [expr {$latch || $named}]
    }
    figure latch_cells $latch_cells
    figure lockup_named_cells $lockup_named
    figure lockup_latches $lockup

    # HOLD ENDPOINTS
    # Register, clock gate and macro input pins reached from a hold buffer through hold buffers
    # only, each counted once. A scan hop is classed by the clocks of its two flops.
    section "HOLD ENDPOINTS"
    set endpoints [dict create]
    set served [dict create]
    set logic_loads 0
    dict for {name buffer} $hold_buffers {
        set classes [dict create]
        set nets [list [[$buffer findITerm Y] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                dict set endpoints port:[$bterm getName] {port - port}
                dict set classes port 1
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set inst_name [plain_name $inst]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $hold_buffers $inst_name]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[is_register $inst] && $pin eq "SI"} {
                    set key $inst_name/$pin
                    if {![dict exists $endpoints $key]} {
                        set source [scan_launch $iterm]
                        if {$source eq ""} {
                            set kind scan_unknown_source
                        } elseif {[string match scan_in* $source]} {
                            set kind scan_from_port
                        } else {
                            set kind scan_[hop_kind [clock_source [$source findITerm CLK]] [clock_source [$inst findITerm CLK]]]
                        }
                        dict set endpoints $key [list scan $kind [unit_of $inst_name]]
                    }
                    dict set classes scan 1
                } elseif {[is_register $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
                    if {[[$inst getMaster] isBlock]} {
                        set kind macro_input
                    } elseif {[is_clock_gate $inst]} {
                        set kind gate_enable
                    } elseif {$pin eq "D"} {
                        set kind register_data
                    } else {
                        set kind register_$pin
                    }
                    dict set endpoints $inst_name/$pin [list data $kind [unit_of $inst_name]]
                    dict set classes data 1
                } else {
                    incr logic_loads
                    dict set classes logic 1
                }
            }
        }
        set served_by [expr {[dict size $classes] == 0 ? "nothing" : [join [lsort [dict keys $classes]] +]}]
        dict incr served $served_by
    }

    set by_kind [dict create]
    set by_unit [dict create]
    set by_class [dict create]
    set scan_by_unit [dict create]
    dict for {key entry} $endpoints {
        lassign $entry class kind unit
        dict incr by_class $class
        dict incr by_kind $kind
        if {$class eq "data"} {
            dict incr by_unit $unit
        } elseif {$class eq "scan"} {
            dict incr scan_by_unit $unit
        }
    }
    figure hold_endpoints [dict size $endpoints]
    foreach class {scan data port} {
        figure hold_endpoints_$class [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
    }
    row "%-28s %9s" "scan hop" endpoints
    foreach kind {scan_within_gate scan_between_gates scan_gate_and_free scan_free_clock scan_between_roots
        scan_from_port scan_unknown_clock scan_unknown_source} {
        set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
        row "%-28s %9d" [string range $kind 5 end] $count
        figure hold_endpoints_$kind $count
    }
    row "%-28s %9s %9s" "capturing unit" "data hop" "scan hop"
    foreach {unit count} [lsort -stride 2 -integer -index 1 -decreasing $by_unit] {
        set scan [expr {[dict exists $scan_by_unit $unit] ? [dict get $scan_by_unit $unit] : 0}]
        row "%-28s %9d %9d" $unit $count $scan
        figure hold_endpoints_${unit}_data $count
        figure hold_endpoints_${unit}_scan $scan
    }
    dict for {unit scan} $scan_by_unit {
        if {![dict exists $by_unit $unit]} {
            row "%-28s %9d %9d" $unit 0 $scan
            figure hold_endpoints_${unit}_data 0
            figure hold_endpoints_${unit}_scan $scan
        }
    }
    row "data endpoints by pin: %s" [join [lmap {kind count} [lsort -stride 2 $by_kind] {
        expr {[string match scan_* $kind] || $kind eq "-" ? [continue] : "$kind $count"}}] ", "]
    row "hold buffers by what they serve: %s" [join [lmap {class count} [lsort -stride 2 $served] {
        expr {"$class $count"}}] ", "]
    foreach {class count} $served {
        figure hold_buffers_serving_[string map {+ _} $class] $count
    }
    figure hold_buffer_logic_loads $logic_loads

    # CLOCK TREE
    # Routed wire of every net of each tree; trunks and leaves as the trunk layer check splits them.
    section "CLOCK TREE"
    row "%-9s %7s %7s %11s %11s %11s %8s %6s" clock trunks leaves "trunk um" "leaf um" "wire um" buffers gates
    set total_wire 0.0
    set total_buffers 0
    foreach clock {clk_core clk_in} {
        set wire [dict create trunks 0.0 leaves 0.0]
        set buffers 0
        set gates 0
        foreach class {trunks leaves} {
            foreach net [dict get $tree $clock $class] {
                dict set wire $class [expr {[dict get $wire $class] + [wire_length $net]}]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set inst [$driver getInst]
                if {[is_clock_gate $inst]} {
                    incr gates
                } elseif {[is_buffer $inst]} {
                    incr buffers
                }
            }
        }
        set sum [expr {[dict get $wire trunks] + [dict get $wire leaves]}]
        row "%-9s %7d %7d %11.1f %11.1f %11.1f %8d %6d" $clock [llength [dict get $tree $clock trunks]] \
            [llength [dict get $tree $clock leaves]] [dict get $wire trunks] [dict get $wire leaves] $sum $buffers $gates
        figure clock_wire_${clock}_um [format %.1f $sum]
        figure clock_wire_${clock}_trunk_um [format %.1f [dict get $wire trunks]]
        figure clock_wire_${clock}_leaf_um [format %.1f [dict get $wire leaves]]
        figure clock_buffers_$clock $buffers
        set total_wire [expr {$total_wire + $sum}]
        incr total_buffers $buffers
    }
    figure clock_wire_um [format %.1f $total_wire]
    figure clock_buffers $total_buffers

    # SCAN WIRE
    section "SCAN CHAINS"
    row "%-6s %7s %11s %13s %13s %8s" chain flops "wire um" "gate changes" "hold buffers" latches
    set scan_wire 0.0
    foreach item $chains {
        lassign $item chain flops wire changes hold_cells latches
        row "%-6d %7d %11.1f %13d %13d %8d" $chain $flops $wire $changes $hold_cells $latches
        figure scan_flops_chain$chain $flops
        figure scan_wire_chain${chain}_um [format %.1f $wire]
        figure scan_gate_changes_chain$chain $changes
        set scan_wire [expr {$scan_wire + $wire}]
    }
    figure scan_wire_um [format %.1f $scan_wire]

    # PLACEMENT BUFFERS AND CELLS
    # Repair cells by base name in each database. Those named by the placement stage's repairs
    # are the placement buffers, wherever a later repair of the same kind added more of them.
    section "REPAIR CELLS BY NAME"
    set prefix_counts [dict create]
    foreach stage {3_place 4_cts 5_route 6_eco} {
        dict for {name master} [dict get $stage_cells $stage] {
            set prefix [repair_prefix $name]
            if {$prefix ne ""} {
                dict incr prefix_counts [list $prefix $stage]
            }
        }
    }
    set physical [physical_only_masters]
    set cells 0
    set area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} {
            continue
        }
        set size [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macro_area $size
            continue
        }
        incr cells
        incr area $size
        set prefix [repair_prefix [plain_name $inst]]
        if {$prefix ne ""} {
            dict incr prefix_counts [list $prefix final]
        }
    }
    row "%-18s %8s %8s %8s %8s %8s" name 3_place 4_cts 5_route 6_eco final
    foreach prefix [lsort -unique [lmap key [dict keys $prefix_counts] {lindex $key 0}]] {
        set values [lmap stage {3_place 4_cts 5_route 6_eco final} {
            expr {[dict exists $prefix_counts [list $prefix $stage]] ? [dict get $prefix_counts [list $prefix $stage]] : 0}
        }]
        row "%-18s %8d %8d %8d %8d %8d" $prefix {*}$values
    }

    # A base name of the placement stage is a buffering one where nine in ten of its cells there
    # are buffers or inverters; the rest (remap) restructure logic.
    set placed_masters [dict create]
    dict for {name master} [dict get $stage_cells 3_place] {
        set prefix [repair_prefix $name]
        if {$prefix ne ""} {
            dict lappend placed_masters $prefix [regexp {^(BUF|INV|HB|CKINV)} $master]
        }
    }
    set placement_prefixes [lmap {prefix flags} $placed_masters {
        expr {[tcl::mathop::+ {*}$flags] >= 0.9 * [llength $flags] ? $prefix : [continue]}
    }]

    # Where a placement buffer sits: the unit of the loads that it serves, followed through
    # other repair cells, or the top level's ports.
    set placement_units [dict create]
    set placement_kinds [dict create]
    set placement_buffers 0
    set placed_early 0
    dict for {name inst} $final_cells {
        set prefix [repair_prefix $name]
        if {$prefix ni $placement_prefixes || ![is_buffer $inst]} {
            continue
        }
        incr placement_buffers
        if {[dict exists $stage_cells 3_place $name]} {
            incr placed_early
        }
        dict incr placement_kinds $prefix
        set tally [dict create]
        set nets [list [[$inst findITerm Y] getNet]]
        for {set step 0} {$step < 64 && [llength $nets] > 0} {incr step} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                dict incr tally ports
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                set load_name [plain_name $load]
                if {[repair_prefix $load_name] ne "" && [is_buffer $load]} {
                    lappend nets [[$load findITerm Y] getNet]
                } else {
                    dict incr tally [unit_of $load_name]
                }
            }
        }
        set unit [expr {[dict size $tally] == 0 ? "none" : [lindex [lsort -stride 2 -integer -index 1 -decreasing $tally] 0]}]
        dict incr placement_units [list $unit $prefix]
    }
    section "PLACEMENT BUFFERS BY UNIT OF THEIR LOADS"
    set kinds [lsort [dict keys $placement_kinds]]
    row "%-20s [join [lmap kind $kinds {format %10s $kind}] { }] %8s" unit total
    set unit_rows {}
    foreach unit [lsort -unique [lmap key [dict keys $placement_units] {lindex $key 0}]] {
        set values [lmap kind $kinds {
            expr {[dict exists $placement_units [list $unit $kind]] ? [dict get $placement_units [list $unit $kind]] : 0}
        }]
        lappend unit_rows [list $unit $values [tcl::mathop::+ {*}$values]]
    }
    foreach item [lsort -integer -index 2 -decreasing $unit_rows] {
        lassign $item unit values sum
        row "%-20s [join [lmap value $values {format %10d $value}] { }] %8d" $unit $sum
    }
    foreach kind $kinds {
        figure placement_buffers_$kind [dict get $placement_kinds $kind]
    }
    figure placement_buffers $placement_buffers
    figure placement_buffers_from_placement $placed_early
    figure final_cells $cells
    figure cell_area_um2 [format %.1f [expr {double($area) / $dbu / $dbu}]]
    figure macro_area_um2 [format %.1f [expr {double($macro_area) / $dbu / $dbu}]]

    # NORMALS STAGE GATES
    section "NORMALS STAGE GATES"
    row "%-6s %6s %28s %13s %16s" stage flops "flop box (um)" "width x height" "gate at (um)"
    set stages {}
    foreach gate [clock_gates] {
        if {![regexp {^u_normals\.g_stage\[([0-9]+)\]\.u_cg_stage$} [clock_gate_instance $gate] -> stage]} {
            continue
        }
        set flops [clock_gate_flops $gate]
        if {[llength $flops] == 0} {
            continue
        }
        set box [[lindex $flops 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach flop $flops {
            set box [$flop getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lassign [$gate getLocation] gate_x gate_y
        lappend stages [list $stage [llength $flops] {*}[lmap value [list $x0 $y0 $x1 $y1 $gate_x $gate_y] {
            expr {double($value) / $dbu}}]]
    }
    foreach item [lsort -integer -index 0 $stages] {
        lassign $item stage flops x0 y0 x1 y1 gate_x gate_y
        row "%-6d %6d %28s %13s %16s" $stage $flops [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] \
            [format "%.1f x %.1f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] [format "%.1f %.1f" $gate_x $gate_y]
    }
    figure normals_stage_gates [llength $stages]
}

if {$part ne "layout"} {
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    read_spef -corner $part [lindex $spef_files 0]
    set_fast_clock_aging 0

    # LATENCY AND SKEW
    # Each sink's latency lies midway between its early and late arrival of the rising edge, as
    # the flow's insertion figures take it. Skew is the spread of those latencies. The SRAM clock
    # pins hang higher up the tree on purpose, so they are given apart.
    section "CLOCK LATENCY AT [string toupper $part] (ps)"
    row "%-9s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max skew
    foreach clock {clk_core clk_in} {
        set latencies [dict create registers {} macros {}]
        foreach iterm [dict get $tree $clock sinks] {
            set pin [sta_pin $iterm]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                fail "$clock: no clock arrival at [get_full_name $pin]"
            }
            set class [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "registers"}]
            dict lappend latencies $class [expr {($late + $early) / 2.0}]
        }
        foreach class {registers macros} {
            set values [dict get $latencies $class]
            if {[llength $values] == 0} {
                continue
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            if {$high <= 0.0} {
                fail "$clock: no propagated clock latency at $part"
            }
            row "%-9s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $class [llength $values] $low $mean $high \
                [expr {$high - $low}]
            set suffix [expr {$class eq "registers" ? "" : "_macros"}]
            foreach {name value} [list min $low mean $mean max $high] {
                figure latency_${clock}${suffix}_${name}_$part [format %.1f $value]
            }
            figure skew_${clock}${suffix}_$part [format %.1f [expr {$high - $low}]]
        }
    }

    # CLOCK SLEW
    # Every pin of both trees, the worst of rise and fall, as the clock slew check reads them.
    set slews {}
    foreach clock {clk_core clk_in} {
        foreach net [concat [dict get $tree $clock trunks] [dict get $tree $clock leaves]] {
            foreach iterm [$net getITerms] {
                set pin [sta_pin $iterm]
                lappend slews [list [get_property $pin slew_max] $iterm $net]
            }
        }
    }
    set slews [lsort -real -index 0 -decreasing $slews]
    section "CLOCK SLEW AT [string toupper $part], five worst of [llength $slews] pins"
    row "%-42s %6s %-36s %-10s %6s %8s %7s %7s %8s" pin ps driver cell fanout "wire um" "pin fF" "wire fF" "drive ps"
    set scene [sta::cmd_scene]
    foreach item [lrange $slews 0 4] {
        lassign $item slew iterm net
        set driver [$net getFirstOutput]
        set driver_name [plain_name [$driver getInst]]/[[$driver getMTerm] getName]
        set sta_net [get_nets [$net getName]]
        set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        row "%-42s %6.2f %-36s %-10s %6d %8.1f %7.2f %7.2f %8.2f" \
            [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] $slew $driver_name \
            [string map {_ASAP7_75t {}} [[[$driver getInst] getMaster] getName]] $fanout [wire_length $net] \
            [expr {1e15 * [$sta_net pin_capacitance $scene max]}] [expr {1e15 * [$sta_net wire_capacitance $scene max]}] \
            [get_property [sta_pin $driver] slew_max]
    }
    lassign [lindex $slews 0] slew iterm net
    if {$slew <= 0.0} {
        fail "no clock slew found at $part"
    }
    # The driver is a buffer or inverter (A) or a clock gate (CLK).
    set driver [[$net getFirstOutput] getInst]
    set driver_pin [$driver findITerm A]
    if {$driver_pin eq "NULL"} {
        set driver_pin [$driver findITerm CLK]
    }
    figure clock_slew_$part [format %.2f $slew]
    figure clock_slew_pin_$part [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    figure clock_slew_driver_$part [[$driver getMaster] getName]
    if {$driver_pin ne "NULL" && [$driver_pin getNet] ne "NULL"} {
        figure clock_slew_driver_input_$part [format %.2f [get_property [sta_pin $driver_pin] slew_max]]
    }

    # SLACK
    section "SLACK AT [string toupper $part], func mode (ps)"
    figure setup_slack_$part [format %.1f [sta::worst_slack -max]]
    if {$part eq "ff"} {
        set_fast_clock_aging 1
    }
    figure hold_slack_$part [format %.1f [sta::worst_slack -min]]

    # DELAY-LINE HOPS
    # Hold slack at FF, with the fast corner's clock aging, of every hop from an entry delay
    # stage to the next, and the hold buffers on it.
    if {$part eq "ff"} {
        set pairs [dict create]
        foreach inst [$block getInsts] {
            if {![string match {u_normals.entry_pipe*} [plain_name $inst]] || ![is_register $inst]} {
                continue
            }
            set stage [normals_stage $inst]
            set net [[$inst findITerm D] getNet]
            set buffers 0
            while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set source [[$net getFirstOutput] getInst]
                if {![is_buffer $source]} {
                    break
                }
                incr buffers [expr {[repair_prefix [plain_name $source]] eq "hold"}]
                set net [[$source findITerm A] getNet]
            }
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || $stage eq ""} {
                continue
            }
            set source [[$net getFirstOutput] getInst]
            if {![string match {u_normals.entry_pipe*} [plain_name $source]] || [normals_stage $source] != $stage - 1} {
                continue
            }
            set slack [get_property [sta_pin [$inst findITerm D]] slack_min]
            dict lappend pairs $stage [list $slack $buffers]
        }
        section "ENTRY DELAY LINE HOPS AT FF (hold slack with clock aging, ps)"
        row "%-8s %6s %13s %12s %8s %8s" stages hops "with buffers" "hold buffers" worst mean
        foreach stage [lsort -integer [dict keys $pairs]] {
            set hops [dict get $pairs $stage]
            set slacks [lmap hop $hops {lindex $hop 0}]
            set counts [lmap hop $hops {lindex $hop 1}]
            set with [llength [lmap count $counts {expr {$count > 0 ? 1 : [continue]}}]]
            set worst [tcl::mathfunc::min {*}$slacks]
            row "%-8s %6d %13d %12d %8.1f %8.1f" "[expr {$stage - 1}] to $stage" [llength $hops] $with \
                [tcl::mathop::+ {*}$counts] $worst [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
            if {$stage == 5} {
                figure entry_hops_4_5 [llength $hops]
                figure entry_hops_4_5_with_hold_buffers $with
                figure entry_hops_4_5_hold_slack_ff [format %.1f $worst]
            }
        }
        set_fast_clock_aging 0
    }
}

section ""
close $report
puts "RECOVERY PASS: $part figures of $def_path written to $::env(RECOVERY_OUT)"
