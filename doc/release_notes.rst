bipred_search release 1.0
==========================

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
