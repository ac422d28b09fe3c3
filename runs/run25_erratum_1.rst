Runs 25 and 26: erratum 1 mended in the RTL and laid out anew
=============================================================

The fault
---------

Release 1.3 (72b7fd2) stored a ring write of 0 to VIEW as 0. With a view
distance of 0 the start-pair scaling gives ``dsf = 0``, and every neighbor
disparity with ``td`` other than 0 is scaled to (0, 0), so the start pairs
lost the neighbors' disparities with no error seen (specification, section
Errata). The fix had been written as patches in ``eco/`` for the sources of
f86947c, for a metal-only ECO on the spare cells of run 17's base (record of
run 17). The Makefile no longer included those stages, so neither release
1.3 nor a build of main carried the fix.

The change
----------

Commit 86e34a7 makes the same change as ``eco/erratum_1.patch`` in the
sources themselves:

- ``rtl/ring_node.sv``: the write of address VIEW stores 1 when
  ``frame_data[3:0]`` is 0, and every other value as before;
- ``model/bipred_search_model.sv``: ``register_write`` does the same. The
  bench keeps its register shadow through this function, so the bench's
  register model follows;
- ``tb/bipred_search_tb.sv``: the case of ``eco/erratum_1_tb.patch`` in the
  run ``ring``. It writes VIEW with 3, -16, 4, 8, 2, -2 and 0 and reads 3, 1,
  4, 8, 2, 14 and 1, and it searches a block whose neighbor disparity
  (``td`` = 2) scales onto the true disparity at a view distance of 1. The
  block must match the model, and the model must give another result at a
  view distance of 0.

The bench was run before and after the change, in Verilator, through
``tests/sim/bench_case.sh`` with a patch that only adds a comment line, and
``+test=ring``:

- RTL and model of f256d8f with the new bench: ``BENCH FAIL``, with
  ``view_zero_reads_one`` ("VIEW reads 0000 after writing 0000, expected
  0001") and ``view_zero_scales_to_one`` ("taken with view 0");
- RTL and model of 86e34a7: ``BENCH PASS``, with the note "block 4 gave
  d=(-17,-2) against d=(-52,-3) at view 0".

The mend went into the RTL, not into the metal layers. The metal-only ECO
stages were built for run 17's base, whose spare masters were changed
afterwards by the kit's don't-use list. Bringing them into ``make signoff``
would have needed a rebuilt base, the ECO's own views, and its own sign-off
configuration in the same target. With the RTL change, ``make signoff``
lays out the design anew from the same flow. The patches and stages stay in
the tree and run at f86947c (flow document, section Functional ECO in the
metal layers). Neither the build nor CI runs them.

CI
--

``.ci/run`` was run in a clean clone of 6937f63 (86e34a7 with the
documents) into an empty build folder, with an empty HOME, beside run 25.
It ran from 01:21 to 03:22 UTC (121 minutes) and exited 0. Its parts:

- verify: bench 14 of 14, coverage 99.5% of lines and 97.8% of branches,
  mutants 96.7% (control 90.0%), with the survivors 23, 91 and 106 as
  before;
- the gates of synthesis and placement;
- ``check-floorplan`` and ``check-utilization`` as known misses on the
  floorplan;
- every bad case failing as expected;
- the scan checks;
- ``signoff run --early``, with 5 checks passed.

Later commits change views, documents and records only.

Run 25: the new layout
----------------------

``make signoff`` was run in a clean clone of 86e34a7 into an empty build
folder, from 01:20 to 04:29 UTC. Threads were pinned at 8, and at 12 for
detailed routing and the ECO stage. Every stage gate was enforced and met.
The sign-off run failed on ``rebuilt`` alone: the checkout still held
release 1.3's views. The LEF abstract was equal to the rebuilt one, and the
six Liberty views differed, for example in the clock-to-output of
``clk``.

The ECO stage's first attempt stopped on DRT-1231 (no access point on the
SE pin of ``u_config.status_request``). As the flow provides, make wrote the
cell to the stuck list and ran the stage again, with that cell's nets
rerouted. The second attempt inserted 29 hold buffers, routed 62 nets again
and ended with 0 violations. The rebuilt views were copied to ``views/`` in
6882884.

Run 26: the release run
-----------------------

``make signoff`` was run in a clean clone of 6882884 into an empty build
folder, from 03:57 to 07:22 UTC, with the same thread counts. It started
beside run 25's sign-off run and own checks. It exited 0 with ``SIGNOFF
PASS bipred_search: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, lock and rebuilt among the passes. Every stage gate was
enforced and met. ``check-utilization`` and ``check-rc`` printed ``KNOWN
MISS`` for their rows in ``signoff/pending``, and every other own check and
bad case passed.

The synthesized netlist, the databases after the tree and after global and
detailed routing, the final netlist, the LEF abstract and the six Liberty
views have the same MD5 sums as run 25's. The gate, ECO, spare, RC and
timing-model lines of the two logs are equal, and so are the 15 figures
that the sign-off run wrote to ``runs/signoff.csv``. The ECO stage stopped
on the same pin in its first attempt, and the second routed clean. The
excerpts are in ``runs/run25/excerpts.txt`` and ``runs/run26/excerpts.txt``.
The layout picture ``runs/routed.png`` is drawn from run 25's ECO database.

Figures
-------

=============================  ===============  =====================  =====================
Figure                         Limit or gate    Run 23 (release 1.3)   Runs 25 and 26
=============================  ===============  =====================  =====================
Synthesis gate                 +188.6 ps        +195.3                 +195.3
Global placement gate          +113.2 ps        +130.0                 +130.0
Detailed placement gate        +113.2 ps        +127.0                 +127.4
Tree gate                      +56.6 ps         +59.4                  +77.4
Global route gate              +56.6 ps         +75.7, no overflow     +86.2, no overflow
Routed gate                    0                +60.9                  +67.8
Final gate                     0                +61.0                  +67.8
Setup SS/TT/FF (func)          0                +61.0/+135.7/+166.1    +67.8/+146.8/+176.9
Hold SS/TT/FF                  0                +25.5/+13.9/+6.8       +25.8/+16.0/+9.4
Shift setup SS/TT/FF           0                +3,488.7/+4,142.6/     +3,685.8/+4,216.6/
                                                +4,503.8               +4,523.5
Worst slew                     0.32 ns          0.266 ns               0.271 ns
IR drop                        2%               1.42%                  1.42% (VSS)
Power, workload at TT                           112.6 mW               112.8 mW
Clock arrival and skew (SS)                     325 ps, 55.7 ps        339 ps, 48.5 ps
Cells synthesized                               85,797                 85,800 (sign-off)
Cells routed                                    90,161                 90,905
SLVT routed                    25%              10.5%                  8.0%
ECO hold buffers                                22                     29
Spare cells                                     949 in 73 groups       936 in 72 groups
RC total capacitance           5%               -0.93%                 -0.66%
RC long nets within 15%        90%              62.9% of 7,162         62.9% of 6,966
RC WNS gap                     25 ps            14.1 ps                18.4 ps
Timing model, largest port     10 ps            7.9 ps                 7.8 ps
Utilization at the floorplan   52%, one point   56.5%                  56.5%
=============================  ===============  =====================  =====================

The tree gate's worst path is now the ``md_req_data`` port path into
``u_request_slice.pin_data[43]`` (+77.4 ps). The result port path into
``u_result_slice.out_valid`` is +77.5 ps, where run 23 read +59.4 ps. The
final worst path is ``u_lane[2].horizontal_row[0]`` to
``u_lane[2].coefficient[349]``. The spare check passes on the final
database: 936 spares in 72 groups, 1.04% of 89,864 other standard cells, by
function nand2 144, nor2 144, inv 144, aoi21 72, oai21 72, ao22 72, xor2
72, xnor2 72, buf 72 and sdff 72, with 72 ties. Every unit's registers
have a group within 25 um.

Not run: ``signoff run --release``, since the two items of the project's
own (``flow:utilization_floorplan`` and ``flow:rc_correlation_long_nets``)
stay open.
