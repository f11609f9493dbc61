# Netlist copy in which every RVT cell is taken as its SLVT twin.

lassign $argv netlist out_file
set channel [open $netlist r]
set text [read $channel]
close $channel

set swapped [regsub -all {(\m[A-Za-z0-9_]+_ASAP7_75t_)R(\s)} $text {\1SL\2} text]
if {$swapped == 0} {
    puts stderr "own_slvt_swap: no RVT cell in $netlist"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "own_slvt_swap: $swapped RVT cells taken as SLVT in $out_file"
