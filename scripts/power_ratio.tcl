if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scripts/power_ratio.tcl LOAD_REPORT IDLE_REPORT WINDOWS_LOG LIMIT_PCT"
    exit 2
}
lassign $argv load_file idle_file windows_file limit_pct

proc read_figures {path} {
    if {![file exists $path]} {
        puts "IDLE POWER FAIL: $path is missing"
        exit 1
    }
    set channel [open $path r]
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

# WINDOWS
set windows [dict create]
set channel [open $windows_file r]
foreach {-> name value} [regexp -all -inline -line {^FIGURE (\w+_ns) ([0-9]+)$} [read $channel]] {
    dict set windows $name $value
}
close $channel
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
    if {![dict exists $windows $name]} {
        puts "IDLE POWER FAIL: FIGURE $name missing from $windows_file"
        exit 1
    }
}
set expected(load) [expr {[dict get $windows load_end_ns] - [dict get $windows load_start_ns]}]
set expected(idle) [expr {[dict get $windows idle_end_ns] - [dict get $windows idle_start_ns]}]

# FIGURES
# Each activity file must span its whole window to within 1%.
foreach window {load idle} path [list $load_file $idle_file] {
    set figures($window) [read_figures $path]
    foreach key {duration_ns cell_mw macro_mw total_mw flops_annotated_pct} {
        if {![dict exists $figures($window) $key]} {
            puts "IDLE POWER FAIL: $key missing from $path"
            exit 1
        }
    }
    set duration [dict get $figures($window) duration_ns]
    if {abs($duration - $expected($window)) > 0.01 * $expected($window)} {
        puts "IDLE POWER FAIL: $window activity spans $duration ns, the window $expected($window) ns"
        exit 1
    }
}

set load_mw [dict get $figures(load) cell_mw]
set idle_mw [dict get $figures(idle) cell_mw]
if {$load_mw <= 0} {
    puts "IDLE POWER FAIL: full-load standard-cell power is $load_mw mW"
    exit 1
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]

# REPORT
puts [format "%-10s %12s %14s %10s %10s %12s" window "length ns" "std cells mW" "macros mW" "total mW" "flops named"]
foreach window {load idle} {
    puts [format "%-10s %12.1f %14.3f %10.3f %10.3f %11.1f%%" $window [dict get $figures($window) duration_ns] \
        [dict get $figures($window) cell_mw] [dict get $figures($window) macro_mw] \
        [dict get $figures($window) total_mw] [dict get $figures($window) flops_annotated_pct]]
}
puts [format "idle over full-load standard-cell power: %.1f%% (limit %s%%)" $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
    puts "IDLE POWER FAIL: idle standard-cell power is above the limit"
    exit 1
}
puts "IDLE POWER PASS"
