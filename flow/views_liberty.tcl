# Liberty timing view of the block at one corner

source flow/views.tcl
set views $::env(VIEWS_DIR)

# The SDC places the port budgets at the built tree's mean arrival only when it sees
# ::clock_tree_built set, as sign-off does. Read before it, the budgets count from an ideal
# clock at the port and the logged slack is some 250 ps off.
if {$propagated} {
    set ::clock_tree_built 1
}
read_views_sdc constraints/views.sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Input slews
# The drivers stay out of the view, but their slew sets the delay of the first cells behind
# each input, the clock port's first buffer above all (75 ps of slew and some 10 ps of delay
# at SS). Each input gets the slew that its driver gives into the port's net, from a run of
# the drivers alone in sta.
set slew_run $views/bipred_search_$corner.slews
set drivers {}
foreach command $::views_drivers {
    if {[llength $command] != 5 || [lindex $command 0] ne "-lib_cell" || [lindex $command 2] ne "-pin"} {
        error "set_driving_cell $command: only -lib_cell CELL -pin PIN PORTS is carried into the views"
    }
    set lib_cell [lindex $command 1]
    set output [lindex $command 3]
    set input [lindex [lmap lib_pin [get_lib_pins */$lib_cell/*] {
        if {[get_property $lib_pin direction] ne "input"} continue
        get_property $lib_pin name
    }] 0]
    foreach port [lindex $command 4] {
        sta::redirect_string_begin
        report_net -digits 4 [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)} $report -> load]} {
            error "no capacitance for the net of [get_full_name $port]"
        }
        lappend drivers [list [get_full_name $port] $lib_cell $input $output $load]
    }
}

set netlist [open $slew_run.v w]
set script [open $slew_run.tcl w]
set names [lmap index [lsearch -all $drivers *] { format "in%d, out%d" $index $index }]
puts $netlist "module drivers ([join $names {, }]);"
puts $script "foreach file {$cell_libraries} { read_liberty \$file }"
puts $script "read_verilog $slew_run.v\nlink_design drivers\nset_input_transition 0 \[all_inputs\]"
foreach driver $drivers index [lsearch -all $drivers *] {
    lassign $driver port lib_cell input output load
    puts $netlist "  input in$index;\n  output out$index;"
    puts $netlist "  $lib_cell driver$index (.${input}(in$index), .${output}(out$index));"
    puts $script "set_load $load \[get_ports out$index\]"
    puts $script "puts \"slew $index \[get_property \[get_ports out$index\] slew_max_rise\]\
        \[get_property \[get_ports out$index\] slew_max_fall\]\""
}
puts $netlist "endmodule"
close $netlist
close $script
set slews [exec timeout 600 sta -no_init -exit $slew_run.tcl 2>@1]
set applied 0
foreach line [split $slews "\n"] {
    if {![regexp {^slew (\d+) ([0-9.]+) ([0-9.]+)$} $line -> index rise fall]} continue
    set port [get_ports [lindex $drivers $index 0]]
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
    incr applied
}
if {$applied != [llength $drivers]} {
    error "slews for $applied of [llength $drivers] driven inputs; sta said: $slews"
}
file delete $slew_run.v $slew_run.tcl
puts "views: $applied inputs at their drivers' slews"

puts "views: $corner corner, clocks $::env(VIEWS_CLOCKS)"
puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner [worst_slack -max] [worst_slack -min]]

# Derates as read
write_sdc -no_timestamp $views/bipred_search_$corner.derates.sdc
set derates [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0}]
set stream [open $views/bipred_search_$corner.derates.sdc]
while {[gets $stream line] >= 0} {
    if {![string match "set_timing_derate *" $line]} continue
    if {![regexp {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) ([0-9.]+)(?: \[get_lib_cells \{[^/\}]+/([^\}]+)\}\])?$} \
            $line -> kind side value lib_cell]} {
        error "derate the views cannot carry: $line"
    }
    if {$lib_cell ne ""} {
        if {$kind ne "-cell_delay "} { error "derate the views cannot carry: $line" }
        if {![dict exists $derates $lib_cell]} { dict set derates $lib_cell [dict get $derates cell] }
        dict set derates $lib_cell $side $value
    } else {
        foreach key [dict get {"" {cell net} "-cell_delay " cell "-net_delay " net} $kind] {
            dict set derates $key $side $value
        }
    }
}
close $stream
file delete $views/bipred_search_$corner.derates.sdc
puts "views: derates $derates"

# Three characterizations
# write_timing_model sets the SDC's derates aside while it characterizes, so its checks would
# hold the block's paths at nominal delay, and the top cannot derate a check arc. The input
# checks are therefore written from delays annotated with the derates, early on the minimum
# and late on the maximum. The clock-to-output arcs are delays, which the top derates like any
# cell's. They come from nominal delays, and the writer keeps only the longest path at maximum
# slews, which put the top's hold on the outputs 25 to 35 ps above the block's at SS. So the
# late view takes them from the maximum delays and the early view, which the top reads for
# hold (read_liberty -min), from the minimum delays.
unset_timing_derate
worst_slack -max
write_timing_model -library_name bipred_search_$corner -cell_name bipred_search $views/bipred_search_$corner.nominal.lib

proc rewrite_sdf {from to early late use_minimum} {
    set in [open $from]
    set out [open $to w]
    set cell_type ""
    set in_checks 0
    while {[gets $in line] >= 0} {
        set factors ""
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
            set in_checks 0
        } elseif {[string match "*(TIMINGCHECK*" $line]} {
            set in_checks 1
        } elseif {!$in_checks && [string match "*(INTERCONNECT *" $line]} {
            set factors [dict get $::derates net]
        } elseif {!$in_checks && [string match "*(IOPATH *" $line]} {
            set factors [dict get $::derates [expr {[dict exists $::derates $cell_type] ? $cell_type : "cell"}]]
        }
        if {$factors ne ""} {
            set scaled ""
            while {[regexp -indices {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)} $line whole low high]} {
                set minimum [string range $line {*}$low]
                set maximum [expr {$use_minimum ? $minimum : [string range $line {*}$high]}]
                append scaled [string range $line 0 [expr {[lindex $whole 0] - 1}]]
                append scaled [format "(%.4f::%.4f)" [expr {$minimum * ($early ? [dict get $factors early] : 1.0)}] \
                    [expr {$maximum * ($late ? [dict get $factors late] : 1.0)}]]
                set line [string range $line [expr {[lindex $whole 1] + 1}] end]
            }
            set line $scaled$line
        }
        puts $out $line
    }
    close $in
    close $out
}
set nominal_sdf $views/bipred_search_$corner.nominal.sdf
write_sdf -no_timestamp -no_version $nominal_sdf

# The reader finds no arc for some IOPATH entries that the writer gives for a few cells (ICG,
# MAJI and OAI221 among them) and warns for each (STA-0191), yet its annotation report in the
# log counts every cell and net arc as annotated. The warning is silenced for that reason.
suppress_message STA 191
rewrite_sdf $nominal_sdf $views/bipred_search_$corner.derated.sdf 1 1 0
read_sdf $views/bipred_search_$corner.derated.sdf
report_annotated_delay -cell -net
worst_slack -max
write_timing_model -library_name bipred_search_$corner -cell_name bipred_search $views/bipred_search_$corner.derated.lib

rewrite_sdf $nominal_sdf $views/bipred_search_$corner.minimum.sdf 0 0 1
read_sdf $views/bipred_search_$corner.minimum.sdf
worst_slack -max
write_timing_model -library_name bipred_search_${corner}_early -cell_name bipred_search \
    $views/bipred_search_$corner.minimum.lib

# Pin groups by name, with their text span
proc pin_groups {text} {
    set groups [dict create]
    foreach match [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $text] {
        set start [lindex $match 0]
        regexp -start $start {pin\("([^"]+)"\)} $text -> name
        set depth 0
        for {set index [lindex $match 1]} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        dict set groups $name [list $start $index]
    }
    return $groups
}
proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}
set derated [read_text $views/bipred_search_$corner.derated.lib]
set derated_groups [pin_groups $derated]
set clocks {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clocks [get_full_name $pin] }
}

# Input pins from the derated pass, everything else from the pass of the view
proc with_derated_inputs {text} {
    set groups [pin_groups $text]
    set replaced 0
    foreach name [lreverse [dict keys $groups]] {
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_property $port direction] ne "input" || $name in $::clocks} continue
        if {![dict exists $::derated_groups $name]} { error "$name is missing from the derated pass" }
        lassign [dict get $groups $name] start end
        lassign [dict get $::derated_groups $name] derated_start derated_end
        set text [string replace $text $start $end [string range $::derated $derated_start $derated_end]]
        incr replaced
    }
    puts "views: $replaced input pins from the derated pass"
    return $text
}
set views_text [dict create \
    bipred_search_$corner.lib [with_derated_inputs [read_text $views/bipred_search_$corner.nominal.lib]] \
    bipred_search_${corner}_early.lib [with_derated_inputs [read_text $views/bipred_search_$corner.minimum.lib]]]

# Header, supplies and area
# The writer gives the supply ports as data inputs and the cell area as the sum of the
# instances' areas, without the semicolon. The top needs pg_pins and the outline's area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

dict for {file text} $views_text {
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "$file has no nom_voltage"
    }
    set maps ""
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [$net getName]
        set pattern "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}"
        if {$type eq "POWER"} {
            set pg primary_power
            append maps "  voltage_map ($name, $voltage);\n"
        } else {
            set pg primary_ground
            append maps "  voltage_map ($name, 0.0);\n"
        }
        set replacement "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg;\n    \}"
        if {[regsub $pattern $text $replacement text] != 1} {
            error "$file has no plain input pin $name to turn into a pg_pin"
        }
    }
    if {[regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text] != 1} {
        error "$file has no place for the voltage maps"
    }
    if {[regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" $die_area] text] != 1} {
        error "$file has no cell area line"
    }
    set use [expr {[string match "*_early.lib" $file] ? "minimum delays, for hold" : "maximum delays"}]
    set header "/* Generated by make views from $::env(VIEWS_DB), [string toupper $corner] corner,\
        $use, constraints/views.sdc. Do not edit. */\n"
    set out [open $views/$file w]
    puts -nonewline $out $header$text
    close $out
}
foreach suffix {nominal.lib derated.lib minimum.lib nominal.sdf derated.sdf minimum.sdf} {
    file delete $views/bipred_search_$corner.$suffix
}
