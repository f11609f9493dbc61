# FLOW CHECKS
# Each check raises an error, so the stage stops and make fails.

# Reads the SDC with every object query required to match. A query that finds nothing stops the
# stage instead of leaving an exception or a delay silently empty.
proc read_constraints_strictly {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch load_constraints message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
}

# An endpoint that check_setup calls unconstrained still passes if a path delay exception times it,
# as a set_max_delay from an asynchronous input port does.
proc check_constrained {out_dir} {
    set report $out_dir/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_output_delay > $report
    set channel [open $report r]
    set lines [split [read $channel] \n]
    close $channel

    set gaps {}
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match *unconstrained* $section]} {
                lappend gaps $section
            }
            continue
        }
        set pin [string trim $line]
        if {$pin eq "" || ![string match *unconstrained* $section]} {
            continue
        }
        set endpoint [get_pins -quiet $pin]
        if {[llength $endpoint] == 0} {
            set endpoint [get_ports -quiet $pin]
        }
        report_checks -to $endpoint -format end > $report.pin
        set channel [open $report.pin r]
        set timed [regexp {[0-9] \((MET|VIOLATED)\)} [read $channel]]
        close $channel
        file delete $report.pin
        if {!$timed} {
            lappend gaps "unconstrained endpoint $pin"
        }
    }
    if {[llength $gaps] > 0} {
        error "constraints: [join $gaps {; }] (see $report)"
    }
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macros found"
    }
    if {[llength $faults] > 0} {
        error "macros: [join $faults {; }]"
    }
}

# Every supply pin of every instance must sit on a supply net, and each net must form one grid.
proc check_supplies {out_dir} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "supplies: [llength $faults] unconnected supply pins, such as [lrange $faults 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $out_dir/power_grid_$net.rpt
    }
}

# FAST CORNER AGING
# The SDC adds the fast corner's clock aging where sign-off names the corner fast. Both corners
# share one session here, so the flow turns it on around hold repair and the fast corner's reports.
proc set_fast_clock_aging {on} {
    set ::sdc_fast_clock_aging $on
    set derate [expr {$on ? $::grade_fast_clock_late : $::grade_cell_late}]
    set_timing_derate -late -clock -cell_delay $derate
}
