# FLOORPLAN
set utilization 0.53                        ;# cells and macros over the core, at the floorplan
set aspect 1.4                              ;# core width over height
set core_margin 2.16                        ;# die edge to core, eight rows

# Each grade's outline was derived once from its own netlist at 53% and 1.4:1, and is fixed
# here so that a later netlist keeps it.
set level $::env(FLOW_LEVEL)
switch $level {
    keila_dnp {
        set core_width 240.786              ;# um, 4,459 sites; die 245.106 x 176.310 um
        set core_height 171.990             ;# um, 637 rows
        set reset_sync_centred 0
        set supply_row_offset 2.0           ;# um, first M8 strap pair above the core edge
        set seed_orientation R0             ;# pins west
    }
    keila_dnp_13taps {
        set core_width 248.346              ;# um, 4,599 sites; die 252.666 x 181.710 um
        set core_height 177.390             ;# um, 657 rows
        # Left to the placer, the core reset synchronizer settled in the north-west, and its
        # tree reached the drain in the east strip 67 ps late at placement.
        set reset_sync_centred 1
        # At the 9-tap offset the last VDD strap on M8 lay 21.6 um below the north edge, where the
        # level-row macros draw their current, and sign-off read 2.46% of static drop on VDD
        # against 1.73% on VSS. This offset puts a strap of each rail within 3.6 um of the edge.
        set supply_row_offset 1.0
        # The 13-tap filter fills more of the west half, and the placer put the seed table's
        # read registers east of it, behind a west-facing pin edge (32 of 74 cells).
        set seed_orientation MY
    }
    default {
        error "settings: unknown level $level"
    }
}
set macro_halo 2.0                          ;# rows are cut back this far around every macro
set pin_channel 20.0                        ;# free width in front of a macro's pin edge
set output_strip 20.0                       ;# east of the last tile, for the drain and output registers

# PLACEMENT
set place_density 0.60
set place_keep_resize 0                     ;# overflow below which timed placement keeps its buffers
set tap_distance 25

# CLOCK TREE
set root_gates {u_cg_window u_cg_shared u_cg_normals u_cg_down u_cg_tiles}
set root_gate_reach 10                      ;# um from the clk_core pin, the five gates in one row
# A bank gate should stand where a leaf buffer of its own bank would, so it may lie no farther
# from the centroid of its flops than one leaf cluster is wide.
set bank_gate_reach 30                      ;# um, equal to clock_cluster_diameter
set clock_max_skew 40                       ;# ps, the whole tree with its routing reserve
set clock_max_slew 50                       ;# ps aim of the tree builder at SS
set power_recovery_margin 15                ;# ps of setup slack kept at SS by power recovery after the tree
set clock_size_aim 45                       ;# ps at SS on estimates after the SRAM taps, for 55 ps extracted
set clock_cluster_diameter 30               ;# um, so that no leaf net reaches around a macro
set clock_cluster_size 32                   ;# sinks a leaf, so that its driver can still grow
set sram_tap_levels 3                       ;# tree stages by which an SRAM's clock leads its registers
set sram_tap_buffer BUFx10_ASAP7_75t_L      ;# of the tree's family
# The tree is built of LVT buffers. Left to pick, the tree builder took RVT ones. In the layout
# trials an LVT tree was 60 to 80 ps faster, needed fewer delay buffers in the free tree, whose
# cells toggle while the block is idle, and added about 0.02 mW of leakage at TT.
set clock_tree_cells [lmap size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    string cat $size _ASAP7_75t_L
}]
set clock_root_cell BUFx24_ASAP7_75t_L
set sram_tap_reach 50                       ;# um between buffers on the way to an SRAM
set hold_margin 10                          ;# ps, at FF after the tree
set normals_region_size 30                  ;# um, no wider than a leaf cluster
set normals_copy_min_flops 8               ;# fewer of a stage's flops in a region join the nearest copy
set port_buffer BUFx4_ASAP7_75t_R

# ROUTING
set signal_layers {M2 M7}                   ;# M1 holds cell pins only
set clock_trunk_layers {M6 M7}
set clock_leaf_layers {M2 M5}
set supply_pin_layer M9

# SCAN
set scan_core_chains 7                      ;# chains 0 to 6 on clk_core, chain 7 on clk_in
set scan_lockup_master DLLx1_ASAP7_75t_R    ;# open while the launching clock is low
set scan_lockup_latches 0                   ;# 1: a lockup latch at each change of gate; 0: hold repair serves it

# FILL
set fill_masters [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
