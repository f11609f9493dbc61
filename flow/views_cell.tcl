# CELL NAME
set views_cell $::env(VIEWS_CELL)

# Copies a written view with the cell name in place of the design name on the first line that
# matches pattern, whose one group holds the name. The rest is copied byte for byte.
proc copy_renamed {source target pattern design} {
    set input [open $source]
    set output [open $target w]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    set found 0
    for {set count 0} {$count < 100 && [gets $input line] >= 0} {incr count} {
        if {[regexp -indices $pattern $line -> name]} {
            if {[string range $line {*}$name] ne $design} {
                error "views: $source names [string range $line {*}$name], not $design"
            }
            set line [string replace $line {*}$name $::views_cell]
            set found 1
        }
        puts $output $line
        if {$found} {
            break
        }
    }
    if {!$found} {
        error "views: no design name in the head of $source"
    }
    fcopy $input $output
    close $input
    close $output
}
