# Time that bipred_search spends outside satd_lane on the lane's row and SATD paths
#
#   FLOW_DESIGN=bipred_search FLOW_MACROS="fakeram_256x64 fakeram7_128x64" FLOW_SCAN_ENABLE=scan_enable \
#   FLOW_PLATFORM=build/flow2/platform FLOW_INPUT=build/flow2/synth/1_synth.v \
#   FLOW_SDC=constraints/func.sdc FLOW_SCAN_SWAP=1 openroad -no_init -exit flow/reuse/satd_lane_budgets.tcl
#
# The lane's inputs are the distribution register's outputs and its SATD outputs are its own
# registers, so in the flat netlist the lane boundary sits at those registers' output pins.

source flow/load.tcl

# Rows: distribution register clock to its output, load of three lanes included
report_checks -path_delay max -to [get_pins {u_lane*residual*/D}] -format full -digits 1 \
    -fields {fanout cap}

# SATD: from the lane's register output to the refinement controller's capture
report_checks -path_delay max -from [get_cells {u_lane*satd_twice*}] -to [get_pins {u_refine.*/D}] \
    -format full -digits 1 -fields {fanout cap}
