bipred_search implementation flow
=================================

The flow takes ``bipred_search`` from RTL to GDS on ASAP7 at the slow corner.
Synthesis runs in OpenROAD-flow-scripts (ORFS) with our own settings, and
every later stage is one of our own OpenROAD scripts in ``flow/``, which reads
the previous stage's database and writes its own under
``build/flow/stages``. The stages are floorplan, taps, power grid, scan swap,
global placement, spare cells, detailed placement, scan stitching, clock tree, the tree's
last setup pass, global and detailed routing, ECO and finish, followed by GDS. After each main stage a
gate report judges setup slack and the SLVT share. The technology setup,
the cell lists, the per-layer RC and the gates are the same for any block on
this kit and clock, and they are what we hand over to the next block teams.
This document describes them as the scripts use them and says what a new
block sets and what it leaves alone.

Technology setup
----------------

We never run on the ASAP7 platform as ORFS ships it. ``make platform`` runs
``flow/setup_platform.py``, which copies the platform of
``$FLOW_HOME/platforms/asap7`` into ``build/flow/platform`` and changes the
copy. Every stage and ORFS synthesis read the copy, so the ORFS installation
stays untouched.

========================  ==================================================================
Reads                     The ASAP7 platform of ORFS, and from it the SS NLDM Liberty files of
                          the AO, INVBUF, OA, SEQ and SIMPLE groups in LVT, RVT and SLVT
Writes                    ``build/flow/platform`` (the copy), ``dont_use.txt`` (219 cells),
                          ``scan_twins.txt`` (18 pairs), and the copy's ``config.mk`` with its
                          don't-use setting made explicit
Read by                   ORFS synthesis (``DONT_USE_CELLS``, which reaches ABC as
                          ``-dont_use``), ``flow/load.tcl`` and ``flow/load_route.tcl``
                          (``set_dont_use`` in every stage), ``flow/spares.tcl``,
                          ``flow/scan_swap.tcl`` and ``flow/floorplan.tcl`` (the scan twins)
========================  ==================================================================

The platform bars every ``*x1p*`` and ``*xp*`` cell, for pin access and
congestion, and every ``SDF*`` and ``ICG*`` cell. The script expands those
patterns over the kit's cells, takes out only the cells that full scan and the
clock gates need, adds our own bars, and writes the result as an explicit list
in place of the platform's two lines. It stops if the platform no longer sets
the list on exactly two lines, or if a cell that we lift is not one that the
platform bars, because either would leave a list that nobody chose.

Don't-use list
~~~~~~~~~~~~~~

Each cell below is barred or lifted in all three flavours (``_ASAP7_75t_L``,
``_R`` and ``_SL``), 73 barred cells a flavour.

==========================  ================================================  ===============================================
Group                       Cells                                             Reason
==========================  ================================================  ===============================================
fractional drives, barred   every ``*x1p*`` and ``*xp*`` cell, such as        The platform's bar, kept as it stands. It
                            ``NAND2xp5``, ``INVxp67``, ``AOI21xp5``,          also covers the ``HB1xp67`` to ``HB4xp67``
                            ``NAND2x1p5`` and ``HB1xp67``                     delay cells, which the resizer would otherwise
                                                                              take for plain buffers.
scan flops, lifted          ``SDFHx1`` to ``SDFHx3``, ``SDFLx1`` to           Full scan needs them. These are the scan
                            ``SDFLx3``                                        twins of the free flops. ``SDFHx4`` and
                                                                              ``SDFLx4`` have no twin and stay barred.
clock gates, lifted         ``ICGx1`` to ``ICGx5``                            The lane and bank clock gates. The RTL
                                                                              instantiates ``ICGx1``, and the flow sizes
                                                                              the gates to their load (``ICGx3`` for the
                                                                              SRAMs). The ``DC`` gates stay barred.
flops with a Q output       ``DFFHQx4``, ``DFFLQx4``                          Our own bar. The scan flops have only QN, so
                                                                              these have no scan twin. Yosys otherwise maps
                                                                              every flop to ``DFFHQx4``.
flop with set and reset     ``DFFASRHQNx1``                                   Our own bar. No scan flop has an asynchronous
                                                                              set or reset. The RTL uses synchronous resets
                                                                              for this reason.
==========================  ================================================  ===============================================

A flop stays free only when a scan flop of the same edge, drive and output
exists. Those pairs go to ``scan_twins.txt``: ``DFFHQNx1`` to ``DFFHQNx3`` with
``SDFHx1`` to ``SDFHx3``, and ``DFFLQNx1`` to ``DFFLQNx3`` with ``SDFLx1`` to
``SDFLx3``, in each flavour. ``flow/scan_swap.tcl`` rebuilds every flop on its
twin after the power grid, and ``flow/floorplan.tcl`` counts each flop at its
twin's area plus one tie cell when it sizes the core. Hold repair uses plain
buffers, since the HB cells are barred (see the cell lists below).

Threshold voltage
~~~~~~~~~~~~~~~~~

ABC maps to LVT and RVT only, named in that order (``ASAP7_USE_VT = LVT
RVT``). The first flavour is the platform's primary one, so the flops that
synthesis maps and the platform's tie, buffer and fill defaults are LVT.
SLVT enters with the sizing step after synthesis, which moves a cell to SLVT
only where its target needs it, and every later setup repair ends its move
sequence with ``vt_swap``. Our own scripts name LVT cells wherever they pick
a cell themselves (ties, port buffers, taps), except the clock tree, which is
built of SLVT buffers (section Clock tree). Every stage loads all three
flavours.

With SLVT in ABC's libraries, the units of ``bipred_search`` that ABC maps
apart came out 31.6% SLVT, over the limit below, and the lane of the first
reuse trial 31.3% after sizing. Mapped to LVT and RVT and then sized,
``bipred_search`` had 0.7% SLVT after synthesis and the
lane of the second trial 1.3%.

SLVT may be at most 25% of the standard cells, counted without macros, taps,
end caps, fill and decap. Every stage gate judges it (``flow/stage_report.tcl``)
and so does ``make check-slvt`` (``scripts/check_slvt.tcl``) on a database.
The limit holds the leakage of the fastest flavour in check while leaving
repair a real choice. Run 6 had 20.6% SLVT after synthesis, 17.5% after
global placement, 18.2% after detailed placement and 18.9% on the final
database.

Synthesis settings
~~~~~~~~~~~~~~~~~~

The ORFS settings that do not depend on the design are in
``flow/technology.mk``, which the block's settings file includes
(``flow/config.mk`` for ``bipred_search``).

======================================  ==============================================================
Setting                                 Why
======================================  ==============================================================
``CORNER = WC``                         The platform's default is the fast corner. We close at SS.
``ASAP7_USE_VT = LVT RVT``              LVT first, SLVT only from the sizing step (see above).
``ADDER_MAP_FILE`` empty                The stock full and half adder map cost 74 ps at SS and saved
                                        no cells (synthesis options at 60d99fd).
``SYNTH_ARGS = -noabc``, ``ABC_AREA``   The generic ABC pass of ``synth`` is skipped and the final
``= 0``                                 mapping uses the speed script. ``ABC_AREA = 1`` bought 18 ps
                                        for 25% more cells and 27.6% SLVT (same runs).
``SYNTH_HIERARCHICAL = 0``              Flat, because the SDC and sign-off name the flat instances.
``SYNTH_HDL_FRONTEND = slang``          Only the slang frontend reads the RTL's concurrent assertions.
``SYNTH_SCRIPT = flow/synth.tcl``       The stock script, with ABC's speed sequence given a delay
                                        target (``flow/abc_delay.script``), and each flop named after
                                        its own register bit as in the RTL. ABC maps each unit in the
                                        block's ``SYNTH_UNITS`` on its own, and
                                        ``flow/synth_flatten.tcl`` flattens them again.
``SYNTH_SLANG_ARGS =``                  Unpacked arrays stay plain registers. Inferred as memories, the
``--no-implicit-memories``              words of an array written in one cycle were merged into wide
                                        ones, whose flop names belong to other bits of the RTL, and the
                                        equivalence check pairs flops by name. The lane's arrays
                                        merged in the same way, so the setting concerns every block,
                                        but for now each block's file sets it.
``SYNTH_UNITS``                         Set by the block: module and instance pairs of the units that
                                        ABC maps apart, or empty for one flat ABC run.
``ABC_DELAY_TARGET``                    Set by the block for its period: the period less the synthesis
                                        gate, the 30 ps uncertainty and about 110 ps of the scan flop's
                                        clock-to-output and setup (610 ps at 943 ps). Without a target
                                        ABC mapped the lane adders as ripple chains.
``SKIP_REPORT_METRICS = 1``             Our own gate report replaces the stock one.
======================================  ==============================================================

The adder map and ``ABC_AREA`` figures are from the record of the synthesis
option runs (Synthesis options at the slow corner, section Flat synthesis),
on ``bipred_search`` at commit 60d99fd.

After mapping and flattening, ``flow/synth_size.tcl`` sizes the netlist
with the resizer against the flow constraints, without wires, in the block's
outline (``FLOW_DIE_AREA``, ``FLOW_CORE_AREA``). Its moves are size up, pin
swap and Vt swap, and it aims 20 ps past the synthesis gate (210 ps at
943 ps), because the scan twins that come later cost about that much a path.
There is no power recovery after it. The sized netlist is the one that the
synthesis gate judges and the floorplan reads.

Cell lists
----------

Apart from the don't-use list, the kit's cells are chosen in these places.

=====================  ==============================================================  ==============================================
Role                   Cells                                                           Where
=====================  ==============================================================  ==============================================
scan flops             ``SDFHx1`` to ``SDFHx3``, ``SDFLx1`` to ``SDFLx3``, same        ``flow/scan_swap.tcl`` from ``scan_twins.txt``
                       flavour as the flop they replace
scan input ties        ``TIELOx1_ASAP7_75t_L``, one net for every SI until stitching,  ``flow/scan_swap.tcl``, ``flow/scan.tcl``
                       then one tie per load; ``TIEHIx1_ASAP7_75t_L`` likewise
clock gates            ``ICGx1_ASAP7_75t_L`` in the RTL, ``ICGx3_ASAP7_75t_L`` for     ``rtl/clock_gate.sv``, ``flow/cts.tcl``
                       the twelve SRAM gates, which drive their macro's clock pin
clock tree             root ``BUFx12_ASAP7_75t_SL``, buffers ``BUFx4``, ``BUFx8`` and  ``flow/cts.tcl``
                       ``BUFx12`` in SLVT, and a ``BUFx12_ASAP7_75t_SL`` at the
                       ``clk`` pin
port buffers           ``BUFx2_ASAP7_75t_L`` on every input and output                 ``flow/gplace.tcl``
hold buffers           none named. ``repair_timing -hold`` picks a free buffer; in     ``flow/cts.tcl``, ``flow/grt.tcl``,
                       run 6's clock tree stage it inserted 2,120 hold buffers, all    ``flow/eco.tcl``
                       ``BUFx2_ASAP7_75t_R``
well taps, end caps    ``TAPCELL_ASAP7_75t_L`` for both, every 25 um, with a 2 um      ``flow/tap.tcl``
                       halo round the macros
fill and decap         ``DECAPx10``, ``DECAPx6``, ``DECAPx4``, ``DECAPx2``,            ``flow/finish.tcl``
                       ``DECAPx1``, ``FILLER``, ``FILLERxp5`` in all three flavours,
                       after detailed routing
input drive in SDC     ``BUFx2_ASAP7_75t_L`` on every input, 10 fF on every output     ``constraints/bipred_search.sdc``
=====================  ==============================================================  ==============================================

Fill goes in after routing because the filler cells carry only the rails.
Each gap takes fill of its neighbours' flavour, so every flavour is offered.
The hold buffer is whatever the resizer finds cheapest among the free
buffers, so a change to the don't-use list also changes the hold buffers.

Per-layer RC
------------

Placement and global routing estimate wire parasitics from per-length
values. The platform's values come from a correlation on other designs, so
we fit our own to OpenRCX extraction of a routed ``bipred_search`` and load
them after the platform's in every stage (``flow/load.tcl`` and
``flow/load_route.tcl`` source ``flow/layer_rc.tcl`` after the platform's
``setRC.tcl``). The layer values serve estimates from global routes, and the
two wire values serve estimates from placement, which has no layers.

``flow/layer_rc.tcl`` is generated by ``make rc-fit`` and must not be edited.
Its header says that it was fitted to OpenRCX on the routed database of run 8
(``5_2_route.odb`` at commit 857a9f3, 91,689 nets), with the layer values per
um of global-route length and the wire values per um of detailed-route
length. M1 keeps the platform's values, because it carries under 0.5% of the
length.

============  ====================  ==================  ====================  ==================
Layer         Resistance (ohm/um)   Platform (ohm/um)   Capacitance (fF/um)   Platform (fF/um)
============  ====================  ==================  ====================  ==================
M1            70.42 (kept)          70.42               0 (kept)              0
M2            23.41                 46.23               0.1402                0.1845
M3            31.32                 36.33               0.1420                0.1540
M4            18.14                 20.31               0.1813                0.1894
M5            18.83                 19.30               0.1587                0.1716
M6            11.89                 11.86               0.1560                0.1761
M7            12.44                 12.53               0.1646                0.1470
signal wire   39.79                 32.32               0.1733                0.1733
clock wire    50.00                 51.40               0.1625                0.1445
============  ====================  ==================  ====================  ==================

Via resistances stay at the platform's values, because the fit takes the
vias' part off each net's resistance before it fits the layers. M8 and M9
carry only power and have no values.

The fit
~~~~~~~

``make rc-fit`` (``mk/rc.mk``) runs two steps on a routed database, by
default ``build/flow/stages/5_2_route.odb`` with the functional SDC:

1. ``flow/rc_fit.tcl`` reads every routed signal and clock net's length per
   layer in the detailed route and in the global route that the database
   keeps, and its via count per cut layer, then extracts with the platform's
   OpenRCX rules and writes one line a net with its extracted resistance and
   wire capacitance (``build/rc/net_rc.csv``).
2. ``flow/rc_fit.py`` fits resistance per layer by least squares without
   intercept (coefficient of determination 0.9914 on run 8). Capacitance is
   fitted for the correlation's figures: the sum of the squared relative
   errors of the nets over 20 um is made least, under the condition that
   the estimate's total over every net equals the extracted total. A layer
   with under 0.5% of the length, or with a coefficient that comes out zero
   or negative, keeps the value in force when the table was written, and the
   other layers are fitted again. The wire values are the ratio of
   extracted resistance and capacitance to detailed-route length over all
   signal or all clock nets. The result goes to ``build/rc/layer_rc.tcl``.

The result takes effect only when it is copied over ``flow/layer_rc.tcl``
and committed. Set ``RC_RUN`` to the run and commit of the database, so that
the header names them, for example
``make rc-fit RC_ROUTED=/path/to/5_2_route.odb RC_RUN="run 8 (commit 857a9f3)"``.
Give ``RC_ROUTED`` as an absolute path to a finished run, so that make does
not rebuild the stages in the local build folder.

What per-layer values can reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 8's own table (6,487 nets over 20 um), computed with
``flow/rc_fit.py``'s functions:

====================================================  ===============  ======================
Capacitance values                                    Total            Long nets within 15%
====================================================  ===============  ======================
least squares on every net (the method of run 6)      +5.7%            68.9%
least relative error, total held (committed)          0.0%             64.3%
the same fitted to detailed-route lengths             0.0%             76.5%
====================================================  ===============  ======================

The extracted wire capacitance per um of the long nets spreads from 0.133
to 0.220 fF/um between the 5th and 95th percentiles, because the coupling
to neighbours varies along a net. One value per layer cannot follow that,
even with the detailed route's own lengths, so the second figure (90% of the
long nets within 15%) is out of reach of per-layer values on this block.
The committed fit holds the total, which the run-6 method missed.

Correlation
~~~~~~~~~~~

``make check-rc`` (``scripts/rc_correlation.tcl``) holds the estimate to the
extraction on a routed database. It loads the layer file under test, takes
the global-route estimate from the guides that the database keeps, then
extracts with OpenRCX through a SPEF and compares the two. It passes when
every routed net was extracted and all three figures hold:

=====================================  ==============================================
Figure                                 Limit
=====================================  ==============================================
total wire capacitance                 estimate within 5% of extraction
nets longer than 20 um                 at least 90% within 15% in wire capacitance
worst setup slack                      estimate within 25 ps of the extracted one
=====================================  ==============================================

``make check-rc-bad`` runs the same check with M2 to M4 at half their
capacitance and passes only if the check fails on total capacitance. The
figures of each run are in its record: run 6 with the platform's values gave
+17.2%, 65.9% and 46.3 ps; run 7 and run 8 with the run-6 fit gave +7.06%,
70.0% and 1.3 ps. The run-8 fit is judged on a later run's own database,
which its record gives.

Stage gates
-----------

After synthesis and after each stage from global placement on,
``flow/stage_report.tcl`` times the design at SS in the functional mode and
fails the stage when the worst setup slack is short of a share of the period
or when SLVT is over 25% of the cells. The share falls as the design gets
closer to its real wires. A missed gate fails its target, and so fails CI
(synthesis and both placement gates) and ``make signoff`` (every gate). A
gate that is known to be missed stands in ``signoff/pending`` with its figure
until a run meets it.

==============  ==========================  =====================  ============  =========  ============  ===========
Target          Database                    Parasitics             Clocks        Share      At 943 ps     Run 6
==============  ==========================  =====================  ============  =========  ============  ===========
report-synth    sized netlist, scan twins   none                   ideal         20%        +188.6 ps     +86.5 ps
                swapped in
report-gplace   ``3_1_gplace.odb``          placement              ideal         12%        +113.2 ps     +70.4 ps
report-dplace   ``3_2_dplace.odb``          placement              ideal         12%        +113.2 ps     +109.1 ps
report-cts      ``4_2_cts_setup.odb``       placement              propagated    6%         +56.6 ps      +15.9 ps
report-grt      ``5_1_grt.odb``             global route           propagated    6%         +56.6 ps      +19.4 ps
report-route    ``5_2_route.odb``           OpenRCX, via SPEF      propagated    0          0 ps          -26.8 ps
report-final    ``6_1_finish.odb``          OpenRCX, via SPEF      propagated    0          0 ps          -26.8 ps
==============  ==========================  =====================  ============  =========  ============  ===========

Every gate reads only the SS Liberty files (``flow/load.tcl``) and the
functional constraints (``constraints/func.sdc``), so the test pins are held
at 0 and the clock uncertainty (30 ps for setup) and the 5% on-chip variation
of the SDC are part of the slack. The stages themselves repair with the flow
constraints (``constraints/flow.sdc``), which leave the test pins free. Once
the tree is built, the report reads the SDC a second time after the stage's
parasitics are in place, with the clock tree marked as built, so that the
port budgets count from the register nearest the tree's mean arrival as
sign-off picks it, with wires. The loader's first reading, before any
parasitics, would pick another register: on a trial's global-route database
it arrived 17.8 ps early, and the worst ``md_req_data`` path read +64.2 ps
instead of +46.4 ps. The flow's own stages that repair after the tree
(``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/eco.tcl``) do the same: the loader
reads the SDC without the tree, the stage propagates the clocks, estimates the
placement or global-route parasitics or reads the ECO's extraction, and then
reads the SDC again with the tree built (``read_flow_sdc_on_tree`` in
``flow/load_route.tcl``), so that the repair sees the port paths with the
register that sign-off picks. A port delay that was set with a reference
register cannot be replaced, so those stages must not be given
``FLOW_CLOCK_TREE_BUILT=1``; the procedure stops if they are. Before this
change, global routing repaired against a register picked without wires and
ended at +49.5 ps (run 12); with it, +73.8 ps (run 13). Placement and global-route parasitics use ``flow/layer_rc.tcl``.
Each report writes a summary (cells, flops, cell area, cells per flavour,
WNS, TNS, hold, required slack) and the setup, hold, endpoint, electrical
and cell reports to ``build/flow/reports``. The run 6 column is from the
record of run 6. Its routed figure came from the ECO stage's extraction with
both corners loaded, and its final figure from ``report-final``.

Another period
~~~~~~~~~~~~~~

The shares stay as they are. For another clock, the period must change in
the SDC, in ``ABC_CLOCK_PERIOD_IN_PS`` and ``ABC_DELAY_TARGET``, in
``FLOW_CLOCK_PERIOD`` for the gate reports and in the repair margins, which are set in picoseconds past the gate that follows each
stage:

========================  ================  ==========  =================================
Script                    Repair            At 943 ps   Rule
========================  ================  ==========  =================================
``flow/synth_size.tcl``   setup margin      210 ps      synthesis gate (20%) + 20 ps
``flow/gplace.tcl``       setup margin      130 ps      placement gate (12%) + 17 ps
``flow/cts.tcl``          setup margin      75 ps       tree gate (6%) + 18 ps, before and
                                                        after hold repair
``flow/grt.tcl``          setup margin      75 ps       tree gate (6%) + 18 ps, as the tree
``flow/eco.tcl``          setup margin      10 ps       kept
========================  ================  ==========  =================================

At 1,250 ps (800 MHz), for example, the gates become +250 ps after synthesis,
+150 ps after placement, +75 ps after the tree and 0 once routed, the
sizing, placement and tree margins 270 ps, 167 ps and 93 ps, and the ABC
delay target about 1,250 - 250 - 30 - 110 = 860 ps. The hold margins (10 ps
at the tree, at global routing and at the ECO) do not scale with the
period.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` first puts each SRAM's clock gate beside its macro's clock
pin, then builds the tree with the tree builder's own clustering. The tree
builder puts the fifteen clock gates (three lanes, twelve SRAMs) with the macros,
as sinks with a tree behind them, and gives them a tree of their own on the clock
port's net; the other 4,267 registers get a second tree behind
``clkbuf_regs_0_clk``, which five delay buffers hold back to match the
gated branches. The two trees part at the clock port. A path from the bank
read's registers to a lane's registers therefore shares no clock buffer
between launch and capture, and the 5% derates act on both whole latencies,
some 480 ps each at SS in run 10's tree (read with ``report_checks
-format full_clock_expanded`` on ``4_1_cts.odb``). Every 100 ps of latency
on both sides costs such a path 10 ps.

The tree is built of SLVT buffers, which are about 18% faster than LVT at
the same drive and load (BUFx12 into 40 fF at SS: 44.9 ps against 54.9 ps),
so both latencies and the derates' share shrink. After the hold repair, a
setup pass that only sizes, swaps pins and swaps Vt brings back the paths
to which hold buffers were added after the first setup pass.

The trials started from run 10's stitched database, which equals run 9's.
The gate figures in the last two columns are read with the stage report as
it now is, which reads the constraints again once the parasitics are in
place (section Stage gates); figures in brackets come from the earlier
report, which picked the port budgets' reference register without wires,
where the database that it read is no longer at hand.

==============================================  ============  ============  =============
Tree                                            Hold buffers  After tree    After global
                                                at the tree                 routing
==============================================  ============  ============  =============
LVT buffers (run 10, the flow of run 9)         1,966         +32.4 ps      +25.4 ps
SLVT buffers                                    1,596         (+39.6 ps)    +46.4 ps
SLVT buffers, clock wires estimated on M5,      (hold left    (+32.2 ps)    not run
clock routed on M4 to M7                        at -13.7 ps)
SLVT buffers, ``-no_insertion_delay``           499 (hold     (-13.4 ps)    not run
                                                left at
                                                -134 ps)
SLVT buffers, a BUFx12 at the clock pin, the    2,185 (hold   (+73.3 ps)    not run
sizing pass                                     left at
                                                -6.5 ps)
SLVT buffers and the sizing pass (run 11)       1,604         +63.7 ps      +49.5 ps
The same, with the SDC read again on the        1,605         +63.7 ps      +73.8 ps
stages' parasitics (run 13, release 1.1)
The same, with a BUFx12 at the clock pin        1,490         +65.2 ps      +71.3 ps
(committed, run 15)
==============================================  ============  ============  =============

With the M5 estimate the tree builder spread the registers' latencies from
194 to 394 ps, and without the insertion delay it put all fifteen gates and
the registers in one tree whose gated branches then came late by the gates'
own subtrees; hold repair could mend neither. A buffer at the clock pin took
the port's long wire off the pin but added 581 hold buffers and left hold
at SS short on ``md_res_ready``. All three were left out at the time.

The buffer at the clock pin came back once the stages picked the port
budgets' reference register on their own parasitics. The block's timing view
lumps the port's net into an 18.5 fF ``clk`` pin, which the budgets' BUFx2
drives 12.8 ps slower at SS than the block's own net, where the wire's
resistance shields its capacitance (record of run 11, section The timing
model's offset); our timing-model check read the clock port groups 11 to
16 ps apart in the release run of 1.1. With a ``BUFx12`` in SLVT at the pin,
held 1 um inside the core, the port's net is a short stub. Trial H (record
of run 13) and run 15 (record of run 15) each left 1,490 hold buffers in the
tree's database, against 1,594 in run 14's without the buffer (counted as
the ``hold*`` instances of ``4_1_cts.odb``), with the same gate figures: +65.2 ps after the tree,
+71.3 ps after global routing (54 hold buffers there, against 30), and
+68.8 ps final. Why the earlier trial went the other way was not
established; it picked the port budgets' reference register before any
wires, and that register sets the clock arrival from which every port
budget counts, and with it the hold that the repair sees on the port paths.

After global routing the worst paths of the committed tree are the
``md_req_data`` pin registers: their input budget leaves some 300 ps inside
the block, hold at FF needs two or three buffers on each of them, which cost
about 30 ps each at SS, and the reference register (a lane register behind
its clock gate) shares only the clock port with them, so the derates act on
both latencies. That was the open global-route gate of run 12. Global
routing repaired hold there against a reference register picked without wires,
which arrived early, and added 260 hold buffers on those paths. Once the stage
reads the SDC again on its own parasitics (section Stage gates), it adds 30
and the gate reads +73.8 ps (run 13).

The tree's last setup pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/cts_setup.tcl`` (``4_2_cts_setup.odb``) reads the tree's database in a
session of its own, reads the constraints on the finished tree, and sizes,
swaps pins and swaps Vt to a 75 ps margin before a last hold pass. At the
end of the tree stage's own session, its last setup pass had read the
``md_res_ready`` port path at +95 ps while the gate's report on the same
database read +55.9 ps, short of the gate (run 20). The fresh session read
+57.0 ps, and its pass brought the gate to +74.7 ps. Why the long session
read those paths better was not found.

Hold repair and its trim
~~~~~~~~~~~~~~~~~~~~~~~~

Count hold buffers in the database, not in the log. One ``repair_timing
-hold`` call can work in several passes, and its table's buffer column and
its closing message (RSZ-0032) start again from zero with each pass, so the
message gives only the last pass. Run with ``-verbose`` on run 17's stitched
database, the tree's first hold repair counted 807 buffers in its first pass
and 710 in its last, and printed "Inserted 710 hold buffers", while the
``hold*`` instances went from 0 to 1,520 (three more than the two counts,
which were not traced). Runs 15 and 16 logged 691 for the
same reason, against 1,490 in their databases. Run 14's single pass made its
log and database agree. The counts in the table above for runs before 14 are
as their records give them, and were not rechecked against databases.

Hold repair counts its buffers from a delay estimate and works in whole
passes, so a path can end with more delay than its margin asks. After each
hold repair at the tree and at global routing, ``flow/trim_hold.tcl`` takes
out, one at a time and worst setup first, each ``hold*`` buffer with under
90 ps of setup slack whose removal keeps the hold margin at every corner,
with 2 ps for the load that the driver takes over. The timer is updated
after each removal. On run 8's tree database it removed two of the five
hold buffers on each ``md_req_data`` input (hold at FF had been 40 ps
against the 10 ps margin) and raised the tree gate's slack from +21.4 to
+56.3 ps. A block keeps the step and its 90 ps bound, which is above every
gate of the tree and global routing at this period; at another period the
bound follows the tree gate.

Spare cells
-----------

``flow/spares.tcl`` (``make spares``) reads the global placement
(``3_1_gplace.odb``) and writes ``3_1_spares.odb`` with the spare groups of
the specification's section Spare cells, and a plan beside it
(``3_1_spares.odb.spares``: group, name, function, master and place of every
spare and tie). Detailed placement then legalizes the spares with the rest,
so it is the stage that gives them their final places. The grid pitch, the
fill a tile needs, the clearance from the macros and the group's cells are
set at the top of the script.

The stage places each group's cells side by side on the row at its site and
leaves the overlaps to legalization. On run 17, detailed placement moved no
cell more than 0.9 um and lengthened the wires by 1%, as before. The groups
follow the cells of the global placement, so another block gets a grid that
fits its own logic without a setting.

A few things in OpenROAD shaped the script:

- ``global_connect`` skips ``dont_touch`` instances (ODB-0383), so the spares'
  supplies are connected before they are marked, and the later stages'
  ``global_connect`` print a warning for each spare and connect nothing new.
- An instance on a ``dont_touch`` net cannot be disconnected or removed
  (ODB-0372). The tie nets are ``dont_touch``, so an ECO that takes a spare
  must clear the net's flag first.
- The spare flop is left free of ``dont_touch``, because the tree builder
  stops on a ``dont_touch`` flop. Nothing in the flow resizes it, since its
  data input is constant, and the spare check would see it if anything did.
- The spare flop's clock goes on the ``clk`` port's net, so that the tree
  builder gives it a leaf. The pin has the clock type in the LEF, so a loop
  that ties the signal pins leaves it open, as in run 17, where the sign-off
  check of constraints failed all 67 of them ("67 register clock pins have
  no clock"), and the structure check listed their clock pins as undriven.
- Scan stitching and the scan trace skip instances named ``spare_g*`` and
  count them. A spare flop found on a chain fails the scan check, and the
  scan simulation gives the spare flops the kit's model without the capture
  probe, since they are clocked but on no chain.

``make check-spares`` (``scripts/check_spares.tcl``) holds a database to the
plan: every spare present with its planned master, placed outside the macro
halos, gates and ties ``dont_touch`` and flops not, inputs on the group's tie,
a flop's clock on a clock net, outputs unloaded, and no spare that the plan
does not list. It prints the
count by function and, for each unit, how many groups lie within 25 um of its
registers and what share of its registers has one. With ``CHECK_USED`` it
takes a list of spares that a functional ECO has used, whose pins may then
leave the tie. ``make check-spares-bad`` resizes one spare, removes another
and clears the flag of a third (``tests/cases/spares_disturbed.tcl``) and
passes only if the check names all three. CI runs both on the stitched
database, and the own checks run the first on the final one.

Functional ECO in the metal layers
----------------------------------

A change found after the base layers are made can go in as a patch in
``eco/`` and a metal-only ECO on the base's final database, using the spare
cells, while ``rtl/``, ``model/`` and ``tb/`` keep the base's sources. The
stages are in ``mk/functional_eco.mk``. They run at commit f86947c, whose
Makefile includes that file and whose sources the patches of erratum 1 fit.
Erratum 1 is now mended in the sources themselves and laid out anew, so the
patches no longer apply, and the present Makefile leaves the file out:
neither the build nor CI runs it. The stages stay for the next change in
the metal layers, whose patches would be written against the sources of its
own base:

===================  =================================================================
Target               What it does
===================  =================================================================
``eco-source``       Copies the sources to ``build/eco/src`` and applies the patches
``eco-synth``        Runs the project's own synthesis in the copy, which gives the new
                     netlist (``files.synth`` of the ECO's sign-off configuration)
``eco-patch``        Finds the points whose function changed and writes the patch plan
``eco-apply``        Rewires the spares on a copy of the final database and routes the
                     changed nets (``build/eco/final/6_final.odb``)
``eco-gds``          Writes the GDS of the ECO database
``eco-report``       The final stage report on the ECO database, with the paths into
                     the changed registers
``eco-compare``      Nets, spares and the layers whose shapes changed, for the record
===================  =================================================================

``flow/functional_eco_patch.py`` compares the new netlist with the base
layout's, with registers, inputs and macro outputs as cut points. Random
patterns come first, and ABC's ``cec`` then finds every difference with a
counterexample. Random patterns alone missed erratum 1, whose write of 0
occurs about once in 130,000 patterns. Points that already differ between
the base netlist and its layout (the scan outputs) are left out. For each
changed register the new netlist's fan-in cone is taken back to nets that
the layout already has, directly or inverted, and only the rest becomes new
logic. That logic is mapped by Yosys and ABC onto a run-time Liberty file
with the spare cells alone, each gate is assigned to the free spare of its
master nearest its pins, and the patch is proved equal to the new netlist
before the plan is written. The old driver of a changed register stays
placed, with its inputs on the nearest group's tie net.

``flow/functional_eco_apply.tcl`` takes the flags off the spares and their
tie nets, makes the plan's pin edits, sets the flags again, destroys the
wires of the nets whose pins changed, and routes them with
``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``. The changed nets get no global-route capacity on M5 to
M7, so that their guides stay on M1 to M4.

The ECO's sign-off configuration (``signoff/bipred_search_eco.toml``) has
the same limits as the base, its own design file for the patched copy, a
``[frozen]`` table whose start is the base's final database and which keeps
``base_layers``, ``pins`` and ``outline``, and goals of zero cells added,
removed, resized and moved. The frozen check is the sign-off's own: the
compare target only records what the router touched.

Erratum 1 on run 17's final database (commit f86947c, whose spare groups
still had ``xp`` drives) took four spares of group g000 (an
``INVx2``, a ``NOR2xp67``, an ``AOI21xp5`` and an ``OAI21xp5``) and left one
``AO21x1`` dead. No cell changed, setup at SS went from +59.6 to +60.3 ps and
hold stayed at +28.0 ps. Fourteen nets changed their pins, but 39 were
rerouted. The detailed router also rewired 26 nets that the ECO did not
touch, clock trunks among them, so M1 to M6 and V1 to V5 changed while M7
to M9 and the vias above V5 did not. A sign-off run of the logic group on
that database passed equivalence with the new netlist and the frozen check.
To hold M5 and M6 as well, the held nets would have to be made special
nets, as ``signoff help closing`` describes, and this was not tried.

What a block sets and what it keeps
-----------------------------------

A new block on ASAP7 reuses the technology setup, the synthesis settings,
the per-layer RC, the cell lists, the gate shares and the stage scripts, and
sets its own design. Its own settings are:

- its name, sources and SDC, and its clock period in the SDC, in
  ``ABC_CLOCK_PERIOD_IN_PS``, ``ABC_DELAY_TARGET`` and ``FLOW_CLOCK_PERIOD``
- the units that ABC maps apart (``SYNTH_UNITS``), empty for a small block
- its macros, with their LEF and Liberty views, their placement and their
  power grid
- its outline (utilization and aspect until the RTL is frozen, a fixed core
  after), its pins by edge and any blockages
- its port budgets, uncertainty and drive, as its interface asks
- the placement density, the clock tree's cluster size and diameter, and
  the repair margins for its period
- its scan enable port

It must not change, for its own convenience, the don't-use list and the
scan twins, the flavour order and the 25% SLVT limit, the WC corner and the
mapping settings, ``flow/layer_rc.tcl`` (only ``make rc-fit`` writes it,
and only a passing ``check-rc`` adopts it), the gate shares, the routing
layers (signals on M2 to M7, M8 and M9 for power only), the grid's strap
widths and via pitches, which follow the kit's rules, and the tap distance.
A change to any of these is a change to the flow for every block, and it
goes through this document.

File split
~~~~~~~~~~

The ORFS settings live in two files. ``flow/technology.mk`` holds the
reusable ones (platform, frontend, flavours, corner, mapping and the
synthesis script). The block's settings file sets ``PROJECT_DIR``, includes
the technology file and then sets the design's name, sources, SDC, macro
views, units and ABC targets. ``flow/config.mk`` is that file for
``bipred_search`` and ``flow/reuse/satd_lane.mk`` for the lane of the reuse
trial. Note that ``flow/technology.mk`` points ORFS at the platform copy in
``build/flow/platform``, so a block that builds elsewhere sets
``PLATFORM_DIR`` to its own copy after the include, as the lane's file does.

``SYNTH_UNITS`` gives each unit as its module and instance name. The slang
frontend names the instance's module ``<module>$<top>.<instance>``, and make
would take that ``$`` for a variable, so ``flow/synth.tcl`` adds the top's
name from ``DESIGN_NAME`` itself. For ``bipred_search`` the line is::

    export SYNTH_UNITS = satd_lane u_lane[0] satd_lane u_lane[1] satd_lane u_lane[2] bank_read u_bank_read candidate_unit u_candidates load_unit u_load refine_ctrl u_refine

which gives ``satd_lane$bipred_search.u_lane[0]`` and so on, the same keep
list as the unit list that ``flow/synth.tcl`` held before. A settings file
that does not set ``SYNTH_UNITS`` at all stops synthesis with an error.

The block's makefile exports the rest to our own scripts. The main
``Makefile`` does this for ``bipred_search`` and
``flow/reuse/satd_lane_trial.mk`` for the lane:

=====================  ==================================  =========================  ===========================================
Variable               ``bipred_search``                   ``satd_lane``              Read by
=====================  ==================================  =========================  ===========================================
``FLOW_DESIGN``        ``bipred_search``                   ``satd_lane``              ``flow/load.tcl``, ``flow/synth_flatten.tcl``
``FLOW_MACROS``        ``fakeram_256x64 fakeram7_128x64``  empty                      both loaders, ``flow/synth_flatten.tcl``
``FLOW_CLOCK_PERIOD``  943.0                               943.0                      ``flow/stage_report.tcl``
``FLOW_SCAN_ENABLE``   ``scan_enable``                     ``test_enable``            ``flow/scan_swap.tcl``
``FLOW_DIE_AREA``      0 0 215.784 162.000                 0 0 66.474 66.960          ``flow/synth_size.tcl``, the floorplans
``FLOW_CORE_AREA``     2.16 2.16 213.624 159.840           2.16 2.16 64.314 64.800    ``flow/synth_size.tcl``, the floorplans
=====================  ==================================  =========================  ===========================================

Each recipe adds the stage's own ``FLOW_PLATFORM``, ``FLOW_INPUT``,
``FLOW_SDC`` and ``FLOW_OUTPUT``. The stage scripts source ``flow/load.tcl``
by its path from the project folder, so every stage runs from there.

The block-specific scripts of ``bipred_search`` are ``flow/floorplan.tcl``
(its SRAM banks through ``flow/place_macros.tcl``, its pins by name and the
channels between the banks), the SRAM gate placement and sizing
in ``flow/cts.tcl`` and the SRAM grid in ``flow/pdn.tcl``. A new block takes
``flow/reuse/floorplan.tcl`` in place of the first. It reads the same two
outline variables, or without them sizes the core for ``FLOW_UTILIZATION``
and ``FLOW_ASPECT`` and prints the two values to fix, and then sources the
block's macro script (``FLOW_MACRO_PLACEMENT``, optional) and pin script
(``FLOW_PINS``). ``flow/pdn.tcl`` names the two SRAM masters in its macro
grid, so on a block without them pdngen warns twice (PDN-1031) and goes on.

Reuse on another top
~~~~~~~~~~~~~~~~~~~~

The lane's files under ``flow/reuse`` are the starting point for a new block:

1. Copy ``flow/reuse/satd_lane.mk`` and set the design, sources, SDC,
   ``SYNTH_UNITS``, ``SYNTH_SLANG_ARGS``, the ABC targets and the platform
   copy.
2. Copy ``flow/reuse/satd_lane_trial.mk``, point it at the new settings
   file and set the build folder and the ``FLOW_*`` exports.
3. Write the SDC, and a pin script in the style of
   ``flow/reuse/satd_lane_pins.tcl``, which sees the core edges
   (``core_left``, ``core_bottom``, ``core_right``, ``core_top``).
4. Give a first outline, run synthesis and run ``flow/reuse/floorplan.tcl``
   once with ``FLOW_CORE_AREA`` empty and ``FLOW_UTILIZATION`` and
   ``FLOW_ASPECT`` set. The sizing step places nothing, so a rough first
   outline does not change the netlist much. Fix the printed areas in the
   makefile.
5. Run ``make -f <makefile> report-synth report-gplace``.

We ran this on ``satd_lane`` (``rtl/satd_lane.sv`` with
``rtl/clock_gate.sv``) in ``build/reuse``, with only the project's scripts
apart from the floorplan template. The lane passed the placement gate at
+130.0 ps with 3.7% SLVT, and missed the synthesis gate only on its SATD
outputs, whose budget leaves less than a flop's clock-to-output inside the
lane. The record of that trial (Reuse trial: satd_lane as a block of its
own) gives the figures and the remaining findings.
