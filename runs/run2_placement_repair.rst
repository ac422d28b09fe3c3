Run 2: placement with setup repair, three lanes
===============================================

Run 2 took the working-tree RTL on top of commit 60d99fd (``LANES = 3``, registered ready
outputs, a shorter refinement compare; marked ``60d99fd+wt`` in ``runs.csv``) through the flow
with the two changes from run 1: setup repair after global placement and the ten-cycle timing of
the test pins in the flow constraints. Every stage passed its own checks, and both setup gates
still fail.

Figures
-------

Timing is at SS in mode ``func``, with scan flops, clock gates, OCV and uncertainty, and ideal
clocks. Placement figures are from the ``estimate_parasitics -placement`` wire model.

=============  ========  ========  =======  ======  ============  =====
Stage          WNS (ps)  TNS (ps)  Gate     Cells   Cell area     SLVT
=============  ========  ========  =======  ======  ============  =====
synthesis      +41.0     0         +188.6   85,727  9,949 um2     21.9%
global place   +61.8     0         +113.2   94,079  10,537 um2    18.2%
detail place   +49.3     0         +113.2   94,079  10,537 um2    18.2%
=============  ========  ========  =======  ======  ============  =====

The netlist holds 8,317 flops (all SDFH after the swap, each with its own tie cell on SI) and 16
clock gates. The die is 216.216 x 162.000 um and the core 211.896 x 157.680 um, at 52.4%
utilization after the scan swap and 53.1% once placed. Global placement ended with 0.39% of the
routing tiles in overflow (run 1: 0.69%), and legalization moved cells by 0.2 um on average and
15.7 um at most. ``repair_timing`` found 935 endpoints below its 130 ps target and swapped 2,810
cells to a faster Vt. ``check_floorplan`` passed on both databases.

Where the slack goes
--------------------

After detailed placement the worst endpoints are all in the lanes and the east slices::

    49.32  u_lane[*].partial[*]/D            (54 of the first 200)
    55.15  u_lane[*].satd_twice[*]/D
    62.15  u_lane[*].coefficient[*][*]/D
    63.80  u_result_slice.out_data[*]/D
    68.68  u_result_slice.skid_data[*]/D

The worst path, ``u_lane[0].coefficient[1][12]`` to ``u_lane[0].partial[59]``, is 23 cells of
adder tree with no long wire, so the flow has little left to give there. At synthesis the worst
path runs from the input ``md_res_ready`` through the result slice's ``out_open`` OR gate and a
three-level buffer tree to the load enables of ``u_result_slice.skid_data[63:0]`` (+41.0 ps,
arrival 845 ps of which 615 ps are the port budget). That is the RTL's choice to use the
unregistered ready as the enable of 64 bits.

Legalization cost 12.5 ps against the global placement estimate.

Not checked
-----------

No clock tree, so hold (+19.9 ps) and the clock-related sign-off checks mean nothing yet. Nothing
was routed. ``signoff run --early`` on the placed database passed lock, placement (taps), sdc,
constrained and exceptions, with 18,632 timed endpoints and 132 under exceptions. A repeat of the
whole flow from synthesis, after the last edits to comments and the Makefile, gave the same
figures to 0.1 ps.
