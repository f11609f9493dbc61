# READBACK OF THE VIEWS
set views_dir $::env(VIEWS_OUT)
set readback_dir $views_dir/readback
set step $::env(READBACK_STEP)
set cell $::env(VIEWS_CELL)
source flow/settings.tcl
file mkdir $readback_dir

# PORTS OF THE BLOCK
# The netlist view is flat and declares its ports ahead of its wires.
set channel [open $views_dir/$cell.v]
set header [read $channel 200000]
close $channel
set header [string range $header 0 [string first "\n wire " $header]]
set declarations {}
set port_names {}
set port_bits {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:0\]\s+)?(\S+);} $header] {
    lappend declarations "  $direction $range$name;"
    lappend port_names $name
    if {[regexp {\[([0-9]+):0\]} $range -> high]} {
        for {set bit 0} {$bit <= $high} {incr bit} {
            lappend port_bits "$name\[$bit\]"
        }
    } else {
        lappend port_bits $name
    }
}
if {[llength $port_bits] == 0} {
    error "readback: no ports declared in $views_dir/$cell.v"
}

# ABSTRACT AND TIMING MODELS
# Both are read under a wrapper that instantiates the block, as the top will read them.
if {$step eq "abstract"} {
    set corner_names {ss tt ff}
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/$cell.lef

    # Outline of the routed die, signal pins on their floorplan edge and layer, supply pins on the
    # supply pin layer alone, and M1 to M7 blocked over the whole block.
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        set macros [lmap library [[ord::get_db] getLibs] {lmap master [$library getMasters] {$master getName}}]
        error "readback: the abstract defines no macro $cell but [concat {*}$macros]"
    }
    set channel [open $::env(READBACK_DEF)]
    set def_header [read $channel 20000]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $def_header -> def_units]
        || ![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $def_header -> def_width def_height]} {
        error "readback: no die area in $::env(READBACK_DEF)"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {round(double($def_width) / $def_units * $dbu)}]
    set height [expr {round(double($def_height) / $def_units * $dbu)}]
    set faults {}
    if {[$master getType] ne "BLOCK"} {
        lappend faults "class [$master getType]"
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        lappend faults "size [$master getWidth] x [$master getHeight] dbu against $width x $height"
    }

    set signal_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set kind [$mterm getSigType]
        set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
        if {[llength $boxes] == 0} {
            lappend faults "$name has no shape"
            continue
        }
        if {$kind in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend faults "$name has a shape on [[$box getTechLayer] getName]"
                }
            }
            continue
        }
        lappend signal_pins $name
        if {[string match s_axis_* $name]} {
            set side west
            set layer M4
        } elseif {[string match m_axis_* $name]} {
            set side east
            set layer M4
        } else {
            set side south
            set layer M5
        }
        foreach box $boxes {
            if {[$box xMin] == 0} {
                set found west
            } elseif {[$box xMax] == $width} {
                set found east
            } elseif {[$box yMin] == 0} {
                set found south
            } elseif {[$box yMax] == $height} {
                set found north
            } else {
                set found inner
            }
            if {$found ne $side || [[$box getTechLayer] getName] ne $layer} {
                lappend faults "$name on [[$box getTechLayer] getName] at the $found edge, not $layer at the $side edge"
            }
        }
    }
    foreach supply {VDD VSS} {
        if {[$master findMTerm $supply] eq "NULL"} {
            lappend faults "no supply pin $supply"
        }
    }
    set missing [lmap bit $port_bits {expr {$bit in $signal_pins ? [continue] : $bit}}]
    set extra [lmap pin $signal_pins {expr {$pin in $port_bits ? [continue] : $pin}}]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
        lappend faults "pins missing [lrange $missing 0 4] ([llength $missing]), extra [lrange $extra 0 4] ([llength $extra])"
    }

    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq $supply_pin_layer} {
            lappend faults "obstruction on $layer"
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend blocked $layer
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} {
            lappend faults "$layer is not blocked over the block"
        }
    }
    if {[llength $faults] > 0} {
        error "readback: abstract: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    }
    puts "readback: abstract [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um,\
        [llength $signal_pins] signal pins on their edges, supply on $supply_pin_layer, M1 to M7 blocked"

    # WRAPPER
    set wrapper $readback_dir/${cell}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${cell}_wrapper ([join $port_names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $cell u_block ([join [lmap name $port_names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel

    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $views_dir/${cell}_$corner.lib
    }
    read_verilog $wrapper
    link_design ${cell}_wrapper
    if {![[[[ord::get_db_block] findInst u_block] getMaster] isBlock]} {
        error "readback: u_block is not bound to the abstract"
    }

    # The clocks only have to give every arc of the models a path.
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name clk_in -period 1000 [get_ports clk_in]
    set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
    set_output_delay 0 -clock clk_core [all_outputs]
    foreach corner $corner_names {
        set pins [get_lib_pins -quiet ${cell}_$corner/$cell/*]
        if {[llength $pins] == 0} {
            error "readback: model $corner has no cell $cell in library ${cell}_$corner"
        }
        set names [lmap pin $pins {get_name $pin}]
        set missing [lmap bit $port_bits {expr {$bit in $names ? [continue] : $bit}}]
        if {[llength $missing] > 0} {
            error "readback: model $corner lacks [llength $missing] pins, such as [lrange $missing 0 4]"
        }
        foreach side {max min} {
            with_output_to_variable text \
                [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
            if {![regexp -line {^\S+\s+-?[0-9.]+\s*$} $text]} {
                error "readback: model $corner gives no $side path in the wrapper"
            }
        }
        puts "readback: model $corner, [llength $pins] pins, setup and hold paths through the wrapper"
    }
}

# NETLIST AND CONSTRAINTS
# The netlist is linked against the kit's cells and the SRAM views, and an SDC, where given, is
# read on it with every object query required to match.
if {$step eq "netlist"} {
    set corner_names {ss}
    set sdc_mode func
    source flow/corners.tcl
    source flow/checks.tcl
    source flow/netlist.tcl
    set netlist $::env(READBACK_NETLIST)
    read_verilog $netlist
    link_design $cell
    set insts [[ord::get_db_block] getInsts]
    if {[llength $insts] == 0} {
        error "readback: $netlist links to an empty design"
    }
    set masters [lsort -unique [lmap inst $insts {[$inst getMaster] getName}]]
    set untimed [lmap master $masters {
        expr {[is_physical_only [[ord::get_db] findMaster $master]]
            || [llength [get_lib_cells -quiet */$master]] > 0 ? [continue] : $master}
    }]
    if {[llength $untimed] > 0} {
        error "readback: $netlist has cells without Liberty: [lrange $untimed 0 4]"
    }
    puts "readback: [file tail $netlist] linked, [llength $insts] instances of [llength $masters] masters"

    if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""} {
        set channel [open $::env(READBACK_SDC)]
        set constraints [read $channel]
        close $channel
        foreach {- name} [regexp -all -inline -line {^current_design\s+(\S+)\s*$} $constraints] {
            if {$name ne $cell} {
                error "readback: $::env(READBACK_SDC) names the design $name, not $cell"
            }
        }
        proc load_constraints {} {
            read_sdc $::env(READBACK_SDC)
        }
        read_constraints_strictly
        puts "readback: [file tail $::env(READBACK_SDC)] read on [file tail $netlist],\
            [llength [all_clocks]] clocks, every query matched"
    }
}
