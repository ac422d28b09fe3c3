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

    # Cells whose pins an earlier attempt of this stage left without access (DRT-1231) have
    # their signal nets routed again too.
    set stuck_file $::env(FLOW_OUTPUT).stuck
    if {[file exists $stuck_file]} {
        set handle [open $stuck_file]
        set stuck_names [split [string trim [read $handle]] "\n"]
        close $handle
        foreach name $stuck_names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no cell $name, named in $stuck_file" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] $net }
            }
        }
        puts "eco: the nets of [llength $stuck_names] cell(s) left without pin access earlier are routed again too"
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $nets] nets to route again"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# A pin that still has no access point stops the router with DRT-1231. Routing again in the
# same session after that failure left about 20,000 violations in run 17, so the stage stops
# instead, adds the cell to its stuck list and is run afresh by make (at most three times).
# The error returned to Tcl is the bare code, so the pin is read from the router's output.
if {[llength $changed]} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {Pin (\S+)/\S+ does not have access point} $output -> stuck]} {
            error "ECO routing failed: $message"
        }
        # The database keeps the escapes of the Verilog names (u_lane\[2\]...).
        if {[$block findInst $stuck] eq "NULL"} { set stuck [string map {\\ {}} $stuck] }
        if {[$block findInst $stuck] eq "NULL"} { error "ECO routing failed on unknown cell $stuck: $message" }
        set handle [open $::env(FLOW_OUTPUT).stuck a]
        puts $handle $stuck
        close $handle
        error "ECO routing stopped: no access point on $stuck (DRT-1231), added to the stuck list"
    }
}
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
