# Functional ECO on the final database: spare gates rewired by the patch plan, changed nets routed again

source flow/load_route.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Cells before the edit, to prove that none was added, removed, moved or resized
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The changed nets get no global-route capacity on M5 to M7, so that their new wiring stays
# below the upper metals. On the full stack the global router gave two of them M5 guides.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

# Plan: instance, pin and net (- to disconnect), one pin a line
set plan [open $::env(ECO_PLAN)]
set edits {}
while {[gets $plan line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend edits [split $line]
}
close $plan
if {![llength $edits]} { error "the patch plan $::env(ECO_PLAN) holds no edit" }

# Spares and tie nets are dont_touch, so the flag comes off for the edit and back on after it.
set touched [dict create]
set guarded {}
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the database" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $pin_name on $inst_name" }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend guarded $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend guarded $old
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net_name eq "-"} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco: new net $net_name"
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend guarded $net
    }
    $iterm connect $net
    dict set touched $net_name 1
}
puts "eco: [llength $edits] pins edited on [dict size $touched] nets"
foreach object $guarded { $object setDoNotTouch 1 }

# Wires of every net whose pins changed are routed again. A net left without pins goes.
set removed {}
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [dict size $touched] nets lose their wires, [llength $removed] of them have no pin left and are removed"
global_route -end_incremental -congestion_report_file $reports/congestion_functional_eco.rpt

# A pin without an access point stops the router with DRT-1231, on nets that were not
# touched too. The nets on that pin's cell lose their wires and the route runs again. The
# error returned to Tcl is the bare code, so the pin is read from the router's own output.
set route_nets [dict keys $touched]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 4 || ![regexp {Pin (\S+)/\S+ does not have access point} $output -> stuck]} {
        error "ECO routing failed: $message"
    }
    # The router prints the name as the database holds it, with escaped brackets.
    set inst [$block findInst $stuck]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $stuck]] }
    if {$inst eq "NULL"} { error "ECO routing failed on unknown instance $stuck: $message" }
    puts "eco: no access point on $stuck, its nets are routed again (attempt $attempt)"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend route_nets [$net getName]
        }
    }
    global_route -end_incremental
}
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
check_antennas -report_file $reports/functional_eco_antennas.rpt

# Cells against the start
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco: cell $name was added"
        incr changed
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name was moved or resized"
        incr changed
    }
}
if {[dict size $before] != [llength [$block getInsts]] || $changed} {
    error "the ECO changed cells: $changed changed, [dict size $before] before and [llength [$block getInsts]] after"
}

global_connect
check_supply_pins
set listing [open $reports/functional_eco_nets.txt w]
foreach name [lsort -unique $route_nets] { puts $listing $name }
close $listing
# The database and DEF are written ahead of any extraction, which drops the router's patches.
set final [file rootname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $final.def
write_verilog $final.v
