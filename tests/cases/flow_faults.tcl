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

# A flop of a normals gate moved to the middle of the region of another gate of its stage, in a
# DEF for the floorplan check.
set moved_flop ""
foreach gate [clock_gates] {
    if {![is_normals_stage_gate $gate] || $moved_flop ne ""} {
        continue
    }
    foreach other [clock_gates] {
        if {$other ne $gate && [normals_stage $other] == [normals_stage $gate]
            && [normals_gate_region $other] ne [normals_gate_region $gate]} {
            set moved_flop [lindex [clock_gate_flops $gate] 0]
            set target $other
            break
        }
    }
}
if {$moved_flop eq ""} {
    puts "MISSED normals_flop_moved: no normals stage with gates in two regions"
    incr missed
} else {
    lassign [$moved_flop getLocation] x y
    set status [$moved_flop getPlacementStatus]
    $moved_flop setPlacementStatus PLACED
    lassign [normals_region_box {*}[normals_gate_region $target]] x_low y_low x_high y_high
    $moved_flop setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
    write_def $out_dir/normals_flop_moved.def
    puts "planted [$moved_flop getName] moved into the region of [$target getName]"
    $moved_flop setLocation $x $y
    $moved_flop setPlacementStatus $status
}

# A chain hop to another gate with the wrong number of lockup latches, in a DEF for the floorplan
# check: where the flow puts latches, one is left out and its capturing flop takes the launching
# one straight; where hold repair serves the hops, a latch is put into the first direct hop
# between two gates.
if {$scan_lockup_latches} {
    set latch [$block findInst scan_lockup_3_0]
    if {$latch eq "NULL"} {
        puts "MISSED lockup_latch_wrong: no lockup latch scan_lockup_3_0 to take out"
        incr missed
    } else {
        set launch_net [[$latch findITerm D] getNet]
        set capture_net [[$latch findITerm Q] getNet]
        set captures [lmap iterm [$capture_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $captures {
            $iterm disconnect
            $iterm connect $launch_net
        }
        write_def $out_dir/latch_wrong.def
        puts "planted scan_lockup_3_0 left out of chain 3"
        foreach iterm $captures {
            $iterm disconnect
            $iterm connect $capture_net
        }
    }
} else {
    set hop ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set launch [$driver getInst]
        if {[[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            set hop [list $launch $inst]
            break
        }
    }
    if {$hop eq ""} {
        puts "MISSED lockup_latch_wrong: no direct chain hop between two gates"
        incr missed
    } else {
        lassign $hop launch capture
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] scan_lockup_planted]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect [[$launch findITerm QN] getNet]
        set latch_net [odb::dbNet_create $block scan_lockup_planted_q]
        [$latch findITerm Q] connect $latch_net
        set si [$capture findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect $latch_net
        $latch setLocation {*}[$launch getLocation]
        $latch setPlacementStatus PLACED
        write_def $out_dir/latch_wrong.def
        puts "planted a lockup latch between [$launch getName] and [$capture getName]"
        $si disconnect
        $si connect $old_net
        odb::dbInst_destroy $latch
        odb::dbNet_destroy $latch_net
    }
}

if {$missed > 0} {
    puts "FLOW FAULTS: $missed fault(s) passed unnoticed"
    exit 1
}
puts "FLOW FAULTS: every planted fault stopped the flow"
