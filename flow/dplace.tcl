# Detailed placement

source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(FLOW_OUTPUT)
