# eqcheck job file: tclsh tools/equiv_job.tcl JOB THREADS LIBERTY...
set libraries [lassign $argv job threads]
set channel [open $job w]

# DESIGNS
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'keila_dnp'"
puts $channel "verilog_design2_top: 'keila_dnp'"
puts $channel "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $channel "coarse_cells: true"
puts $channel "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]"

# CLAIM
# The RTL indexes three-entry arrays with two bits (one per pyramid level), and the reference reads
# the fourth entry as x. Under golden_x: free the netlist would have to match every value of such an
# x, which no netlist can, and the search ran out of budget. Under dont_care it may take any value.
puts $channel "mode: replace"
puts $channel "golden_x: dont_care"
puts $channel "clock: \['clk_core', 'clk_in'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"

# SEARCH
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 900"
puts $channel "report_json: report.json"
close $channel
