# LEF abstract of bipred_search read back, alone and as a stacked pair
#
#   FLOW_PLATFORM=build/flow/platform CHECK_LEF=build/views/bipred_search.lef \
#   CHECK_NETLIST=build/views/bipred_search.v openroad -no_init -exit scripts/check_abstract.tcl

set width 215.784
set height 162.000

# Planned edge and layer of each signal pin, first match wins
set pin_plan {
    load_*      west  M4
    md_*        east  M4
    clk         south M5
    rst_n       south M5
    ring_*      south M5
    scan_*      south M5
    test_mode   south M5
}
set supply_layer M9
set covered {M1 M2 M3 M4 M5 M6 M7}

set failures 0
proc report {verdict name detail} {
    puts "$verdict $name: $detail"
    if {$verdict eq "FAIL"} { incr ::failures }
}
proc stop {detail} {
    puts "FAIL input: $detail"
    exit 1
}

foreach name {FLOW_PLATFORM CHECK_LEF CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "nothing readable in $name" }
}
read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster bipred_search]
if {$master eq "NULL"} { stop "$::env(CHECK_LEF) has no macro bipred_search" }
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc box_text {box} {
    return "([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]])"
}

# Outline
set outline_x [$master getWidth]
set outline_y [$master getHeight]
set verdict [expr {$outline_x == round($width * $dbu) && $outline_y == round($height * $dbu) ? "PASS" : "FAIL"}]
report $verdict outline "[um $outline_x] x [um $outline_y] um, planned [format %.3f $width] x [format %.3f $height]"
if {[$master getType] ne "BLOCK"} {
    report FAIL class "[$master getType], not BLOCK"
}

# Ports of the netlist view
set ports {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[dict size $ports] && [regexp {^\s*(wire\s|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
        break
    }
}
close $netlist
if {![dict size $ports]} { stop "no port declarations in $::env(CHECK_NETLIST)" }

# Signal pins: planned edge and layer, touching the edge, inside the outline
set edge_of_box {}
set misplaced 0
set signal_pins 0
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if {![llength $boxes]} {
        report FAIL "pin $name" "no shapes"
        incr misplaced
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        dict lappend pin_shapes $layer [list $name $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$type in {POWER GROUND}} continue
    incr signal_pins
    if {![dict exists $ports $name]} {
        report FAIL "pin $name" "not a port of the netlist view"
        incr misplaced
    }
    set plan ""
    foreach {pattern edge layer} $pin_plan {
        if {[string match $pattern $name]} {
            set plan [list $edge $layer]
            break
        }
    }
    if {$plan eq ""} {
        report FAIL "pin $name" "no planned edge"
        incr misplaced
        continue
    }
    lassign $plan edge layer
    foreach box $boxes {
        set edges {}
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $outline_x} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $outline_y} { lappend edges north }
        set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $outline_x && [$box yMax] <= $outline_y}]
        set on [[$box getTechLayer] getName]
        if {$edges ne [list $edge] || $on ne $layer || !$inside} {
            set where [expr {[llength $edges] ? "on the [join $edges { and }] edge" : "off every edge"}]
            report FAIL "pin $name" "$where on $on at [box_text $box], planned $edge on $layer"
            incr misplaced
        }
    }
}
set missing [lmap port [dict keys $ports] { if {[$master findMTerm $port] ne "NULL"} continue; set port }]
if {[llength $missing]} {
    report FAIL pins "[llength $missing] netlist ports have no pin: [lrange $missing 0 4]"
} elseif {$misplaced == 0} {
    report PASS pins "$signal_pins signal pins, each on its planned edge and layer, one for every port of the netlist view"
}

# Supply pins: whole straps on M9
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        report FAIL "supply $net" "no $use pin"
        continue
    }
    set layers {}
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            if {[$box yMin] == 0 && [$box yMax] == $outline_y} { incr straps }
        }
    }
    if {[dict keys $layers] ne [list $supply_layer] || $straps == 0} {
        report FAIL "supply $net" "shapes on [dict keys $layers], $straps full-height straps; planned on $supply_layer over the whole block"
    } else {
        report PASS "supply $net" "[dict get $layers $supply_layer] shapes on $supply_layer, $straps full-height straps"
    }
}

# Cover of M1 to M7: whatever the obstructions leave open must lie within two pitches of a
# pin on that layer, where the top reaches the pin.
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [odb::newSetFromRect 0 0 $outline_x $outline_y]
proc set_of {rects} {
    if {![llength $rects]} { return [odb::newSetFromRect 0 0 0 0] }
    odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]
}
proc area_of {shape} {
    set total 0.0
    foreach rect [odb::getRectangles $shape] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return [expr {$total / $::dbu / $::dbu}]
}
foreach layer_name $covered {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set pins {}
    set access {}
    if {[dict exists $pin_shapes $layer_name]} {
        foreach shape [dict get $pin_shapes $layer_name] {
            lassign $shape name type x0 y0 x1 y1
            lappend pins [list $x0 $y0 $x1 $y1]
            lappend access [list [expr {$x0 - 2 * $pitch}] [expr {$y0 - 2 * $pitch}] \
                [expr {$x1 + 2 * $pitch}] [expr {$y1 + 2 * $pitch}]]
        }
    }
    set obstruction [set_of [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]]
    set open [odb::subtractSet [odb::subtractSet $outline $obstruction] [set_of $pins]]
    set stray [odb::subtractSet $open [set_of $access]]
    set over_pins [odb::andSet $obstruction [set_of $pins]]
    set cover [expr {100.0 * (1.0 - [area_of $open] / ($outline_x / double($dbu) * $outline_y / double($dbu)))}]
    if {[area_of $stray] > 0.0} {
        set first [lindex [odb::getRectangles $stray] 0]
        report FAIL "cover $layer_name" [format "%.1f%% covered; %.3f um2 open away from pins, first %s" \
            $cover [area_of $stray] [box_text $first]]
    } elseif {[area_of $over_pins] > 0.0} {
        report FAIL "cover $layer_name" [format "obstruction over %.3f um2 of its pins" [area_of $over_pins]]
    } else {
        report PASS "cover $layer_name" [format "%.2f%% covered, open only at %d pins" $cover [llength $pins]]
    }
}

# Stacked pair: the second copy mirrored about x (MX) and placed north-to-north on the first,
# the edge without pins. Shapes of the two copies must keep the layer's spacing, except where
# both are obstructions or both belong to one supply net.
proc shapes_of {mirrored} {
    set shapes {}
    dict for {layer list} $::pin_shapes {
        foreach shape $list {
            lassign $shape name type x0 y0 x1 y1
            set owner [expr {$type in {POWER GROUND} ? $name : "pin $name"}]
            dict lappend shapes $layer [list $owner {*}[place_rect $mirrored $x0 $y0 $x1 $y1]]
        }
    }
    dict for {layer list} $::obstructions {
        foreach rect $list {
            dict lappend shapes $layer [list obstruction {*}[place_rect $mirrored {*}$rect]]
        }
    }
    return $shapes
}
proc place_rect {mirrored x0 y0 x1 y1} {
    if {!$mirrored} { return [list $x0 $y0 $x1 $y1] }
    set top [expr {2 * $::outline_y}]
    return [list $x0 [expr {$top - $y1}] $x1 [expr {$top - $y0}]]
}
set lower [shapes_of 0]
set upper [shapes_of 1]
set conflicts {}
set compared 0
dict for {layer list} $lower {
    if {![dict exists $upper $layer]} continue
    set spacing [[$tech findLayer $layer] getSpacing]
    set near_lower [lmap shape $list { if {[lindex $shape 4] < $outline_y - $spacing} continue; set shape }]
    set near_upper [lmap shape [dict get $upper $layer] { if {[lindex $shape 2] > $outline_y + $spacing} continue; set shape }]
    foreach a $near_lower {
        lassign $a owner_a ax0 ay0 ax1 ay1
        foreach b $near_upper {
            lassign $b owner_b bx0 by0 bx1 by1
            incr compared
            if {$owner_a eq $owner_b && ($owner_a eq "obstruction" || ![string match "pin *" $owner_a])} continue
            set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
            set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
            if {hypot($dx, $dy) < $spacing} {
                lappend conflicts "$layer: $owner_a of the lower copy and $owner_b of the upper at [um [expr {max($ax0, $bx0)}]] um"
            }
        }
    }
}
if {[llength $conflicts]} {
    report FAIL pair "[llength $conflicts] conflicts where the copies meet: [join [lrange $conflicts 0 4] {; }]"
} else {
    report PASS pair "two copies abut north to north (upper MX), [um [expr {2 * $outline_y}]] um tall; $compared shape pairs near the shared edge, none closer than the spacing or joining different nets"
}

puts [expr {$failures ? "check_abstract: $failures failed" : "check_abstract: passed"}]
exit [expr {$failures ? 1 : 0}]
