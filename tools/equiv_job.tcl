# Writes the eqcheck job: tclsh tools/eqcheck_job.tcl JOB THREADS LIBERTY...
set libraries [lassign $argv job threads]
set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'keila_dnp'"
puts $channel "verilog_design2_top: 'keila_dnp'"
puts $channel "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk_core', 'clk_in'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 2400"
puts $channel "report_json: report.json"
close $channel
