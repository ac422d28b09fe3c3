# Scan flops in place of plain ones, unstitched

set block [ord::get_db_block]
set db [ord::get_db]

set twins_file [open $::env(FLOW_PLATFORM)/scan_twins.txt]
set twins [dict create]
foreach line [split [string trim [read $twins_file]] "\n"] {
    dict set twins [lindex $line 0] [lindex $line 1]
}
close $twins_file

set scan_enable_term [$block findBTerm $::env(FLOW_SCAN_ENABLE)]
if {$scan_enable_term eq "NULL"} {
    error "no port $::env(FLOW_SCAN_ENABLE) for the scan enable"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
    error "port $::env(FLOW_SCAN_ENABLE) drives no net"
}

# One tie net for every SI until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $tie_net

# ODB cannot swap masters whose pin lists differ, so each flop is rebuilt under its
# own name with the same nets on CLK, D and QN.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops, $plain plain flops left"
if {$swapped == 0 || $plain != 0} {
    error "scan swap left $plain flops without a scan twin"
}
