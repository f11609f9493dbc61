# FINAL STAGE
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl

read_db $out_dir/6_eco.odb
set_dont_use $grade_dont_use

# FILL
# Plain fillers close every row. Decap cells are left out because they would go in after routing.
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies $out_dir

# RESULTS
# The DEF is written before any extraction, which would drop the router's patches.
write_def $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/final.v
write_db $out_dir/final.odb
