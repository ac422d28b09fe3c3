# SRAM read and write paths, and clock arrivals by register group
# Both corners are loaded, so setup figures are the slow corner's and hold figures mostly the fast one's.

source flow/load_route.tcl
set reports $::env(REPORT_DIR)
set tag $::env(REPORT_TAG)
file mkdir $reports

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set macro_clocks [get_pins -hierarchical {*.macro/clk}]
set write_pins [get_pins -hierarchical {*.macro/wd_in* *.macro/addr_in* *.macro/we_in *.macro/ce_in}]
set read_pins [get_pins -hierarchical {*.macro/rd_out*}]

# Worst slack of a pin set
proc worst {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set summary [open $reports/sram_paths_$tag.txt w]
puts $summary "database $::env(FLOW_INPUT)"
puts $summary [format "write setup %.1f ps" [worst $write_pins max]]
puts $summary [format "write hold %.1f ps" [worst $write_pins min]]

# Read paths start at the SRAM clock pins.
foreach {label kind} {"read setup" max "read hold" min} {
    set path [lindex [find_timing_paths -from $macro_clocks -path_delay $kind] 0]
    puts $summary [format "%s %.1f ps" $label [get_property $path slack]]
}

# Clock arrival (rise, at this corner) by group
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} { lappend values $value }
    }
    return $values
}
proc register_clocks {pattern} {
    return [get_pins -quiet -hierarchical -filter "is_clock" $pattern]
}
set groups [list \
    lanes [get_pins -quiet -hierarchical {u_lane*/CLK}] \
    sram [get_pins -hierarchical {*.macro/clk}] \
    sram_gates [get_pins -hierarchical {*.u_gate.u_icg/CLK}] \
    md_ports [get_pins -quiet -hierarchical {u_request_slice.*/CLK u_result_slice.*/CLK}] \
    load_port [get_pins -quiet -hierarchical {u_load_slice.*/CLK}] \
    bank_read [get_pins -quiet -hierarchical {u_bank_read.*/CLK}] \
    ring [get_pins -quiet -hierarchical {u_ring*/CLK u_config.ring*/CLK u_config.u_config_acknowledge_sync*/CLK}] \
    all_flops [get_pins -quiet -hierarchical {*/CLK} -filter "direction == input"]]
foreach {name pins} $groups {
    set values [arrivals $pins]
    if {![llength $values]} { puts $summary "clock $name: no pins"; continue }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach v $values { set sum [expr {$sum + $v}] }
    puts $summary [format "clock %-10s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
        $name [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
close $summary
report_checks -to $write_pins -path_delay max -digits 1 > $reports/sram_write_setup_$tag.rpt
report_checks -to $write_pins -path_delay min -digits 1 > $reports/sram_write_hold_$tag.rpt
report_checks -from $macro_clocks -path_delay max -digits 1 > $reports/sram_read_setup_$tag.rpt
