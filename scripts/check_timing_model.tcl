# Interface slack of the Liberty view in a one-cell top, against the routed block itself
#
#   CHECK_SIDE=block FLOW_PLATFORM=... CHECK_DB=... CHECK_SPEF=... CHECK_CORNER=ss CHECK_DIR=...
#   CHECK_SIDE=model FLOW_PLATFORM=... CHECK_LIB=bipred_search_ss.lib
#       CHECK_LIB_EARLY=bipred_search_ss_early.lib CHECK_CORNER=ss CHECK_DIR=...
#
# The block side times the database with its SPEF and constraints/func.sdc, and leaves in
# CHECK_DIR the constraints as read, the clock arrival at each reference register, the slack of
# every port and a one-cell top netlist. The model side times that netlist with the view (the
# early view for hold) and the same port budgets, drivers, loads and derates, and compares.

# Allowed difference in the worst slack of a group
set tolerance 10.0

set groups {
    load_ports   {load_*}
    md_requests  {md_req_*}
    md_results   {md_res_*}
    ring_ports   {ring_*}
    test_pins    {rst_n scan_* test_mode}
}

set failures 0
proc report {verdict name detail} {
    puts "$verdict $name: $detail"
    if {$verdict eq "FAIL"} { incr ::failures }
}
proc stop {detail} {
    puts "FAIL input: $detail"
    exit 1
}

foreach name {CHECK_SIDE CHECK_CORNER CHECK_DIR FLOW_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set tag [string toupper $corner]
set dir $::env(CHECK_DIR)
set platform $::env(FLOW_PLATFORM)
if {$side ni {block model}} { stop "CHECK_SIDE is '$side', not block or model" }
if {$corner ni {ss tt ff}} { stop "CHECK_CORNER is '$corner', not ss, tt or ff" }
file mkdir $dir

# The two clocks share no period, which is reported once for every path searched.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1010
} else {
    suppress_msg 1010
}

proc kit_lib {group flavour} {
    set found {}
    foreach file [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${::tag}_nldm_*.lib*] {
        if {[file type $file] eq "link"} {
            set file [file join [file dirname $file] [file readlink $file]]
        }
        lappend found [file normalize $file]
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        stop "[llength $found] $group $flavour $::tag Liberty files in $::platform"
    }
    return [lindex $found 0]
}

# Worst setup and hold slack of each port, INF where no constrained path starts or ends there
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set pair {}
        foreach delay {max min} {
            set worst INF
            set ends [expr {$direction eq "input"
                ? [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
                : [find_timing_paths -to $port -path_delay $delay -group_path_count 1]}]
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "INF" || $slack < $worst} { set worst $slack }
            }
            lappend pair $worst
        }
        dict set slacks $name $pair
    }
    return $slacks
}

# Worst path of each group and check, for reading a difference
proc report_groups {file} {
    sta::redirect_file_begin $file
    dict for {group patterns} $::groups {
        set inputs [get_ports -quiet $patterns -filter "direction == input"]
        set outputs [get_ports -quiet $patterns -filter "direction == output"]
        foreach delay {max min} {
            puts "#### $group [expr {$delay eq "max" ? "setup" : "hold"}]"
            foreach {option list} [list -from $inputs -to $outputs] {
                if {[llength $list]} {
                    report_checks $option $list -path_delay $delay -format full_clock_expanded -digits 1
                }
            }
        }
    }
    sta::redirect_file_end
}

proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc file_lines {file} {
    if {![file readable $file]} { stop "cannot read $file" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return [split [string map [list "\\\n" " "] $text] "\n"]
}

if {$side eq "block"} {
    foreach name {CHECK_DB CHECK_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "no file in $name" }
    }

    # Libraries of the corner, then the routed database and its parasitics
    source $platform/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [kit_lib $group $flavour]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $dir/block_$corner.sdc

    # Arrival of the rising clock at each reference register, early and late
    puts [format "check_timing_model: block at %s, worst setup %.1f ps, worst hold %.1f ps" \
        $tag [worst_slack -max] [worst_slack -min]]
    set references {}
    foreach line [file_lines $dir/block_$corner.sdc] {
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            dict set references $pin 1
        }
    }
    if {![dict size $references]} { stop "block_$corner.sdc has no port delay with a reference pin" }
    # The table is written under its own name last, so that make never takes a half run as done.
    set out [open $dir/block_$corner.tsv.part w]
    foreach pin [dict keys $references] {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrivals {}
        foreach side_of {min max} {
            set paths [$vertex path_iterator rise $side_of]
            while {[$paths has_next]} {
                set path [$paths next]
                lappend arrivals $side_of [sta::time_sta_ui [$path arrival]]
            }
            $paths finish
        }
        set early_list [lmap {key value} $arrivals { if {$key ne "min"} continue; set value }]
        set late_list [lmap {key value} $arrivals { if {$key ne "max"} continue; set value }]
        if {![llength $early_list] || ![llength $late_list]} { stop "no clock arrival at $pin" }
        set early [tcl::mathfunc::min {*}$early_list]
        set late [tcl::mathfunc::max {*}$late_list]
        puts $out [format "reference\t%s\t%.3f\t%.3f" $pin $early $late]
    }

    dict for {port slacks} [port_slacks] {
        puts $out "port\t$port\t[join $slacks \t]"
    }
    close $out
    report_groups $dir/block_$corner.rpt

    # One-cell top with the block's signal ports
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base [list $direction $index]
        } else {
            dict lappend buses $name [list $direction ""]
        }
    }
    set declarations {}
    set connections {}
    foreach base [lsort [dict keys $buses]] {
        set bits [dict get $buses $base]
        set direction [lindex $bits 0 0]
        set indices [lmap bit $bits { lindex $bit 1 }]
        if {[lindex $indices 0] eq ""} {
            lappend declarations "  $direction $base;"
        } else {
            set high [tcl::mathfunc::max {*}$indices]
            set low [tcl::mathfunc::min {*}$indices]
            lappend declarations "  $direction \[$high:$low\] $base;"
        }
        lappend connections "    .$base\($base\)"
    }
    set out [open $dir/top_$corner.v w]
    puts $out "module bipred_search_top ([join [lsort [dict keys $buses]] {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  bipred_search u_block (\n[join $connections ",\n"]\n  );"
    puts $out "endmodule"
    close $out

    file rename -force $dir/block_$corner.tsv.part $dir/block_$corner.tsv
    puts "check_timing_model: block at $tag written to $dir"
    exit 0
}

# Model side: the view as one cell of a top
foreach name {CHECK_LIB CHECK_LIB_EARLY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "no Liberty view in $name" }
}
foreach file [list $dir/block_$corner.tsv $dir/block_$corner.sdc $dir/top_$corner.v] {
    if {![file readable $file]} { stop "cannot read $file; run the block side at $tag first" }
}

# The inverter and buffer library first, for the drivers and the session's units
read_liberty [kit_lib INVBUF LVT]
read_liberty -max $::env(CHECK_LIB)
read_liberty -min $::env(CHECK_LIB_EARLY)
read_verilog $dir/top_$corner.v
link_design bipred_search_top
if {[llength [get_cells -quiet u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne "bipred_search"} {
    stop "u_block did not link to bipred_search from $::env(CHECK_LIB)"
}

set references {}
set block_slacks {}
foreach line [file_lines $dir/block_$corner.tsv] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        reference { dict set references [lindex $fields 1] [lrange $fields 2 3] }
        port { dict set block_slacks [lindex $fields 1] [lrange $fields 2 3] }
        "" {}
        default { stop "block_$corner.tsv: unread line '$line'" }
    }
}

# The block's constraints as read, with each reference register replaced by its arrival.
# Exceptions and derates on the block's own pins and cells stay inside the view.
set applied 0
set inside 0
foreach line [file_lines $dir/block_$corner.sdc] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    regexp {^(\S+)} $line -> command
    if {$command in {set_input_delay set_output_delay}} {
        if {![regexp {^(set_\w+_delay) ([-0-9.]+) (-clock \[get_clocks \{\S+\}\]) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
                $line -> command value clock side_of pin ports]} {
            stop "block_$corner.sdc: unread port delay '$line'"
        }
        if {![dict exists $references $pin]} { stop "no arrival for reference pin $pin" }
        lassign [dict get $references $pin] early late
        # OpenSTA takes the reference register's late arrival for -max and its early one for
        # -min, on outputs as on inputs.
        set offset [expr {$side_of eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
            set offset [expr {-$offset}]
        }
        eval [list $command [expr {$value + $offset}]] $clock -$side_of -add_delay $ports
        incr applied
    } elseif {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load set_driving_cell}
              || ($command eq "set_timing_derate" && ![string match "*get_lib_cells*" $line])} {
        eval $line
        incr applied
    } elseif {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate}
              && [regexp {get_pins|get_lib_cells|get_cells} $line] && ![string match "*get_ports*" $line]} {
        incr inside
    } else {
        stop "block_$corner.sdc: unread command '$line'"
    }
}
puts "check_timing_model: $applied constraints applied at the top, $inside on the block's inside left to the view"

set model_slacks [port_slacks]
set model [file rootname [file tail $::env(CHECK_LIB)]]
set out [open $dir/model_$model.tsv w]
dict for {port slacks} $model_slacks {
    puts $out "port\t$port\t[join $slacks \t]"
}
close $out
report_groups $dir/model_$model.rpt

# Group by group
dict for {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
        foreach port [dict keys $block_slacks] {
            if {[string match $pattern $port] && $port ni {clk ring_clk}} { lappend ports $port }
        }
    }
    set ports [lsort -unique $ports]
    if {![llength $ports]} {
        report FAIL "$group $tag" "no ports match $patterns"
        continue
    }

    set problems {}
    set worst {block {INF INF} model {INF INF}}
    set timed_ports 0
    set largest {0.0 ""}
    foreach port $ports {
        if {![dict exists $model_slacks $port]} {
            lappend problems "$port missing at the top"
            continue
        }
        foreach index {0 1} check {setup hold} {
            set block_slack [lindex [dict get $block_slacks $port] $index]
            set model_slack [lindex [dict get $model_slacks $port] $index]
            if {[timed $block_slack] != [timed $model_slack]} {
                lappend problems [format "%s %s %s in the block, %s at the top" $port $check \
                    [expr {[timed $block_slack] ? "timed" : "untimed"}] [expr {[timed $model_slack] ? "timed" : "untimed"}]]
                continue
            }
            if {![timed $block_slack]} continue
            incr timed_ports
            if {abs($model_slack - $block_slack) > abs([lindex $largest 0])} {
                set largest [list [expr {$model_slack - $block_slack}] "$port $check"]
            }
            foreach which {block model} slack [list $block_slack $model_slack] {
                set current [lindex [dict get $worst $which] $index]
                if {$current eq "INF" || $slack < $current} {
                    dict set worst $which [lreplace [dict get $worst $which] $index $index $slack]
                }
            }
        }
    }
    if {$timed_ports == 0} {
        lappend problems "no timed port in the block"
    }

    set figures {}
    foreach index {0 1} check {setup hold} {
        set block_worst [lindex [dict get $worst block] $index]
        set model_worst [lindex [dict get $worst model] $index]
        if {$block_worst eq "INF"} {
            lappend figures "$check untimed"
            continue
        }
        set difference [expr {$model_worst - $block_worst}]
        lappend figures [format "%s %.1f ps at the top, %.1f in the block (%+.1f)" \
            $check $model_worst $block_worst $difference]
        if {abs($difference) > $tolerance} {
            lappend problems [format "%s differs by %.1f ps, over %.1f" $check $difference $tolerance]
        }
    }
    set detail [format "%s; %d ports, largest port difference %+.1f ps (%s)" \
        [join $figures {; }] [llength $ports] [lindex $largest 0] [lindex $largest 1]]
    if {[llength $problems]} {
        set shown [lrange $problems 0 4]
        if {[llength $problems] > 5} { lappend shown "[expr {[llength $problems] - 5}] more" }
        report FAIL "$group $tag" "$detail; [join $shown {; }]"
    } else {
        report PASS "$group $tag" $detail
    }
}

puts [expr {$failures ? "check_timing_model: $failures failed at $tag" : "check_timing_model: passed at $tag"}]
exit [expr {$failures ? 1 : 0}]
