# Setup repair on the finished tree, in a session of its own
#
# At the end of the tree stage's long session its last setup pass read the md_res_ready port
# path at +95 ps, while the gate's report on the same database read +55.9 ps (run 20). A fresh
# session read it at +57.0 ps, as the gate did, and sizing brought the gate to +74.7 ps. Why
# the long session reads those paths better was not found.

source flow/load_route.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_flow_sdc_on_tree
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 75 -sequence "sizeup,swap,vt_swap"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
