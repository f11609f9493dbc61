# VIAS AT THE CLOCK GATES
# Reads the routing database (GATE_VIAS_DB), which keeps the global router's guides beside the
# detailed wires, and writes for every clock gate how its clock input comes down from the trunk:
#   at global routing, the layers of the net's guides in the gate's routing cell (the via stack
#   that the router planned) and how many gate clock nets plan a stack in the same cell;
#   routed, the cuts of the net within cut_reach of the clock pin, by cut layer, and the cuts of
#   all nets in a box of via_box around the gate against the core's mean in such a box.
# It fails where a gate's clock net has no guides or no cut near its pin, since then the stack
# can't be read.
set db_path $::env(GATE_VIAS_DB)
set out_path $::env(GATE_VIAS_OUT)
set cut_reach 1.0                           ;# um around the clock pin
set via_box 4.0                             ;# um, side of the box around each gate

proc fail {message} {
    puts "GATE VIAS FAIL: $message"
    exit 1
}

read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Routing layers by level, M1 = 1.
set level_of [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set level_of [$layer getName] [$layer getRoutingLevel]
    }
}

# GATES
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    fail "no clock gates in $db_path"
}

# ROUTING CELLS AT A PIN
# Guides are whole routing cells, and a pin may straddle two of them, so a guide serves the pin
# where its box overlaps the pin's.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box pin} {
    return [expr {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
        && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]}]
}

# Guides of every gate clock net, and the routing cells in which each plans a via stack (a guide
# on M1 or M2, where the pins are reached).
set stack_cells [dict create]
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "[$gate getName] has no clock net"
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        fail "clock net [$net getName] of [$gate getName] has no guides; a routing database is needed"
    }
    foreach guide $guides {
        set layer [[$guide getLayer] getName]
        if {[dict get $level_of $layer] <= 2} {
            set box [$guide getBox]
            dict lappend stack_cells "[$box xMin] [$box yMin]" [$net getName]
        }
    }
}

# CUTS OF ALL NETS
# One pass over every wire counts the cuts in via_box squares over the core.
set core [$block getCoreArea]
set square [expr {round($via_box * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $square + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $square + 1}]
set cut_count [dict create]
set cuts_total 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set key "[expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]"
        dict incr cut_count $key
        incr cuts_total
    }
}
if {$cuts_total == 0} {
    fail "no routed cuts in $db_path"
}
set mean_cuts [expr {double($cuts_total) / ($columns * $rows)}]

# EACH GATE
set reach [expr {round($cut_reach * $dbu)}]
set lines {}
set stack_layers [dict create]
set crowd_counts [dict create]
set box_ratios {}
set cut_layers [dict create]
foreach gate $gates {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    lassign [pin_centre $iterm] px py

    # Planned stack: the layers whose guides overlap the pin.
    set planned {}
    set cell ""
    set pin_box [$iterm getBBox]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[overlaps $box $pin_box]} {
            set level [dict get $level_of [[$guide getLayer] getName]]
            lappend planned $level
            if {$level <= 2} {
                set cell "[$box xMin] [$box yMin]"
            }
        }
    }
    set planned [lsort -integer -unique $planned]
    if {[llength $planned] == 0 || $cell eq ""} {
        fail "no guide of [$net getName] reaches the clock pin of [$gate getName]"
    }
    set top [lindex $planned end]
    dict incr stack_layers M$top
    set crowd [llength [lsort -unique [dict get $stack_cells $cell]]]
    dict incr crowd_counts $crowd

    # Routed cuts of the net near the pin, by the lower layer of each cut.
    set near [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "clock net [$net getName] of [$gate getName] is not routed"
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
            set name [[$shape getTechVia] getName]
            set bottom [[[$shape getTechVia] getBottomLayer] getName]
            dict incr near $bottom
            dict incr cut_layers $bottom
        }
    }
    if {[dict size $near] == 0} {
        fail "no cut of [$net getName] within $cut_reach um of the clock pin of [$gate getName]"
    }
    set key "[expr {($px - [$core xMin]) / $square}] [expr {($py - [$core yMin]) / $square}]"
    set box_cuts [expr {[dict exists $cut_count $key] ? [dict get $cut_count $key] : 0}]
    lappend box_ratios [expr {$box_cuts / $mean_cuts}]
    set near_text [join [lmap {layer count} [lsort -stride 2 -index 0 $near] {expr {"$layer:$count"}}] " "]
    lappend lines [format "%-58s %-6s %2d  %-26s %5d  %5.2f" [$gate getName] M$top $crowd $near_text \
        $box_cuts [expr {$box_cuts / $mean_cuts}]]
}

# REPORT
set ratios [lsort -real $box_ratios]
set count [llength $ratios]
set channel [open $out_path w]
puts $channel "# Generated by flow/gate_vias.tcl from $db_path"
puts $channel "clock gates $count"
puts $channel "guides: top layer of the planned stack at the clock pin, gates: [lsort -stride 2 -index 0 $stack_layers]"
puts $channel "guides: gate clock nets planning a stack in one routing cell, gates: [lsort -stride 2 -integer -index 0 $crowd_counts]"
puts $channel "routed: cuts of the gate clock nets within $cut_reach um of the pin, by lower layer: [lsort -stride 2 -index 0 $cut_layers]"
puts $channel [format "routed: cuts of all nets in a %.0f um box at a gate over the core's mean (%d cuts in %d boxes, %.1f a box): median %.2f, largest %.2f" \
    $via_box $cuts_total [expr {$columns * $rows}] $mean_cuts [lindex $ratios [expr {$count / 2}]] [lindex $ratios end]]
puts $channel ""
puts $channel [format "%-58s %-6s %2s  %-26s %5s  %5s" gate stack nets "cuts near the pin" "box" "/mean"]
puts $channel [join $lines \n]
close $channel
puts "GATE VIAS: $count gates, report in $out_path"
