# Spare cells, after global placement (Specification, section Spare cells)
#
# Groups of spare gates sit on a 20 um grid over the standard-cell area. A tile of the grid
# whose cells cover at least a quarter of it gets one group, at the centre of its cells; a
# tile in the densest quarter of those gets two, one in each half. No group sits within 4 um
# of a macro, so none lands in a macro's halo (2 um for the taps, 1 um for the grid).
# Each group has its own TIELO cell, which holds every input of the group low. The gates and
# the tie are dont_touch, so that repair leaves them; the spare scan flop is not, since a
# dont_touch flop stops the tree builder. The flop's D, SI and SE are on the tie, and its CLK
# on the clock port's net, so the tree builder gives it a leaf like any ungated register:
# sign-off requires every register clock pin to have a clock, and failed the 67 spare flops of
# run 17, whose CLK was left open. Detailed placement then legalizes the groups.
# The plan goes to FLOW_OUTPUT.spares, one line a cell, for scripts/check_spares.tcl.

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set pitch 20.0
set min_fill 0.25
set macro_clearance 4.0

# One group: spare masters and how many of each, with the function that the ECO looks for
set group_cells {
    nand2 NAND2x1_ASAP7_75t_L  2
    nor2  NOR2x1_ASAP7_75t_L   2
    inv   INVx2_ASAP7_75t_L    2
    aoi21 AOI21x1_ASAP7_75t_L  1
    oai21 OAI21x1_ASAP7_75t_L  1
    ao22  AO22x1_ASAP7_75t_L   1
    xor2  XOR2x1_ASAP7_75t_L   1
    xnor2 XNOR2x1_ASAP7_75t_L  1
    buf   BUFx2_ASAP7_75t_L    1
    sdff  SDFHx1_ASAP7_75t_L   1
}
set tie_master TIELOx1_ASAP7_75t_L
set clock_port clk

set dont_use_file [open $platform/dont_use.txt]
set dont_use [split [string trim [read $dont_use_file]]]
close $dont_use_file
foreach {function master count} $group_cells {
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    if {$master in $dont_use} { error "spares: $master is on the don't-use list" }
}
if {[$db findMaster $tie_master] eq "NULL"} { error "spares: no master $tie_master" }
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} { error "spares: no net on port $clock_port" }
set clock_net [$clock_bterm getNet]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros, as boxes in um
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $macros] == 0} { error "spares: no macros in the database" }

proc near_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        set c $::macro_clearance
        if {$x > $x0 - $c && $x < $x1 + $c && $y > $y0 - $c && $y < $y1 + $c} { return 1 }
    }
    return 0
}

# Standard cells by tile: area and area-weighted centre, from the global placement
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
array set tile_area {}
array set tile_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set key "[expr {int(($x - $core_x0) / $pitch)}],[expr {int(($y - $core_y0) / $pitch)}]"
    if {![info exists tile_area($key)]} { set tile_area($key) 0.0 }
    set tile_area($key) [expr {$tile_area($key) + $area}]
    lappend tile_cells($key) [list $x $y $area]
}

# Centre of a list of {x y area}, or the nearest of them to it that is clear of the macros
proc site_of {cells} {
    set sum 0.0; set sx 0.0; set sy 0.0
    foreach cell $cells {
        lassign $cell x y a
        set sum [expr {$sum + $a}]
        set sx [expr {$sx + $a * $x}]
        set sy [expr {$sy + $a * $y}]
    }
    set cx [expr {$sx / $sum}]
    set cy [expr {$sy / $sum}]
    if {![near_macro $cx $cy]} { return [list $cx $cy] }
    set best ""
    set best_d 1e9
    foreach cell $cells {
        lassign $cell x y a
        if {[near_macro $x $y]} continue
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $best_d} { set best_d $d; set best [list $x $y] }
    }
    return $best
}

set eligible {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set key "$i,$j"
        if {![info exists tile_area($key)]} continue
        if {$tile_area($key) < $min_fill * $pitch * $pitch} continue
        lappend eligible [list $key $tile_area($key)]
    }
}
if {[llength $eligible] == 0} { error "spares: no tile holds logic" }
set by_area [lsort -real -decreasing -index 1 $eligible]
set dense_count [expr {[llength $by_area] / 4}]
set dense {}
foreach entry [lrange $by_area 0 [expr {$dense_count - 1}]] { lappend dense [lindex $entry 0] }

set sites {}
foreach entry $eligible {
    set key [lindex $entry 0]
    set cells $tile_cells($key)
    if {[lsearch -exact $dense $key] >= 0} {
        lassign [split $key ,] i
        set middle [expr {$core_x0 + ($i + 0.5) * $pitch}]
        set left {}; set right {}
        foreach cell $cells {
            if {[lindex $cell 0] < $middle} { lappend left $cell } else { lappend right $cell }
        }
        foreach half [list $left $right] {
            if {[llength $half] == 0} continue
            set site [site_of $half]
            if {$site ne ""} { lappend sites [list $key {*}$site] }
        }
    } else {
        set site [site_of $cells]
        if {$site ne ""} { lappend sites [list $key {*}$site] }
    }
}

# Rows, to put each group's cells side by side on the row at its site
set site_width 0
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box yMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}

proc row_at {y_dbu} {
    foreach row $::row_list {
        lassign $row y0 y1 orient
        if {$y_dbu >= $y0 && $y_dbu < $y1} { return $row }
    }
    error "spares: no row at y [expr {$y_dbu / double($::dbu)}]"
}

set plan [open $::env(FLOW_OUTPUT).spares w]
puts $plan "# Spare-cell plan written by flow/spares.tcl: group name function master x_um y_um (placed before legalization)"
set group_index 0
set total 0
foreach site $sites {
    lassign $site key x y
    set group [format "spare_g%03d" $group_index]
    incr group_index

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${group}_tie"]
    set tie_net [odb::dbNet_create $block "${group}_lo"]
    [$tie findITerm L] connect $tie_net
    set members [list [list tie $tie]]
    foreach {function master_name count} $group_cells {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "${group}_${function}_$k"]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend members [list $function $inst]
        }
    }

    # Side by side on the row at the site, centred on it
    set width 0
    foreach member $members { incr width [[[lindex $member 1] getMaster] getWidth] }
    set y_dbu [expr {int(round($y * $dbu))}]
    lassign [row_at $y_dbu] row_y0 row_y1 orient
    set x_dbu [expr {int(round($x * $dbu)) - $width / 2}]
    set x_dbu [expr {max([$core xMin], min($x_dbu, [$core xMax] - $width))}]
    set x_dbu [expr {($x_dbu / $site_width) * $site_width}]
    foreach member $members {
        lassign $member function inst
        $inst setOrient $orient
        $inst setLocation $x_dbu $row_y0
        $inst setPlacementStatus PLACED
        puts $plan "$group [$inst getName] $function [[$inst getMaster] getName] [format %.3f [expr {$x_dbu / double($dbu)}]] [format %.3f [expr {$row_y0 / double($dbu)}]]"
        incr x_dbu [[$inst getMaster] getWidth]
        incr total
    }
}
close $plan

set core_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} { incr core_cells }
}
puts "spares: $group_index groups on [llength $eligible] tiles of $pitch um ([llength $dense] dense), $total cells with the ties, against $core_cells other standard cells"

# Supplies first: global_connect skips a dont_touch cell (ODB-0383)
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_g* $name] && ![string match *_sdff_* $name]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_g*_lo [$net getName]]} { $net setDoNotTouch 1 }
}
check_supply_pins
write_db $::env(FLOW_OUTPUT)
