# STAGE REPORTS

# Worst setup and hold slack of each path group at each corner, then the total negative slack.
proc report_corner_timing {path corners} {
    set channel [open $path w]
    close $channel
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            with_output_to_variable text \
                [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
                    set channel [open $path a]
                    puts $channel [format "%-6s %-3s %-10s %8.1f" $check $corner $group $slack]
                    close $channel
                }
            }
        }
    }
    report_tns -max -digits 1 >> $path
    report_tns -min -digits 1 >> $path
}

# Mean insertion delay of each clock's registers at each corner, and the skew between them.
proc report_clock_summary {path corners} {
    set channel [open $path w]
    foreach clock {clk_core clk_in} {
        foreach corner $corners {
            puts $channel [format "insertion %-8s %-3s %6.1f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    close $channel
    report_clock_skew -digits 1 >> $path
    report_clock_skew -hold -digits 1 >> $path
}

# Markers in a router's violation report; a missing report is an error, not a clean route.
proc count_drc_markers {path} {
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
