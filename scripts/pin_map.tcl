if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/pin_map.tcl DEF"
    exit 2
}
set def_file [lindex $argv 0]
if {![file readable $def_file]} {
    puts "PIN MAP FAIL: cannot read $def_file"
    exit 1
}

# DIE AND PINS
# Only the head of the DEF is read, up to the end of its PINS section.
set channel [open $def_file r]
set units 0
set die {}
set pins {}
set in_pins 0
set pin {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
        set pin [dict create name $name direction "" use SIGNAL layers {} x 0 y 0]
        if {[regexp {DIRECTION (\w+)} $rest -> direction]} {
            dict set pin direction $direction
        }
        if {[regexp {USE (\w+)} $rest -> use]} {
            dict set pin use $use
        }
        continue
    }
    if {[regexp {^\s*\+ DIRECTION (\w+)} $line -> direction]} {
        dict set pin direction $direction
    }
    if {[regexp {\+ USE (\w+)} $line -> use]} {
        dict set pin use $use
    }
    if {[regexp {\+ LAYER (\S+)} $line -> layer]} {
        if {$layer ni [dict get $pin layers]} {
            dict lappend pin layers $layer
        }
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> -> x y]} {
        dict set pin x $x
        dict set pin y $y
    }
    if {[string match "*;*" $line] && [dict size $pin] > 0} {
        lappend pins $pin
        set pin {}
    }
}
close $channel
if {$units == 0 || [llength $die] != 4 || [llength $pins] == 0} {
    puts "PIN MAP FAIL: no units, die area or pins in $def_file"
    exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# SIDE OF EACH PIN
# A pin belongs to the edge it is nearest to. Supply pins cover the die and are listed apart.
proc side_of {x y} {
    global die_x0 die_y0 die_x1 die_y1
    set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east \
                       [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
    set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    return $best
}

proc position_um {side x y} {
    global units
    return [expr {double($side in {west east} ? $y : $x) / $units}]
}

# GROUPS BY BUS
set groups {}
foreach pin $pins {
    set name [dict get $pin name]
    set bus [regsub {\[\d+\]$} $name {}]
    if {[dict get $pin use] in {POWER GROUND}} {
        set side grid
        set position 0.0
    } else {
        set side [side_of [dict get $pin x] [dict get $pin y]]
        set position [position_um $side [dict get $pin x] [dict get $pin y]]
    }
    set key [list $bus [dict get $pin direction] $side [join [dict get $pin layers] ,]]
    dict lappend groups $key $position
}

puts [format "die %.3f x %.3f um, %d pins" [expr {double($die_x1 - $die_x0) / $units}] \
    [expr {double($die_y1 - $die_y0) / $units}] [llength $pins]]
puts [format "%-22s %-7s %5s %-6s %-8s %s" pin direction count side layers "span along the edge (um)"]
foreach key [lsort -index 2 [dict keys $groups]] {
    lassign $key bus direction side layers
    set positions [lsort -real [dict get $groups $key]]
    set span [format "%.2f to %.2f" [lindex $positions 0] [lindex $positions end]]
    if {$side eq "grid"} {
        set span "straps over the die"
    }
    puts [format "%-22s %-7s %5d %-6s %-8s %s" $bus [string tolower $direction] [llength $positions] \
        $side $layers $span]
}
