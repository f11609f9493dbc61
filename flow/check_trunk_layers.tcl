# TRUNK LAYER CHECK
# Reads CHECK_DEF, classes the clock nets with the flow's own tracing and fails on any trunk wire
# off M6 and M7, any leaf wire off M2 to M5, and any net that loads a clock gate together with a
# register or macro clock pin. Cell clock pins lie on M1 and the ports on M4 and
# M5, so a wire off those layers counts as pin access when both its ends lie within
# access_reach of a pin of its own net and it is no longer than twice that. A trunk that has no
# wire at all fails too, since its layers can't be judged.
source flow/settings.tcl
source flow/clock_nets.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(CHECK_OUT)
set def_path $::env(CHECK_DEF)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_path

# CLOCK NET CLASSES
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves mixed
set class [dict create]
foreach net $trunks {
    dict set class [$net getName] trunk
}
foreach net $leaves {
    dict set class [$net getName] leaf
}
lassign [lmap layer $clock_leaf_layers {string range $layer 1 end}] lowest highest
set leaf_layers {}
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend leaf_layers M$level
}
set allowed [dict create trunk $clock_trunk_layers leaf $leaf_layers]

# WIRES FROM THE DEF
# Each routing element is a layer and its points; two points or more make wire segments.
proc element_segments {element} {
    set points [regexp -all -inline {\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\)} $element]
    set segments {}
    set x ""
    set y ""
    foreach point $points {
        lassign [string trim $point "() "] px py
        if {$px eq "*"} { set px $x }
        if {$py eq "*"} { set py $y }
        if {$x ne ""} {
            lappend segments [list $x $y $px $py]
        }
        set x $px
        set y $py
    }
    return $segments
}

# Manhattan distance from a point to the nearest pin shape of the net.
proc pin_distance {net x y} {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set best ""
    foreach box $boxes {
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set access_reach 2.0                        ;# um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$access_reach * $dbu}]
set channel [open $def_path r]
set in_nets 0
set statement ""
set length [dict create]
set access [dict create]
set wired [dict create]
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS\s} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
        set name [string map {\\ ""} $name]
        if {[dict exists $class $name]} {
            set net [$block findNet $name]
            set allowed_layers [dict get $allowed [dict get $class $name]]
            set routing [lindex [regexp -inline {\+\s+(?:ROUTED|FIXED|COVER)\s.*} $statement] 0]
            set routing [regsub -all {\s+NEW\s+} [regsub {^\+\s+\S+\s+} $routing ""] "\n"]
            foreach element [split $routing "\n"] {
                set element [string trim $element " ;"]
                set layer [lindex $element 0]
                foreach segment [element_segments $element] {
                    lassign $segment x0 y0 x1 y1
                    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    dict incr wired $name
                    set key length
                    if {$layer ni $allowed_layers && $span <= 2 * $reach
                        && [pin_distance $net $x0 $y0] <= $reach && [pin_distance $net $x1 $y1] <= $reach} {
                        set key access
                    }
                    set previous [expr {[dict exists [set $key] $name $layer] ? [dict get [set $key] $name $layer] : 0}]
                    dict set $key $name $layer [expr {$previous + $span}]
                }
            }
        }
    }
    set statement ""
}
close $channel

# VERDICT
set faults {}
foreach net $mixed {
    set gates 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ni {CLK clk}} {
            continue
        }
        if {[is_clock_gate [$iterm getInst]]} {
            incr gates
        } else {
            incr sinks
        }
    }
    lappend faults "[$net getName]: trunk loads $gates clock gates and $sinks register or macro clock pins"
}
set gate_trunks 0
foreach net $trunks {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [is_clock_gate [$iterm getInst]]} {
            incr gate_trunks
            break
        }
    }
}
set totals [dict create]
dict for {name kind} $class {
    if {![dict exists $wired $name]} {
        if {$kind eq "trunk"} {
            lappend faults "$name: trunk has no wire"
        }
        continue
    }
    foreach {table label} {length wire access "pin access"} {
        if {![dict exists [set $table] $name]} {
            continue
        }
        dict for {layer span} [dict get [set $table] $name] {
            set key "$kind $label $layer"
            dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0.0) + double($span) / $dbu}]
            if {$table eq "length" && $layer ni [dict get $allowed $kind]} {
                lappend faults [format "%s: %s wire of %.2f um on %s" $name $kind [expr {double($span) / $dbu}] $layer]
            }
        }
    }
}

set report [open $out_dir/trunk_layers.txt w]
puts $report "clock nets: [llength $trunks] trunks ($gate_trunks into clock gates, [llength $mixed] mixed), [llength $leaves] leaves"
foreach key [lsort [dict keys $totals]] {
    puts $report [format "%-22s %10.2f um" $key [dict get $totals $key]]
}
foreach fault $faults {
    puts $report "fault: $fault"
}
close $report

if {[llength $trunks] == 0 || [llength $leaves] == 0} {
    puts "TRUNK LAYERS FAIL: no clock tree found in $def_path"
    exit 1
}
if {[llength $faults] > 0} {
    puts "TRUNK LAYERS FAIL: [llength $faults] clock net faults, such as [lindex $faults 0] (see $out_dir/trunk_layers.txt)"
    exit 1
}
puts "TRUNK LAYERS PASS: [llength $trunks] trunks on [join $clock_trunk_layers " and "] ($gate_trunks into [llength [clock_gates]] clock gates), [llength $leaves] leaves on [join $clock_leaf_layers " to "]"
