# Clock tree, then repair with the port budgets taken from the built tree

source flow/load_route.tcl


# SRAM clock gates at their macros' clock pins
# Placement left each gate by its enable logic, up to 60 um from the macro, and in run 6 that
# wire alone took 154 ps and 350 ps of slew at the pin, so the SRAMs were clocked late and the
# tree delayed every register to match. Each gate now sits just outside its macro, level with
# the clock pin, and is sized up for the pin's 25 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {[TDS]*.u_gate.u_icg} $name]} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    set macro [$block findInst [string map {.u_gate.u_icg .macro} $name]]
    set pin [[$macro findITerm clk] getBBox]
    set outline [$macro getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
        set x [expr {[$outline xMin] - $width - round(1.0 * $dbu)}]
    } else {
        set x [expr {[$outline xMax] + round(1.0 * $dbu)}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# Stock sink clustering. On run 6's placement, 20-sink clusters of at most 40 um with level
# balancing gave the same skew and 2,865 hold buffers against 2,485 with the stock settings.
# The tree builder gives the lanes' and memories' clock gates a tree of their own and the
# other registers another, which part at the clock port, so a path between a lane and the
# bank read shares no clock buffer and the 5% derates act on both whole latencies (some 480 ps
# at SS each in run 10). SLVT buffers are about 18% faster than LVT at the same drive, which
# shortens both latencies: on run 10's stitched database, hold repair needed 1,596 buffers
# instead of 1,966 and the global-route gate rose from +46.0 to +64.2 ps (doc/flow.rst,
# section on the clock tree).
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets

repair_clock_nets

# A clock buffer at the clk pin
# Without it the port's net runs from the pin on the south edge to the tree's first buffers,
# and the block's timing view, which lumps that net into an 18.5 fF clk pin, was read 11 to
# 16 ps apart from the block at SS and FF by our timing-model check (release run of 1.1): the
# port budgets' BUFx2 drives the lumped pin slower than the RC-shielded net. With a BUFx12 at
# the pin the port's net is a short stub. On run 13's stitched database (trial H, record of
# run 13) this met the tree and global-route gates (+65.2, +71.3 ps), took 1,490 hold buffers
# at the tree against 1,594, and its routed views passed the check within 6.4 ps. The location
# is the pin's, held 1 um inside the core.
set bterm [$block findBTerm clk]
set box [$bterm getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set x [expr {min(max($pin_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 2.0)}]
set y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 2.0)}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net clk -location [list $x $y] \
    -buffer_name clk_pin_buffer -net_name clk_pin_buffered
puts "clock pin buffer: pin at $pin_x $pin_y, buffer at $x $y"

# Legal tree
detailed_placement

# Budgets again, with the reference register picked on placement parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_flow_sdc_on_tree
report_clock_skew
report_clock_latency -include_internal_latency

# Slew and capacitance with margin at both corners, ahead of the timing repair
repair_design -slew_margin 20 -cap_margin 10

# Setup aims past the tree gate of 57 ps, and hold keeps 10 ps at every corner for routing;
# hold buffers that a path can spare are taken out again (flow/trim_hold.tcl).
# A 20 ps margin took about 6,500 hold buffers in run 5, mostly on scan hops.
repair_timing -setup -setup_margin 75 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
source flow/trim_hold.tcl
trim_hold_buffers 10 90
# Hold buffers land on paths that the setup repair had already brought to its margin: on run
# 10's stitched database, eleven bank-read to lane paths fell to +39.6 ps, short of the tree
# gate. Sizing, pin swaps and Vt swaps alone bring them back, and a last
# hold pass mends the few hold endpoints that the sizing moves. This pass aims 20 ps past the
# first: in run 17 two hold buffers on a bank-read register's output, shared with a lane
# path, left that path at +76.6 ps here and +55.5 ps in the tree gate's report.
repair_timing -setup -setup_margin 95 -sequence "sizeup,swap,vt_swap"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(FLOW_OUTPUT)
