if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/sim_cells.tcl MODEL_DIR OUT_FILE"
    exit 2
}
lassign $argv model_dir out_file

set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $sources] < 5} {
    puts stderr "sim_cells: expected five model files in $model_dir, found [llength $sources]"
    exit 1
}

# SPLIT INTO PRIMITIVES AND MODULES
set primitives {}
set modules {}
foreach path $sources {
    set channel [open $path r]
    set kind ""
    foreach line [split [read $channel] \n] {
        if {$kind eq "" && [regexp {^(primitive|module)\s+(\w+)} $line -> kind name]} {
            set block {}
        }
        if {$kind eq ""} {
            continue
        }
        lappend block $line
        if {[regexp "^end$kind" $line]} {
            if {$kind eq "primitive"} {
                dict set primitives $name [join $block \n]
            } elseif {[string match *_ASAP7_75t_R $name]} {
                lappend modules [join $block \n]
            }
            set kind ""
        }
    }
    close $channel
}

# Flops and latches get 10 ps from clock to output. Without it a zero-delay run races wherever
# a clock gate or buffer puts one register's clock a few delta cycles behind its neighbour's.
set delayed 0
set timed {}
foreach block $modules {
    set count [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $block {\1buf #0.01 (\2, \3);} block]
    incr delayed [expr {$count > 0}]
    lappend timed $block
}

# PHYSICAL-ONLY CELLS
set physical {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
    TAPCELL_WITH_FILLER_ASAP7_75t_R}
foreach name $physical {
    lappend timed "module $name;\nendmodule"
}

# WRITE
# The netlist also uses LVT and SLVT cells, which share the RVT function, so every module is
# written once per flavour. The kit repeats its UDPs in every file, and they are kept once.
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "`timescale 1ns/10ps"
puts $channel [join [dict values $primitives] \n\n]
foreach suffix {R L SL} {
    foreach block $timed {
        puts $channel "`celldefine"
        puts $channel [regsub -all {_ASAP7_75t_R\M} $block "_ASAP7_75t_$suffix"]
        puts $channel "`endcelldefine\n"
    }
}
close $channel
puts "sim_cells: [llength $timed] cells in three flavours, $delayed with an output delay, $out_file"
