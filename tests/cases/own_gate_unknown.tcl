# Netlist copy in which the enable of the normals' first stage gate is left undriven, so that
# its latch and its gated clock stay unknown after reset.

lassign $argv netlist out_file
set channel [open $netlist r]
set lines [split [read $channel] \n]
close $channel

set inside 0
set cut 0
set out {}
foreach line $lines {
    if {[regexp {^\s*ICGx\w+\s+\\u_normals\.g_stage\[1\]\.u_cg_stage\.g_cell\.u_icg\s*\(} $line]} {
        set inside 1
    }
    if {$inside && [regsub {\.ENA\([^()]*\)} $line {.ENA(own_gate_unknown_enable)} line]} {
        incr cut
    }
    if {[string first ";" $line] >= 0} {
        set inside 0
    }
    lappend out $line
}
if {$cut != 1} {
    puts stderr "own_gate_unknown: the enable of u_normals.g_stage\[1\].u_cg_stage not found in $netlist"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [join $out \n]
close $channel
puts "own_gate_unknown: enable of u_normals.g_stage\[1\].u_cg_stage left undriven in $out_file"
