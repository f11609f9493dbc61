# LIBRARIES AND DESIGN
# Expects netlist, out_dir and sdc_mode from the stage script; reads the SS corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}
source build/grade/grade.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

foreach flavour $grade_vt_flavours {
    foreach path [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]] {
        read_liberty $path
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

proc load_constraints {} {
    global sdc_mode
    set ::env(SDC_MODE) $sdc_mode
    read_sdc constraints/keila_dnp.sdc
    source $::platform_dir/setRC.tcl
}

set_dont_use $grade_dont_use
