Run 7: closure pass
===================

Run 7 is the whole flow from synthesis to GDS in a clean clone at 7b2f92f,
with an empty build folder, followed by ``make views``, our own checks and a
whole ``signoff run --record`` on its GDS. The views and the sign-off run used
the configuration of later commits (66f419b for the last sign-off run), which
change views, tests, documents and the sign-off configuration but no stage
script that run 7 executed. Two earlier starts of run 7 were stopped after
synthesis, when the SLVT share (31.6%) and the rtl check's naming problem
were found; the figures below are from the third start.

Those commits belong to a history of this repository that was not kept:
their content is committed again as 943e431 to 857a9f3. Run 8 (the record
"Run 8: run 7 repeated at 857a9f3") repeats the whole flow at 857a9f3 on
another machine and gives every stage figure below unchanged.

What changed against run 6, and why:

- The md_ ports are registered at the pins by half-rate slices, so
  ``md_res_ready`` and ``md_req_valid`` no longer fan out to the data enables
  (run 6's worst synthesis endpoints).
- ABC gets a delay target, and the lanes, bank read, candidate unit, loader
  and refinement control are mapped apart, because one flat ABC run relaxed
  every path to the refinement control's worst one (the lanes came out
  anywhere between +134 and +220 ps on small changes elsewhere). ABC maps to
  LVT and RVT, and a sizing step without wires moves only the worst cells to
  SLVT. Unpacked arrays are read as plain registers, so flops keep the names
  that the rtl check pairs.
- The outline is the one fixed at RTL freeze, and every stage loads the
  per-layer RC fitted on run 6's routed database.
- Scan chains take one clock-gate domain at a time (17 hops between domains
  against 626 with run 6's order).
- The SRAM clock gates are moved to their macros' clock pins before the tree.
  In run 6 the gate-to-pin wire alone took 154 ps with 350 ps of slew.
- Repair uses slew margins at the tree, global route and ECO, and the ECO
  pads changed cells and retries on DRT-1231.

Gates and stages
----------------

Functional constraints at SS (``flow/stage_report.tcl``), propagated clocks
from the tree on.

================  ==========  ==========  ==========  =======================================
Stage             Run 6 (ps)  Run 7 (ps)  Gate (ps)   Run 7 verdict
================  ==========  ==========  ==========  =======================================
synthesis         +86.5       +194.6      +188.6      met (85,963 cells, SLVT 0.5%)
global placement  +70.4       +130.1      +113.2      met
detailed place    +109.1      +124.4      +113.2      met
clock tree        +15.9       +21.4       +56.6       missed
global route      +19.4       +15.3       +56.6       missed (no overflow)
routed            -26.8       +16.6       0           met (OpenRCX, OCV)
final             -26.8       +17.0       0           met
================  ==========  ==========  ==========  =======================================

The tree gate is missed on the ``md_req_data`` input paths. Their budget is
counted from the registers' mean clock arrival, the clock network takes the
5% derates with no common path to credit, and hold repair at FF put five
BUFx2 on each path (about 180 ps at SS). From global routing the worst paths
run from the bank read registers to the lanes' residual registers, with two
hold buffers at the launch and the lane's gated clock about 55 ps ahead of
the bank read clock. Global routing repairs setup only to a 30 ps margin.
These are the causes to work on for the two missed gates: a setup margin above
the gate at global routing, less hold buffering on port paths, and the lane
branches balanced with the ungated tree.

The ECO stage found setup at +16.6 ps and hold at +11.3 ps (flow mode, both
corners, extracted), so it inserted only one slew buffer and rerouted two nets
without a stop. Hold buffers fell from 4,542 in run 6 to 2,471 (1,524 at the
tree, 947 at global routing).

SRAM paths, worst over SS and FF (``scripts/report_sram_paths.tcl``):

==============  ===============  ===============  ===============  ===============
Path            Run 6 tree (ps)  Run 7 tree (ps)  Run 6 route (ps)  Run 7 route (ps)
==============  ===============  ===============  ===============  ===============
write setup     +177.4           +232.9           -26.8            +211.6
write hold      -5.9             +10.6            +13.8            +20.9
read setup      +338.6           +406.2           +340.3           +405.4
read hold       +163.0           +163.0           +135.4           +146.2
==============  ===============  ===============  ===============  ===============

With the gates at the pins the SRAMs are clocked with the registers (mean
384.1 ps against 389.0 ps at the routed database, spread 37 ps), not late,
so no lead was added. A trial that fed the gates from higher tree nets
through a buffer spread the SRAM clocks over 105 ps and was dropped.

Clock arrival by group at the routed database (SS, ps):

===========  =====  ======  ======  ======
Group        Pins   Min     Mean    Max
===========  =====  ======  ======  ======
lanes        3924   190.8   387.6   420.8
SRAM clocks  12     367.8   384.1   405.0
md_ ports    262    385.5   393.7   398.8
load_ port   289    395.0   402.4   405.2
bank read    1691   387.5   398.9   410.4
ring_clk     68     74.4    75.4    76.2
===========  =====  ======  ======  ======

The lane minimum is the lane clock gates' own clock pins.

Sign-off and own checks
-----------------------

The first whole sign-off run failed only on the three pending rows of run 6
(slack, electrical and rtl, each reported as matching nothing) and on the
unread-input allowance for ``md_req_data[92:72]``, which no longer matches:
with the units mapped apart the request slice's flops for the reserved bits
are not swept, so 42 dead flops remain. Every other check passed, among them
equiv, rtl, gatesim, lvs, drc, routing, clocks, crossings and ir. Setup is
+17.0 ps and hold +11.2 ps; power is 102.9 mW.

The RC correlation (``check-rc``) on the routed database: total capacitance
+7.06% (limit 5%), 70.0% of the nets over 20 um within 15% (limit 90%), and
the global-route WNS within 1.3 ps of the extracted one (limit 25 ps). Run 6
gave +17.2%, 65.9% and 46.3 ps. The values were fitted on run 6 and not yet
refitted on run 7.

Not done in this run: the satd_lane reuse trial is recorded apart; views of
TT and shift mode are not compared by our check.
