# Global routing on M2 to M7, with repair on its parasitics

source flow/load_route.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# M8 and M9 carry only the power straps.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
proc route_or_stop {args} {
    if {[catch {global_route {*}$args} message]} {
        write_db [file rootname $::env(FLOW_OUTPUT)]-failed.odb
        error "global routing failed: $message"
    }
}
route_or_stop -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics, with the budgets' reference register picked on them
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_flow_sdc_on_tree
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup aims past the 6% gate that global routing shares with the tree.
repair_timing -setup -setup_margin 75 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold keeps the tree's 10 ps: the routed ECO repairs hold again on extracted parasitics.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
source flow/trim_hold.tcl
trim_hold_buffers 10 90
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
