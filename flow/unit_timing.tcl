# LATE PATHS BY UNIT
# Groups the endpoints whose setup slack is below the limit by the unit of their start and end
# registers, the first part of the instance name, so that each unit's long paths read together.
proc unit_of {pin_name} {
    set name [lindex [split $pin_name /] 0]
    if {[string first . $name] < 0} {
        return top
    }
    return [lindex [split $name .] 0]
}

proc report_unit_timing {out_file slack_limit} {
    set scratch $out_file.paths
    report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_limit \
        -digits 1 > $scratch
    set channel [open $scratch r]
    set text [read $channel]
    close $channel
    file delete $scratch

    set count {}
    set worst {}
    set example {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> slack]} {
            set key "[unit_of $start] -> [unit_of $end]"
            dict incr count $key
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
                dict set example $key "$start -> $end"
            }
        }
    }

    set channel [open $out_file w]
    puts $channel [format "%-32s %8s %10s  %s" "start unit -> end unit" endpoints "worst ps" "worst path"]
    foreach key [lsort -command {apply {{a b} {
        upvar 1 worst worst
        expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
    }}} [dict keys $worst]] {
        puts $channel [format "%-32s %8d %10.1f  %s" $key [dict get $count $key] [dict get $worst $key] \
            [dict get $example $key]]
    }
    close $channel
}
