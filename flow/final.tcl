# FINAL STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/netlist.tcl

read_db $out_dir/6_eco.odb
set_dont_use $grade_dont_use

# FILL
# The kit's decap cells go in at the same step as the plain fillers, which close the gaps that
# no decap fits. The placer takes the widest master first.
set decap_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match DECAPx* [$master getName]] && [is_physical_only $master]} {
            lappend decap_masters [$master getName]
        }
    }
}
if {[llength $decap_masters] == 0} {
    error "final: no decap cells found in the libraries"
}
filler_placement [concat $decap_masters $fill_masters]
check_placement -verbose
set fill_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DECAPx* $name]} {
        dict incr fill_count decap
    } elseif {[lsearch -exact $fill_masters $name] >= 0} {
        dict incr fill_count filler
    }
}
puts "fill: [dict get $fill_count decap] decap cells, [dict get $fill_count filler] fillers"
global_connect
check_supplies $out_dir

# RESULTS
# The DEF is written before any extraction, which would drop the router's patches.
write_def $out_dir/final.def
write_logical_netlist $out_dir/final.v
write_db $out_dir/final.odb
