# BANK POWER OF A DELAY-LINE TRIAL
# Reads a layout written by scripts/delay_line_trial.tcl (TRIAL_DEF) at TT with placement
# estimates, and gives the clock power of the pair's banks on the full-load window of the RTL run
# (TRIAL_SAIF): the pair's stage gates and any trial gates, the tree cells below them and the
# pair's flops, whose clock pins the gates drive. The flops' data pins are held still, since the
# arrangements move no data, so the figures compare clocking alone.
#
# Activity, from the SAIF:
#   gate clock pins          the normals root gate's gated clock
#   a stage gate and its     that stage gate's gated clock
#   direct copies and trees
#   the shared gate          the OR of stage k's enable (stage_valid[k-1]) and stage k+1's, which
#                            is stage_valid[k-1] one cycle longer in each run: its high cycles and
#                            half its toggles. Runs one cycle apart merge in the OR, so this is an
#                            upper bound on the shared gate's clock pulses.
set first_stage $::env(TRIAL_STAGE)
set second_stage [expr {$first_stage + 1}]
set sdc_mode func
set corner_names {tt}
source flow/settings.tcl
source flow/corners.tcl
source flow/clock_nets.tcl

proc fail {message} {
    puts "TRIAL POWER FAIL: $message"
    exit 1
}

read_def $::env(TRIAL_DEF)
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement
set block [ord::get_db_block]

# SAIF ENTRIES
# Full hierarchical names below the bench's design instance, with escapes removed.
set wanted [list u_cg_normals.gated_clock \
    "u_normals.g_stage\[$first_stage\].u_cg_stage.gated_clock" \
    "u_normals.g_stage\[$second_stage\].u_cg_stage.gated_clock" \
    "u_normals.stage_valid\[[expr {$first_stage - 1}]\]"]
set entry [dict create]
set channel [open $::env(TRIAL_SAIF) r]
set path {}
set levels {}
set duration_ps 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> value]} {
        set duration_ps $value
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend levels instance
        lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\(NET} $line]} {
        lappend levels net
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
        set key [join [concat [lrange $path 2 end] [list [string map {\\ {}} $name]]] .]
        if {$key in $wanted} {
            dict set entry $key [list $low $high $toggles]
        }
    } elseif {$line eq ")"} {
        if {[lindex $levels end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set levels [lrange $levels 0 end-1]
    }
}
close $channel
if {$duration_ps == 0} {
    fail "no duration in $::env(TRIAL_SAIF)"
}
foreach key $wanted {
    if {![dict exists $entry $key]} {
        fail "no activity for $key in $::env(TRIAL_SAIF)"
    }
}
set period [get_property [get_clocks clk_core] period]
set cycles [expr {double($duration_ps) / $period}]

# Activity as transitions per clock period.
proc clock_rate {key} {
    global entry duration_ps period
    return [expr {double([lindex [dict get $entry $key] 2]) * $period / $duration_ps}]
}
set root_rate [clock_rate u_cg_normals.gated_clock]
set stage_rate($first_stage) [clock_rate "u_normals.g_stage\[$first_stage\].u_cg_stage.gated_clock"]
set stage_rate($second_stage) [clock_rate "u_normals.g_stage\[$second_stage\].u_cg_stage.gated_clock"]
lassign [dict get $entry "u_normals.stage_valid\[[expr {$first_stage - 1}]\]"] low high toggles
set or_pulses [expr {double($high) / $period + $toggles / 2.0}]
set shared_rate [expr {2.0 * $or_pulses / $cycles}]

# BANK
proc stage_gate {stage} {
    set name "u_normals.g_stage\[$stage\].u_cg_stage.g_cell.u_icg"
    foreach gate [clock_gates] {
        if {[string map {\\ {}} [$gate getName]] eq $name} {
            return $gate
        }
    }
    fail "no gate for normals stage $stage"
}
set gates [list [stage_gate $first_stage] $stage_rate($first_stage) [stage_gate $second_stage] $stage_rate($second_stage)]
foreach {name rate} [list trial_first $stage_rate($first_stage) trial_second $stage_rate($second_stage) \
        trial_shared $shared_rate] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend gates $inst $rate
    }
}
set arrangement [expr {[llength $gates] == 4 ? "base" : ([llength $gates] == 6 ? "shared" : "direct")}]

set cells [dict create]
foreach {gate rate} $gates {
    dict set cells [$gate getName] gates
    set_power_activity -pins [sta::db_to_sta_pin [$gate findITerm CLK]] -clock clk_core -activity $root_rate -duty 0.5
    set pins [list [sta::db_to_sta_pin [$gate findITerm GCLK]]]
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend pins [sta::db_to_sta_pin $iterm]
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
                dict set cells [$load getName] tree
                set output [$load findITerm Y]
                lappend pins [sta::db_to_sta_pin $output]
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set cells [$load getName] flops
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal] || [[$pin getMTerm] getName] in {D SI}} {
                        set_power_activity -pins [sta::db_to_sta_pin $pin] -activity 0 -duty 0
                    }
                }
            }
        }
    }
    set_power_activity -pins $pins -clock clk_core -activity $rate -duty [expr {$rate / 4.0}]
}
set either [$block findInst trial_either]
if {$either ne "NULL"} {
    dict set cells trial_either gates
}

# POWER
set scene [sta::cmd_scene]
foreach kind {gates tree flops} {
    set count($kind) 0
    set mw($kind) 0.0
}
dict for {name kind} $cells {
    set inst [$block findInst $name]
    lassign [sta::instance_power [sta::db_to_sta_inst $inst] $scene] internal switching leakage total
    set mw($kind) [expr {$mw($kind) + 1e3 * $total}]
    incr count($kind)
}
if {$count(flops) == 0} {
    fail "no flops below the pair's gates"
}
set channel [open $::env(TRIAL_POWER_OUT) w]
puts $channel "# Generated by scripts/delay_line_power.tcl from $::env(TRIAL_DEF), TT, placement estimates"
puts $channel [format "arrangement %s, stages %d and %d, clock pulses per cycle: stage %d %.3f, stage %d %.3f, shared at most %.3f" \
    $arrangement $first_stage $second_stage $first_stage [expr {$stage_rate($first_stage) / 2}] \
    $second_stage [expr {$stage_rate($second_stage) / 2}] [expr {$shared_rate / 2}]]
set total 0.0
foreach kind {gates tree flops} {
    puts $channel [format "%-6s %4d cells %8.4f mW" $kind $count($kind) $mw($kind)]
    set total [expr {$total + $mw($kind)}]
}
puts $channel [format "bank   %4d cells %8.4f mW" [dict size $cells] $total]
close $channel
puts "TRIAL POWER: $arrangement [format %.4f $total] mW"
