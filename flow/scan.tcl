# Scan flop swap, one tie cell per SI

source flow/load.tcl
set block [ord::get_db_block]

repair_tie_fanout [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# The new ties sit on their unplaced loads, which may be a macro, until global placement.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
}
global_connect
check_supply_pins

write_db $::env(FLOW_OUTPUT)
