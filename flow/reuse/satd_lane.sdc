# satd_lane as a block of its own (ps, fF)

# Core clock
set core_period 943.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Test enable
# The lane's test_enable is scan_enable or test_mode in bipred_search, which the flow times
# as scan shift does (10 ns, ten core cycles), so the lane's port takes the same multicycle.
set_multicycle_path 10 -setup -from [get_ports test_enable] -to [get_clocks clk]
set_multicycle_path 9 -hold -from [get_ports test_enable] -to [get_clocks clk]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Port budgets
# Measured on run 6's synthesized netlist of bipred_search (flow/reuse/satd_lane_budgets.tcl).
# The rows leave the distribution register at 78.5 ps. The worst lane endpoint of those paths
# arrived at 723 ps at synthesis and at 788 ps after global placement, so about 145 ps is spent
# outside once placed, and 25% of the period leaves room for the spine wire to the farthest
# lane. The SATD leaves the lane's register at 76.2 ps and the refinement controller captures
# its margin sum at 722.5 ps with 26.8 ps of setup, so 673 ps is spent outside. Reset and test
# enable take 40%, as the core's own test pins do.
set row_budget [expr {0.25 * $core_period}]
set satd_budget 673.0
set control_budget [expr {0.40 * $core_period}]

# Row inputs
set row_inputs [get_ports {row_valid row_index[*] searched_row[*] held_row[*] source_row[*]}]
set_input_delay {*}$core_outside -max $row_budget $row_inputs
set_input_delay {*}$core_outside -min 0.0 $row_inputs

# SATD outputs
set satd_outputs [get_ports {satd_valid satd[*]}]
set_output_delay {*}$core_outside -max $satd_budget $satd_outputs
set_output_delay {*}$core_outside -min 0.0 $satd_outputs

# Reset and test enable
set control_inputs [get_ports {reset test_enable}]
set_input_delay {*}$core_outside -max $control_budget $control_inputs
set_input_delay {*}$core_outside -min 0.0 $control_inputs

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
