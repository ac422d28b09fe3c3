# Detailed placement

source flow/load.tcl

detailed_placement
optimize_mirroring

# Legalization costs the lane adder trees about 12 ps, so repair again on the legal
# placement and legalize the few cells that move.
estimate_parasitics -placement
repair_timing -setup -setup_margin 130 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(FLOW_OUTPUT)
