# Timing-driven global placement, then port buffers and repair

source flow/load.tcl

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Setup repair aims for 130 ps of slack, past the placement gate of 113 ps, so that legalization
# and the later tree have some room.
repair_timing -setup -setup_margin 130 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# In run 6 the first pass stopped at +70 ps with the lane adder trees still short, while the
# same repair after legalization reached +109 ps. A second pass picks up where it stopped.
estimate_parasitics -placement
repair_timing -setup -setup_margin 130 -sequence "sizeup,swap,buffer,vt_swap"

global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
