Run 3: setup repair on the legal placement
==========================================

Run 2 left the placed design at +49.3 ps, 12.5 ps of which legalization had
taken from the lane adder trees after the repair at global placement. Run 3
(commit 2629335, three lanes, built in its own folder) repeats run 2 and adds a
second ``repair_timing`` after ``detailed_placement``, followed by a second
legalization. We also tried a shorter clock target for ABC (754 ps, the
synthesis gate) and found that the speed script ignores it: the netlist was
identical to run 2's, byte for byte, so the setting was dropped.

=============  ========  ========  =======  ======  ==========  =====
Stage          WNS (ps)  TNS (ps)  Gate     Cells   Cell area   SLVT
=============  ========  ========  =======  ======  ==========  =====
synthesis      +41.0     0         +188.6   85,727  9,949 um2   21.9%
global place   +61.8     0         +113.2   94,079  10,537 um2  18.2%
detail place   +75.7     0         +113.2   94,807  10,652 um2  18.8%
=============  ========  ========  =======  ======  ==========  =====

The second repair resized 2,473 cells (804 of them to a faster Vt) and added
728 buffers, for 0.6% of area. The second legalization moved cells by 0.0 um
on average. Hold before the tree is +20.1 ps.

The placed design misses the placement gate by 37.5 ps, which is 4.0% of the
period. After this run the worst endpoints were the 64 skid flops of the
result slice (+75.7 ps), whose load enable waited for ``md_res_ready``; the
RTL was changed after this run so that it no longer does (commit f5889da).
Behind them come the result slice's output flops (+89.7 ps) and the lane
magnitude trees.

``check_floorplan`` passed on the scan and placed databases (utilization
52.4% and 53.4%), and ``signoff run --early`` on the placed database passed
lock, placement, sdc, constrained and exceptions.

Not checked: clock tree, hold after the tree, routing, IR drop.
