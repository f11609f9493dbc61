# TIMING VIEWS
# A session writes the SDC of one mode or the model of one corner, because with several corners
# loaded a fast model can take the slow corner's clock-to-output.
set out_dir $::env(VIEWS_OUT)
set work_dir $out_dir/work
set step $::env(VIEWS_STEP)
if {$step eq "sdc"} {
    set sdc_mode $::env(VIEWS_MODE)
    set corner_names {ss}
} elseif {$step eq "model"} {
    set sdc_mode func
    set corner_names [list $::env(VIEWS_CORNER)]
} else {
    error "views: unknown step $step"
}
set corner [lindex $corner_names 0]
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/views_cell.tcl

file mkdir $work_dir
read_db $::env(VIEWS_DB)
read_spef $out_dir/${views_cell}_$corner.spef
set block [ord::get_db_block]
set design [$block getName]
set ::clock_tree_built 1

# Hold at FF is timed with the grade's aging on clock cells, which the SDC adds when this is set.
set ::sdc_fast_clock_aging [expr {$corner eq "ff"}]

# MODE CONSTRAINTS
# Port delays refer to the mean arrival of the built tree, so the written file names its
# reference pins and needs neither the sign-off helper nor this repository to be read.
if {$step eq "sdc"} {
    read_constraints_strictly
    set_propagated_clock [all_clocks]
    write_sdc $work_dir/$sdc_mode.sdc
    copy_renamed $work_dir/$sdc_mode.sdc $out_dir/${views_cell}_$sdc_mode.sdc {^current_design (\S+)$} $design
}

# TIMING MODEL
# The port drivers are left out, because write_timing_model would add the input driver's delay
# to every arc, clock pins included.
if {$step eq "model"} {
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints_strictly
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    set model_sdc $work_dir/model_$corner.sdc
    write_sdc $model_sdc
    set channel [open $model_sdc]
    set model_constraints [read $channel]
    close $channel
    set driven [regexp -line {^\s*set_driving_cell\s} $model_constraints]
    if {$driven} {
        error "views: $model_sdc still sets driving cells"
    }

    # REFERENCE ARRIVALS
    # Port delays count from one port register's clock pin for each clock, chosen at this corner.
    # The model cannot hold its arrival, so the early and late rise are kept for timing the views
    # at the top.
    set references {}
    foreach {- clock pin} [regexp -all -inline -line -- \
        {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $model_constraints] {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "views: port delays of $clock refer to more than one pin"
        }
        dict set references $clock $pin
    }
    if {[dict size $references] != 2} {
        error "views: $model_sdc names reference pins for [dict keys $references] only"
    }
    set channel [open $work_dir/reference_$corner.tcl w]
    dict for {clock pin} $references {
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts $channel [list set reference_arrival($clock) [list $early $late $pin]]
    }
    close $channel

    set model_file $work_dir/model_$corner.lib
    write_timing_model -corner $corner -library_name ${views_cell}_$corner -cell_name $views_cell $model_file

    # The SRAM macros have typical timing only, derated by the grade at every corner, so the
    # library comment marks the model as an estimate.
    set note "Estimate at [string toupper $corner]: the SRAM macros inside have typical timing only,\
        with the grade's SRAM derate at every corner."
    set channel [open $model_file]
    set text [read $channel]
    close $channel
    if {![regsub {\n  comment : "[^"\n]*";} $text "\n  comment : \"$note\";" text]} {
        error "views: no library comment in $model_file"
    }

    # The timer writes the area of the cells inside, but the top reserves the whole die for the
    # block, so the cell takes the die area.
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    set pattern [string map [list CELL $views_cell] {(\n  cell \("CELL"\) \{\n    area : )[0-9.]+;}]
    if {![regsub $pattern $text "\\1$area;" text]} {
        error "views: no area of cell $views_cell in $model_file"
    }
    set library_file $out_dir/${views_cell}_$corner.lib
    set channel [open $library_file w]
    puts -nonewline $channel $text
    close $channel

    # STREAM INPUT CHECKS
    # write_timing_model wrote setup checks on the 13-tap layout's s_axis inputs 6 to 22 ps above
    # those that this session times from the same ports (release 1.4), more at the slower
    # corners, while the other port groups agreed within 8 ps. The session therefore times each
    # stream input and m_axis_tready to the registers that it reaches, with the port's delay at
    # zero on its clock and no uncertainty: the setup check is the period less the worst setup
    # slack, and the hold check the worst hold slack negated, for a rising and a falling input.
    # flow/views_arcs.py moves each of the port's tables so that its entry at zero slews, the
    # slews of this session, equals that check; the readback holds the result to sign-off.
    set arc_ports {
        clk_in {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}
        clk_core {m_axis_tready}
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set endpoints [all_registers -data_pins]
    set channel [open $work_dir/arcs_$corner.txt w]
    dict for {clock patterns} $arc_ports {
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            unset_input_delay [get_ports [get_full_name $port]]
            set_input_delay 0 -clock [get_clocks $clock] [get_ports [get_full_name $port]]
        }
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                set checks {}
                foreach {delay check} {max setup min hold} {
                    set paths [find_timing_paths -${edge}_from $port -to $endpoints -path_delay $delay \
                        -group_path_count 1]
                    if {[llength $paths] == 0} {
                        error "views: no $delay path from a $edge at $name to a register"
                    }
                    set slack [get_property [lindex $paths 0] slack]
                    set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                    puts $channel [format "%s %s %s %s %.3f" $name $clock $check $edge $value]
                }
            }
        }
    }
    close $channel
}
