# Plants each fault that the flow must stop on into the placed database, one at a time, and
# expects the flow's own check to raise it.
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/clock.tcl
read_db $out_dir/3_place.odb
set missed 0

proc expect_failure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "caught $name: [string range $message 0 160]"
    } else {
        puts "MISSED $name"
        incr ::missed
    }
}

# A constraint that matches nothing.
rename load_constraints load_constraints_plain
proc load_constraints {} {
    load_constraints_plain
    set_false_path -to [get_ports no_such_port]
}
expect_failure unmatched_constraint read_constraints_strictly
rename load_constraints {}
rename load_constraints_plain load_constraints
read_constraints_strictly

# An output without its delay.
unset_output_delay -clock [get_clocks clk_core] [get_ports {m_axis_tdata[5]}]
expect_failure unconstrained_endpoint {check_constrained $out_dir}
read_constraints_strictly

# A macro moved half out of the core.
set block [ord::get_db_block]
set macro [$block findInst [get_full_name [get_cells *u_shared*u_seed*u_macro]]]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {[[$block getCoreArea] xMax] - 1000}] $y
expect_failure illegal_macro check_macros
$macro setLocation $x $y
$macro setPlacementStatus LOCKED

# A cell whose supply pin is left open.
set victim [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_normals.*] 0]
[[$block findInst $victim] findITerm VDD] disconnect
expect_failure unconnected_supply {check_supplies $out_dir}

# A clock gate moved away from its bank, or a root gate away from the clock pin, in a DEF for the
# floorplan check.
set gate ""
foreach inst [clock_gates] {
    if {$gate eq "" || ([string first . [clock_gate_instance $inst]] >= 0 && ![is_normals_stage_gate $inst])} {
        set gate $inst
    }
}
lassign [$gate getLocation] x y
set shift [expr {round(3 * $bank_gate_reach * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set status [$gate getPlacementStatus]
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + $shift < [$core xMax] ? $x + $shift : $x - $shift}] $y
write_def $out_dir/gate_moved.def
puts "planted [clock_gate_instance $gate] moved [expr {3 * $bank_gate_reach}] um"
$gate setLocation $x $y
$gate setPlacementStatus $status

# A lockup latch left out of a chain, its capturing flop taken straight from the launching one,
# in a DEF for the floorplan check.
set latch [$block findInst scan_lockup_3_0]
if {$latch eq "NULL"} {
    puts "MISSED lockup_latch_left_out: no lockup latch scan_lockup_3_0 to take out"
    incr missed
} else {
    set launch_net [[$latch findITerm D] getNet]
    set capture_net [[$latch findITerm Q] getNet]
    set captures [lmap iterm [$capture_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $captures {
        $iterm disconnect
        $iterm connect $launch_net
    }
    write_def $out_dir/latch_left_out.def
    puts "planted scan_lockup_3_0 left out of chain 3"
    foreach iterm $captures {
        $iterm disconnect
        $iterm connect $capture_net
    }
}

if {$missed > 0} {
    puts "FLOW FAULTS: $missed fault(s) passed unnoticed"
    exit 1
}
puts "FLOW FAULTS: every planted fault stopped the flow"
