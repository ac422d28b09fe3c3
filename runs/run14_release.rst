Run 14: release run
===================

Run 14 is ``make signoff`` in a clean checkout of 6a9caf3, a sibling of
the locked limits, into an empty build folder, in one command: every stage
to GDS at the pinned thread counts (8, and 12 for detailed routing and the
ECO), the seven gate reports, ``make views``, the whole ``signoff run
--record`` and ``make -k own-checks``. Its flow is run 13's (record "Run 13:
the budgets' reference register picked on each stage's parasitics"), whose
views were committed in 6a9caf3 before it started, so that the rebuilt views
could be compared with the committed ones. It started at 06:11 and ended at
08:48 (UTC).

Reproduction
------------

Run 14's stages inserted the same hold buffers as run 13 (1,597 and 8 at
the tree with 11 trimmed, 30 at global routing with 14 trimmed, 13 in the
ECO), and its final netlist is byte for byte run 13's (the same MD5 sum of
``build/final/6_final.v``).

Gates and stages
----------------

Functional constraints at SS (``flow/stage_report.tcl``, which picks the
port budgets' reference register with the stage's parasitics in place).

================  ==========  ==========  ==========  ============================================
Stage             Run 14      Run 12      Gate        Verdict
================  ==========  ==========  ==========  ============================================
synthesis         +194.6 ps   +194.6 ps   +188.6 ps   met (84,618 cells, SLVT 0.5%)
global placement  +130.0 ps   +130.0 ps   +113.2 ps   met
detailed place    +125.3 ps   +125.3 ps   +113.2 ps   met
clock tree        +63.7 ps    +63.7 ps    +56.6 ps    met
global route      +73.8 ps    +49.5 ps    +56.6 ps    met, no overflow
routed            +59.9 ps    +41.9 ps    0           met
final             +61.4 ps    +39.3 ps    0           met (89,307 cells, SLVT 7.3%)
================  ==========  ==========  ==========  ============================================

The worst endpoints: at the tree ``u_request_slice.pin_data[33]``, after
global routing ``u_lane[1].residual[25]``, routed and final
``u_lane[2].residual[61]``.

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
func setup         +61.4 ps          +144.3 ps         +181.7 ps
func hold          +26.6 ps          +15.8 ps          +10.0 ps
shift setup        +3,832.6 ps       +4,381.0 ps       +4,689.0 ps
shift hold         +26.6 ps          +15.8 ps          +10.0 ps
slew pins over     0                 0                 0
=================  ================  ================  ================

Power on the workload is 104.4 mW; static IR drop 1.41%; mean clock
arrival at the registers 339 ps at SS, with 59.3 ps of skew; worst slew
0.277 ns against 0.32 ns. The bench gives 16.58 lane cycles per candidate
and a turn of 12 cycles; mutants 96.7% (control 95.0%); line coverage
99.5%, branch coverage 97.8%. 84,617 cells in the synthesized netlist that
sign-off reads, 89,307 placed; no DRC marker, no router violation.

Own checks
----------

``make -k own-checks`` ran every check; ``make signoff`` therefore ended
with an error, from ``check-rc`` and ``check-timing-model``. Every figure
equals run 13's where run 13 ran the check.

========================  ========================================================================
Check                     Result on run 14
========================  ========================================================================
check-scan                pass: 8 chains shift as traced, capture one cycle, unload
check-four-state          pass: 401 samples, no control output unknown
check-utilization         pass: 52.0% (51.0 to 53.0)
check-slvt                pass: 7.3% of 89,307 cells
check-rc                  fail: long nets 64.7% of 6,444 (total +0.58% and WNS gap 13.9 ps pass)
check-timing-model        fail: load\_, md\_ and test groups 10.9 to 16.2 ps apart at SS and
                          11.5 to 12.3 ps at FF (tolerance 10 ps); ring\_ ports within 5.0 ps
check-timing-model-bad    pass: the view without md_req_valid's checks fails
check-abstract            pass: outline, pins, M9 supplies, cover, two copies abutted
check-abstract-bad        pass: the moved pin fails
========================  ========================================================================

In ``check-rc`` the estimate reads +73.8 ps and the extraction +59.9 ps.
The timing model's offset and its cause are in the record of run 11
(section The timing model's offset); trial H in the record of run 13 is the
next step.

Layout picture
--------------

``runs/routed.png`` is written from run 14's ECO database, the final one
before fill, by::

    PICTURE_DB=build/flow/stages/5_3_eco.odb PICTURE_DEF=build/picture/5_3_eco.def \
        openroad -no_init -exit scripts/write_def.tcl
    PICTURE_PLATFORM=build/flow/platform PICTURE_HIDE='^(M1|M2|M3|V1|V2|OUTLINE)$' \
        $PYTHON_EXE scripts/layout_picture.py build/picture/5_3_eco.def runs/routed.png

The picture hides M1 to M3, their vias and the cell outlines.
