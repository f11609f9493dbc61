# Turns an output port of a netlist's top into an inner wire: tclsh tools/drop_port.tcl IN PORT OUT
lassign $argv in_file port out_file
set channel [open $in_file r]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
regsub -all "(,\\s*)?\\m$port\\M(\\s*,)?" $header {\1} header
regsub {,\s*\)$} $header ")" header
if {![regsub "output(\\s*\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body {wire\1 PORT;} body]} {
    puts stderr "drop_port: no output $port in $in_file"
    exit 1
}
set body [string map [list PORT $port] $body]

set channel [open $out_file w]
puts -nonewline $channel "$header$body"
close $channel
