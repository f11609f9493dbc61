if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/slvt_share.tcl NETLIST GRADE_SCRIPT"
    exit 2
}
lassign $argv netlist grade_script
foreach path [list $netlist $grade_script] {
    if {![file exists $path]} {
        puts "SLVT FAIL: $path is missing"
        exit 1
    }
}
source $grade_script
if {![info exists grade_slvt_share_max]} {
    puts "SLVT FAIL: $grade_script sets no grade_slvt_share_max"
    exit 1
}

# COUNT BY FLAVOUR
# Taps, fillers and decaps carry no logic and are left out of the count, as are the macros.
set channel [open $netlist r]
set text [read $channel]
close $channel
array set count {R 0 L 0 SL 0}
set physical 0
foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    if {![info exists count($flavour)]} {
        puts "SLVT FAIL: $master has an unknown threshold flavour"
        exit 1
    }
    incr count($flavour)
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
    puts "SLVT FAIL: no standard cells found in $netlist"
    exit 1
}

# REPORT
set share [expr {double($count(SL)) / $cells}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {R L SL} name {RVT LVT SLVT} {
    puts [format "%-8s %8d %7.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-8s %8d" total $cells]
puts "$physical physical-only cells not counted"
if {$share > $grade_slvt_share_max} {
    puts [format "SLVT FAIL: %.1f%% of cells are SLVT, above the cap of %.0f%%" [expr {100 * $share}] \
        [expr {100 * $grade_slvt_share_max}]]
    exit 1
}
puts [format "SLVT PASS: %.1f%% of cells are SLVT (cap %.0f%%)" [expr {100 * $share}] [expr {100 * $grade_slvt_share_max}]]
