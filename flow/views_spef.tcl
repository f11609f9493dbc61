lassign $argv handoff_path signoff_path tolerance cell

# TOTALS
# They are summed from each net's capacitors and resistors rather than from the net headers, so
# a file whose entries were changed under an unchanged header still shows.
proc spef_totals {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> unit_value unit]} {
        error "readback: $path gives no capacitance unit"
    }
    set to_femtofarad [expr {$unit_value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    set nets [regexp -all -line {^\*D_NET } $text]

    # Each net holds its capacitors, then its resistors, then its end.
    set pieces [split [string map [list "\n*CAP\n" \x01 "\n*RES\n" \x01 "\n*END\n" \x01] $text] \x01]
    if {[llength $pieces] != 3 * $nets + 1} {
        error "readback: $path has $nets nets but [expr {([llength $pieces] - 1) / 3.0}] sections of capacitors and resistors"
    }
    set capacitance 0.0
    set resistance 0.0
    foreach {- capacitors resistors} [lrange $pieces 0 end-1] {
        foreach line [split $capacitors \n] {
            set capacitance [expr {$capacitance + [lindex $line end]}]
        }
        foreach line [split $resistors \n] {
            set resistance [expr {$resistance + [lindex $line end]}]
        }
    }
    return [list $nets [expr {$capacitance * $to_femtofarad}] $resistance]
}

# DESIGN NAME
set channel [open $handoff_path]
set header [read $channel 2000]
close $channel
if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> design]} {
    puts "readback: $handoff_path names no design"
    exit 1
}
if {$design ne $cell} {
    puts "readback: $handoff_path names the design $design, not $cell"
    exit 1
}

# COMPARISON
lassign [spef_totals $handoff_path] handoff_nets handoff_capacitance handoff_resistance
lassign [spef_totals $signoff_path] signoff_nets signoff_capacitance signoff_resistance
set capacitance_change [expr {100.0 * ($handoff_capacitance / $signoff_capacitance - 1.0)}]
set resistance_change [expr {100.0 * ($handoff_resistance / $signoff_resistance - 1.0)}]
puts [format "readback: %s of %s against sign-off's %s: %d and %d nets, %.1f and %.1f fF (%+.3f%%),\
    %.0f and %.0f ohm (%+.3f%%), tolerance %s%%" [file tail $handoff_path] $design $signoff_path \
    $handoff_nets $signoff_nets $handoff_capacitance $signoff_capacitance $capacitance_change \
    $handoff_resistance $signoff_resistance $resistance_change $tolerance]

set faults {}
if {$handoff_nets != $signoff_nets} {
    lappend faults "[expr {$handoff_nets - $signoff_nets}] nets"
}
if {abs($capacitance_change) > $tolerance} {
    lappend faults [format "capacitance %+.3f%%" $capacitance_change]
}
if {abs($resistance_change) > $tolerance} {
    lappend faults [format "resistance %+.3f%%" $resistance_change]
}
if {[llength $faults] > 0} {
    puts "readback: parasitics FAIL against sign-off's: [join $faults {, }]"
    exit 1
}
