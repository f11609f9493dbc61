# CLOCK SLEW CHECK
# Reads CHECK_DEF and fails where the slew at any pin of a clock tree (buffers, inverters, gates,
# and the clock pins of registers and macros) is over the clock limit at SS, TT or FF, in the
# mode CHECK_MODE. Parasitics come from CHECK_SPEF_DIR, one file per corner named after it, or,
# where that folder has none, from the flow's own extraction of the DEF.
set sdc_mode $::env(CHECK_MODE)
set corner_names {ss tt ff}
set out_dir $::env(CHECK_OUT)
source flow/corners.tcl
source flow/clock_nets.tcl
source flow/extraction.tcl

read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction serves all three corners, and is kept as one file per corner for the other
# mode's run.
set spef_dir $::env(CHECK_SPEF_DIR)
set spef_files [glob -nocomplain $spef_dir/*.spef]
if {[llength $spef_files] == 0} {
    set spef_dir $out_dir/parasitics
    file mkdir $spef_dir
    extract_wires 0
    write_spef $spef_dir/ss.spef
    foreach corner {tt ff} {
        file copy -force $spef_dir/ss.spef $spef_dir/$corner.spef
    }
    set spef_files [glob $spef_dir/*.spef]
}
foreach corner $corner_names {
    set matches [lmap path $spef_files {expr {[string equal -nocase [file rootname [file tail $path]] $corner] ? $path : [continue]}}]
    if {[llength $matches] != 1} {
        puts "CLOCK SLEW FAIL: [llength $matches] parasitics files for corner $corner in $spef_dir"
        exit 1
    }
    read_spef -corner $corner [lindex $matches 0]
}

# PINS OF THE CLOCK TREES
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves
set pins [get_pins -of_objects [get_nets [lmap net [concat $trunks $leaves] {$net getName}]]]
set limit $grade_max_transition_clock

# Every clock gate's CLK and GCLK pins must be among them, or a gate hangs off the traced trees.
set pin_names [dict create]
foreach pin $pins {
    dict set pin_names [string map {\\ {}} [get_full_name $pin]] 1
}
set gate_pins [dict create]
set missing {}
foreach gate [clock_gates] {
    foreach terminal {CLK GCLK} {
        set name [string map {\\ {}} [$gate getName]]/$terminal
        dict set gate_pins $name 1
        if {![dict exists $pin_names $name]} {
            lappend missing $name
        }
    }
}
if {[dict size $gate_pins] == 0 || [llength $missing] > 0} {
    puts "CLOCK SLEW FAIL: [llength $missing] of [dict size $gate_pins] clock gate pins are off the clock trees, such as [lindex $missing 0]"
    exit 1
}

# SLEWS
# The worst of rise and fall, on the late side, at each corner.
set worst [dict create]
set gate_worst [dict create]
set faults {}
set report [open $out_dir/clock_slew_$sdc_mode.txt w]
foreach corner $corner_names {
    array unset keys
    set keys(-corner) $corner
    set scenes [sta::parse_scenes_or_all keys]
    set highest 0.0
    set highest_pin ""
    set gate_highest 0.0
    set gate_highest_pin ""
    set over 0
    foreach pin $pins {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
            }
        }
        if {$slew > $highest} {
            set highest $slew
            set highest_pin [get_full_name $pin]
        }
        if {$slew > $gate_highest && [dict exists $gate_pins [string map {\\ {}} [get_full_name $pin]]]} {
            set gate_highest $slew
            set gate_highest_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
            puts $report [format "over %-3s %7.2f ps %s" $corner $slew [get_full_name $pin]]
            if {[llength $faults] < 5} {
                lappend faults [format "%s %.1f ps at %s" $corner $slew [get_full_name $pin]]
            }
        }
    }
    puts $report [format "%-3s %s: %d pins, highest %.2f ps at %s, %d over %s ps" $corner $sdc_mode \
        [llength $pins] $highest $highest_pin $over $limit]
    puts $report [format "%-3s %s: %d clock gate pins, highest %.2f ps at %s" $corner $sdc_mode \
        [dict size $gate_pins] $gate_highest $gate_highest_pin]
    dict set gate_worst $corner $gate_highest
    dict set worst $corner $highest
}
close $report

if {[llength $pins] < 1000 || [llength $leaves] == 0} {
    puts "CLOCK SLEW FAIL: only [llength $pins] clock pins found in $::env(CHECK_DEF)"
    exit 1
}
set summary [join [lmap {corner value} $worst {format "%s %.1f" $corner $value}] ", "]
set gate_summary [join [lmap {corner value} $gate_worst {format "%s %.1f" $corner $value}] ", "]
if {[llength $faults] > 0} {
    puts "CLOCK SLEW FAIL: $sdc_mode, limit $limit ps, worst $summary ps, such as [join $faults {; }] ($spef_dir)"
    exit 1
}
puts "CLOCK SLEW PASS: $sdc_mode, [llength $pins] clock pins within $limit ps, worst $summary ps, at [dict size $gate_pins] clock gate pins $gate_summary ps ($spef_dir)"
