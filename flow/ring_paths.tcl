# TILE RING PATHS
# Worst setup path of each group that the ring changed, at SS, on RING_DB: placement estimates for
# a placed database, global-route estimates for a routed one.
set out_dir $::env(FLOW_OUT_DIR)
set sdc_mode func
source flow/settings.tcl
source flow/setup.tcl
source flow/checks.tcl

read_db $::env(RING_DB)
read_constraints_strictly
if {[string match *3_place* $::env(RING_DB)]} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

proc ring_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "ring paths: no cell matches $pattern"
    }
    return $cells
}

proc ring_pins {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        error "ring paths: no pin matches $pattern"
    }
    return $pins
}

# GROUPS
set groups [list \
    "tile macro address pins" [list -to [ring_pins u_tiles.u_tile*.u_macro/addr_in*]] \
    "tile macro enables" [list -to [ring_pins u_tiles.u_tile*.u_macro/ce_in]] \
    "drain read places" [list -to [ring_cells u_drain.*place*]] \
    "drain tile queue" [list -to [ring_cells u_drain.tile_queue*]] \
    "drain current tile" [list -to [ring_cells u_drain.current_*]] \
    "free counts" [list -to [ring_cells u_tiles.free_places*]] \
    "credits" [list -to [ring_cells u_tiles.credit_ok*]] \
    "open tile counts" [list -to [ring_cells u_tiles.open_pairs*]] \
    "issue from credits" [list -from [ring_cells u_tiles.credit_ok*]] \
]

set channel [open $::env(RING_OUT) w]
puts $channel [format "%-26s %9s  %s" group "slack ps" "worst path"]
foreach {name arguments} $groups {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments] 0]
    if {$path eq ""} {
        error "ring paths: no timed path for $name"
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-26s %9.1f  %s -> %s" $name $slack $start $end]
}
close $channel
