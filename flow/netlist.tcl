# PHYSICAL-ONLY CELLS
# A master with no signal pin (tap, filler, decap) has no Liberty or Verilog model, so every
# netlist that the flow writes leaves its instances out.
proc is_physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc physical_only_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $masters [$master getName]]} {
            dict set masters [$master getName] [is_physical_only $master]
        }
    }
    dict keys [dict filter $masters value 1]
}

proc write_logical_netlist {path} {
    write_verilog -remove_cells [physical_only_masters] $path
}
