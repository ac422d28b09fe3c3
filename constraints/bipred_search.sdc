# bipred_search constraints shared by every mode (ps, fF)

if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
    error "set sdc_mode to func, shift or flow first"
}

# Core clock
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 943.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Register ring clock
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]

# Test enables
if {$sdc_mode eq "shift"} {
    # Test mode is high throughout scan test, which opens every clock gate. Scan enable is
    # left free, so that its change from shift to capture is timed at the 10 ns test clock.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "func"} {
    # Functional mode keeps the scan flops on their data inputs.
    set_case_analysis 0 [get_ports scan_enable]
    # Test mode is low in functional operation.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow leaves both test pins free, so that repair buffers their nets, but times
    # them as scan shift does (10 ns, ten core cycles) rather than at the core period.
    set_multicycle_path 10 -setup -from [get_ports {scan_enable test_mode}] -to [get_clocks clk]
    # Hold stays at the launch edge of the ten-cycle window.
    set_multicycle_path 9 -hold -from [get_ports {scan_enable test_mode}] -to [get_clocks clk]
    # The ring_clk registers take scan_enable across from clk, where the two periods share no
    # edge. The pin settles within one 10 ns shift cycle, so that is its bound.
    set_max_delay -ignore_clock_latency $ring_period -from [get_ports {scan_enable test_mode}] \
        -to [get_clocks ring_clk]
    # Static test pins have no hold relation to ring_clk.
    set_false_path -hold -from [get_ports {scan_enable test_mode}] -to [get_clocks ring_clk]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Port budgets
if {$sdc_mode eq "shift"} {
    set load_budget [expr {0.4 * $core_period}]
    set md_budget [expr {0.4 * $core_period}]
} else {
    set load_budget 425.0
    set md_budget 615.0
}
set core_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]

# West edge: pixel load stream
set load_inputs [get_ports {load_valid load_data[*] load_tag[*]}]
set_input_delay {*}$core_outside -max $load_budget $load_inputs
set_input_delay {*}$core_outside -min 0.0 $load_inputs
set_output_delay {*}$core_outside -max $load_budget [get_ports load_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports load_ready]

# East edge: mode-decision request and result
set md_inputs [get_ports {md_req_valid md_req_data[*] md_res_ready}]
set md_outputs [get_ports {md_req_ready md_res_valid md_res_data[*]}]
set_input_delay {*}$core_outside -max $md_budget $md_inputs
set_input_delay {*}$core_outside -min 0.0 $md_inputs
set_output_delay {*}$core_outside -max $md_budget $md_outputs
set_output_delay {*}$core_outside -min 0.0 $md_outputs

# South edge: register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# South edge: core reset, scan and test
set test_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_enable test_mode}]
set_input_delay {*}$core_outside -max $core_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# South edge: scan chain 7, which holds the ring_clk registers
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only, so their own delays take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Crossings between clk and ring_clk
# Every crossing goes through config_sync: single bits into two-flop synchronizers, and two
# buses (the 27-bit configuration shadow, the status bit) that are held while their request
# travels. Each gets a bound of one core period from launch to capture, without clock latency,
# which is shorter than the two synchronizer cycles that the receiving side waits.
set crossing_bound $core_period

# Ring to core: configuration request and status acknowledge into their synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] \
    -to [get_pins {u_config.u_config_request_sync.stage1*/D u_config.u_status_acknowledge_sync.stage1*/D}]
# Ring to core: hold time has no meaning between unrelated clocks on these synchronizers.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_config.u_config_request_sync.stage1*/D u_config.u_status_acknowledge_sync.stage1*/D}]

# Ring to core: the configuration shadow is stable while its request is high, and the core
# loads it only after the synchronized request.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] \
    -to [get_pins {u_config.config_staged*/D}]
# Ring to core: the shadow does not change around the core's load, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_config.config_staged*/D}]

# Core to ring: configuration acknowledge, core reset and status request into their synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] \
    -to [get_pins {u_config.u_config_acknowledge_sync.stage1*/D u_config.u_core_reset_sync.stage1*/D u_config.u_status_request_sync.stage1*/D}]
# Core to ring: hold time has no meaning between unrelated clocks on these synchronizers.
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins {u_config.u_config_acknowledge_sync.stage1*/D u_config.u_core_reset_sync.stage1*/D u_config.u_status_request_sync.stage1*/D}]

# Core to ring: the status shadow is held while its request is high, and the ring copies it
# only after the synchronized request.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] \
    -to [get_pins {u_config.ring_tag_error*/D}]
# Core to ring: the status shadow does not change around the ring's copy, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_config.ring_tag_error*/D}]
