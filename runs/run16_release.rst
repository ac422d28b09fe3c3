Run 16: release run
===================

Run 16 is ``make signoff`` in a clean checkout of 2421d26, a sibling of
the locked limits, into an empty build folder, in one command: every stage
to GDS at the pinned thread counts (8, and 12 for detailed routing and the
ECO), the seven gate reports, ``make views``, the whole ``signoff run
--record`` and ``make -k own-checks``. Its flow is run 15's (record "Run 15:
a clock buffer at the clk pin"), whose views were committed in 2421d26
before it started, so that the rebuilt views could be compared with the
committed ones. It started at 13:15 and ended at 15:30 (UTC).

Reproduction
------------

Run 16's stages logged the same hold buffers as run 15 (691 at the tree,
the count of the hold call's last pass alone, against 1,490 in the database,
with 12 trimmed, and none in its last pass; 54 at global routing with 9
trimmed; 15 in the ECO, with 2 slew buffers), and its final netlist is byte
for byte run 15's (the same MD5 sum of ``build/final/6_final.v``). Its
rebuilt views equal the committed ones, file for file (``cmp``), as the
sign-off run's rebuilt check also found.

Gates and stages
----------------

Functional constraints at SS (``flow/stage_report.tcl``, which picks the
port budgets' reference register with the stage's parasitics in place).

================  ==========  ==========  ==========  ============================================
Stage             Run 16      Run 14      Gate        Verdict
================  ==========  ==========  ==========  ============================================
synthesis         +194.6 ps   +194.6 ps   +188.6 ps   met (84,618 cells, SLVT 0.5%)
global placement  +130.0 ps   +130.0 ps   +113.2 ps   met
detailed place    +125.3 ps   +125.3 ps   +113.2 ps   met
clock tree        +65.2 ps    +63.7 ps    +56.6 ps    met
global route      +71.3 ps    +73.8 ps    +56.6 ps    met, no overflow
routed            +68.2 ps    +59.9 ps    0           met
final             +68.8 ps    +61.4 ps    0           met (89,225 cells, SLVT 7.3%)
================  ==========  ==========  ==========  ============================================

The worst endpoints: at the tree ``u_request_slice.pin_data[33]``, after
global routing ``u_lane[2].residual[52]``, routed ``u_lane[0].residual[52]``
and final ``u_lane[2].horizontal[172]``. Hold at SS in the same reports:
+26.5 ps at the tree, +27.3 ps after global routing, +26.6 ps routed and
final.

Sign-off
--------

``signoff run --record`` inside ``make signoff``: SIGNOFF PASS, 29 checks
passed, lock (compared with the locked limits beside the checkout) and
rebuilt (the rebuilt views equal the committed ones) among them; frozen,
antenna, levels, faults and record not applicable. It wrote
``runs/signoff.csv``.

=================  ================  ================  ================
Mode and figure    SS                TT                FF
=================  ================  ================  ================
func setup         +68.8 ps          +140.9 ps         +179.6 ps
func hold          +26.6 ps          +15.8 ps          +10.0 ps
shift setup        +3,843.9 ps       +4,393.2 ps       +4,702.1 ps
shift hold         +26.6 ps          +15.8 ps          +10.0 ps
slew pins over     0                 0                 0
=================  ================  ================  ================

Power on the workload is 104.4 mW; static IR drop 1.41%; mean clock
arrival at the registers 327 ps at SS (run 14: 339 ps), with 63.2 ps of skew
(run 14: 59.3 ps); worst slew 0.287 ns against 0.32 ns. The bench gives
16.58 lane cycles per candidate and a turn of 12 cycles; mutants 96.7%
(control 95.0%); line coverage 99.5%, branch coverage 97.8%. 84,617 cells
in the synthesized netlist that sign-off reads, 89,225 placed; no DRC
marker, no router violation. Every figure equals that of the sign-off run
on run 15's build folder (record of run 15).

Own checks
----------

``make -k own-checks`` ran every check; ``make signoff`` therefore ended
with an error, from ``check-rc`` alone.

========================  ========================================================================
Check                     Result on run 16
========================  ========================================================================
check-scan                pass: 8 chains shift as traced, capture one cycle, unload
check-four-state          pass: 401 samples, no control output unknown
check-utilization         pass: 52.0% (51.0 to 53.0)
check-slvt                pass: 7.3% of 89,225 cells
check-rc                  fail: long nets 65.0% of 6,450 (total +0.46% and WNS gap 3.1 ps pass)
check-timing-model        pass: every group within 1.0 ps in setup and 4.3 ps in hold at SS and
                          FF; largest port difference 6.4 ps (``load_data[43]`` hold, SS), against
                          a tolerance of 10 ps
check-timing-model-bad    pass: the view without md_req_valid's checks fails
check-abstract            pass: outline, pins, M9 supplies, cover, two copies abutted
check-abstract-bad        pass: the moved pin fails
========================  ========================================================================

In ``check-rc`` the estimate reads +71.3 ps and the extraction +68.2 ps.
Its table by routed length (``build/rc/check_rc.log``) shows where the
long-net figure goes: the 59,163 nets under 2 um are estimated at
11,833.9 fF against 7,280.6 fF extracted (1.625 times), those of 2 to
20 um at 0.972 times, and the 6,450 over 20 um at 49,288.7 fF against
52,618.9 fF (0.937 times). The committed fit holds the total, so the short
nets' excess offsets the long nets' shortfall. The ten largest misses are
nets of 92 to 125 um (``net17706``, ``net18308`` and the like, and
``SB0.rdata[33]``), extracted at 0.19 to 0.28 fF/um against 0.16 to
0.17 estimated. Raising the long nets' values alone would break the total's
5% (run 6's fit: +7.06% and 70.0%). What sets the short nets' estimate was
not looked into.
The timing model's figures equal run 15's, group for group (record of run
15, section The timing model); in run 14, without the clock buffer at the
pin, the ``load_``, ``md_`` and test groups read 10.9 to 16.2 ps apart at SS.

Layout picture
--------------

``runs/routed.png`` is written from run 16's ECO database, the final one
before fill, by::

    PICTURE_DB=build/flow/stages/5_3_eco.odb PICTURE_DEF=build/picture/5_3_eco.def \
        openroad -no_init -exit scripts/write_def.tcl
    PICTURE_PLATFORM=build/flow/platform PICTURE_HIDE='^(M1|M2|M3|V1|V2|OUTLINE)$' \
        $PYTHON_EXE scripts/layout_picture.py build/picture/5_3_eco.def runs/routed.png

The picture hides M1 to M3, their vias and the cell outlines.
