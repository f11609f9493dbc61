# Delay-line hops of one normals stage pair on a placed database, through the tree stage up to
# hold repair, in one of three arrangements given by TRIAL_KIND:
#   base      the placement as it is
#   direct    a copy of each stage gate for the pair's flops of one region, driving them with no
#             buffer below it
#   shared    one gate for the pair's delay-line flops of that region, on the OR of both enables,
#             driving them with no buffer below it
# Writes the hold slack at FF of every hop of the pair, and of the hops within the region, and
# the layout after the tree (TRIAL_DEF) for the bank power of scripts/delay_line_power.tcl.
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/corners.tcl
source flow/checks.tcl
source flow/sram_clock.tcl
source flow/clock.tcl

set kind $::env(TRIAL_KIND)
set first_stage $::env(TRIAL_STAGE)
set second_stage [expr {$first_stage + 1}]
if {$kind ni {base direct shared}} {
    error "trial: unknown arrangement $kind"
}

read_db $::env(TRIAL_DB)
set_dont_use $grade_dont_use
read_constraints_strictly
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_wire_rc -clock -layers {M2 M3}
set block [ord::get_db_block]
set db [ord::get_db]

# PAIR
proc stage_gate {stage} {
    foreach gate [clock_gates] {
        if {[string map {\\ {}} [$gate getName]] eq "u_normals.g_stage\[$stage\].u_cg_stage.g_cell.u_icg"} {
            return $gate
        }
    }
    error "trial: no gate for normals stage $stage"
}

# A hop is a flop of the second stage whose D pin the QN pin of a first-stage flop drives.
set first_gate [stage_gate $first_stage]
set second_gate [stage_gate $second_stage]
set first_flops [dict create]
foreach flop [clock_gate_flops $first_gate] {
    dict set first_flops [$flop getName] $flop
}
set hops {}
foreach flop [clock_gate_flops $second_gate] {
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $first_flops [[$driver getInst] getName]]} {
        lappend hops [list [$driver getInst] $flop]
    }
}
if {[llength $hops] == 0} {
    error "trial: stages $first_stage and $second_stage share no delay-line hop"
}

# REGION
# The region that holds most of the pair's capturing flops.
set count_of [dict create]
foreach hop $hops {
    set box [[lindex $hop 1] getBBox]
    dict incr count_of [normals_region [$box xMin] [$box yMin]]
}
set region ""
dict for {candidate count} $count_of {
    if {$region eq "" || $count > [dict get $count_of $region]} {
        set region $candidate
    }
}
set local {}
foreach hop $hops {
    set box [[lindex $hop 1] getBBox]
    if {[normals_region [$box xMin] [$box yMin]] eq $region} {
        lappend local $hop
    }
}
puts "trial: [llength $hops] hops of stages $first_stage and $second_stage, [llength $local] in region $region"

# ARRANGEMENT
proc new_gate {name master clock enable test flops} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $net
    }
    $gate setLocation {*}[[lindex $flops 0] getLocation]
    $gate setPlacementStatus PLACED
    return $gate
}

set launch [lmap hop $local {lindex $hop 0}]
set capture [lmap hop $local {lindex $hop 1}]
set trial_nets {}
if {$kind eq "direct"} {
    foreach gate [list $first_gate $second_gate] flops [list $launch $capture] suffix {first second} {
        set copy [new_gate trial_$suffix ICGx4_ASAP7_75t_R [[$gate findITerm CLK] getNet] \
            [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet] $flops]
        lappend trial_nets [[$copy findITerm GCLK] getNet]
    }
} elseif {$kind eq "shared"} {
    set either [odb::dbNet_create $block trial_either_enable]
    set or [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] trial_either]
    [$or findITerm A] connect [[$first_gate findITerm ENA] getNet]
    [$or findITerm B] connect [[$second_gate findITerm ENA] getNet]
    [$or findITerm Y] connect $either
    $or setLocation {*}[[lindex $capture 0] getLocation]
    $or setPlacementStatus PLACED
    set copy [new_gate trial_shared ICGx4_ASAP7_75t_R [[$first_gate findITerm CLK] getNet] $either \
        [[$first_gate findITerm SE] getNet] [concat $launch $capture]]
    lappend trial_nets [[$copy findITerm GCLK] getNet]
}

# TREE
# As in the tree stage, up to the hold repair.
place_bank_gates
detailed_placement
set detached [sram_clock_detach]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size
sram_clock_attach $detached $sram_tap_buffer $sram_tap_levels $sram_tap_reach

# A trial gate drives its flops itself: every buffer that the tree put below it goes.
set removed 0
foreach net $trial_nets {
    set front [list $net]
    set sinks {}
    while {[llength $front] > 0} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend front [[$inst findITerm Y] getNet]
                $iterm disconnect
                odb::dbInst_destroy $inst
                incr removed
            } else {
                lappend sinks $iterm
            }
        }
        if {$current ne $net} {
            odb::dbNet_destroy $current
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "trial: $removed tree buffers removed below the trial gates"
detailed_placement

set ::clock_tree_built 1
read_constraints_strictly
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement

# HOLD OF THE HOPS
set_fast_clock_aging 1
set channel [open $::env(TRIAL_OUT) w]
puts $channel "arrangement $kind, stages $first_stage and $second_stage, region $region, [llength $local] of [llength $hops] hops local"
foreach group {all local} list [list $hops $local] {
    set slacks [lsort -real [lmap hop $list {get_property [sta::db_to_sta_pin [[lindex $hop 1] findITerm D]] slack_min}]]
    set missed [llength [lmap slack $slacks {expr {$slack < $hold_margin ? $slack : [continue]}}]]
    puts $channel [format "%-5s hops %3d  worst %6.1f  median %6.1f  under %.0f ps margin %3d" $group [llength $slacks] \
        [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $hold_margin $missed]
}
foreach hop $local {
    set clock_launch [get_property [sta::db_to_sta_pin [[lindex $hop 0] findITerm CLK]] arrival_min_rise]
    set clock_capture [get_property [sta::db_to_sta_pin [[lindex $hop 1] findITerm CLK]] arrival_max_rise]
    puts $channel [format "hop %-40s %6.1f ps, clocks %6.1f / %6.1f" [[lindex $hop 1] getName] \
        [get_property [sta::db_to_sta_pin [[lindex $hop 1] findITerm D]] slack_min] $clock_launch $clock_capture]
}
set_fast_clock_aging 0
close $channel

# LAYOUT FOR THE BANK POWER
write_def $::env(TRIAL_DEF)
