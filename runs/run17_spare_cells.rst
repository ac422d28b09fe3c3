Runs 17 to 19: spare cells in the base layers
==============================================

Release 1.3 adds spare cells to the base layers (specification, section
Spare cells). The stage ``flow/spares.tcl`` runs after global placement and
detailed placement legalizes its groups. Everything before global placement
is as in release 1.2, so runs 17 and 19 were seeded with run 16's build up
to global placement, and rerun from the spare stage on. Threads were pinned
at 8, and at 12 for detailed routing and the ECO stage.

Run 17: the first pass with spares
----------------------------------

A clone of 82abe95, from 23:15 UTC. The spare stage put 67 groups on 54
tiles of 20 um (13 of them dense, with two groups): 871 spares and 67 ties,
1.02% of the other 85,539 standard cells of the placement. Detailed
placement moved no cell more than 0.9 um and lengthened the wires by 1%,
and its gate read +125.3 ps, as in run 16.

``check-spares`` passed on the stitched and on the tree's database, and the
scan check passed on the final one with the 67 spare flops off the chains::

    spares: 871 spare cells in 67 groups (1.02% of 85597 other standard cells), by function: ao22 67 aoi21 67 buf 67 inv 134 nand2 134 nor2 134 oai21 67 sdff 67 tie 67 xnor2 67 xor2 67
    67 spare scan flop(s) left off the chains by the spare-cell plan, e.g. spare_g000_sdff_0 spare_g001_sdff_0

Every unit's registers had a spare group within 25 um:

==================  =========  ===================  ======================
Unit                Registers  Groups within 25 um  Registers with a group
==================  =========  ===================  ======================
u_bank_read         1,499      41 (61.2%)           100%
u_candidates        875        13 (19.4%)           100%
u_config            73         5 (7.5%)             100%
u_lane[0]           1,307      41 (61.2%)           100%
u_lane[1]           1,307      48 (71.6%)           100%
u_lane[2]           1,307      39 (58.2%)           100%
u_load              194        12 (17.9%)           100%
u_load_slice        289        8 (11.9%)            100%
u_refine            1,152      18 (26.9%)           100%
u_request_slice     154        7 (10.4%)            100%
u_result_slice      66         9 (13.4%)            100%
u_ring              61         3 (4.5%)             100%
==================  =========  ===================  ======================

The reset synchronizers (three registers each) have two or three groups
within reach as well.

The tree gate failed
~~~~~~~~~~~~~~~~~~~~

The gates read +194.6, +130.0 and +125.3 ps up to detailed placement, as
before, but the tree gate read +55.5 ps against +56.6 ps::

    gate cts: setup slack 55.5 ps is short of 56.6 ps

The path runs from ``u_bank_read.source_bus[73]`` into
``u_lane[2].residual[62]``. Two hold buffers sit on the bank-read
register's output, ahead of the inverter that feeds six lane paths, so the
lane path pays 66 ps for a hold fix that another branch of the net needs::

     1   0.6   11.0   35.7  495.2 v hold22266/Y (BUFx2_ASAP7_75t_R)
     1   1.3   14.1   30.7  525.9 v hold22245/Y (BUFx2_ASAP7_75t_R)
     6   7.7   61.1   33.5  559.4 ^ u_bank_read._15260_/Y (INVx2_ASAP7_75t_R)

In run 16 the same endpoint read +78.9 ps. The spares moved the placement
and the scan order slightly, and the hold repair placed its buffers on that
net this time. The tree stage's own view put the path at +76.6 ps, past the
75 ps margin of its last setup pass, so that pass left it alone; the gate's
report reads it 21 ps lower. Where that difference comes from (the flow's
constraints with the test pins free and both corners loaded, or the last
legalization) was not found.

The fix raises the margin of that last pass, which only sizes, swaps pins
and swaps Vt, from 75 to 95 ps (57bf841). The later gates of run 17 were
met: +72.7 ps after global routing, +59.1 ps routed and +59.6 ps final, with
hold at +28.0 ps at SS.

The ECO stage stopped on a pin without access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage placed 21 new or resized cells and rerouted 41 nets. Its
detailed routing stopped in the second iteration::

    [ERROR DRT-1231] Pin u_lane\[2\].residual\[73\]$_DFF_P_/SI does not have access point

The stage's retry never ran. The error that reaches Tcl is the bare code
``DRT-1231``, so the script's pattern for the pin found nothing (fixed in
af5039b, which reads the router's output with ``utl::teeStringBegin``), and
then the cell was looked up without the escapes that the database keeps in
its name (fixed in the next commit). The retry then ran in the same
session, and its first iteration ended with 19,992 violations, against 99
in the first attempt: the failed route had left the database in a state
that the router took up again as a whole. That run was stopped.

Since 28b53a4 the stage stops on DRT-1231, writes the cell to a stuck list
beside its output, and make runs it afresh, with that cell's signal nets
rerouted as well, three attempts at most. The second attempt of run 17 was
run by hand with the stuck list of the first, and routed clean in 20
minutes (99, 54, 1, 1 and 0 violations by iteration).

Hold-buffer count
~~~~~~~~~~~~~~~~~

A probe reran the tree stage on run 17's stitched database with
``-verbose`` on its first hold repair and counted the ``hold*`` instances
before and after it. The repair's table restarted its buffer column after
807 buffers at iteration 330, and the closing message gave the last pass
alone::

    HOLDCOUNT before 0
    [INFO RSZ-0032] Inserted 710 hold buffers.
    HOLDCOUNT after_first 1520
    HOLDCOUNT after_last 1509

So runs 15 and 16, which logged 691, held 1,490 in their databases for the
same reason. The flow document and the records of runs 15 and 16 now say so.

Run 18: stopped
---------------

A clean clone of 82aa836 (views from run 17) started ``make signoff`` at
02:28 as the release run of 1.3. It was stopped in global placement once
run 17's tree gate was found short, since it would have failed the same way.

Run 19: the tree margin
-----------------------

A clone of the main branch with the tree margin of 95 ps, seeded with run
17's build up to scan stitching, from 02:40. The tree stage was run before
the comment that gives the reason was added to ``flow/cts.tcl``; make then
ran the tree stage again on the new file, with the same commands.

==============================  =========  =========  =========  =========
Gate                            Limit      Run 17     Run 19     Run 20
==============================  =========  =========  =========  =========
synthesis                       +188.6 ps  +194.6 ps  +194.6 ps  +194.6 ps
global placement                +113.2 ps  +130.0 ps  +130.0 ps  +130.0 ps
detailed placement              +113.2 ps  +125.3 ps  +125.3 ps  +125.3 ps
tree                            +56.6 ps   +55.5 ps   +67.2 ps   +55.9 ps
global routing                  +56.6 ps   +72.7 ps   +72.5 ps   +75.9 ps
routed                          0          +59.1 ps   not used   not run
final                           0          +59.6 ps   not used   not run
==============================  =========  =========  =========  =========

After the tree of run 19 the worst paths are the ``md_req_data`` pin
registers (+67.2 ps), and SLVT is 7.2%. Run 19 went on to detailed routing
and the ECO stage, whose first attempt ran under make's new loop, but it was
overtaken by the next finding and its later figures were not used.

Sign-off on the spare flops
---------------------------

A sign-off run of the ECO configuration on the ECO database built from run
17's final one (logic, timing and layout groups) passed equivalence, the
frozen check, every slack, corner and electrical item, placement, grid and
routing, and failed two checks on the spare flops, whose clock pins were
on no net at all: the spare stage tied only the pins of signal type, and a
flop's clock pin has the clock type in the LEF::

    fail undriven: 67 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g000_sdff_0.CLK, ...
    fail clock/func: 67 register clock pins have no clock: spare_g000_sdff_0/CLK, ...
    fail registers: 67 registers are clocked in no mode: spare_g032_sdff_0/CLK, ...

The base configuration holds the same checks, so release 1.3 would have
failed them too. Since 31a553a the spare stage puts each spare flop's clock
on the ``clk`` port's net, and the tree builder gives it a leaf. Its data,
scan input and scan enable stay on the tie, and it stays off the chains.
(The power and drop checks of that run stopped because the copy that it
read had no testbench, which is not a finding.) ``check-spares`` had passed
run 17 because it, too, looked only at pins of signal type. It now wants a
flop's clock on a clock net, and on run 17's stitched database it fails
every spare flop (``spare_g000_sdff_0/CLK is on no net, not a clock net``,
``runs/run17/excerpts.txt``).

Run 20: clocked spare flops
---------------------------

The same seed as run 17, from the spare stage on, at 31a553a's scripts,
through global routing. Stitching gave the same eight chains and left the
67 spare flops off them, and ``check-spares`` passed on the tree's
database, with every spare flop's clock on a clock net. The scan check on
its stitched database, as CI runs it, passed with the clocked spare flops
simulated by the kit's model (all eight chains, and the test-pin assertion
with its smallest gap of 10.000 ns). The tree took 1,583
hold buffers in one pass (11 trimmed).

The tree gate missed again, at +55.9 ps, now on the ``md_res_ready`` port
path into ``u_result_slice.out_valid``, behind two hold buffers at the pin::

    395.8  395.8   clock network delay (propagated)
    615.0 1010.8 v input external delay
     ...  1049.0 v hold22320/Y (BUFx2_ASAP7_75t_R)
     ...  1083.6 v hold21613/Y (BUFx2_ASAP7_75t_R)
    347.1 1290.1   clock network delay (propagated)

The tree stage picked ``u_refine.lower_lane[7]`` as the port budgets'
reference register and ended its last setup pass at +95.0 ps in its own
view, while the gate's report on the finished tree picked
``u_lane[1].partial[7]``, which arrives 395.8 ps after the clock edge,
48.7 ps after the capturing slice register. The stage reads its constraints
once the tree is built and cannot read them again in the same session, so
its repair after hold buffering sees the port paths against the first
reference. Global routing, which reads the constraints on its own
parasitics, met its gate at +75.9 ps in run 20.

A fresh session on run 20's tree database (``flow/cts_setup.tcl``) read the
constraints on the finished tree and reported +57.0 ps, close to the gate's
figure, although it picked the same reference register as the tree stage.
So the tree stage's long session, not the reference register, read the
path too well; why was not found. Its sizing pass (75 ps margin, sizing, pin
and Vt swaps, then a hold pass that added two buffers) took the gate to
+74.7 ps, with hold at +26.5 ps and SLVT 7.3%::

    port budgets: reference u_lane[1].partial[7]$_DFFE_PP_/CLK for clk
    wns_ps 74.7
    gate cts: pass

Since 3256273 that pass is a stage of its own (``4_2_cts_setup.odb``), which
the tree gate and global routing read.

Run 21
------

Run 21, a clone of 3256273 seeded with run 20's build up to the tree,
started at 04:20 to route the present flow and write its views. Its new
stage gave the probe's figures exactly, and global routing met its gate
with no overflow::

    gate cts: pass      (wns_ps 74.7, hold_ps 26.5, slvt_pct 7.3)
    gate grt: pass      (wns_ps 75.9, 98 hold buffers, 90,304 cells)

It was in detailed routing when this record was written, and was stopped
with the session, so its routed and final figures and its views do not
exist.

Reports and picture
-------------------

``runs/run17/excerpts.txt`` holds the gate lines, the spare check, the scan
check's spare count and the sign-off lines quoted here.
``runs/run17/routed.png`` is run 17's routed ECO database, drawn like the
release pictures (``scripts/layout_picture.py`` with M1 to M3, their vias and
the cell outlines hidden); the spares are too small to see at that scale.

Not done
--------

The release run of 1.3 was not run. On the present flow every gate up to
global routing is met (run 21), but it has not been routed to the end. The views committed at 82aa836 were run 17's, from spare
flops with their clock pins unconnected, so they were not the views of the present
flow either; ``views/`` holds release 1.2's views again, and the sign-off's
rebuilt check will fail on them until a views run of the present flow is
committed. Runs 17 to 21 were
seeded with run 16's build up to global placement or stitching, and their
figures are not those of a clean checkout. The routed and final gates and
the sign-off run were not run on the present flow (run 20 stopped at global
routing, and run 21 was still running).
