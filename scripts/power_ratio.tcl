if {[llength $argv] < 4 || [llength $argv] % 2 != 0} {
    puts stderr "usage: tclsh scripts/power_ratio.tcl WINDOWS_LOG LIMIT_PCT LOAD_REPORT IDLE_REPORT \[LOAD_REPORT IDLE_REPORT ...\]"
    exit 2
}
set reports [lassign $argv windows_file limit_pct]

proc read_figures {path} {
    if {![file exists $path]} {
        puts "IDLE POWER FAIL: $path is missing"
        exit 1
    }
    set channel [open $path r]
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+) (.+)$} $line -> key value]} {
            dict set figures $key $value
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
# Reports come in pairs, full load then idle, one pair for each source of activity. Each
# activity file must span its whole window to within 1%.
set sources {}
foreach {load_file idle_file} $reports {
    set source ""
    foreach window {load idle} path [list $load_file $idle_file] {
        set report [read_figures $path]
        foreach key {window activity duration_ns cell_mw clock_mw macro_mw total_mw annotated annotated_pct} {
            if {![dict exists $report $key]} {
                puts "IDLE POWER FAIL: $key missing from $path"
                exit 1
            }
        }
        if {[dict get $report window] ne $window} {
            puts "IDLE POWER FAIL: $path is a [dict get $report window] report where $window is expected"
            exit 1
        }
        if {$source ne "" && [dict get $report activity] ne $source} {
            puts "IDLE POWER FAIL: $load_file and $idle_file rest on different activity"
            exit 1
        }
        set source [dict get $report activity]
        set duration [dict get $report duration_ns]
        if {abs($duration - $expected($window)) > 0.01 * $expected($window)} {
            puts "IDLE POWER FAIL: $source $window activity spans $duration ns, the window $expected($window) ns"
            exit 1
        }
        set figures($source,$window) $report
    }
    lappend sources $source
}

# REPORT
puts [format "%-9s %-7s %10s %13s %10s %11s %11s  %s" activity window "length ns" "std cells mW" \
    "clock mW" "macros mW*" "total mW*" "annotated"]
foreach source $sources {
    foreach window {load idle} {
        set report $figures($source,$window)
        puts [format "%-9s %-7s %10.1f %13.3f %10.3f %11.3f %11.3f  %5.1f%% of %s" $source $window \
            [dict get $report duration_ns] [dict get $report cell_mw] [dict get $report clock_mw] \
            [dict get $report macro_mw] [dict get $report total_mw] [dict get $report annotated_pct] \
            [dict get $report annotated]]
    }
}
puts ""
puts "Standard cells include the clock network, which is also given alone."
puts "* Macro power rests on the SRAMs' typical-only models, so it and the total are estimates."
foreach source $sources {
    if {[dict exists $figures($source,load) parasitics]} {
        puts "$source: parasitics [dict get $figures($source,load) parasitics]"
    }
    switch $source {
        rtl {
            puts "rtl: flops and gated clocks take RTL activity by name and the other pins a propagated\
                  activity, so its standard-cell figures are estimates."
        }
        gate {
            puts "gate: every net takes its activity from a zero-delay run of the layout's netlist,\
                  so glitches are left out. SRAM read data is unknown between reads in the models\
                  ([dict get $figures($source,load) nets_unknown] nets at full load)."
        }
    }
}
puts ""

set failed 0
foreach source $sources {
    set load_mw [dict get $figures($source,load) cell_mw]
    set idle_mw [dict get $figures($source,idle) cell_mw]
    if {$load_mw <= 0} {
        puts "IDLE POWER FAIL: full-load standard-cell power from $source activity is $load_mw mW"
        exit 1
    }
    set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
    puts [format "idle over full-load standard-cell power, %s activity: %.1f%% (limit %s%%)" \
        $source $ratio_pct $limit_pct]
    if {$ratio_pct > $limit_pct} {
        set failed 1
    }
}
if {$failed} {
    puts "IDLE POWER FAIL: idle standard-cell power is above the limit"
    exit 1
}
puts "IDLE POWER PASS"
