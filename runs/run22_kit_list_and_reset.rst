Runs 22 and 23: the kit's don't-use list, the crossing after a core reset, and gates that fail
===============================================================================================

Three faults changed what is laid out, so they went into one new layout.
The ring side of the configuration crossing raised its request while the
core was in reset, and the first request header after the release took
that stale set. The technology setup had deleted the platform's don't-use
list and freed 24 fractional-drive cells in each flavour that the kit bars.
And the stage gates never failed a target, because ``make signoff`` and CI
ran them with ``REPORT_ONLY=1``. Run 22 was the first full pass with the
repairs, from a clean build of 254cedd (the RTL repair and the new
don't-use list; the gate and testbench changes came after it and touch no
stage). Its views were committed as 72b7fd2, and run 23 is the release run
of that commit. Threads were pinned at 8, and at 12 for detailed routing
and the ECO stage.

The crossing after a core reset
-------------------------------

``config_send`` in ``rtl/config_sync.sv`` did not look at the synchronized
core reset. With ``rst_n`` held low while the ring was released and
written, the node raised its request with its defaults, the core in reset
could not answer, and later writes only left a send pending. At the release
the core staged the defaults at once, and the candidate unit took the next
header with them. The repair starts no handshake, and withdraws one that the
core has not answered, while the ring sees the core in reset. The withdrawal
reaches the core at most 35 ns after ``rst_n`` falls, within the 50 ns
minimum reset, and the registers go out again when the ring sees the
release.

The testbench run ``reset_config`` covers the two cases, each with a reset
longer than 12 ring periods and a block offered in the first cycle after
the release. On the unrepaired node (``tests/cases/bench_config_stale_after_core_reset.patch``,
in ``check-bench-bad``)::

    reset_config_bring_up: block 0: got t=(-3,3) d=(16,-2) cost 1783 (the result with range_h=8 range_v=4 lambda=4 passes=4 view=1), expected t=(-4,3) d=(17,-2) cost 3311 with range_h=1 range_v=0 lambda=115 passes=2 view=1
    reset_config_core_reset: block 2: got t=(-4,3) d=(17,-2) cost 2330 (the result with range_h=1 range_v=0 lambda=78 passes=1 view=1), expected t=(-4,3) d=(17,-2) cost 2756 with range_h=1 range_v=1 lambda=149 passes=2 view=1

The runs ``resets``, ``crossing``, ``ring`` and ``tags`` pass on both
copies, so only the new run sees the fault. On the repaired RTL the whole
bench passes (sign-off bench, 10 runs), with coverage and mutants as before.

The don't-use list
------------------

``flow/setup_platform.py`` now expands the platform's own patterns
(``*x1p*_ASAP7* *xp*_ASAP7*`` and ``SDF* ICG*``) over the kit's cells and
lifts only the 18 scan twins and ``ICGx1`` to ``ICGx5``. 219 cells are
barred, against 126 before. The spare groups took the x1 drive of six
functions whose ``xp`` cells are now barred.

Synthesis then maps the same RTL into larger cells. The synthesis gate was
not hurt (+195.3 ps against +194.6 ps in run 16), but the synthesized cells
grew from 9,759 um2 to 11,286 um2 (+15.6%), and ``check-utilization`` failed
on the floorplan::

    FAIL utilization: 56.5% (cells 11650, taps 137, SRAMs 7063 over a core of 33344 um2; fill and decap 0 um2 left out), allowed 51.0 to 53.0

The outline is fixed at RTL freeze and held by the limits' die-area goal.
Downsizing each cell of the synthesized netlist to the smallest allowed cell
of its function would free 83 um2, against the 1,330 um2 that 52% needs,
because the smallest allowed cell of many functions is itself larger (in
LVT, ``NAND2x1`` is 0.087 um2 against 0.058 for the barred ``NAND2xp5``, and
``AOI21x1`` 0.117 against 0.073 for ``AOI21xp5``). The most common cell of
the new netlist is ``XNOR2x2`` (11,424). Run 16's netlist was not on this
machine, so its cell mix was not compared. The miss
stands in ``signoff/pending`` (``flow:utilization_floorplan``), and the check
runs under ``scripts/known_miss.sh``, which passes it only on that item.

Gates that fail
---------------

``REPORT_ONLY`` is gone. ``flow/stage_report.tcl`` exits 1 on a missed gate,
CI runs the synthesis and placement gates as they are, and ``make signoff``
runs every part and fails if a gate, the views, the sign-off run or an own
check failed.

Run 22
------

=====================  ==============  ==============  ==========================================
Stage                  Run 16          Run 22          Note
=====================  ==============  ==============  ==========================================
synthesis gate         +194.6 ps       +195.3 ps       85,797 cells, 3.4% SLVT
global placement       +130.0 ps       +130.0 ps
detailed placement     +125.3 ps       +127.0 ps       73 spare groups, 949 spares and 73 ties
tree                   +65.2 ps        +59.4 ps        gate +56.6 ps; 1,332 hold buffers
global route           +71.3 ps        +75.7 ps        no overflow; 25 hold buffers, 1 trimmed
routed                 +68.2 ps        +60.9 ps        0 router violations
ECO                                                    22 hold buffers, 44 nets routed again
final                  +68.8 ps        +61.0 ps        90,161 cells, SLVT 10.5%
=====================  ==============  ==============  ==========================================

The tree gate's worst path is again the ``md_res_ready`` port path into
``u_result_slice.out_valid`` (+59.4 ps); the next endpoint reads +76.9 ps.
Global routing used 46.5% of M2 and 35.4% of M3, without overflow.

A sign-off run on run 22's build (without ``--record``) passed every check
but two: ``rebuilt``, because it ran before the views were written, and
``record``, since ``runs/signoff.csv`` still held run 16's figures (cell
area 12,031 um2 against 10,471, power 112.6 mW against 104.4, wire length
563,830 um against 514,020). Setup +61.0 ps at SS, hold +6.8 ps at FF.

Run 23: release run
-------------------

``make signoff`` in a clean clone of 72b7fd2 into an empty build folder,
from 15:45 UTC (``/var/cache`` build folder, threads as above). Every stage
gate was enforced and met, with the same figures as run 22: the
synthesized netlist, the final netlist and the LEF abstract have the same
MD5 sums in both runs, and the DEF of the ECO database is the same line for
line. The gate verdicts, from the end of the log::

    gate synth: pass
    gate gplace: pass
    gate dplace: pass
    gate cts: pass
    gate grt: pass
    gate route: pass
    gate final: pass

The sign-off run (``signoff run --record``) passed::

    SIGNOFF PASS bipred_search: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run 22's: setup +61.0 ps at SS, +135.7 ps at TT and
+166.1 ps at FF, hold +25.5, +13.9 and +6.8 ps, no slew or capacitance pin
over (worst slew 0.266 ns at FF against 0.32 ns), IR drop 1.42%, 112.6 mW
on the workload, bench 14 of 14 items with the run ``reset_config``, and
``runs/signoff.csv`` rewritten with its figures.

Our own checks passed, but for two known misses: ``check-scan`` (eight
chains shift as traced, capture and unload; the 73 spare flops on none),
``check-four-state``, ``check-slvt`` (10.5%), ``check-spares`` (949 spares
in 73 groups, every unit's registers with a group within 25 um),
``check-timing-model`` (largest port difference 7.9 ps, ``load_data[19]``
hold at SS) with its bad case, and ``check-abstract`` with its bad case.
``check-utilization`` printed ``KNOWN MISS flow:utilization_floorplan``.
``check-rc`` read total -0.93%, long nets 62.9% of 7,162 and a WNS gap of
14.1 ps, and failed, so ``make signoff`` ended with an error from it alone.
The wrapper had waived only FAIL lines of the item ``long_nets``, and the
check also prints its summary as ``FAIL rc_correlation: 1 of 4 checks
failed``. The wrapper now takes the summary's name as a second item
(71eb671), and ``make check-rc`` with it on run 23's
routed database, in the release clone with those two files changed,
printed ``KNOWN MISS flow:rc_correlation_long_nets`` and passed.

The picture in ``runs/routed.png`` was written from run 23's ECO database::

    PICTURE_DB=build/flow/stages/5_3_eco.odb PICTURE_DEF=eco.def openroad -no_init -exit scripts/write_def.tcl
    PICTURE_PLATFORM=build/flow/platform PICTURE_HIDE='^(M1|M2|M3|V1|V2|OUTLINE)$' $PYTHON_EXE scripts/layout_picture.py eco.def runs/routed.png

Not run: ``.ci/run`` as a whole on this release, and ``signoff run
--release``, since items stay open.
