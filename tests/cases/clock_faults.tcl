# Three wrong copies of the final layout for the clock checks: one trunk gets a 20 um wire on M3,
# one flop's clock pin moves onto the net into a bank gate, and every buffer of the clock trees
# becomes a BUFx2, which cannot hold the 60 ps slew.
source flow/clock_nets.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_OUT_DIR)
set out_dir $flow_dir/checks/tests

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $flow_dir/final.def
lassign [clock_tree_nets {clk_core clk_in}] trunks leaves

# TRUNK ON M3
# The wire is added to the DEF's text, from the trunk driver's pin towards the die's middle.
set block [ord::get_db_block]
set trunk ""
foreach net $trunks {
    if {[$net getWire] ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set trunk $net
        break
    }
}
set box [[$trunk getFirstOutput] getBBox]
set x [$box xMin]
set y [$box yMin]
set die [$block getDieArea]
set length [expr {20 * [$block getDbUnitsPerMicron]}]
set end_y [expr {$y < ([$die yMax] / 2) ? $y + $length : $y - $length}]
set input [open $flow_dir/final.def r]
set output [open $out_dir/trunk_on_m3.def w]
set in_trunk 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set in_trunk [expr {[string map {\\ ""} $name] eq [$trunk getName]}]
    }
    if {$in_trunk && [regexp {^(.*);\s*$} $line -> body]} {
        set line "$body\n    NEW M3 ( $x $y ) ( * $end_y ) ;"
        set in_trunk 0
    }
    puts $output $line
}
close $input
close $output
puts "fault: [$trunk getName] gets a wire on M3 from ($x $y) to ($x $end_y)"

# FLOP ON A GATE'S CLOCK NET
# The first flop of the bank gate's own bank is moved onto the net that feeds the gate, which the
# trunk check must then find mixed. A root gate serves where the design has no bank gate.
set gate ""
foreach inst [clock_gates] {
    if {$gate eq "" || [string first . [clock_gate_instance $inst]] >= 0} {
        set gate $inst
    }
}
set gate_net [[$gate findITerm CLK] getNet]
set flop_pin [[lindex [clock_gate_flops $gate] 0] findITerm CLK]
set flop_net [$flop_pin getNet]
$flop_pin disconnect
$flop_pin connect $gate_net
write_def $out_dir/mixed_clock_net.def
puts "fault: [[$flop_pin getInst] getName] clocked from [$gate_net getName], the net into [$gate getName]"
$flop_pin disconnect
$flop_pin connect $flop_net

# WEAK CLOCK BUFFERS
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach net [concat $trunks $leaves] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster $weak
        incr swapped
    }
}
write_def $out_dir/weak_clock_buffer.def
puts "fault: $swapped clock buffers swapped to BUFx2"
