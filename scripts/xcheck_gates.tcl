if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/xcheck_gates.tcl NETLIST OUT_SV"
    exit 2
}
lassign $argv netlist_path out_path

# CLOCK GATES OF THE NETLIST
# Every integrated clock-gating cell, root or bank, found by its master name.
set channel [open $netlist_path r]
set gates {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*ICGx\w+\s+(\\\S+|\S+)\s*\(} $line -> name]} {
        lappend gates $name
    }
}
close $channel
if {[llength $gates] == 0} {
    puts stderr "xcheck gates: no clock gate found in $netlist_path"
    exit 1
}

# MONITOR
# The module reads each gate's output through a hierarchical name into the netlist, one bit a
# gate, so that the four-state test can fail on any gate whose output is unknown.
set channel [open $out_path w]
puts $channel "// Clock gate outputs of [file tail $netlist_path], written by scripts/xcheck_gates.tcl."
puts $channel "module xcheck_gates;"
puts $channel ""
puts $channel "  localparam int COUNT = [llength $gates];"
puts $channel ""
puts $channel "  wire \[COUNT-1:0\] gated_clock;"
puts $channel "  string name \[COUNT\];"
puts $channel ""
set index 0
foreach gate $gates {
    puts $channel "  assign gated_clock\[$index\] = xcheck_tb.dut.$gate .GCLK;"
    incr index
}
puts $channel ""
puts $channel "  initial begin"
set index 0
foreach gate $gates {
    puts $channel "    name\[$index\] = \"[string map {\\ {}} $gate]\";"
    incr index
}
puts $channel "  end"
puts $channel ""
puts $channel "endmodule"
close $channel
puts "xcheck gates: [llength $gates] clock gates of $netlist_path in $out_path"
