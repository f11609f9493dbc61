#!/usr/bin/env tclsh
# Cells and area of a flat netlist by unit, and the SLVT share against the grade's cap.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/cell_count.tcl NETLIST REPORT"
    exit 2
}
lassign $argv netlist report
source build/grade/grade.tcl
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# CELL SIZES
set size_of {}
foreach path [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram*.lef] {
    set channel [open $path r]
    set macro ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set size_of $macro [expr {$width * $height}]
        }
    }
    close $channel
}

# INSTANCES
set channel [open $netlist r]
set text [read $channel]
close $channel
set units {}
set total_cells 0
set slvt_cells 0
set unknown {}
foreach {-> master name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $text] {
    if {$master eq "module"} {
        continue
    }
    if {![dict exists $size_of $master]} {
        dict set unknown $master 1
        continue
    }
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
    set macro [string match fakeram* $master]
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 macros 0 area 0.0}
    }
    set entry [dict get $units $unit]
    dict incr entry cells [expr {!$macro}]
    dict incr entry macros $macro
    dict set entry area [expr {[dict get $entry area] + [dict get $size_of $master]}]
    dict set units $unit $entry
    if {!$macro} {
        incr total_cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt_cells
        }
    }
}
if {[dict size $unknown] > 0} {
    puts stderr "cell_count: masters without a LEF size: [dict keys $unknown]"
    exit 1
}
if {$total_cells == 0} {
    puts stderr "cell_count: no cells found in $netlist"
    exit 1
}

# REPORT
set share [expr {double($slvt_cells) / $total_cells}]
set channel [open $report w]
puts $channel [format "%-20s %8s %7s %10s" unit cells macros "area um2"]
set area_sum 0.0
dict for {unit entry} [lsort -stride 2 -index 0 $units] {
    puts $channel [format "%-20s %8d %7d %10.1f" $unit [dict get $entry cells] \
        [dict get $entry macros] [dict get $entry area]]
    set area_sum [expr {$area_sum + [dict get $entry area]}]
}
puts $channel [format "%-20s %8d %7s %10.1f" total $total_cells "" $area_sum]
puts $channel [format "SLVT share %.1f%% of %d cells (cap %.0f%%)" [expr {100 * $share}] $total_cells \
    [expr {100 * $grade_slvt_share_max}]]
close $channel

set channel [open $report r]
puts -nonewline [read $channel]
close $channel
if {$share > $grade_slvt_share_max} {
    puts stderr "cell_count: SLVT share above the grade's cap"
    exit 1
}
