# gatesyn script: gatesyn tools/synth.tcl FILELIST OUTDIR THREADS [FILTER_TAPS]
lassign $argv file_list out_dir threads filter_taps
set top keila_dnp
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source build/grade/grade.tcl

# LIBRARIES
# RVT is read first because it sets the flops and the units; macros come last.
foreach flavour [concat RVT [lsearch -all -inline -not $grade_vt_flavours RVT]] {
    read_liberty {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]]
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# Flops stay RVT and take only masters that have a scan twin (DFFHQx4 has Q and no SDFH match).
set_dont_use [concat $grade_dont_use {DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}]

# SOURCES
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel
set parameters {}
if {$filter_taps ne ""} {
    lappend parameters -parameter FILTER_TAPS=$filter_taps
}
read_rtl -top $top -include [file dirname $file_list] {*}$parameters {*}$sources

# SETTINGS
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}

# CONSTRAINTS
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff -read_dir build/grade constraints/keila_dnp.sdc

# Clock gates, root and bank, are instantiated and must survive even where an enable looks
# constant. Every wrapper puts its cell at g_cell.u_icg.
set_dont_touch [get_cells -hierarchical *u_icg*]

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v
