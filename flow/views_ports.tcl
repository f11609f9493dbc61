# PORT SLACK ON THE VIEWS
set views_dir $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set cell $::env(VIEWS_CELL)
set corner_names [list $corner]
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
file mkdir $views_dir/ports

# WRAPPER
# The wrapper of the abstract readback, bound to the model of this corner alone.
read_lef $views_dir/$cell.lef
read_liberty -corner $corner $views_dir/${cell}_$corner.lib
read_verilog $views_dir/readback/${cell}_wrapper.v
link_design ${cell}_wrapper
source $views_dir/work/reference_$corner.tcl

# CONSTRAINTS
# Clocks, uncertainty, derates, input drivers and output loads come from the hand-off SDC. The
# models carry derated setup and hold checks but plain delays on their clock-to-output arcs, so
# the wrapper must apply the derates as the top would. The clock ports stay without a driver,
# because the models were written that way.
set channel [open $views_dir/${cell}_func.sdc]
set handoff_sdc [read $channel]
close $channel
set clock_ports {clk_core clk_in}
foreach line [split $handoff_sdc \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_load) } $line]} {
        eval $line
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port ni $clock_ports} {
        eval $line
    }
}

# Port delays count from a reference pin inside the block, which the wrapper cannot see, so each
# is moved by that pin's arrival at this corner: the late one on a -max delay and the early one
# on a -min delay, outputs included. Sign-off times output delays that way, which gives them the
# whole early and late spread of the reference pin as reconvergence credit.
set moved 0
foreach {line direction value clock side port} [regexp -all -inline -line \
    {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
    $handoff_sdc] {
    lassign $reference_arrival($clock) early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "input"} {
        set_input_delay [expr {$value + $arrival}] -clock $clock -$side -add_delay [get_ports $port]
    } else {
        set_output_delay [expr {$value - $arrival}] -clock $clock -$side -add_delay [get_ports $port]
    }
    incr moved
}
set listed [regexp -all -line {^set_(input|output)_delay } $handoff_sdc]
if {$moved == 0 || $moved != $listed} {
    error "ports: $moved of the $listed port delays of the hand-off SDC were read"
}

# SLACK BY PORT GROUP
# Inputs are read as startpoints and outputs as endpoints, at every corner for setup and hold.
set groups {
    s_axis_in   from {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}
    s_axis_out  to   {s_axis_tready}
    m_axis_out  to   {m_axis_tdata* m_axis_tdest* m_axis_tlast m_axis_tvalid}
    m_axis_in   from {m_axis_tready}
}
set views_slack {}
foreach {group side patterns} $groups {
    set ports [get_ports $patterns]
    foreach delay {max min} {
        set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "ports: no $delay path $side $group in the wrapper"
        }
        dict set views_slack $group $delay [get_property [lindex $paths 0] slack]
    }
}

# SIGN-OFF'S SLACK AT THE SAME PORTS
# Sign-off lists the worst path to every endpoint with its startpoint, in ns. An output group is
# read at its ports, an input group at the endpoints whose worst path starts from it.
set signoff_slack {}
set channel [open $::env(VIEWS_SIGNOFF_TIMING)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - delay role - slack endpoint startpoint
    if {$role in {"output setup" "output hold"}} {
        set port $endpoint
        set side to
    } elseif {$role in {setup hold}} {
        set port $startpoint
        set side from
    } else {
        continue
    }
    foreach {group group_side patterns} $groups {
        if {$group_side ne $side} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set slack [expr {1000.0 * $slack}]
                if {![dict exists $signoff_slack $group $delay] || $slack < [dict get $signoff_slack $group $delay]} {
                    dict set signoff_slack $group $delay $slack
                }
            }
        }
    }
}
close $channel

# TABLE
set tolerance $::env(VIEWS_SLACK_TOLERANCE)
set faults {}
set table [open $views_dir/ports/ports_$corner.txt w]
foreach {group side patterns} $groups {
    foreach {delay check} {max setup min hold} {
        if {![dict exists $signoff_slack $group $delay]} {
            error "ports: sign-off lists no $check path for $group at [string toupper $corner]"
        }
        set ours [dict get $views_slack $group $delay]
        set theirs [dict get $signoff_slack $group $delay]
        set difference [expr {$ours - $theirs}]
        puts $table [format "ports: %-3s %-10s %-5s views %7.1f ps, sign-off %7.1f ps, difference %+6.1f ps" \
            [string toupper $corner] $group $check $ours $theirs $difference]
        if {abs($difference) > $tolerance} {
            lappend faults "$group $check"
        }
    }
}
foreach clock [lsort [array names reference_arrival]] {
    lassign $reference_arrival($clock) early late pin
    puts $table [format "ports: %-3s %-10s reference early %.1f ps, late %.1f ps at %s" \
        [string toupper $corner] $clock $early $late $pin]
}
close $table
if {[llength $faults] > 0} {
    error "ports: [join $faults {, }] at [string toupper $corner] differ from sign-off by more than $tolerance ps"
}
