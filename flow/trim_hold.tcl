# Hold buffers that a path does not need

# Hold repair counts its buffers from a delay estimate and adds whole passes, so a path can
# end with more delay than its hold margin asks. On the md_ request inputs of run 8 it left
# five buffers where three served: hold at FF was 40 ps against a 10 ps margin, and the
# extra two cost 60 ps of setup at SS, the whole gap to the tree gate. This takes out, one at
# a time and worst setup first, each buffer named hold* whose path keeps its hold margin
# without it. The timer is updated after each removal, so a path gives back only what it
# can spare.
proc trim_hold_buffers {hold_margin setup_below} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
        if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} continue
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set setup [get_property $output slack_max]
        if {$setup eq "INF" || $setup >= $setup_below} continue
        lappend candidates [list [get_full_name $inst] $setup]
    }
    set removed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        set name [lindex $candidate 0]
        set inst [get_cells -quiet $name]
        # remove_buffers with nothing that matches takes out every buffer: check first.
        if {[llength $inst] != 1} continue
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $output slack_max] >= $setup_below} continue
        set hold [get_property $output slack_min]
        set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        # Two picoseconds for the load that the driver takes over
        if {$hold - $delay - 2.0 < $hold_margin} continue
        remove_buffers $inst
        incr removed
    }
    puts [format "trim_hold_buffers: %d of %d hold buffers under %.0f ps of setup slack removed" \
        $removed [llength $candidates] $setup_below]
    return $removed
}
