# Holds a floorplanned or placed bipred_search database to its floorplan targets
#
#   CHECK_DB=build/flow/stages/2_4_scan.odb openroad -no_init -exit scripts/check_floorplan.tcl
#
# Utilization counts every instance over the core, as sign-off does: 52% within 1.5 points
# before placement, and up to 8 points more once repair buffers are in.

set failures 0
proc report {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL input: no database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set ratio [expr {$core_width / $core_height}]
report [expr {abs($ratio - 4.0 / 3.0) < 0.02}] outline [format "core %.3f x %.3f um, ratio %.3f" $core_width $core_height $ratio]
set groups [expr {[$core dy] / (2.16 * $dbu)}]
report [expr {abs($groups - round($groups)) < 1e-6}] core_height [format "%.3f um is %.3f groups of eight rows" $core_height $groups]

# Utilization
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um [um [$master getArea]]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced] && [$master getType] ni {CORE_WELLTAP ENDCAP}} { incr placed_cells }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set ceiling [expr {$placed_cells ? 60.0 : 53.5}]
report [expr {$utilization >= 50.5 && $utilization <= $ceiling}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), allowed 50.5 to %.1f" $utilization $cell_area $macro_area $ceiling]

# Macros: name, orientation and row
set expected {
    T0.macro MY north T1.macro R0 north T2.macro MY north T3.macro R0 north
    SA0.macro R0 north SA1.macro R0 stacked
    D0.macro R180 south D1.macro MX south D2.macro R180 south D3.macro MX south
    SB0.macro MX south SB1.macro MX stacked
}
report [expr {[llength $macros] == [llength $expected] / 3}] macro_count "[llength $macros] macros"

set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

foreach {name orientation row} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report 0 macro/$name "not in the design"
        continue
    }
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne $orientation} { lappend problems "orientation [$inst getOrient], not $orientation" }
    if {![$inst isFixed]} { lappend problems "not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    # Rows lie flush with their edge, to within one M4 track
    if {$row eq "north" && [$core yMax] - [$box yMax] >= $m4_step} {
        lappend problems "top [um [$box yMax]] is not at the core top"
    }
    if {$row eq "south" && [$box yMin] - [$core yMin] >= $m4_step} {
        lappend problems "bottom [um [$box yMin]] is not at the core bottom"
    }
    if {[string match {[TD]0.*} $name] && [$box xMin] != [$core xMin]} {
        lappend problems "not flush with the west edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box_other [$other getBBox]
        if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] &&
            [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    # Every M4 signal pin centred on an M4 track
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_step != 0} { incr off_track }
    }
    if {$off_track} { lappend problems "$off_track pins off the M4 tracks" }
    report [expr {[llength $problems] == 0}] macro/$name [expr {[llength $problems] ? [join $problems ", "] : "$orientation, [format "%.3f %.3f" [um [$box xMin]] [um [$box yMin]]]"}]
}

# Keep-outs: soft blockages in the pin channels, and no cell on a macro
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
report [expr {$soft >= 6}] channel_blockages "$soft soft blockages"
set on_macro 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
            incr on_macro
            break
        }
    }
}
report [expr {$on_macro == 0}] macro_keepout "$on_macro cells overlap a macro"

# Pins: side and layer by interface
set wrong_side {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match load_* $name]} {
        set side west; set layer M4
    } elseif {[string match md_* $name]} {
        set side east; set layer M4
    } else {
        set side south; set layer M5
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend wrong_side "$name has [llength $bpins] pins"
        continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set box [[lindex $bpins 0] getBBox]
    set found [[$shape getTechLayer] getName]
    set at [dict create \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $at $side] || $found ne $layer} {
        lappend wrong_side "$name ($found)"
    }
}
report [expr {[llength $wrong_side] == 0}] pins \
    [expr {[llength $wrong_side] ? "off their edge or layer: [lrange $wrong_side 0 9]" : "load_ west on M4, md_ east on M4, the rest south on M5"}]

# Layers: signals M1 to M7, supplies up to M9 with block pins on M9
set top_signal [$block getMaxRoutingLayer]
report [expr {$top_signal > 0 && $top_signal <= [[$tech findLayer M7] getRoutingLevel]}] signal_layers \
    "top routing level $top_signal (M7 is [[$tech findLayer M7] getRoutingLevel])"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        report 0 grid/$net_name "no such net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
        }
    }
    set ok [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict keys $pin_layers] eq "M9"}]
    report $ok grid/$net_name "straps on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
