Run 1: first placement of the committed RTL
===========================================

This was the first pass of the whole flow (synthesis, floorplan, taps, grid, scan swap, global
and detailed placement) on the RTL of commit 60d99fd, with ``LANES = 4``. Every stage ran to the
end and wrote its database, but both setup gates failed, and the run showed two problems in the
flow itself and three in the RTL.

Figures
-------

All timing is at SS in mode ``func``, with scan flops, clock gates, OCV and uncertainty, and
ideal clocks.

=============  ========  ========  =======  ===========  ============
Stage          WNS (ps)  TNS (ps)  Gate     Cells        Cell area
=============  ========  ========  =======  ===========  ============
synthesis      +38.6     0         +188.6   105,840      12,208 um2
global place   -73.2     -551.3    +113.2   116,049      12,926 um2
detail place   -70.9     -539.7    +113.2   116,049      12,926 um2
=============  ========  ========  =======  ===========  ============

The synthesized netlist held 9,710 flops, and 22.1% of its cells were SLVT. The core came out at
224.802 x 168.480 um (52.0% at the floorplan, 53.2% once placed). Global placement ended with
0.69% of the routing tiles in overflow and a weighted congestion of 1.29, short of its target.
``check_floorplan`` passed on the floorplan and on the placed database, and ``signoff --early``
passed lock, placement (taps), sdc, constrained and exceptions.

Scan enable in the flow constraints
-----------------------------------

The flow constraints leave ``scan_enable`` and ``test_mode`` free so that repair sees their nets.
At the core period that made ``scan_enable`` to every SE pin a 943 ps path through a buffer tree
of 9,700 loads. A trial of ``repair_timing`` on this database spent its whole effort there::

    2240* | ... |  -689.326 | -17245.7 | ... | 9493 | u_config.u_status_request_sync.stage1$_DFF_P_/SE

The test pins are now timed with a ten-cycle multicycle path in the flow mode only, which is how
scan shift at 10 ns sees them. Sign-off's modes still hold them by case analysis.

Setup repair at placement
-------------------------

The placement stage had only electrical repair. With ``repair_timing -setup -setup_margin 130``
after it, on the same global placement, the estimate moved as follows (3,164 of the 3,667
resized cells were Vt swaps, 176 buffers were added, two minutes of run time):

=================================  =======================  =======================
                                   before ``repair_timing``  after ``repair_timing``
=================================  =======================  =======================
worst setup slack                  -74.1 ps                 +64.5 ps
total negative slack               -551 ps                  0
=================================  =======================  =======================

This is now part of ``flow/gplace.tcl``. It still leaves about 50 ps below the placement gate.

Paths that belong to the RTL
----------------------------

The worst endpoints after detailed placement were:

- ``u_refine.cost[3][0]`` to ``u_refine.best_next_disparity[30]``: 29 cells, a magnitude compare
  (a chain of MAJ cells) followed by the selection of the best pair, -70.9 ps.
- ``u_lane[*].partial[*]`` to ``u_lane[*].satd_twice[*]``: 24 cells of adder tree, +68 ps at
  synthesis and a few ps negative after placement.
- ``u_core_reset.stage2`` to ``md_req_ready``: the shared hold signal crossed the die from the
  reset synchronizer to the east edge, -25.2 ps against the 298 ps left inside.

The RTL was changed after this run (registered ready outputs, a shorter refinement compare,
``LANES = 3``), so run 2 checks those changes.

Not checked
-----------

Hold is meaningless before the clock tree and was not judged. Nothing was routed, so there are no
DRC figures. There is no layout picture: the OpenROAD GUI could not save an image without a
display, and a KLayout rendering of the DEF was unreadable at this density.
