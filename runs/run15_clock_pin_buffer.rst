Run 15: a clock buffer at the clk pin
=====================================

Run 15 is the flow at 5c86507 from the clock tree on, in a clone of that
commit whose build folder was seeded with run 14's stages up to scan
stitching (no script that those stages read changed after run 14's
commit). It ran ``make gds``, ``make -k REPORT_ONLY=1 gates``, ``make
views`` and ``make check-timing-model`` at the pinned thread counts (8, and
12 for detailed routing and the ECO), from 11:50 to 13:10 (UTC). Its views
were committed in 2421d26, the commit of the release run (run 16). A
``signoff run`` without ``--record`` then ran on its build folder beside
run 16 (section Sign-off on run 15's build folder).

The change
----------

``flow/cts.tcl`` now puts a ``BUFx12_ASAP7_75t_SL`` (``clk_pin_buffer``)
on the ``clk`` port's net right after the tree is built and its nets
repaired, ahead of the tree's legalisation: at the pin's x (133.4 um, on the
south edge), held 1 um inside the core (3.2 um). The port's net is then a
short stub, and the long wire to the tree's first buffers is driven from
inside the block. It is trial H of the record of run 13, with the same code.

The reason is the timing model. The block's Liberty view lumps the port's
net into an 18.5 fF ``clk`` pin, which the port budgets' BUFx2 drives
12.8 ps slower at SS than the block's own net, where the wire's resistance
shields its capacitance (record of run 11, section The timing model's
offset). In the release run of 1.1 (run 14) our check read the ``load_``,
``md_`` and test groups of a one-cell top 10.9 to 16.2 ps from the block at
SS and 11.5 to 12.3 ps at FF, against a tolerance of 10 ps.

Stages
------

Gate reports (``flow/stage_report.tcl``, SS, functional constraints).
Synthesis and placement are run 14's databases.

================  ==========  ==========  ==========  ==========================================
Stage             Run 14      Run 15      Gate        Worst endpoint in run 15
================  ==========  ==========  ==========  ==========================================
synthesis         +194.6 ps   +194.6 ps   +188.6 ps   (run 14's netlist)
global placement  +130.0 ps   +130.0 ps   +113.2 ps   (run 14's database)
detailed place    +125.3 ps   +125.3 ps   +113.2 ps   (run 14's database)
clock tree        +63.7 ps    +65.2 ps    +56.6 ps    ``u_request_slice.pin_data[33]``
global route      +73.8 ps    +71.3 ps    +56.6 ps    ``u_lane[2].residual[52]``
routed            +59.9 ps    +68.2 ps    0           ``u_lane[0].residual[52]``
final             +61.4 ps    +68.8 ps    0           ``u_lane[2].horizontal[172]``
================  ==========  ==========  ==========  ==========================================

Hold at SS in the same reports: +26.5 ps after the tree, +27.3 ps after
global routing, +26.6 ps routed and final. The tree's database holds 1,490
hold buffers (``hold*`` instances of ``4_1_cts.odb``) against run 14's
1,594; the log of its hold pass reports 691 inserted and 12 trimmed, and
the last hold pass found nothing to mend. (The 691 is the last of the
call's passes alone: the hold pass restarts its count with each pass, as
run 17 showed with ``-verbose``; the database count is the one to use. See
the flow document, section Hold repair and its trim.) Global routing inserted 54 hold
buffers (9 trimmed; run 14: 30 and 14), the ECO 15 (run 14: 13) and 2 slew
buffers. No global-route overflow; the ECO routed clean. 89,225 cells
after finishing (run 14: 89,307), SLVT 7.3%. Every figure up to the ECO
equals trial H's, which ran the tree and global routing at three threads.

The timing model
----------------

``make check-timing-model`` on run 15's final database and views passes at
both corners. The block: setup +68.8 ps and hold +26.6 ps at SS, setup
+179.6 ps and hold +10.0 ps at FF. Top against block, setup / hold by group:

==================  ================  ================  =========================================
Group               SS                FF                Largest port difference
==================  ================  ================  =========================================
``load_``           +0.9 / +4.3 ps    +0.4 / +1.1 ps    +6.4 ps (``load_data[43]`` hold, SS)
``md_`` requests    +0.9 / +1.1 ps    +0.3 / +0.6 ps    +1.3 ps (``md_req_data[30]`` hold, SS)
``md_`` results     +0.9 / +1.3 ps    +0.4 / +0.9 ps    +1.8 ps (``md_res_data[57]`` setup, SS)
``ring_``           +1.0 / +3.1 ps    +0.5 / +1.1 ps    +5.0 ps (``ring_in_data[10]`` hold, SS)
test pins           +0.9 / +2.0 ps    +0.6 / +0.5 ps    +2.8 ps (``scan_in[0]`` hold, SS)
==================  ================  ================  =========================================

The last column gives each group's largest port difference at SS, where
every group's largest lies; at FF the largest of all is +4.1 ps
(``load_data[82]`` hold). Every figure is within the tolerance of 10 ps; in
run 14 the ``load_``, ``md_`` and test groups read 10.9 to 16.2 ps apart at
SS. The views differ from run 14's in the Liberty files only; the LEF
abstract is unchanged. ``check-timing-model-bad`` was not run on run 15; the
release run runs it.

Sign-off on run 15's build folder
---------------------------------

``signoff run`` without ``--record``, in a clone of 2421d26 beside the
locked limits whose build folder is run 15's, at four jobs, from 13:15 to
13:43 (UTC): SIGNOFF PASS, 30 checks passed (lock, rebuilt and record among
them); frozen, antenna, levels and faults not applicable.

=================  ================  ================  ================
Mode and figure    SS                TT                FF
=================  ================  ================  ================
func setup         +68.8 ps          +140.9 ps         +179.6 ps
func hold          +26.6 ps          +15.8 ps          +10.0 ps
shift setup        +3,843.9 ps       +4,393.2 ps       +4,702.1 ps
slew pins over     0                 0                 0
=================  ================  ================  ================

Power 104.4 mW on the workload, IR drop 1.41%, mean clock arrival 327 ps
at SS (run 14: 339 ps) with 63.2 ps of skew (run 14: 59.3 ps), worst slew
0.287 ns against 0.32 ns. 89,225 cells placed. Bench, coverage and mutants
as in run 14 (16.58 cycles a candidate, turn 12; 96.7% and 95.0%; 99.5%
of lines and 97.8% of branches).
