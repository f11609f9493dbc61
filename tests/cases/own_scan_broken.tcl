# Netlist copy with one scan chain cut: the middle scan flop of the file takes 1'b0 on SI.

lassign $argv netlist out_file
set channel [open $netlist r]
set text [read $channel]
close $channel

set starts [regexp -all -inline -indices {\mSDFHx[0-9]_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\(} $text]
if {[llength $starts] == 0} {
    puts stderr "own_scan_broken: no scan flop in $netlist"
    exit 1
}
set pick [expr {[llength $starts] / 4 * 2}]
set middle [lindex $starts $pick]
set name_range [lindex $starts $pick+1]
set name [string range $text {*}$name_range]
set end [string first ";" $text [lindex $middle 1]]
set instance [string range $text [lindex $middle 0] $end]
if {![regsub {\.SI\([^()]*\)} $instance {.SI(1'b0)} cut]} {
    puts stderr "own_scan_broken: $name has no SI connection"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [string replace $text [lindex $middle 0] $end $cut]
close $channel
puts "own_scan_broken: SI of $name tied low in $out_file"
