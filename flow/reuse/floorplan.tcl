# Floorplan of a new block: outline, rows, tracks, routing layers, macros and pins

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
}

# Cell area as placed, with every flop on its scan twin and one tie cell for its SI
set twins_file [open $::env(FLOW_PLATFORM)/scan_twins.txt]
set twins [dict create]
foreach line [split [string trim [read $twins_file]] "\n"] {
    dict set twins [lindex $line 0] [lindex $line 1]
}
close $twins_file
set tie_area [expr {[[[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] getArea] / double($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $twins [$master getName]]]
        set area [expr {[$twin getArea] / double($dbu * $dbu) + $tie_area}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# A block whose RTL is frozen gives its outline in FLOW_DIE_AREA and FLOW_CORE_AREA, as
# bipred_search does, because the sizing step after synthesis needs it too. Without them the
# core is sized here for FLOW_UTILIZATION and FLOW_ASPECT (height over width), its height in
# whole groups of eight rows (2.16 um, which also fits the 0.048 um M4 track) and its width
# in sites, with a 2.16 um margin all round, and the script prints the two areas to set.
set row_group 2.16
set site_width 0.054
set margin 2.16
if {[info exists ::env(FLOW_CORE_AREA)] && $::env(FLOW_CORE_AREA) ne ""} {
    set die_area $::env(FLOW_DIE_AREA)
    set core_area $::env(FLOW_CORE_AREA)
} else {
    set core_size [expr {($cell_area + $macro_area) / $::env(FLOW_UTILIZATION)}]
    set core_height [expr {round(sqrt($core_size * $::env(FLOW_ASPECT)) / $row_group) * $row_group}]
    set core_width [expr {round($core_size / $core_height / $site_width) * $site_width}]
    set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
    set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts [format "floorplan: FLOW_DIE_AREA %s, FLOW_CORE_AREA %s" \
        [lmap value $die_area {format %.3f $value}] [lmap value $core_area {format %.3f $value}]]
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Routing layers: signals up to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# Core edges for the block's own scripts
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros, then pin regions by edge, from the block's own scripts
if {[info exists ::env(FLOW_MACRO_PLACEMENT)] && $::env(FLOW_MACRO_PLACEMENT) ne ""} {
    source $::env(FLOW_MACRO_PLACEMENT)
}
source $::env(FLOW_PINS)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUTPUT)
