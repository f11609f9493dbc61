# Netlist copy whose core reset synchronizer has its asynchronous inputs tied inactive.

lassign $argv netlist out_file
set channel [open $netlist r]
set lines [split [read $channel] \n]
close $channel

set inside 0
set cut 0
set out {}
foreach line $lines {
    if {[regexp {^\s*\S+\s+\\?u_rst_core\.\S+\s*\(} $line]} {
        set inside 1
    }
    if {$inside && [regsub {\.(SETN|RESETN)\([^()]*\)} $line {.\1(1'b1)} line]} {
        incr cut
    }
    if {[string first ";" $line] >= 0} {
        set inside 0
    }
    lappend out $line
}
if {$cut == 0} {
    puts stderr "own_reset_cut: no asynchronous pin of u_rst_core found in $netlist"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [join $out \n]
close $channel
puts "own_reset_cut: $cut asynchronous pins of u_rst_core tied inactive in $out_file"
