# Timing-driven sizing of the mapped netlist, without wires

# ABC sizes every gate for a 3.9 fF load and maps to LVT and RVT only, so the drivers of the
# 10 fF output ports and the lane adder trees came out of it slow. The resizer sizes them and
# moves the cells of the worst paths to SLVT here, against the flow constraints, as a
# synthesis tool's incremental optimization would. The flops are still the plain ones, whose
# scan twins cost about 20 ps a path later, so the margin is 20 ps over the synthesis gate.
source flow/load.tcl

initialize_floorplan -site asap7sc7p5t -die_area $::env(FLOW_DIE_AREA) -core_area $::env(FLOW_CORE_AREA)
estimate_parasitics -placement

repair_timing -setup -setup_margin 210 -sequence "sizeup,swap,vt_swap"
report_worst_slack -max -digits 1

write_verilog $::env(FLOW_OUTPUT)
