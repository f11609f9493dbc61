# LIBRARIES AT EACH CORNER
# Expects sdc_mode from the stage script. The slow corner comes first, so that reports without a
# corner name read it. The SRAMs have a typical view only, which serves every corner. The FF
# corner has a second SIMPLE release, and only the one that sign-off reads is taken.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}
source build/grade/grade.tcl
if {![info exists corner_names]} {
    set corner_names {ss ff}
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

define_corners {*}$corner_names
foreach corner $corner_names {
    set kit_corner [string toupper $corner]
    foreach flavour $grade_vt_flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$release
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

proc load_constraints {} {
    global sdc_mode
    set ::env(SDC_MODE) $sdc_mode
    read_sdc constraints/keila_dnp.sdc
    source $::platform_dir/setRC.tcl
}

