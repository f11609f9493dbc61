# Folds the normals gate copies of a placed netlist back into their stage gates, for eqcheck:
# tclsh tools/merge_gate_copies.tcl IN OUT
#
# eqcheck finds no partner for the registers below a copy, even with cloned_gates: allow (12,040
# registers unpaired at 9 taps, verdict inconclusive), and proves the same netlist with the copies
# folded back. A copy is folded only where its CLK, SE and ENA pins reach the stage gate's own
# net through buffers and inverters of even count, so the folded netlist clocks every register
# exactly as the placed one.
lassign $argv in_file out_file
set channel [open $in_file r]
set text [read $channel]
close $channel

proc fail {message} {
    puts stderr "merge_gate_copies: $message"
    exit 1
}

# INSTANCES
# Each instance is CELL NAME (.PIN(NET), ...); with escaped names ending in a space.
set pins_of [dict create]
set buffer_input [dict create]
set flat [string map [list "\n" " "] $text]
foreach {match cell name body} [regexp -all -inline -- \
    {(\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((\s*\.[^;]*?)\);} $flat] {
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)} $body] {
        dict set pins $pin [string trim $net]
    }
    dict set pins_of [string trim $name] [list $cell $pins]
    if {[regexp {^(BUF|INV)x} $cell -> kind] && [dict exists $pins A] && [dict exists $pins Y]} {
        dict set buffer_input [dict get $pins Y] [list [dict get $pins A] [expr {$kind eq "INV"}]]
    }
}
if {[dict size $pins_of] == 0} {
    fail "no instances read from $in_file"
}

# The net that drives a net through buffers and inverters, with the count of inversions.
proc source_net {net} {
    global buffer_input
    set inverted 0
    set seen 0
    while {[dict exists $buffer_input $net] && [incr seen] < 1000} {
        lassign [dict get $buffer_input $net] net inversion
        set inverted [expr {$inverted ^ $inversion}]
    }
    return [list $net $inverted]
}

# COPIES
set gate_of [dict create]
dict for {name entry} $pins_of {
    if {[regexp {^\\u_normals\.g_stage\[([0-9]+)\]\.u_cg_stage\.g_cell\.u_icg$} $name -> stage]} {
        dict set gate_of $stage $name
    }
}
set folded 0
set renames {}
dict for {name entry} $pins_of {
    if {![regexp {^\\?u_normals\.stage_([0-9]+)_region_[0-9]+_[0-9]+_gate$} $name -> stage]} {
        continue
    }
    if {![dict exists $gate_of $stage]} {
        fail "copy $name has no stage gate $stage"
    }
    set copy_pins [lindex $entry 1]
    set gate_pins [lindex [dict get $pins_of [dict get $gate_of $stage]] 1]
    foreach pin {CLK SE ENA} {
        if {[source_net [dict get $copy_pins $pin]] ne [source_net [dict get $gate_pins $pin]]} {
            fail "$pin of copy $name does not reach that of its stage gate through buffers and inverter pairs"
        }
    }
    lappend renames [dict get $copy_pins GCLK] [dict get $gate_pins GCLK]
    incr folded
}
if {$folded == 0} {
    fail "no gate copies in $in_file"
}

# OUTPUT
# The copies' instances go, and every pin on a copy's output net moves to its stage gate's.
set out {}
set skip 0
foreach line [split $text \n] {
    if {!$skip && [regexp {^\s*ICGx\w+\s+(\\?u_normals\.stage_[0-9]+_region_[0-9]+_[0-9]+_gate)\s} $line -> name]} {
        set skip 1
    }
    if {$skip} {
        if {[string first ");" $line] >= 0} {
            set skip 0
        }
        continue
    }
    lappend out $line
}
set result [join $out \n]
foreach {from to} $renames {
    set result [string map [list "($from )" "($to )" "($from)" "($to)"] $result]
}
set channel [open $out_file w]
puts -nonewline $channel $result
close $channel
puts "merge_gate_copies: $folded normals gate copies folded into their stage gates"
