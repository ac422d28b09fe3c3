# satd_lane pins: rows west, SATD east, clock, reset and test enable south

set middle [expr {($core_bottom + $core_top) / 2.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$core_bottom + 2.0}] [expr {$core_top - 2.0}]] \
    -pin_names [get_ports {row_valid row_index[*] searched_row[*] held_row[*] source_row[*]}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]] \
    -pin_names [get_ports {satd_valid satd[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_left + 2.0}] [expr {$core_right - 2.0}]] \
    -pin_names [get_ports {clk reset test_enable}]
