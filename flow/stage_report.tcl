# Timing and cell counts at the slow corner, and the stage's setup gate

# After the tree, the SDC's port budgets follow the clock arrivals it measures. It measures
# them once, when it is read, and takes the register nearest the mean arrival as the
# reference of every port budget. The loader reads it before any parasitics, so after the
# tree it is read once more below, with the stage's parasitics in place, as sign-off reads
# it. Picked without wires, the reference on the global-route database of a trial with the
# SLVT tree arrived 17.8 ps earlier than the one picked with them, and the worst md_ port path
# read +64.2 ps instead of +46.4 ps (run 9's final report: +48.5 ps against sign-off's +22.6).
set tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) eq "1"}]
source flow/load.tcl
# Clock nets get placement parasitics only while their clock is propagated.
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set stage $::env(REPORT_STAGE)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
file mkdir $reports

# Parasitics of the stage
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_routing {
            if {![grt::have_routes]} { error "the database has no global routes" }
            estimate_parasitics -global_routing
        }
        extracted {
            # The extraction reaches the timer only through a SPEF.
            extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
            set spef $reports/${stage}.spef
            write_spef $spef
            read_spef $spef
        }
        default { error "unknown parasitics '$parasitics'" }
    }
}

# The constraints again once the parasitics are in place, now with the tree built. The first
# reading set the port delays without a reference register, which this one replaces.
if {$tree_built} {
    set ::clock_tree_built 1
    set ::sdc_misses {}
    read_sdc $::env(FLOW_SDC)
    if {[llength $::sdc_misses]} {
        error "the SDC names [llength $::sdc_misses] object(s) that do not exist: [join $::sdc_misses {; }]"
    }
    set_propagated_clock [all_clocks]
    foreach {name chosen} [array get ::clock_arrival::chosen] {
        puts "port budgets: reference [lindex [split $name ,] 1] for [lindex [split $name ,] 0]"
    }
}

# Cells
set total 0
set flops 0
set area 0.0
set by_flavour [dict create L 0 R 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr total
    set area [expr {$area + [$master getArea] / double($dbu * $dbu)}]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} { incr flops }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr by_flavour $flavour }
}
set slvt_share [expr {100.0 * [dict get $by_flavour SL] / max($total, 1)}]

# Timing
set period $::env(FLOW_CLOCK_PERIOD)
set fraction $::env(REPORT_FRACTION)
set required [expr {$fraction * $period}]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
sta::redirect_file_begin $reports/${stage}_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

set summary [open $reports/${stage}_summary.txt w]
foreach {label value} [list \
    stage $stage \
    cells $total \
    flops $flops \
    cell_area_um2 [format %.1f $area] \
    lvt [dict get $by_flavour L] \
    rvt [dict get $by_flavour R] \
    slvt [dict get $by_flavour SL] \
    slvt_pct [format %.1f $slvt_share] \
    wns_ps [format %.1f $wns] \
    tns_ps [format %.1f $tns] \
    hold_ps [format %.1f $hold] \
    required_ps [format %.1f $required]] {
    puts $summary "$label $value"
    puts "$label $value"
}
close $summary

# Gate: setup slack of the stage's share of the period, and SLVT at most a quarter of the cells
set failures {}
if {![string is double -strict $wns] || $wns > $period} {
    lappend failures "no setup path was timed"
} elseif {$wns < $required} {
    lappend failures [format "setup slack %.1f ps is short of %.1f ps" $wns $required]
}
if {$slvt_share > 25.0} {
    lappend failures [format "SLVT is %.1f%% of the cells, over 25%%" $slvt_share]
}
foreach failure $failures { puts "gate $stage: $failure" }
if {[llength $failures] == 0} {
    puts "gate $stage: pass"
} else {
    exit 1
}
