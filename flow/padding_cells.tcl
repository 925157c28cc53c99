set minimum_pins 5

set output [open $::env(PADDING_CELLS) w]
foreach path $::env(PADDING_LIBERTY) {
    set file [open $path]
    set cell ""
    set pins 0

    # supply pins are pg_pin groups, and internal pins have no shape
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            if {$cell ne "" && $pins >= $minimum_pins} {
                puts $output $cell
            }
            set cell $name
            set pins 0
        } elseif {[regexp {^\s*pin\s*\(} $line]} {
            incr pins
        } elseif {[regexp {^\s*direction\s*:\s*"?internal} $line]} {
            incr pins -1
        }
    }
    if {$cell ne "" && $pins >= $minimum_pins} {
        puts $output $cell
    }
    close $file
}
close $output
