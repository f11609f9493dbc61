# FLOORPLAN
set utilization 0.53                        ;# cells and macros over the core, at the floorplan
set aspect 1.4                              ;# core width over height
set core_margin 2.16                        ;# die edge to core, eight rows
set macro_halo 2.0                          ;# rows are cut back this far around every macro
set pin_channel 20.0                        ;# free width in front of a macro's pin edge
set output_strip 20.0                       ;# east of the last tile, for the drain and output registers

# PLACEMENT
set place_density 0.60
set tap_distance 25

# ROUTING
set signal_layers {M2 M7}                   ;# M1 holds cell pins only
set clock_trunk_layers {M6 M7}
set supply_pin_layer M9

# SCAN
set scan_core_chains 7                      ;# chains 0 to 6 on clk_core, chain 7 on clk_in
