# ROUTED LAYOUT PICTURE
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Supply nets, fill and the layers below M6 are hidden, so that the macros and the M6 and M7
# wiring, clock trunks among it, show at this size.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(FLOW_PICTURE)
