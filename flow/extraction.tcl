# WIRE EXTRACTION
# The technology LEF gives the cuts no resistance, and the kit's RC script sets its via values in
# kilohms, which the database holds as ohms, so vias were extracted as almost free and the clock
# leaves came out faster than at sign-off. Every extraction first sets each cut to the kit's value
# in ohms. The kit has one set of extraction rules, which serves every corner. With for_timing
# the timer takes the result at once; without it the result is for write_spef.
proc extract_wires {{for_timing 1}} {
    set tech [ord::get_db_tech]
    set channel [open $::platform_dir/setRC.tcl]
    set cuts 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $channel
    if {$cuts == 0} {
        error "no via resistance found in $::platform_dir/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    if {$for_timing} {
        extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    } else {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    }
}
