bipred_search release 1.4
==========================

Release 1.4 is commit 6882884, tagged ``v1.4``. Its figures all come from
one release run: run 26 (record "Runs 25 and 26: erratum 1 mended in the RTL
and laid out anew"), ``make signoff`` in a clean checkout of 6882884 beside
the locked limits, into an empty build folder. Its sign-off: SIGNOFF PASS, 29 checks passed (lock and rebuilt
among them); frozen, antenna, levels, faults and record not applicable.
Every stage gate was enforced and met, and ``make signoff`` ended without
error, with ``check-utilization`` and ``check-rc`` as known misses.

Changes since release 1.3
-------------------------

- Erratum 1 is mended: a ring write of 0 to VIEW stores 1, as a write of 0 to
  PASSES does, and other values are stored as written (specification,
  section Errata; interface, section Register ring). Release 1.3 stored 0,
  and a request header taken after such a write scaled every neighbor
  disparity with ``td`` other than 0 to (0, 0). The testbench run ``ring``
  writes 0 to VIEW, reads 1 back, and searches a block whose best pair
  depends on a neighbor disparity scaled to a view distance of 1.
- The mend is in the RTL, so the block is laid out anew by the same flow.
  The Liberty views are those of the new database; the LEF abstract is
  unchanged.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.4 (run 26)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +67.8 ps at SS, +146.8 ps at TT,
                                                       +176.9 ps at FF
Hold, sign-off                    0 at every corner    +25.8 ps at SS, +16.0 ps at TT,
                                                       +9.4 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +195.3 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Detailed placement gate           +113.2 ps            +127.4 ps, met
Clock tree gate                   +56.6 ps             +77.4 ps, met
Global route (6%)                 +56.6 ps             +86.2 ps, met
Routed gate                       0                    +67.8 ps routed, +67.8 ps final, met
RC total capacitance              5%                   -0.66%, met
RC nets over 20 um within 15%     90%                  62.9%, not met
RC WNS, estimate to extracted     25 ps                18.4 ps, met
Timing model against the block    10 ps a port         7.8 ps largest, met
Utilization at the floorplan      52%, one point       56.5%, not met
Cells                                                  85,800 synthesized, 90,905 routed
SLVT share                        25%                  8.0% routed
Power on the workload                                  112.8 mW
IR drop                           2%                   1.42%
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Open in this release
--------------------

- Utilization at the floorplan (56.5% against 52%), since the kit's
  don't-use list grew the cells in an outline fixed at RTL freeze.
- The long-net RC figure, which one value per layer does not reach on this
  block.
- About 90,000 cells against the planned 50,000.
- ``signoff run --release``, which is not run while an item is open.

Release 1.3
===========

Release 1.3 is commit 72b7fd2, tagged ``v1.3``. Its figures all come from
one release run: run 23 (record "Runs 22 and 23: the kit's don't-use list,
the crossing after a core reset, and gates that fail"), ``make signoff`` in
a clean checkout of 72b7fd2 beside the locked limits, into an empty build
folder. Its sign-off: SIGNOFF PASS, 29 checks passed (lock and rebuilt
among them); frozen, antenna, levels, faults and record not applicable.
Every stage gate was enforced and met. ``make signoff`` ended with an error
from ``check-rc`` alone, whose known-miss wrapper did not take the check's
summary line; the wrapper was mended in 71eb671.

Changes since release 1.2
-------------------------

- The first request header after a core reset takes the ring's registers as
  they stand after the release. The ring side of the configuration crossing
  starts no handshake, and withdraws one that the core has not answered,
  while it sees the core in reset. Before, a set offered while the core was
  held in reset was staged at the release and used by the next header
  (interface, sections Configuration crossing and Resets). The testbench run
  ``reset_config`` covers the bring-up order and a core reset during
  operation.
- The technology setup keeps the kit's don't-use list and lifts only the
  scan twins and the clock gates ``ICGx1`` to ``ICGx5``. The cells grew, so
  the floorplan's utilization is 56.5% in the fixed outline (a listed miss).
  The spare groups take the x1 drives of the functions whose ``xp`` cells
  the list bars.
- Every stage gate fails its target when missed, in CI and in ``make
  signoff``.
- Spare cells in the base layers: 73 groups of 13 spare gates and a tie
  cell on a 20 um grid, 949 spares (specification, section Spare cells).
- The interface and specification state the load port's two-entry slice,
  when a malformed load beat sets ``tag_error``, how the ring sees its own
  and the core's resets, and that start-pair offsets and base-view positions
  are exact.
- The views are those of the new database.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.3 (run 23)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +61.0 ps at SS, +135.7 ps at TT,
                                                       +166.1 ps at FF
Hold, sign-off                    0 at every corner    +25.5 ps at SS, +13.9 ps at TT,
                                                       +6.8 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +195.3 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Detailed placement gate           +113.2 ps            +127.0 ps, met
Clock tree gate                   +56.6 ps             +59.4 ps, met
Global route (6%)                 +56.6 ps             +75.7 ps, met
Routed gate                       0                    +60.9 ps routed, +61.0 ps final, met
RC total capacitance              5%                   -0.93%, met
RC nets over 20 um within 15%     90%                  62.9%, not met
RC WNS, estimate to extracted     25 ps                14.1 ps, met
Timing model against the block    10 ps a port         7.9 ps largest, met
Utilization at the floorplan      52%, one point       56.5%, not met
Cells                                                  85,797 synthesized, 90,161 routed
SLVT share                        25%                  10.5% routed
Power on the workload                                  112.6 mW
IR drop                           2%                   1.42%
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Open in this release
--------------------

- Utilization at the floorplan (56.5% against 52%), since the kit's
  don't-use list grew the cells in an outline fixed at RTL freeze.
- The long-net RC figure, which one value per layer does not reach on this
  block.
- About 90,000 cells against the planned 50,000.
- ``signoff run --release``, which is not run while an item is open.

Release 1.2
===========

Release 1.2 is commit 2421d26, tagged ``v1.2``. Its figures all come from
one release run: run 16 (record "Run 16: release run"), ``make signoff`` in
a clean checkout of 2421d26 beside the locked limits, into an empty build
folder. Its sign-off: SIGNOFF PASS, 29 checks passed (lock and rebuilt
among them); frozen, antenna, levels, faults and record not applicable.

Changes since release 1.1
-------------------------

- The clock tree stage puts a ``BUFx12_ASAP7_75t_SL`` at the ``clk`` pin
  once the tree is built, so that the port's net is a short stub. The
  block's timing view lumped the long port net into an 18.5 fF clock pin,
  which the port budgets' BUFx2 drives slower than the block's own
  RC-shielded net, and our timing-model check read the clock port groups up
  to 16.2 ps apart in release 1.1 (tolerance 10 ps). It now passes at SS and
  FF, the largest port difference 6.4 ps (record "Run 15: a clock buffer at
  the clk pin"). The tree's database holds 1,490 hold buffers instead of
  1,594.
- The views are those of the new database.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.2 (run 16)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +68.8 ps at SS, +140.9 ps at TT,
                                                       +179.6 ps at FF
Hold, sign-off                    0 at every corner    +26.6 ps at SS, +15.8 ps at TT,
                                                       +10.0 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +194.6 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Clock tree gate                   +56.6 ps             +65.2 ps, met
Global route (6%)                 +56.6 ps             +71.3 ps, met
Routed gate                       0                    +68.2 ps routed, +68.8 ps final, met
RC total capacitance              5%                   +0.46%, met
RC nets over 20 um within 15%     90%                  65.0%, not met
RC WNS, estimate to extracted     25 ps                3.1 ps, met
Timing model against the block    10 ps a port         6.4 ps largest, met
Cells                                                  84,618 synthesized, 89,225 routed
SLVT share                        25%                  7.3% routed
Power on the workload                                  104.4 mW
IR drop                           2%                   1.41%
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Open in this release
--------------------

- The long-net RC figure (65.0% against 90%), which one value per layer
  does not reach on this block.
- About 89,000 cells against the planned 50,000.
- ``signoff run --release``, which is not run while an item is open.

Release 1.1
===========

Release 1.1 is commit 6a9caf3, tagged ``v1.1``. Its figures all come from
one release run: run 14 (record "Run 14: release run"), ``make signoff`` in
a clean checkout of 6a9caf3 beside the locked limits, into an empty build
folder. Its sign-off: SIGNOFF PASS, 29 checks passed (lock and rebuilt among them); frozen, antenna, levels, faults and record not applicable.

Changes since release 1.0
-------------------------

- The stages that repair after the clock tree (tree, global routing, ECO)
  pick the port budgets' reference register on their own parasitics, as
  sign-off and the stage reports do: the loader reads the SDC without the
  tree, and the stage reads it again once the clocks are propagated and the
  parasitics are in place. Global routing then adds 30 hold buffers instead
  of 260, and its gate is met (record "Run 13: the budgets' reference
  register picked on each stage's parasitics").
- The views are those of the new database.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.1 (run 14)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +61.4 ps at SS, +144.3 ps at TT,
                                                       +181.7 ps at FF
Hold, sign-off                    0 at every corner    +26.6 ps at SS, +15.8 ps at TT,
                                                       +10.0 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +194.6 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Clock tree gate                   +56.6 ps             +63.7 ps, met
Global route (6%)                 +56.6 ps             +73.8 ps, met
Routed gate                       0                    +59.9 ps routed, +61.4 ps final, met
RC total capacitance              5%                   +0.58%, met
RC nets over 20 um within 15%     90%                  64.7%, not met
RC WNS, estimate to extracted     25 ps                13.9 ps, met
Cells                                                  84,618 synthesized, 89,307 routed
SLVT share                        25%                  7.3% routed
Power on the workload                                  104.4 mW
IR drop                           2%                   1.41%
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Open in this release
--------------------

- The long-net RC figure (64.7% against 90%), which one value per layer
  does not reach on this block.
- The timing model check: the view's clock pin is a lumped 18.5 fF, which
  the budgets' BUFx2 drives 12.8 ps slower at SS than the block's port net,
  so the clk port groups read 11 to 16 ps apart (tolerance 10 ps).
- About 89,000 cells against the planned 50,000.
- ``signoff run --release``, which is not run while items are open.

Release 1.0
===========

Release 1.0 is commit 8c05eee, tagged ``v1.0``. Its figures all come from
one release run: run 12 (record "Run 12: release run"), ``make signoff`` in a clean
checkout of 8c05eee beside the locked limits, into an empty build
folder. Its sign-off: SIGNOFF PASS, 29 checks passed (lock and rebuilt among them); frozen, antenna, levels, faults and record not applicable.

Changes since the candidate at dbffc43
--------------------------------------

- The clock tree is built of SLVT buffers (BUFx4, BUFx8, BUFx12), which
  shortens both of the tree builder's trees, and a setup pass that only
  sizes follows the tree's hold repair, with a last hold pass. The tree gate
  is met (record "Run 10, the tree trials and run 11", and the flow
  document, section Clock tree).
- The stage reports read the SDC a second time once the parasitics are in
  place, so that the port budgets count from the register that sign-off
  picks. Before, the pick was made without wires, and the reports read the
  ``md_`` port paths up to 26 ps better than sign-off.
- ``make signoff`` runs our own checks whatever the sign-off run gives, and
  every own check runs even when another fails.
- The views are those of the new tree.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.0 (run 12)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +39.3 ps at SS, +123.3 ps at TT,
                                                       +165.8 ps at FF
Hold, sign-off                    0 at every corner    +26.7 ps at SS, +15.9 ps at TT,
                                                       +9.8 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +194.6 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Clock tree gate                   +56.6 ps             +63.7 ps, met
Global route (6%)                 +56.6 ps             +49.5 ps, not met
Routed gate                       0                    +41.9 ps routed, +39.3 ps final, met
RC total capacitance              5%                   +0.55%, met
RC nets over 20 um within 15%     90%                  64.8%, not met
RC WNS, estimate to extracted     25 ps                11.9 ps, met
Cells                                                  84,618 synthesized, 89,550 routed
SLVT share                        25%                  7.3% routed
Power on the workload                                  104.4 mW
IR drop                           2%                   1.41%
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Open in this release
--------------------

- The 6% gate at global routing (+49.5 ps against +56.6 ps), on the ``md_req_data`` pin
  registers.
- The long-net RC figure (64.8% against 90%), which one value per layer does not
  reach on this block.
- The timing model check: the view's clock pin is a lumped 18.5 fF, which
  the budgets' BUFx2 drives 12.8 ps slower at SS than the block's port net,
  so the clk port groups read 12 to 17 ps apart (tolerance 10 ps).
- The flow's own stages still pick the port budgets' reference register
  before their parasitics are in place.
- About 90,000 cells against the planned 50,000.
- ``signoff run --release``, which is not run while items are open.

Candidate at dbffc43 (run 9)
============================

This section is the release notes that the candidate at dbffc43 carried,
when it was named release 1.0; its figures come from run 9 and it had no
single release run. They are kept as written then.

Release 1.0 hands ``bipred_search`` to the encoder top and its flow to the
next block teams. Its figures come from run 9 (record "Run 9: release run"),
``make signoff`` in a clean clone at 52ae684 with an empty build folder, and
from the sign-off run repeated at 2e728a4 on that build folder once run 9's
views were committed. Commits after 52ae684 change only the committed views,
``signoff/pending``, documents and run records.

What the release holds
----------------------

- The RTL (``rtl/``), one module per file, with its testbench (``tb/``).
- Constraints by mode (``constraints/``): ``func`` at 943 ps and ``shift`` at
  10 ns, with the flow's own mode and the views' constraints.
- The flow (``flow/``, ``Makefile``, ``mk/``): technology setup, synthesis,
  floorplan, power grid, scan, placement, clock tree, routing, ECO and finish,
  each stage saving its database, with a setup gate after synthesis, placement,
  the tree, global routing and routing.
- The hand-off views, committed in ``views/`` as written by ``make views``
  from run 9: the LEF abstract and Liberty timing models at SS, TT and FF,
  each with an ``_early`` view of minimum delays for ``read_liberty -min``.
  ``make views`` also writes the GDS, the netlists, the SPEF and the SDC of
  each mode into ``build/views``.
- The flow hand-over in the flow document: the technology setup, the cell
  lists, the per-layer RC fitted on run 8 and the stage gates, and what a new
  block sets.
- The sign-off configuration (``signoff/``) and our own checks, each with a
  bad case that it must fail.

Figures of the release
----------------------

================================  ===================  =======================================
Target                            Limit                Release 1.0 (run 9)
================================  ===================  =======================================
Setup, sign-off                   0 at every corner    +22.6 ps at SS, +148.7 ps at FF
Hold, sign-off                    0 at every corner    +26.7 ps at SS, +10.0 ps at FF
Slew and capacitance              Liberty and SDC      no pin over at SS, TT or FF
Synthesis gate                    +188.6 ps            +194.6 ps, met
Global placement gate             +113.2 ps            +130.0 ps, met
Clock tree gate                   +56.6 ps             +35.4 ps, not met
Global route (6%)                 +56.6 ps             +46.0 ps, not met
Routed gate                       0                    +49.8 ps (own report), met
RC total capacitance              5%                   +0.31%, met
RC nets over 20 um within 15%     90%                  65.1%, not met
RC WNS, estimate to extracted     25 ps                3.8 ps, met
Cells                                                  84,618 synthesized, 90,026 routed
SLVT share                        25%                  5.7% routed
Power on the workload                                  102.4 mW
``lane_cycles_per_candidate``     17.0                 16.58
``turn_cycles``                   13                   12
================================  ===================  =======================================

Sign-off: SIGNOFF PASS at 2e728a4 on run 9's build (28 checks passed; lock,
frozen, antenna, levels, faults and record not applicable).

Changes since run 7
-------------------

- Synthesis removes logic that no unit reads after flattening: 1,345 cells,
  among them 234 registers (the bank read's unused column bits and the
  reserved request bits).
- Hold buffers that a path can spare are removed after hold repair at the
  tree and at global routing (``flow/trim_hold.tcl``).
- Global routing repairs setup to 75 ps and hold to 10 ps.
- Capacitance per layer is fitted for least relative error on the long nets
  with the total held, on run 8's routed database.

Open in this release
--------------------

- The tree gate and the same 6% at global routing.
- The long-net RC figure, which one value per layer does not reach on this
  block.
- The timing model check on the release views: the clk port groups read 12.6
  to 17.5 ps apart between a one-cell top and the block (tolerance 10 ps).
- About 90,000 cells against the planned 50,000.
- A ``make signoff`` from a clean checkout of the tagged commit, and
  ``signoff run --release``, which was not run while items are open.

The README lists the known weaknesses of our own checks.
