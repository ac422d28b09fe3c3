Run 4: result slice enable off the port
=======================================

Runs 2 and 3 ended on the result slice, where ``md_res_ready`` (arriving
615 ps into the cycle) enabled the 64 skid flops through a buffer tree. Commit
f5889da loads the skid register with every accepted beat instead, since it is
read only while ``skid_valid`` is set. Run 4 is the whole flow of that commit
in ``build/flow``, with the make targets that CI runs.

=============  ========  ========  =======  ======  ==========  =====
Stage          WNS (ps)  TNS (ps)  Gate     Cells   Cell area   SLVT
=============  ========  ========  =======  ======  ==========  =====
synthesis      +86.5     0         +188.6   85,524  9,928 um2   21.2%
global place   +98.4     0         +113.2   93,662  10,532 um2  16.1%
detail place   +101.1    0         +113.2   93,805  10,550 um2  16.3%
=============  ========  ========  =======  ======  ==========  =====

Before and after, at detailed placement:

===========================================  ==========  ==========
Endpoint                                     Run 3 (ps)  Run 4 (ps)
===========================================  ==========  ==========
``u_result_slice.skid_data[*]``              +75.7       above +130
``u_result_slice.out_data[*]``               +89.7       +101.1
lane trees (``coefficient``, ``partial``)    about +90   +124.0
===========================================  ==========  ==========

The lanes also gained, because the repair no longer spent its effort on the
slice. Repair at global placement resized 3,119 cells (1,489 to a faster Vt)
and added 742 buffers; the second repair on the legal placement resized 466
and added 143. Global placement ended with 0.19% of the routing tiles in
overflow.

The placed design misses the placement gate by 12.1 ps, 1.3% of the period.
The remaining misses are the result slice's output flops, whose enable is the
same late ``md_res_ready``: the slice's output register must advance in the
cycle of a transfer, so this path stays, and its flops must sit at the east
pins. The synthesis gate is missed by 102 ps on the same path, because
synthesis sees no placement of the slice.

Not checked: clock tree, hold after the tree, routing, IR drop.
