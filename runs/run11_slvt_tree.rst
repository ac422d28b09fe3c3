Run 10, the tree trials and run 11: an SLVT clock tree
======================================================

Run 10 is ``make signoff`` in a clean clone of dbffc43 (run 9's flow), with
an empty build folder, beside the locked limits. It was stopped after
detailed routing, to leave memory for run 11's detailed routing, and its
databases served the reading below. Its tree and global-route stages
inserted the same hold buffers as run 9 (1,966 at the tree with 10 trimmed,
252 at global routing with 16 trimmed).

Run 11 takes run 10's stitched database, which equals run 9's, through the
flow of 21a5e45 (clock tree, global and detailed routing, ECO, finish, GDS)
at the pinned thread counts (8, and 12 for detailed routing), then the gate
reports of e6b812c, ``make views``, a whole ``signoff run`` and ``make -k
own-checks``, in a clean clone of that commit. Its views are committed
(8c05eee). The release run, run 12, repeats it from a clean checkout.

Why the tree gate was missed
----------------------------

Read on run 10's tree database (``report_checks -format
full_clock_expanded``): the tree builder puts the fifteen clock gates (three
lanes, twelve SRAMs) with the macros, as sinks with a tree behind them, on a
tree of their own, and the 4,267 other registers on a second tree behind
``clkbuf_regs_0_clk``, held back by five delay buffers (about 140 ps at SS)
to match the gated branches. The two trees part at the clock port. The
worst path, ``u_bank_read.source_bus[105]`` to ``u_lane[0].residual[26]``,
was launched at 489.7 ps (late) and captured at 476.5 ps (early), with no
common path credited (clock reconvergence pessimism 0.0): the 5% derates act
on both whole latencies. The clock port's wire to the gated tree's root
alone took 43 ps and arrived with 254 ps of slew.

Trials
------

Each trial started from run 10's stitched database, at four threads, and
was judged by ``report-cts`` and ``report-grt``. The table in
``doc/flow.rst`` (section Clock tree) gives all of them. In short:

- SLVT tree buffers (BUFx4, BUFx8 and BUFx12, about 18% faster than LVT):
  1,596 hold buffers at the tree instead of 1,966.
- The same with clock wires estimated at M5's fitted values and clock
  routing on M4 to M7: latencies spread from 194 to 394 ps and hold was
  left at -13.7 ps. Dropped.
- The same with ``-no_insertion_delay``: one tree with the gates among the
  registers, hold left at -134 ps. Dropped.
- SLVT tree and a sizing-only setup pass after the hold repair, with a last
  hold pass (8 more hold buffers): kept, committed as 21a5e45. Run 11's tree
  stage reproduced it at eight threads, buffer for buffer.
- That and a BUFx12 at the clock pin: 2,185 hold buffers and hold at SS
  short on ``md_res_ready`` (-6.5 ps). Dropped.

The stage report's reference register
-------------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks when it is read. ``flow/stage_report.tcl`` read it in
the loader, before any parasitics, so the pick was made without wires. On
trial 1's global-route database that register arrived 17.8 ps earlier (with
wires) than the one picked with parasitics in place, and the worst
``md_req_data`` path read +64.2 ps where the pick with wires, as sign-off
makes it, gives +46.4 ps. The report now reads the SDC a second time after
the parasitics (e6b812c). Re-read with it:

==================================  ============  ============
Database                            After tree    After global
                                                  routing
==================================  ============  ============
run 10 (run 9's flow), earlier      +35.4 ps      (+46.0 ps,
report                                            run 9)
run 10, corrected report            +32.4 ps      +25.4 ps
run 11, corrected report            +63.7 ps      +49.5 ps
==================================  ============  ============

The flow's own stages (``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/eco.tcl``)
still read the SDC before they estimate or read their parasitics. Moving
that reading changes the databases, so it is left for the run after the
release; it stays open.

A trial measured what it gives at global routing. From run 11's tree
database, at four threads, ``flow/grt.tcl`` was run with the SDC first read
without the tree marked as built (no reference register) and read again,
with it marked, right after the first ``estimate_parasitics
-global_routing``; nothing else changed. The repair then picked
``u_lane[0].coefficient[328]`` as the reference, inserted 31 hold buffers
instead of 260, and the corrected report read +73.8 ps after global routing
(gate +56.6 ps), with hold at +27.7 ps; the worst paths were lane residual
registers, and the ``md_req_data`` pin registers had left the list. The
tree stage and the ECO need the same change, and a whole run must confirm
it; the committed flow does not have it yet.

Gates and stages of run 11
--------------------------

Functional constraints at SS, corrected report.

================  ==========  ==========  ==========================================
Stage             Run 11      Gate        Verdict
================  ==========  ==========  ==========================================
synthesis         +194.6 ps   +188.6 ps   met (84,618 cells, SLVT 0.5%)
global placement  +130.0 ps   +113.2 ps   met
detailed place    +125.3 ps   +113.2 ps   met
clock tree        +63.7 ps    +56.6 ps    met (1,604 hold buffers, 11 trimmed)
global route      +49.5 ps    +56.6 ps    missed, no overflow (260 hold buffers, 15 trimmed)
routed            +41.9 ps    0           met (the ECO added 28 hold buffers)
final             +39.3 ps    0           met (89,550 cells, SLVT 7.3%)
================  ==========  ==========  ==========================================

After global routing, routing and finish the worst paths are the
``md_req_data`` pin registers (``u_request_slice.pin_data[44]`` and others).
Their input budget of 615 ps leaves some 300 ps inside the block; hold at
FF needs two or three buffers on each, which cost about 30 ps each at SS;
and the reference register, a lane register behind its gate, shares only
the clock port with them.

Sign-off and own checks of run 11
---------------------------------

``signoff run`` on run 11's build folder (its clone had no locked limits
beside it, so lock was not applicable): SIGNOFF PASS, 29 checks passed
(lock, frozen, antenna, levels and faults not applicable), with its own
views in the clone's ``views/``.

=================  ================  ================  ================
Mode and figure    SS                TT                FF
=================  ================  ================  ================
func setup         +39.3 ps          +123.3 ps         +165.8 ps
func hold          +26.7 ps          +15.9 ps          +9.8 ps
shift setup        +3,790.9 ps       +4,349.6 ps       +4,662.0 ps
shift hold         +26.7 ps          +15.9 ps          +9.8 ps
slew pins over     0                 0                 0
=================  ================  ================  ================

The final stage report gives the same worst setup path and slack at SS as
sign-off, +39.3 ps on ``u_request_slice.pin_data[44]``; on run 9 the two
had differed by 26 ps. Power on the workload is 104.4 mW (run 9: 102.4 mW),
of it 12.8 mW in the clock network; IR drop 1.41%; the mean clock arrival
at the registers is 339 ps at SS; 89,550 cells placed.

``make -k own-checks`` on the same folder:

========================  ========================================================================
Check                     Result on run 11
========================  ========================================================================
check-scan                pass: 8 chains shift as traced, capture one cycle, unload
check-four-state          pass: 401 samples, no control output unknown
check-utilization         pass: 52.0% (51.0 to 53.0)
check-slvt                pass: 7.3% of 89,550 cells
check-rc                  fail: long nets 64.8% of 6,434 (total +0.55% and WNS gap 11.9 ps pass)
check-timing-model        fail: load\_ and md\_ groups 16.6 ps apart at SS and 12.1 to
                          12.4 ps at FF, test pins 10.8 ps at SS (tolerance 10 ps);
                          ring\_ ports within 5.0 ps
check-timing-model-bad    pass: the view without md_req_valid's checks fails
check-abstract            pass: outline, pins, M9 supplies, cover, two copies abutted
check-abstract-bad        pass: the moved pin fails
========================  ========================================================================

The RC check reads its WNS figures (estimate +67.3 ps, extracted +55.4 ps)
with the reference register that its script picks before the parasitics,
the same one for both; their difference is the figure that it judges.

The timing model's offset
-------------------------

``check-timing-model`` failed on run 9's views with the ``clk`` port groups
12.6 to 17.5 ps apart. It fails the same way on views written from run 10's
routed database (``make views`` and ``make check-timing-model`` with
``VIEWS_DB`` at ``5_2_route.odb``): at SS the top reads setup 16.7 to 16.8
ps better and hold 11.7 to 16.2 ps worse than the block on the ``load_``
and ``md_`` groups; ``ring_`` ports agree within 5.1 ps.

The cause is the clock pin's capacitance. The view gives ``clk`` a lumped
18.5 fF, the port's wire and the tree's two root buffers. At the top, the
BUFx2 that the budgets put on every input drives that lumped load and the
clock reaches the block at 46.3 ps (early, SS). In the block the same
driver sees the wire's resistance in front of that capacitance and reaches
the first root buffer at 33.5 ps. The 12.8 ps difference is the offset, on
every path of the ``clk`` groups, setup and hold in opposite directions. A
copy of the view with the clock pin at 1.5 fF turned the offset round
(setup 25.3 ps worse, hold 30.3 ps better), which confirms it. The
``ring_clk`` port drives a short net (2.9 fF), where both agree.

What would remove it is a clock buffer at the pin, so that the port's net
is a short stub, but the trial above with one left hold short. Until then a
top that drives ``clk`` with a weak buffer should take the setup slack that
the view gives on the ``clk`` groups 13 ps (SS) worse, since the view reads
setup better and hold worse than the block there. (Corrected in the record
of run 13: this sentence first said it the other way round, for hold.) The
check stays failing and listed.
