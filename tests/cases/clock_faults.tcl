# Two wrong copies of the final layout for the clock checks: one trunk gets a 20 um wire on M3,
# and every buffer of the clock trees becomes a BUFx2, which cannot hold the 60 ps slew.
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
