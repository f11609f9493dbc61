lassign $argv views_dir python corners
set cell $::env(VIEWS_CELL)
source flow/settings.tcl

# DIE OF THE LEVEL
# The outline comes from the level's floorplan settings, not from the final DEF, so every view is
# held to the die that the level was built for.
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]
set area [expr {$width * $height}]
set faults {}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ABSTRACT
set text [read_text $views_dir/$cell.lef]
set macros [regexp -all -inline -line {^MACRO (\S+)$} $text]
set sizes [regexp -all -inline -line {^  SIZE (\S+) BY (\S+) ;$} $text]
if {[llength $macros] != 2 || [lindex $macros 1] ne $cell || [llength $sizes] != 3} {
    lappend faults "LEF macros [lmap {- name} $macros {set name}] with [expr {[llength $sizes] / 3}] sizes"
} else {
    lassign $sizes - lef_width lef_height
    if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
        lappend faults "LEF SIZE $lef_width BY $lef_height"
    }
    puts [format "readback: outline: LEF %s SIZE %s BY %s" $cell $lef_width $lef_height]
}

# TIMING MODELS
# The area is written to 0.001 um2.
foreach corner $corners {
    set text [read_text $views_dir/${cell}_$corner.lib]
    set cells [regexp -all -inline -line {^  cell \("?([^")]+)"?\) \{$} $text]
    if {[llength $cells] != 2 || [lindex $cells 1] ne $cell
        || ![regexp -line {^  cell \([^)]+\) \{\n    area : ([0-9.]+);$} $text -> lib_area]} {
        lappend faults "Liberty [string toupper $corner] cells [lmap {- name} $cells {set name}]"
        continue
    }
    if {abs($lib_area - $area) > 0.001} {
        lappend faults "Liberty [string toupper $corner] area $lib_area"
    }
    puts [format "readback: outline: Liberty %s cell %s area %s um2" [string toupper $corner] $cell $lib_area]
}

# LAYOUT
set failed [catch {exec $python flow/views_gds.py check $views_dir/$cell.gds $cell $width $height 2>@1} output]
set lines [lsearch -all -inline -not -exact [split [string trim $output] \n] "child process exited abnormally"]
puts [join $lines \n]
if {$failed} {
    lappend faults "GDS: [lindex $lines end]"
}

if {[llength $faults] > 0} {
    puts [format "readback: outline FAIL against the die %.3f x %.3f um (%.3f um2): %s" $width $height $area \
        [join $faults {, }]]
    exit 1
}
puts [format "readback: outline of %s: LEF, GDS and %d models hold the die %.3f x %.3f um (%.3f um2)" \
    $cell [llength $corners] $width $height $area]
