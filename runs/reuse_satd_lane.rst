Reuse trial: satd_lane as a block of its own
============================================

This trial takes one SATD lane of ``bipred_search`` (``rtl/satd_lane.sv``
with ``rtl/clock_gate.sv``, unchanged since 60d99fd) as a top of its own
through the technology setup, synthesis, floorplan, taps, power grid, scan
swap and global placement, with the synthesis and placement gates. It shows
how much of the flow a next block can take as it is. The second trial,
whose figures are given here, ran the project's own scripts at commit
219da2d (of a history that was not kept; its content is in 857a9f3), with ``flow/synth.tcl`` and ``flow/reuse`` as in the working tree,
in ``build/reuse`` from a clean folder::

    make -f flow/reuse/satd_lane_trial.mk platform report-synth report-gplace

It ran on four threads, one tool at a time, and took 3 min 15 s. It was run
twice from a clean folder, with the same figures.

Scripts
-------

Every step ran a project script, except the floorplan, which has no
project version for a block without SRAMs:

==========================  ==========================================================
Step                        Script
==========================  ==========================================================
technology setup            ``flow/setup_platform.py`` into ``build/reuse/platform``
ORFS synthesis              ``flow/technology.mk`` through ``flow/reuse/satd_lane.mk``,
                            ``flow/synth.tcl`` with ``SYNTH_UNITS`` empty
flattening, sizing          ``flow/synth_flatten.tcl``, ``flow/synth_size.tcl``
floorplan                   ``flow/reuse/floorplan.tcl`` with
                            ``flow/reuse/satd_lane_pins.tcl``
taps, grid, scan swap       ``flow/tap.tcl``, ``flow/pdn.tcl``, ``flow/scan.tcl``
global placement            ``flow/gplace.tcl``
gates                       ``flow/stage_report.tcl``
==========================  ==========================================================

Our own scripts take the lane's ``FLOW_DESIGN``, ``FLOW_MACROS`` (empty),
``FLOW_CLOCK_PERIOD``, ``FLOW_SCAN_ENABLE`` (``test_enable``),
``FLOW_DIE_AREA`` and ``FLOW_CORE_AREA`` from
``flow/reuse/satd_lane_trial.mk``, and every OpenROAD step loads through
``flow/load.tcl``. The first trial had used copies of ``load.tcl``,
``scan_swap.tcl``, ``scan.tcl``, ``stage_report.tcl``, ``synth_size.tcl``
and the technology settings under ``flow/reuse``, which are now deleted.

Constraints and floorplan
-------------------------

The lane's SDC (``flow/reuse/satd_lane.sdc``) keeps the project's clock
uncertainty, on-chip variation, input drive and output load. Its port
budgets are the time that run 6's synthesized netlist of ``bipred_search``
spends outside the lane on the same paths (``flow/reuse/satd_lane_budgets.tcl``
on that netlist, at SS in the functional mode):

==============================  ========================================================  ===============
Ports                           Outside the lane in run 6                                 Budget
==============================  ========================================================  ===============
``row_valid``, ``row_index``,   distribution register to its nine loads, 78.5 ps. The     25% (235.8 ps)
``searched_row``,               worst lane endpoint moved from 723 ps at synthesis to
``held_row``, ``source_row``    788 ps after global placement.
``satd``, ``satd_valid``        lane register output at 76.2 ps, captured by              673.0 ps
                                ``u_refine.lower_lane[6]`` at 722.5 ps with 26.8 ps of
                                setup
``reset``, ``test_enable``      as the core's own test pins                               40% (377.2 ps)
==============================  ========================================================  ===============

``test_enable`` takes the flow's ten-cycle multicycle of the test pins, and
the scan swap connects every SE to it, because the lane has no scan enable
port.

We kept the first trial's outline, a 62.154 x 62.640 um core in a
66.474 x 66.960 um die, so that the placement figures compare. The new
netlist is smaller, and the outline now holds it at 55.7%::

    floorplan: cells 2167.9 um2, macros 0.0 um2, core 62.154 x 62.640 um, utilization 55.7%

The floorplan template, run once without the fixed outline and with
``FLOW_UTILIZATION=0.60 FLOW_ASPECT=1.0`` (``build/reuse/sizing``), would
give a 59.724 x 60.480 um core for 60%. The row inputs are on the west
edge, the SATD on the east edge and the clock, reset and test enable on the
south edge (412 pins on M4 and M5). Taps put in 234 tap cells and 464 end
caps, and the scan stage 1,309 tie cells.

Figures
-------

SS, the lane's constraints, ideal clocks, scan flops. The first trial ran
with the copied scripts, ABC mapping to all three flavours, a sizing step
with power recovery, and unpacked arrays inferred as memories. The floorplan
outline, taps, grid and placement settings were the same for both.

==========================  ====================  ====================  ===========  =========
Figure                      First trial           Second trial          Gate         Verdict
==========================  ====================  ====================  ===========  =========
synthesis WNS               +60.1 ps              +142.8 ps             +188.6 ps    fail
synthesis WNS, registers    +60.1 ps              +194.9 ps             +188.6 ps    pass
synthesis cells             20,276                18,785
synthesis flops             1,305                 1,309
synthesis cell area         2,278.7 um2           2,110.7 um2
synthesis SLVT              31.3%                 1.3%                  25%          pass
global placement WNS        +130.1 ps             +130.0 ps             +113.2 ps    pass
global placement cells      21,479                20,318
global placement SLVT       25.4%                 3.7%                  25%          pass
==========================  ====================  ====================  ===========  =========

The second row leaves out the 20 SATD outputs. ``scripts/check_slvt.tcl``
passes the placed database (``3.7% of 20318 standard cells (SLVT 742, LVT
7997, RVT 11579)``).

Synthesis
~~~~~~~~~

ABC's netlist read +77.8 ps with plain flops, worst at a row input into
``residual[133]``. The sizing step resized 410 cells, 250 of them to
another flavour, and the SATD outputs were then the worst paths:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   77.786 | ... residual\[133\]$_DFF_P_/D
        final |       0 |     410 |        0 |      0 |   171 |    +0.2% |  142.877 | ... satd[16]
    [INFO RSZ-0051] Resized 410 instances: 160 up, 0 up match, 0 down, 250 VT

With the scan twins, every register endpoint has at least +194.9 ps
(``horizontal[65]``), so the netlist passes the gate inside the lane. The
SATD outputs cannot pass with their budget. It leaves 913.0 - 673.0 - 188.6
= 51.4 ps for the flop's clock-to-output and the port driver, and the
fastest path takes 97.2 ps:

::

    satd_twice[17]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)   56.5   56.5 v
    _18754_/Y (INVx2_ASAP7_75t_SL)                      16.4   72.9 ^
    _36206_/Y (BUFx6f_ASAP7_75t_SL)                     24.4   97.2 ^
    output external delay                             -673.0  240.0
                                                              142.8   slack (MET)

This is a matter for the lane's constraints, not for the flow. The budget
is the whole of what run 6 spent outside the lane, so the lane's share of
the path is only its register. Either the 20% gate does not apply to a
registered output, or the path is split between the lane and the refinement
controller, which would then have to be about 46 ps faster than in run 6
(97.2 - 51.4 ps).

The first trial's power recovery had taken the lane from +150.1 to +75.9 ps
with plain flops. ``flow/synth_size.tcl`` no longer recovers power, and the
margin of 210 ps holds on every register path. The netlist also has four
more flops. In the first trial ``horizontal`` and ``residual`` were merged
into two words each (``horizontal[1][86]``, ``residual[1][45]``), and the
``horizontal`` words kept 86 of their 88 bits. With
``--no-implicit-memories`` every bit is a register of its own
(``horizontal[65]``), as the equivalence check needs.

Global placement
~~~~~~~~~~~~~~~~

Global placement reached +130.0 ps, the repair's own target of 130 ps, from
+29.9 ps before ``repair_timing``:

::

    [INFO RSZ-0040] Inserted 203 buffers.
    [INFO RSZ-0051] Resized 889 instances: 393 up, 0 up match, 0 down, 496 VT
        final |       0 |       1 |        0 |      0 |     0 |    +0.0% |  130.015 | ... satd[13]

The worst paths are SATD outputs, then ``partial[115]`` at +130.1 ps. The
placer found the density of 0.60 in ``flow/gplace.tcl`` too low for the free
area and raised it to 0.61 (GPL-0302), against 0.66 in the first trial.
``buffer_ports`` added 378 input and 20 output buffers.

What had to change
------------------

Each of these is a finding against the reused part of the flow. The
scripts not listed served the lane unchanged.

==========================  ======================================================  ======================================
Part                        Finding                                                 In this trial
==========================  ======================================================  ======================================
``flow/synth.tcl``          named ``bipred_search``'s units. It now reads           ``SYNTH_UNITS`` empty, one flat ABC
                            ``SYNTH_UNITS`` (module and instance pairs), adds the   run
                            top from ``DESIGN_NAME`` and stops when the variable
                            is not set. ``flow/config.mk`` needs the line for
                            ``bipred_search`` (doc/flow.rst, File split).
``flow/technology.mk``      sets ``PLATFORM_DIR`` to ``build/flow/platform``, so    ``flow/reuse/satd_lane.mk`` sets
                            ORFS synthesis in any other build folder reads the      ``PLATFORM_DIR`` again after the
                            main folder's copy. This holds for the project's own    include
                            runs with another ``BUILD`` too, whose stages read
                            their own copy.
``SYNTH_SLANG_ARGS``        is in ``flow/config.mk``, but the lane has the same     set in ``flow/reuse/satd_lane.mk``
                            merged arrays (section Synthesis), so it belongs in
                            ``flow/technology.mk``
``flow/floorplan.tcl``      places ``bipred_search``'s SRAM banks, names its pins   ``flow/reuse/floorplan.tcl`` and
                            and cuts the channels between the banks, so it cannot   ``flow/reuse/satd_lane_pins.tcl``
                            serve another block
``flow/pdn.tcl``            the SRAM grid names both SRAM masters, which gives      unchanged
                            PDN-1031 twice on a block without them
``flow/gplace.tcl``         density 0.60 and setup margin 130 ps are                unchanged
                            ``bipred_search``'s at 943 ps
``Makefile``                the stage and report recipes name the project's SDC     ``flow/reuse/satd_lane_trial.mk``
                            files and build folder, so a block needs a makefile
                            of its own
``flow/load.tcl``           reads ``FLOW_MACROS`` without a default, so a block     ``FLOW_MACROS`` exported empty
                            without macros must still export it
==========================  ======================================================  ======================================

Not done
--------

``bipred_search`` was not synthesized with the new ``flow/synth.tcl``. Its
keep list was checked dry instead. ``flow/config.mk`` with the
``SYNTH_UNITS`` line added, read through make, gives through
``flow/synth.tcl`` in tclsh the same ``SYNTH_KEEP_MODULES`` string, byte for
byte, as the unit list of commit 219da2d, and ORFS prints the line's value
unchanged. Detailed placement, the clock tree, routing and sign-off were not
run, and hold was not judged (ideal clocks, -8.7 ps at synthesis and +15.0
ps after global placement). There was no scan stitching, because the lane
has no scan ports. The equivalence check was not run on the lane, so the
flop names were only compared by eye. ``check-floorplan`` and
``check-utilization`` were not run, because both judge ``bipred_search``'s
own macros and 52% target. The budgets were measured on run 6's synthesized
netlist only, so they carry no placed wire on the SATD side. The project's
stages run on eight threads and the trial on four.
