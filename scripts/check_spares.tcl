# Spare cells of a database against the plan that flow/spares.tcl wrote
#
# CHECK_DB is the database, CHECK_PLAN the plan. CHECK_USED, if set, names a file with one
# spare a line that a functional ECO has taken into the logic: those keep their master and
# place, but their pins may leave the tie. Prints the count by function and, for each unit,
# how close its registers are to a spare group. Exits 1 on any miss.

set db_file $::env(CHECK_DB)
set plan_file $::env(CHECK_PLAN)
foreach file [list $db_file $plan_file] {
    if {![file exists $file]} {
        puts "FAIL spares: no file $file"
        exit 1
    }
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    if {![file exists $::env(CHECK_USED)]} {
        puts "FAIL spares: no file $::env(CHECK_USED)"
        exit 1
    }
    set handle [open $::env(CHECK_USED)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        lappend used [lindex $line 0]
    }
    close $handle
}

set misses {}
proc miss {text} {
    lappend ::misses $text
    if {[llength $::misses] <= 20} { puts "FAIL spares: $text" }
}

# Plan
set plan [dict create]
set handle [open $plan_file]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6} {
        puts "FAIL spares: unreadable plan line '$line'"
        exit 1
    }
    lassign $line group name function master
    dict set plan $name [list $group $function $master]
}
close $handle
if {[dict size $plan] == 0} {
    puts "FAIL spares: the plan lists no spare"
    exit 1
}
foreach name $used {
    if {![dict exists $plan $name]} { miss "$name is listed as used but is not in the plan" }
}

# Macros and their halo
set halo 2.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Every planned spare, as planned
set by_function [dict create]
set group_sum [dict create]
dict for {name entry} $plan {
    lassign $entry group function master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "$name ($master) was removed"
        continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} { miss "$name is $actual, planned $master" }
    if {![$inst isPlaced]} { miss "$name is not placed" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} { miss "$name lies in a macro halo" }
    }
    dict incr by_function $function
    if {$function ne "tie"} {
        dict lappend group_sum $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # Gates and ties dont_touch, flops free for the tree builder
    set touch [$inst isDoNotTouch]
    if {$function eq "sdff" && $touch} { miss "$name is a dont_touch flop" }
    if {$function ne "sdff" && !$touch} { miss "$name is not dont_touch" }

    set tie_net "${group}_lo"
    if {$function eq "tie"} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [$net getName] ne $tie_net} { miss "$name does not drive $tie_net" }
        continue
    }
    if {[lsearch -exact $used $name] >= 0} continue

    # An unused spare: inputs on its group's tie, a flop's clock on a clock net, outputs free
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                miss "$name/[$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a clock net"
            }
            continue
        }
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                miss "$name/[$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_net"
            }
        } elseif {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    miss "$name/[$mterm getName] drives [[$other getInst] getName]/[[$other getMTerm] getName]"
                    break
                }
            }
        }
    }
}

# No spare outside the plan
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_g* $name] && ![dict exists $plan $name]} { miss "$name is not in the plan" }
}

# Count by function
set total 0
set line ""
foreach function [lsort [dict keys $by_function]] {
    set count [dict get $by_function $function]
    append line " $function $count"
    if {$function ne "tie"} { incr total $count }
}
set standard 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_g* [$inst getName]]} { incr standard }
}
puts [format "spares: %d spare cells in %d groups (%.2f%% of %d other standard cells), by function:%s" \
    $total [dict size $group_sum] [expr {100.0 * $total / max($standard, 1)}] $standard $line]
if {[llength $used]} { puts "spares: [llength $used] taken by the functional ECO" }

# Reach: group centres against each unit's registers
set centres {}
dict for {group points} $group_sum {
    set sx 0.0; set sy 0.0
    foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
    lappend centres [list $group [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set reach 25.0
set units [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* $name]} continue
    if {![regexp {^([^./]+)} $name -> unit]} continue
    set unit [string map {\\ ""} $unit]
    set box [$inst getBBox]
    dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts [format "%-18s %9s %22s %26s" unit registers "groups within 25 um" "registers with a group"]
foreach unit [lsort [dict keys $units]] {
    set registers [dict get $units $unit]
    set near_groups 0
    foreach centre $centres {
        lassign $centre group gx gy
        foreach point $registers {
            if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) <= $reach} { incr near_groups; break }
        }
    }
    set covered 0
    foreach point $registers {
        foreach centre $centres {
            if {hypot([lindex $point 0] - [lindex $centre 1], [lindex $point 1] - [lindex $centre 2]) <= $reach} {
                incr covered
                break
            }
        }
    }
    set share_groups [expr {100.0 * $near_groups / [llength $centres]}]
    set share_registers [expr {100.0 * $covered / [llength $registers]}]
    puts [format "%-18s %9d %12d (%5.1f%%) %18.1f%%" $unit [llength $registers] $near_groups $share_groups $share_registers]
    if {$covered == 0} { miss "no spare group within $reach um of any register of $unit" }
}

if {[llength $misses]} {
    puts "FAIL spares: [llength $misses] miss(es)"
    exit 1
}
puts "PASS spares: every planned spare is in place with its master, ties and dont_touch"
