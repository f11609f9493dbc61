# PLACED LAYOUT PICTURE
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Supply nets are hidden and cells shown as a density map, since single cells are below a pixel.

save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(FLOW_PICTURE)
