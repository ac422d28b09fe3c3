Run 13: the budgets' reference register picked on each stage's parasitics
=========================================================================

Run 13 is the flow at 60625d2 from the clock tree on, in a clone of that
commit whose build folder was seeded with run 12's stages up to scan
stitching (no script that those stages read changed after run 12's
commit). It ran ``make gds``, ``make gates`` and ``make views`` at the pinned
thread counts (8, and 12 for detailed routing and the ECO), from 04:32 to
06:09 (UTC); the tree and global-route gates were also read by hand with
``flow/stage_report.tcl`` while detailed routing ran, with the same
figures. Its views were committed in
6a9caf3, the commit of the release run (run 14). A ``signoff run`` without
``--record`` and ``make check-timing-model`` and ``make check-rc`` then
ran on its build folder beside run 14.

The change
----------

The SDC picks the port budgets' reference register, the register nearest
the built tree's mean clock arrival, when it is read
(``at_mean_arrival``). Sign-off reads it on the extracted parasitics. Up to
run 12 the stages that repair after the tree (``flow/cts.tcl``,
``flow/grt.tcl``, ``flow/eco.tcl``) read it before their parasitics were in
place, so they repaired against another register than sign-off's and the
stage reports', one that arrived early. At global routing that register
made hold repair add 260 buffers, mostly two or three on each
``md_req_data`` pin register, which cost those paths their setup slack.

From 60625d2 the loader reads the SDC without the tree in those three
stages; each stage propagates the clocks, estimates the placement or
global-route parasitics or reads the ECO's extraction, and then reads the
SDC again with the tree built (``read_flow_sdc_on_tree`` in
``flow/load_route.tcl``). The Makefile no longer passes
``FLOW_CLOCK_TREE_BUILT=1`` to global routing and the ECO, since a port
delay that was set with a reference register cannot be replaced; detailed
routing and finishing, which do not repair, still read it once with the
tree built. The change was tried on global routing alone in run 11's trial
G (record "Run 10, the tree trials and run 11"), which read +73.8 ps.

Stages
------

Gate reports (``flow/stage_report.tcl``, SS, functional constraints).
Synthesis and placement are run 12's databases.

================  ==========  ==========  ==========  ==========================================
Stage             Run 12      Run 13      Gate        Worst endpoint in run 13
================  ==========  ==========  ==========  ==========================================
synthesis         +194.6 ps   +194.6 ps   +188.6 ps   (run 12's netlist)
global placement  +130.0 ps   +130.0 ps   +113.2 ps   (run 12's database)
detailed place    +125.3 ps   +125.3 ps   +113.2 ps   (run 12's database)
clock tree        +63.7 ps    +63.7 ps    +56.6 ps    ``u_request_slice.pin_data[33]``
global route      +49.5 ps    +73.8 ps    +56.6 ps    ``u_lane[1].residual[25]``
routed            +41.9 ps    +59.9 ps    0           ``u_lane[2].residual[61]``
final             +39.3 ps    +61.4 ps    0           ``u_lane[2].residual[61]``
================  ==========  ==========  ==========  ==========================================

Hold buffers: 1,597 and then 8 at the tree (11 trimmed), as in run 12
within one; 30 at global routing (14 trimmed) instead of 260; 13 in the
ECO instead of 28, with 2 slew buffers. No global-route overflow; the ECO
routed clean. 89,307 cells after finishing (run 12: 89,550), SLVT 7.3%.
The worst paths after global routing are now the lanes' residual
registers, read from the bank read, no longer the ``md_req_data`` pin
registers.

Sign-off on run 13's build folder
---------------------------------

``signoff run`` without ``--record``, with the views of this run in the
working tree: 28 checks passed. ``record`` failed because the setup slack,
+61.4 ps at SS, is outside the tolerance of the +39.3 ps recorded by run 12
in ``runs/signoff.csv``; the release run writes the new record. ``lock``
was not applicable there, because that clone does not sit beside the
locked limits.

=================  ================  ================  ================
Mode and figure    SS                TT                FF
=================  ================  ================  ================
func setup         +61.4 ps          +144.3 ps         +181.7 ps
func hold          +26.6 ps          +15.8 ps          +10.0 ps
shift setup        +3,832.6 ps       +4,381.0 ps       +4,689.0 ps
slew pins over     0                 0                 0
=================  ================  ================  ================

Power 104.4 mW on the workload, IR drop 1.41%, mean clock arrival 339 ps
at SS with 59.3 ps of skew.

The timing model
----------------

``make check-timing-model`` on run 13's views fails as on run 12: the
``load_``, ``md_`` and test groups of the one-cell top read 10.9 to 16.2 ps
from the block at SS and 11.5 to 12.3 ps at FF (tolerance 10 ps), setup
better and hold worse at the top; the ``ring_`` ports agree within 5.0 ps.
The cause is unchanged (record of run 11, section The timing model's
offset).

The record of run 11 said that a top should read hold on those groups
13 ps worse than the view gives. The check's figures say the opposite: the
view reads hold worse and setup better than the block, so it is the view's
setup that a top must take as some 13 to 16 ps too good. That sentence is
corrected there.

Trial H: a clock buffer at the pin, with the new reading
--------------------------------------------------------

Beside run 14, a trial took the flow of 6a9caf3 from run 13's stitched
database through the tree and global routing at three threads, with one
change in ``flow/cts.tcl``: after the tree is built, ``insert_buffer``
puts a ``BUFx12_ASAP7_75t_SL`` on the ``clk`` port's net, at the pin
(133.4 um on the south edge, 3.2 um inside the core), so that the port's
net is a short stub and the long wire behind it is driven from inside the
block. This is trial F of the record of run 11 again, now with the stages
picking the reference register on their parasitics.

=============================  ==============  ==============
Figure                         Run 13          Trial H
=============================  ==============  ==============
tree gate                      +63.7 ps        +65.2 ps
global route gate              +73.8 ps        +71.3 ps
hold, tree / global route      +26.5 / +27.7   +26.5 / +27.3
hold buffers in tree database  1,594           1,490
cells after global routing     89,292          89,208
=============================  ==============  ==============

Unlike trial F, hold was met at both stages and both gates pass. After run
14 had ended, the trial went on through detailed routing and the ECO at 12
threads (the ECO read +68.2 ps setup and +7.2 ps hold on its extraction
before repair, and added 15 hold buffers), and ``make check-timing-model``
ran with ``VIEWS_DB`` at its ``5_3_eco.odb`` (fill and finishing not run):

- the block at SS: setup +68.8 ps, hold +26.6 ps; at FF: setup +179.6 ps,
  hold +10.0 ps;
- every group of the one-cell top within tolerance at both corners: at SS
  ``load_`` +0.9 / +4.3 ps (setup / hold, top against block), ``md_``
  requests +0.9 / +1.1, results +0.9 / +1.3, ``ring_`` +1.0 / +3.1, test
  pins +0.9 / +2.0; at FF all within 1.1 ps by group; the largest port
  difference is 6.4 ps (``load_data[43]`` hold at SS).

With the port's net a short stub, the view's lumped clock pin no longer
misleads the top, which confirms the cause. The trial's database was not
taken through ``signoff run``, and the buffer is not in release 1.1: it
changes the netlist and the views, so it needs a release run of its own. It
went into the flow after release 1.1 (record "Run 15: a clock buffer at the
clk pin").
