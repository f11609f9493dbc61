#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/grade.tcl TARGETS OUTDIR"
    exit 2
}
lassign $argv targets_file out_dir
source $targets_file

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts stderr "GRADE ERROR: $text"
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# KIT DONT-USE LIST
set kit_dont_use {}
foreach line [split [read_text $platform/config.mk] \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)$} $line -> operator value]} {
        if {$operator eq "="} {
            set kit_dont_use {}
        }
        lappend kit_dont_use {*}$value
    }
}
if {[llength $kit_dont_use] == 0} {
    fail "no DONT_USE_CELLS found in $platform/config.mk"
}
foreach pattern $kit_dont_use {
    if {$pattern ni $target(dont_use_base)} {
        fail "kit dont-use entry $pattern is missing from the grade's list"
    }
}

# LIBERTY AT SS
proc lookup {index_1 index_2 values x y} {
    set i [bracket $index_1 $x]
    set j [bracket $index_2 $y]
    set x0 [lindex $index_1 $i]
    set x1 [lindex $index_1 [expr {$i + 1}]]
    set y0 [lindex $index_2 $j]
    set y1 [lindex $index_2 [expr {$j + 1}]]
    set v00 [lindex $values $i $j]
    set v01 [lindex $values $i [expr {$j + 1}]]
    set v10 [lindex $values [expr {$i + 1}] $j]
    set v11 [lindex $values [expr {$i + 1}] [expr {$j + 1}]]
    set tx [expr {($x - $x0) / double($x1 - $x0)}]
    set ty [expr {($y - $y0) / double($y1 - $y0)}]
    return [expr {(1 - $tx) * (1 - $ty) * $v00 + (1 - $tx) * $ty * $v01
                  + $tx * (1 - $ty) * $v10 + $tx * $ty * $v11}]
}

proc bracket {index value} {
    set last [expr {[llength $index] - 2}]
    for {set k 0} {$k < $last} {incr k} {
        if {$value <= [lindex $index [expr {$k + 1}]]} {
            return $k
        }
    }
    return $last
}

proc numbers {text} {
    regsub -all {[",\\]} $text " " text
    return [regexp -all -inline {[-+0-9.eE]+} $text]
}

proc finish_cell {} {
    global cell arcs input_caps clock_pins target slew_report added
    if {$cell eq "" || [llength $arcs] == 0} {
        return
    }
    # The load is the largest data input of the cell, since a like cell may be driven through any
    # of them. Each arc is read at the worst slew that the grade allows on its input pin: the
    # clock limit for an arc from a clock edge, the data limit for every other arc.
    set load 0.0
    dict for {pin caps} $input_caps {
        if {$pin ni $clock_pins} {
            set load [expr {max($load, [tcl::mathfunc::max {*}$caps])}]
        }
    }
    if {$load == 0.0} {
        return
    }
    set worst 0.0
    foreach arc $arcs {
        lassign $arc kind index_1 index_2 rows
        set slew_in [expr {$kind eq "clock" ? $target(max_transition_clock) : $target(max_transition_data)}]
        set worst [expr {max($worst, [lookup $index_1 $index_2 $rows $slew_in $load])}]
    }
    lappend slew_report [format "%-28s %6.2f fF %7.1f ps" $cell $load $worst]
    if {$worst > $target(self_load_slew_max)} {
        foreach pattern $target(dont_use_base) {
            if {[string match $pattern $cell]} {
                return
            }
        }
        lappend added $cell
    }
}

set lib_min_transition 1e9
set slew_report {}
set added {}
set cell ""

foreach flavour $target(vt_flavours) {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]
    if {[llength $files] == 0} {
        fail "no SS Liberty for $flavour in $lib_dir"
    }
    foreach path [lsort $files] {
        set table ""
        foreach line [split [read_text $path] \n] {
            set line [string trim $line]

            # table body
            if {$table ne ""} {
                append table " $line"
                if {[string match "*values*" $table] && [string match "*);*" $line]} {
                    regexp {index_1\s*\(\s*"([^"]*)"} $table -> index_1
                    regexp {index_2\s*\(\s*"([^"]*)"} $table -> index_2
                    set rows {}
                    regexp {values\s*\((.*)\)} $table -> values_text
                    foreach row [regexp -all -inline {"[^"]*"} $values_text] {
                        lappend rows [numbers $row]
                    }
                    lappend arcs [list $arc_kind [numbers $index_1] [numbers $index_2] $rows]
                    set table ""
                }
                continue
            }

            # limits
            if {[regexp {^(default_)?max_transition\s*:\s*([0-9.eE+-]+)} $line -> -> value]} {
                set lib_min_transition [expr {min($lib_min_transition, $value)}]
                continue
            }

            # cells, pins and arcs
            if {[regexp {^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
                finish_cell
                set cell $name
                set arcs {}
                set input_caps {}
                set clock_pins {}
                set direction ""
                continue
            }
            if {$cell eq ""} {
                continue
            }
            if {[regexp {^pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
                set direction ""
                set arc_kind data
            } elseif {[regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
            } elseif {[regexp {^clock\s*:\s*true} $line]} {
                lappend clock_pins $pin
            } elseif {$direction eq "input"
                      && [regexp {^(rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)} $line -> -> value]} {
                dict lappend input_caps $pin $value
            } elseif {[regexp {^related_pin} $line]} {
                set arc_kind data
            } elseif {[regexp {^timing_type\s*:\s*"?(\w+)"?} $line -> timing_type]} {
                if {[string match *edge* $timing_type]} {
                    set arc_kind clock
                }
            } elseif {$direction eq "output" && [regexp {^(rise|fall)_transition\s*\(} $line]} {
                set table $line
            }
        }
        finish_cell
        set cell ""
    }
}

# TRANSITION LIMITS
foreach kind {data clock} {
    if {$target(max_transition_$kind) > $lib_min_transition} {
        fail "max transition on $kind paths ($target(max_transition_$kind) ps) is above the Liberty's $lib_min_transition ps"
    }
}
if {$target(self_load_slew_max) > $target(max_transition_data)} {
    fail "self-load slew bound $target(self_load_slew_max) ps is above the data transition limit"
}

# DERATES
# The kit sets no derates, so its early and late factors are 1.0.
foreach kind {cell net} {
    if {$target(${kind}_early) > 1.0} {
        fail "early $kind derate $target(${kind}_early) is above the kit's 1.0"
    }
    if {$target(${kind}_late) < 1.0} {
        fail "late $kind derate $target(${kind}_late) is below the kit's 1.0"
    }
}
if {$target(macro_extra) < 0.0} {
    fail "macro derate margin $target(macro_extra) is negative"
}
if {$target(fast_clock_aging) < 0.0} {
    fail "aging on fast-corner clocks $target(fast_clock_aging) is negative"
}

# THRESHOLD VOLTAGE MIX
if {$target(slvt_share_max) > 1.0 || $target(slvt_share_max) < 0.0} {
    fail "SLVT share $target(slvt_share_max) is outside 0 to 1"
}

if {[llength $failures] > 0} {
    puts stderr "GRADE FAIL: [llength $failures] value(s) would loosen the kit"
    exit 1
}

# RESULTS
file mkdir $out_dir
set dont_use [concat $target(dont_use_base) [lsort $added]]

set channel [open $out_dir/grade.tcl w]
puts $channel "set grade_cell_early $target(cell_early)"
puts $channel "set grade_cell_late $target(cell_late)"
puts $channel "set grade_net_early $target(net_early)"
puts $channel "set grade_net_late $target(net_late)"
puts $channel "set grade_fast_clock_late [expr {$target(cell_late) + $target(fast_clock_aging)}]"
puts $channel "set grade_macro_early [expr {$target(cell_early) - $target(macro_extra)}]"
puts $channel "set grade_macro_late [expr {$target(cell_late) + $target(macro_extra)}]"
puts $channel "set grade_max_transition_data $target(max_transition_data)"
puts $channel "set grade_max_transition_clock $target(max_transition_clock)"
puts $channel "set grade_slvt_share_max $target(slvt_share_max)"
puts $channel "set grade_vt_flavours [list $target(vt_flavours)]"
puts $channel "set grade_dont_use [list $dont_use]"
close $channel

set channel [open $out_dir/dont_use.txt w]
puts $channel [join $dont_use \n]
close $channel

set channel [open $out_dir/self_load_slew.txt w]
puts $channel "# cell, largest data input capacitance, worst output slew into it at SS"
puts $channel [join [lsort $slew_report] \n]
close $channel

puts "grade: kit dont-use [llength $kit_dont_use] patterns, [llength $added] cells added\
      (self-load slew over $target(self_load_slew_max) ps at SS), Liberty transition limit $lib_min_transition ps"
puts "grade: written to $out_dir"
