# MODE
# SDC_MODE selects func or shift. Times are in ps and capacitances in fF.
if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
}
if {$sdc_mode ni {func shift}} {
    error "unknown SDC_MODE $sdc_mode"
}
source build/grade/grade.tcl

# CLOCKS
if {$sdc_mode eq "func"} {
    set core_period 943
    set in_period 1666
} else {
    set core_period 10000
    set in_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_in -period $in_period [get_ports clk_in]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held by mode, so capture and shift paths are timed in separate modes.
set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -net_delay $grade_net_early
set_timing_derate -late -net_delay $grade_net_late

# Hold at FF carries 3% more late derate on clock cells, which slows the capture clock there.
# Sign-off gives each corner's role. The flow holds both corners in one session and sets
# sdc_fast_clock_aging while it repairs hold.
set fast_role [expr {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"}]
if {$fast_role || ([info exists ::sdc_fast_clock_aging] && $::sdc_fast_clock_aging)} {
    set_timing_derate -late -clock -cell_delay $grade_fast_clock_late
}

# The SRAM macros have typical Liberty only, so they carry a wider derate at every corner.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay $grade_macro_early $sram_cells
set_timing_derate -late -cell_delay $grade_macro_late $sram_cells

# DESIGN RULES
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# INPUT STREAM (clk_in)
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set outside [at_mean_arrival clk_in]
set_input_delay {*}$outside -max 750 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 750 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM (clk_core)
set stream_out [get_ports {m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid}]
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 470 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# SCAN PORTS
# Chain 7 shifts on clk_in and chains 0 to 6 on clk_core. The tester gets a fifth of the period
# on each side in both modes.
set outside [at_mean_arrival clk_in]
set tester_margin [expr {0.2 * $in_period}]
set_input_delay {*}$outside -max $tester_margin [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $tester_margin [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

set outside [at_mean_arrival clk_core]
set tester_margin [expr {0.2 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $tester_margin $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $tester_margin $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# CLOCK CROSSINGS
# The FIFO's Gray pointers and the words that they qualify cross between unrelated clocks. Each
# direction is bounded to the shorter period so that a pointer's bits land within one capture
# cycle, and hold is dropped because the synchronizers take any arrival.
set crossing_bound [expr {min($core_period, $in_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]

# The same bound for the read pointer returning to the write side.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# RESETS
# Both resets are asynchronous pins that reach only synchronizers. rst_core_n clears a reset
# synchronizer in each domain, and rst_in_n clears its clk_in reset synchronizer and feeds a plain
# synchronizer into clk_core. The bound keeps assertion within one core period of every
# synchronizer, and hold is dropped because release is retimed by the synchronizers themselves.
set reset_ports [get_ports {rst_core_n rst_in_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports
