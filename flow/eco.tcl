# Timing ECO on the routed database: repair on extracted parasitics, then reroute what moved

source flow/load_route.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# One rule set serves both corners. The budgets' reference register is picked on the
# extraction, as sign-off picks it.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
read_flow_sdc_on_tree
# A load set after the parasitics is timed wrongly until they are read again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# Only new and resized cells may move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

if {[llength $changed]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # A resized cell legalized against a flop took the access points of its D pin in run 6
    # (DRT-1231 in the ECO's routing), so new and resized cells keep one site clear each side.
    foreach inst $changed { dpl::set_padding_inst $inst 1 1 }
    detailed_placement
    foreach inst $changed { dpl::set_padding_inst $inst 0 0 }
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Wires of every net on a changed cell are routed again.
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $nets] nets to route again"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# A pin that still has no access point stops the router with DRT-1231. The nets on that
# pin's cell lose their wires and the route runs again, at most three times. The error
# returned to Tcl is the bare code, so the pin is read from the router's own output.
if {[llength $changed]} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 3 || ![regexp {Pin (\S+)/\S+ does not have access point} $output -> stuck]} {
            error "ECO routing failed: $message"
        }
        # The database keeps the escapes of the Verilog names (u_lane\[2\]...).
        set inst [$block findInst $stuck]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $stuck]] }
        if {$inst eq "NULL"} { error "ECO routing failed on unknown instance $stuck: $message" }
        puts "eco: no access point on $stuck, its nets are routed again (attempt $attempt)"
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
}
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
