# HAND-OFF PARASITICS
# The flow's extractor read 10% more capacitance than sign-off on the same layout and grounds
# the coupling, so the hand-off SPEF is extracted by OpenROAD from the final DEF with the same
# rules and via resistances as sign-off. The kit has one set of rules, which serves every corner.
set out_dir $::env(VIEWS_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/extraction.tcl
source flow/views_cell.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(VIEWS_DEF)

extract_wires 0
write_spef $out_dir/work/extracted.spef
copy_renamed $out_dir/work/extracted.spef $out_dir/${views_cell}_ss.spef {^\*DESIGN "(\S+)"$} \
    [[ord::get_db_block] getName]
foreach corner {tt ff} {
    file copy -force $out_dir/${views_cell}_ss.spef $out_dir/${views_cell}_$corner.spef
}
