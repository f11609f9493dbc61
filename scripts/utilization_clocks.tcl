set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128}
set out_file $::env(OWN_OUT)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach flavour {RVT LVT SLVT} {
    foreach path [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*]] {
        read_liberty $path
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_def $::env(OWN_DEF)

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
array set count {cells 0 taps 0 fill 0 macros 0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match fakeram* $name]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind cells
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($kind)
}
if {$count(cells) == 0 || $core_um2 <= 0} {
    puts "ERROR: no cells or no core in $::env(OWN_DEF)"
    exit 1
}
set utilization [expr {($area(cells) + $area(taps) + $area(macros)) / $core_um2}]
set density [expr {($area(cells) + $area(taps)) / ($core_um2 - $area(macros))}]

# CLOCKS
# Latencies are the tree's own delays at SS, so the grade's derates are taken off after the
# constraints are read. Without a SPEF the nets get placement estimates.
set ::env(SDC_MODE) func
read_sdc constraints/keila_dnp.sdc
unset_timing_derate
source $platform_dir/setRC.tcl
if {$::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    set parasitics "extracted ($::env(OWN_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
set clock_file [file rootname $out_file].clocks
report_clock_latency -digits 1 > $clock_file
report_clock_skew -setup -digits 1 >> $clock_file
report_clock_skew -hold -digits 1 >> $clock_file

# REPORT
set channel [open $out_file w]
puts $channel "layout $::env(OWN_DEF)"
puts $channel [format "core %.1f um2, %d instances unplaced" $core_um2 $unplaced]
puts $channel [format "%-12s %8s %12s %8s" kind count "area um2" "of core"]
foreach kind {cells taps fill macros} {
    puts $channel [format "%-12s %8d %12.1f %7.1f%%" $kind $count($kind) $area($kind) \
        [expr {100 * $area($kind) / $core_um2}]]
}
puts $channel [format "utilization (cells, taps, macros over the core) %.1f%%" [expr {100 * $utilization}]]
puts $channel [format "cell density (cells and taps over the core less macros) %.1f%%" [expr {100 * $density}]]
puts $channel "clocks at SS without derates, parasitics: $parasitics"
set clocks [open $clock_file r]
puts -nonewline $channel [read $clocks]
close $clocks
close $channel
