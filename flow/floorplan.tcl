# Floorplan: outline, rows, tracks, SRAM banks, pins and channel blockages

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

# Outline fixed at RTL freeze (FLOW_DIE_AREA, FLOW_CORE_AREA): a 4:3 core sized for 52%
# utilization of the frozen netlist, 73 groups of eight rows high, with a 2.16 um margin
lassign $::env(FLOW_DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(FLOW_CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $::env(FLOW_DIE_AREA) -core_area $::env(FLOW_CORE_AREA)
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Routing layers: signals up to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM banks
source flow/place_macros.tcl

# Pins: load stream west, mode decision east, ring, clocks, resets and test south
set spine_bottom [expr {$core_bottom + $bank_height + 2.0}]
set spine_top [expr {$core_top - $bank_height - 2.0}]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_bottom $spine_top] \
    -pin_names [get_ports {load_*}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$middle - 25.0}] [expr {$middle + 25.0}]] \
    -pin_names [get_ports {md_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$bank_right + 4.0}] [expr {$core_right - 2.0}]] \
    -pin_names [get_ports {clk rst_n ring_* scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Channel blockages
# The pin channels stay soft, so the placer keeps logic out but hold buffers can still go in.
foreach channel $pin_channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

write_db $::env(FLOW_OUTPUT)
