# Final report of the ECO database, and the paths into the registers that the patch drives

source flow/stage_report.tcl

# Changed registers, by their names in the plan
set keys {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[regexp {^# changed next:(\S+)} $line -> key]} { lappend keys $key }
}
close $plan
if {![llength $keys]} { error "the patch plan names no changed register" }

set summary [open $reports/${stage}_summary.txt a]
foreach key $keys {
    set found ""
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $key} { set found [$inst getName] }
    }
    if {$found eq ""} { error "no register $key in the database" }
    set pin [get_pins "$found/D"]
    if {[llength $pin] != 1} { error "no D pin on $found" }

    set path_file $reports/${stage}_[string map {. _ / _ $ _ \[ _ \] _} $key].rpt
    report_checks -path_delay max -to $pin -group_path_count 3 -fields {slew cap fanout} -digits 1 > $path_file
    report_checks -path_delay min -to $pin -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $path_file
    set setup [format %.1f [get_property $pin slack_max]]
    set hold [format %.1f [get_property $pin slack_min]]
    puts "changed register $key: setup $setup ps, hold $hold ps ($path_file)"
    puts $summary "changed_setup_ps $setup"
    puts $summary "changed_hold_ps $hold"
}
close $summary
