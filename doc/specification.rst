bipred_search specification
===========================

``bipred_search`` is the bi-prediction search unit of an MV-HEVC stereo
encoder. For each 16x16 luma block of the dependent view it finds the best
pair of a temporal vector (same view, earlier picture) and a disparity vector
(base view, same instant). A pair is scored by the 4x4 Hadamard SATD of the
rounded average of its two predictions against the source block, plus lambda
times the estimated bits of both vectors. The search starts from up to eight
start pairs and then refines one vector while the other is held, alternating,
for up to four passes.

The block is one flat level on ASAP7, closed at 1.06 GHz (943 ps) at the slow
corner, with about 50,000 standard cells and twelve SRAM macros. Its ports,
formats and registers are given in the interface document. This document
gives the function, the units and their pipeline, the memories, the clocks
and resets, and the floorplan.

Function
--------

Windows and offsets
~~~~~~~~~~~~~~~~~~~

Each reference picture is seen through a window of 96 x 80 pixels held in the
block's SRAMs. The request header gives each window a center vector. A
candidate vector ``v`` has the window offset ``o = v - center``, and the
16x16 block that it predicts covers window columns ``40 + o.x`` to
``55 + o.x`` and rows ``32 + o.y`` to ``47 + o.y``. An offset is inside its
window when ``-40 <= o.x <= 40`` and ``-32 <= o.y <= 32``. A candidate pair
``(t, d)`` of temporal and disparity offsets is valid when both are inside.
An invalid candidate is scored like any other but can never win.

Cost
~~~~

For a valid pair, with ``T`` and ``D`` the two windows and ``S`` the source
block (``0 <= x, y < 16``)::

    p(x, y)   = (T[40 + t.x + x][32 + t.y + y] + D[40 + d.x + x][32 + d.y + y] + 1) >> 1
    e(x, y)   = S[x][y] - p(x, y)                        (9-bit signed)
    c         = H4 * e(4i .. 4i+3, 4j .. 4j+3) * H4      for each of the 16 sub-blocks
    satd4     = (sum of |c| over the 16 coefficients + 1) >> 1
    SATD      = sum of satd4 over the 16 sub-blocks      (at most 522,240, 19 bits)
    bits(k)   = 1 if k = 0, else 2 * floor(log2 |k|) + 3
    rate      = lambda * (bits(t.x) + bits(t.y) + bits(d.x) + bits(d.y))
    cost      = min(SATD + rate, 2^24 - 1)

``H4`` is the 4x4 Hadamard matrix, whose rows are (1 1 1 1), (1 -1 1 -1),
(1 1 -1 -1) and (1 -1 -1 1). The order of its rows does not change the sum of
magnitudes. ``satd4`` rounds as the HEVC test model does. ``bits`` is the
length of a signed Exp-Golomb code, taken on the offsets, so the header's
window centers act as the vector predictors.

Start pairs
~~~~~~~~~~~

The candidate unit turns a request into an ordered list of at most eight
start pairs:

1. The pair of window centers, offsets (0, 0) and (0, 0). It is always first.
2. For each neighbor entry in arrival order, the neighbor's temporal vector
   with its disparity scaled to this block's view distance.
3. For each disparity candidate in order (the disparity window center, then
   the scaled disparity of each neighbor entry in arrival order), the
   base-view motion located through it, when there is any: the position
   ``(block_x + 8 + dv.x, block_y + 8 + dv.y)`` is looked up in the base-view
   entries, and the first entry whose 16x16 block covers it gives the pair
   (its temporal vector, the disparity candidate). The position and the
   covers are exact sums, not wrapped to 12 bits.

Pairs beyond the eighth are dropped. Each vector is turned into its window
offset, the exact difference from the window center (not wrapped to 10 bits),
and each offset component is clamped into its window (x to -40..40, y to
-32..32), so every start pair is valid.

A neighbor disparity ``dv`` with view distance ``td`` is scaled to this
block's view distance ``tb`` (register VIEW) as HEVC scales a vector by
picture distance. When ``td`` is 0 or equal to ``tb`` it is used unchanged.
Otherwise each component is::

    tx  = (16384 + (|td| >> 1)) / td          (division truncates toward zero)
    dsf = clip(-4096, 4095, (tb * tx + 32) >> 6)
    p   = dsf * dv
    dv' = clip(-512, 511, sign(p) * ((|p| + 127) >> 8))

Search order
~~~~~~~~~~~~

A search is a sequence of groups. A group holds ``LANES`` candidates that
share one held vector and differ only in the horizontal component of the
searched vector: lane ``k`` scores searched offset ``(base.x + k, base.y)``.
The block runs:

1. One start group per start pair, in list order. The temporal vector is
   searched: lane ``k`` scores ``((t.x + k, t.y), d)``.
2. Exactly ``passes`` refinement passes. Pass 1 searches the temporal vector
   with the disparity vector held, and the passes alternate. A pass takes the
   current best pair: the held vector is its held component and the center
   ``c`` is its searched component. It covers the rows
   ``c.y - range_v .. c.y + range_v`` in order, and in each row
   ``G = ceil((2 range_h + 1) / LANES)`` groups whose base columns are
   ``c.x - range_h + g * LANES`` for ``g = 0 .. G - 1``. The best pair may
   change during the pass, but the center and the held vector do not.

All lanes are real candidates, so with three lanes and ``range_h = 8`` a row
covers columns -8 to +9 around the center (with four lanes, -8 to +11). When a block starts, the best pair
is loaded with the first start pair and the cost ``2^24 - 1``, which every
valid candidate beats. Candidates are compared in the order above (lanes in a
group from lane 0 up), and a valid candidate replaces the best only when its
cost is strictly lower. The result is the best pair and its cost.

With the defaults (``range_h = 8``, ``range_v = 4``, four passes) and three
lanes (section Size), a block with eight start pairs has 8 start groups and
4 passes of 9 rows of 6 groups: 224 groups, 3,584 row reads and 672
candidates.

Units and data flow
-------------------

======================  =======================  ==================================================================
Unit                    Module                   Job
======================  =======================  ==================================================================
port slices             ``stream_slice``,        Two-entry slice on the load port (``stream_slice``), and one-beat
                        ``input_slice``,         slices registered at the pins on the request (``input_slice``)
                        ``output_slice``         and result (``output_slice``) ports
window loader           ``load_unit``            Decodes load beats, writes the window banks and the idle source
                                                 pair, and keeps each store's state
candidate unit          ``candidate_unit``       Parses requests, builds the start pairs and takes the staged
                                                 configuration with each header
bank read network       ``bank_read``            Reads the eight window banks and the source pairs, puts the words
                                                 in column order, rotates them and forms S, H and the source row
SATD lanes              ``satd_lane`` x LANES    Score one candidate each, one block row per cycle
refinement control      ``refine_ctrl``          Sequences groups and passes, adds the rate terms, compares, keeps
                                                 the best pair and returns the result
ring node               ``ring_node``            Decodes ring frames and holds the registers (``ring_clk``)
configuration crossing  ``config_sync``          Four-phase handshakes that carry the registers into the core and
                                                 the status back
wrappers                ``sram_256x64``,         Kit SRAMs, the ICG cell and the synchronizers behind our own
                        ``sram_128x64``,         modules
                        ``clock_gate``,
                        ``sync_2ff``,
                        ``reset_sync``
======================  =======================  ==================================================================

In every read cycle the network reads row ``wy + r`` of the searched window
at 24 consecutive pixels from column ``wx``, row ``hy + r`` of the held window
at 16 pixels from ``hx``, and row ``r`` of the source block. Lane ``k`` takes
searched pixels ``k .. k + 15``, so the lanes need no multiplexer of their
own. Because the average is symmetric, one swap multiplexer after the two
rotators forms the searched bus S (192 bits) and the held bus H (128 bits),
and every lane reads S, H and the 128-bit source row. These three buses are
registered once more in a distribution register in front of the lanes,
because they fan out to every lane across the floorplan.

A read of 24 pixels from window column ``x`` takes the logical slots
``floor(x / 8)`` to ``floor(x / 8) + 3``, each modulo 12, turns them into
physical slots with the window's slot base, reads each from its bank, and
rotates the 32 pixels left by ``x mod 8``. Four consecutive slots always lie
in four different banks, so one read of each bank is enough. Columns and rows
outside the window give some pixels of the window (addresses wrap) and only
feed candidates that are invalid.

Lane pipeline
~~~~~~~~~~~~~

A lane takes one block row per cycle.

1. Form ``(S + H + 1) >> 1`` for its 16 pixels and subtract it from the
   source row (16 values, 9 bits).
2. Horizontal 4-point Hadamard on the four groups of four.
3. Vertical transform accumulated into 64 coefficient registers, loading
   instead of adding on the first row of each 4-row strip.
4. In the cycle after a strip's fourth row, the magnitudes of the 64
   coefficients are summed per sub-block and rounded (``satd4``), while stage
   3 already loads the next strip.
5. The four ``satd4`` of the strip are added into the candidate's SATD.

Turn budget
~~~~~~~~~~~

The refinement turn runs from the read of a phase's last row to the first read
at the new center, which depends on the compare. It cannot be pipelined away.
With the last row read in cycle 0:

======  ========================================================================
Cycle   Step
======  ========================================================================
1       Bank words registered after the 4:1 bank select
2       Rotator and swap outputs registered (S, H, source row)
3       Distribution register in front of the lanes
4 - 6   Lane stages 1 to 3, the last strip's coefficients complete
7 - 8   Lane stages 4 and 5, candidate SATD registered
9       Cost = SATD + rate, registered (rates are computed when the group is issued)
10      Compare of LANES costs with the best, best pair updated
11      New center and first read address registered
12      First read at the new center
======  ========================================================================

The turn is 12 cycles, one under the limit of 13. Every phase boundary is a
turn: start groups to pass 1, and each pass to the next. Groups within a phase
follow each other with no idle cycle.

Throughput
~~~~~~~~~~

With the defaults and the stream running ahead, block ``n + 1`` starts as soon
as its disparity window (the window searched in the last pass) is reloaded,
which takes 80 beats after block ``n``'s last read. The held window was
reloaded during the last pass, and the source pair earlier. A block then takes
about 3,584 read cycles, four turns of 11 extra cycles, 80 load cycles and a
few cycles of start-up, about 3,720 cycles for 672 candidates, so
``lane_cycles_per_candidate`` is about 3 x 3,720 / 672 = 16.6, against the
limit of 17.0. With four lanes it would be about 4 x 3,140 / 752 = 16.7.

Both figures of the testbench are measured at the ports. With every block of
the workload having eight start pairs and ``md_res_ready`` held high, the
time between two results equals the time between the two blocks' first reads,
so ``lane_cycles_per_candidate`` is ``LANES`` times the cycles from the second
block's result to the last block's result, over the candidates of the blocks
from the second to the one before the last. ``turn_cycles`` follows from the
latency of one block searched alone with ``passes`` = 1, 2, 3 and 4: each
extra pass adds ``16 (2 range_v + 1) G`` read cycles and one turn of
``turn_cycles - 1`` extra cycles.

Memories
--------

===================  =====  ===================  ===================================================
Macro                Count  Instances            Use
===================  =====  ===================  ===================================================
``fakeram_256x64``   8      ``T0..T3, D0..D3``   temporal and disparity windows
``fakeram7_128x64``  4      ``SA0, SA1``,        source ping-pong, each pair read side by side
                            ``SB0, SB1``         (pixels 0 to 7 in the first, 8 to 15 in the second)
===================  =====  ===================  ===================================================

A window has 80 rows of twelve 8-pixel slots. Slot ``s`` of row ``y`` lives in
bank ``s mod 4`` at word ``3y + s div 4``, so 240 of the 256 words are used.
A load beat writes two slots of one row, which are in two different banks, in
one cycle. A source pair keeps source row ``r`` at word ``r`` and the held-row
copy at word ``16 + r``.

Every macro is single-port, so it is either read or written in a cycle. Each
window bank and each source macro has its own clock gate, enabled for a read
or a write and during reset. The wrappers carry our own behavioural models
(plain overwrite, the addressed word on a read, the output held otherwise),
because the kit's 256x64 model ORs writes and its 128x64 model is empty.

Each of the three stores (temporal window, disparity window, idle source pair)
is free, loaded or in use. A store takes beats only while free. Its last beat
makes it loaded. A block starts only when all three are loaded, its request is
parsed and the result slice has room; it then puts them in use and swaps the
source pairs. The refinement controller releases the windows as the interface
document, section Load stream, describes.

Held-row copy
~~~~~~~~~~~~~

The held rows do not change during a pass. In a block's last pass the first
group reads H from the held window, and each of its 16 H rows is written into
the idle source pair at word ``16 + r`` as it leaves the rotator. The second
group still reads H from the window, because the copy of its first rows is
still being written. From the third group on, H is read from the copy, and the
held window is released for the next block's rows. The copy writes end in
cycle 18 of the pass and the copy reads start in cycle 32, so they never meet.
The idle pair takes no source beats from the first read of the last pass to
its last read. A last pass of fewer than three groups reads H from the window
throughout and releases it after the last read.

Kit SRAM timing views are typical only. Sign-off times them with a 10% derate,
and every figure that rests on them is an estimate. The read path (clock to
output, wire and 4:1 select) is closed with at least 20% of the period as
slack at SS, to leave room for a slower real macro.

Clocks, resets and modes
------------------------

==============  ===========================  ======================  ==============================================
Clock           Period                       Uncertainty             Sinks
==============  ===========================  ======================  ==============================================
``clk``         943 ps (``func``), 10 ns     30 ps setup, 8 ps hold  all logic but the ring side, all SRAMs
                (``shift``)
``ring_clk``    10 ns                        30 ps setup, 8 ps hold  ring node and the ring side of ``config_sync``
==============  ===========================  ======================  ==============================================

Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF, with 5% on-chip
variation on cells and nets.

The registers cross from the ring to the core by a four-phase request and
acknowledge, each through a two-stage synchronizer. The shadow never changes
while the request or the acknowledge is high, so the 27 shadow bits are
qualified by the synchronized request. The status bit goes back by a second
handshake that runs continuously. The ring node also sees the core reset
through a two-stage synchronizer. While the core is in reset it starts no
handshake and withdraws one that the core has not acknowledged, and it sends
its registers again when the core leaves reset, so the first set staged after
a core reset is the ring's registers as they stand after the release. The
withdrawal reaches the core at most 35 ns after ``rst_n`` falls, within the
50 ns minimum reset.

Each reset is synchronized in its own domain by three registers, with
synchronous assertion and release. The logic uses synchronous resets, because
the kit's scan flops have no asynchronous reset. The second register
withdraws the ready outputs one cycle before the third resets the logic, so a
reset that falls anywhere in a cycle changes ``load_ready`` and
``md_req_ready`` only after a clock edge. Every clock-gate enable is ORed with
its domain's reset, so the registers behind a gate see the synchronous reset.

The minimum reset length of 50 ns covers, for ``rst_n``, three cycles of
synchronizer, the 12-cycle pipeline, the clock gates, and the two handshakes:
the ring side needs up to three ``ring_clk`` cycles to see the core's status
request fall and drop its acknowledge, and the core needs three ``clk`` cycles
to see that. For ``ring_rst_n`` it covers its synchronizer and the core's view
of the ring's configuration request.

The block has two modes. In ``func``, ``scan_enable`` and ``test_mode`` are 0.
In ``shift``, ``test_mode`` is 1, the clock gates pass the clock through their
test enable, and both clocks run at 10 ns. ``scan_enable`` is 1 while the
chains shift and 0 in the capture cycle, so the shift constraints leave it free
and its paths to every scan flop are timed at 10 ns against both clocks.
There are eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to 6 hold ``clk`` registers and
chain 7 the ``ring_clk`` registers, so no chain changes clock. No chain ends on
a synchronizer's first stage. The RTL ties ``scan_out`` low, and the flow
stitches the chains after detailed placement, so each chain follows its
registers' places. The ``clk`` registers are cut by x into seven stripes of
equal count (about 1,170 registers each). Inside a stripe the chain takes the
registers one clock-gate domain at a time, from south to north, and runs up the
west half of each domain and down its east half, so that neighbours on a chain
share a gated clock. On run 6's placement this left 14 hops between domains,
against 626 when the stripe was taken as a whole. The kit's scan flop has only an inverting output, so each hop inverts
the shifted bit. ``scan_in[7]`` and ``scan_out[7]`` belong to chain 7 and are
timed against ``ring_clk``.

Ports and budgets
-----------------

=====================  ======  =================================  ==========================
Interface              Edge    Ports                              Budget outside the block
=====================  ======  =================================  ==========================
pixel load stream      west    ``load_*``                         425 ps in and out
candidate request      east    ``md_req_*``                       615 ps in and out
best pair and cost     east    ``md_res_*``                       615 ps in and out
register ring          south   ``ring_*``                         40% of 10 ns
clock, reset, test     south   ``clk``, ``rst_n``, ``scan_*``,    40% of the period
                               ``test_mode``                      (of ``ring_clk`` for
                                                                  ``scan_in[7]``,
                                                                  ``scan_out[7]``)
=====================  ======  =================================  ==========================

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF.
Port delays count from the mean clock arrival at the port registers. With
615 ps outside, about 300 ps of the 943 ps is left inside for the east edge
once clock insertion and setup are paid, so the ``md_`` slices sit in a strip
at the east edge next to their pins, with no logic between pin and register
but the slices' own load enables.

Floorplan and clocking
----------------------

The die is a 4:3 rectangle sized for 52% utilization, where utilization is
standard-cell area plus macro area over the core area. The macros take
8 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 7,063 um2. The core height is a multiple
of 2.16 um, which fits both the 0.27 um row and the 0.048 um M4 track. The
outline is derived from the first synthesis and fixed at RTL freeze.

Data flows from west to east. The temporal banks form a row along the north
edge and the disparity banks a row along the south edge, both starting at the
west edge and flush with the core boundary. In each row the banks sit in
pairs that face each other across a 12 um channel, so one channel serves two
banks' pins and holds their select logic. The source pair ``SA0/SA1`` is
stacked at the east end of the north row and ``SB0/SB1`` at the east end of
the south row, 2.16 um apart and with no cells between them, because a wire
to the lowest pin of the upper bank would otherwise break M4 spacing to the
lower bank. Between the rows runs a logic spine. The loader sits at its
west end beside the ``load_`` pins, the read network next to the bank
channels, the lanes in the middle and east, where the spine widens to the full
height, and the refinement controller and candidate unit at the east, beside
the ``md_`` strip. The ring node and its crossing sit at the south-east, under
the ``ring_`` pins. Signals may cross the macros on M5 to M7, since the macros
obstruct only M1 to M4. Signals route on M1 to M7, and M8 and M9 carry only
power.

The power grid has M1 and M2 rails, M5 and M6 straps, M8 and M9 straps with
pins on M9 over the whole block, and a macro grid that joins each SRAM's M4
supply pins to M5. Sparse M7 straps (0.544 um wide at a 21.6 um pitch, about
5% of M7) join M6 to M8, because the grid generator cannot stack vias from M6
straight to M8. The static drop is at most 2% per rail, with 3 mW for each
256x64 and 2 mW for each 128x64 macro.

The clock tree is built after scan stitching. Each SRAM has its own clock
gate in its wrapper, and each lane has one, so the ``clk`` tree has three
parts: a top tree to the fifteen gates, one tree behind each lane gate (about
1,300 registers each), and a tree for the ungated registers (about 4,300),
with delay buffers that balance the three. Each SRAM gate drives its macro's
clock pin directly (25 fF), so it is sized up to ``ICGx3`` and moved next to
the macro, level with the pin, before the tree is built. In run 6 placement had
left the gates by their enable logic, and the wire from gate to pin alone took
154 ps, with 350 ps of slew, so the SRAMs were clocked late and the tree
delayed every register to match. Buffers are ``BUFx4``, ``BUFx8`` and
``BUFx12`` in SLVT, with ``BUFx12`` at the root. A ``BUFx12`` in SLVT
(``clk_pin_buffer``) sits at the ``clk`` pin, so that the port's net is a short
stub and the block's timing view, which lumps that net into the clock pin's
capacitance, is timed at the top as the block times itself. The tree's wires are estimated
with the fitted per-layer values (about 46 ohm/um for clock wires), like every
other net.
``ring_clk`` has its own small tree of about 100 sinks. After the tree, the
SDC is read again once the placement parasitics are in place, so that the port
budgets count from the register nearest the built tree's mean arrival, picked
with wires as sign-off picks it; global routing and the routed ECO read it again
on their own parasitics in the same way. Setup and hold are repaired with both the slow and the fast
corner loaded. The ``md_`` slice registers sit on the ungated tree, close to
the mean arrival, which keeps them within the port-skew window of 5% of the
period.

Spare cells
-----------

A fault found after the base layers are made must be fixed in the metal
layers alone, so the block carries spare gates in its base layers from
release 1.3. They are placed after global placement, in groups of thirteen,
each with its own tie cell:

==================  ========================  =====  ==============================================
Function            Cell                      Count  Use
==================  ========================  =====  ==============================================
2-input NAND        ``NAND2x1_ASAP7_75t_L``   2      any logic, with the inverters
2-input NOR         ``NOR2x1_ASAP7_75t_L``    2      any logic, with the inverters
inverter            ``INVx2_ASAP7_75t_L``     2      polarity, and a stronger drive for a long wire
AND-OR-invert       ``AOI21x1_ASAP7_75t_L``   1      a gated term in one stage
OR-AND-invert       ``OAI21x1_ASAP7_75t_L``   1      a gated term in one stage
2-input AND-OR      ``AO22x1_ASAP7_75t_L``    1      a 2:1 multiplexer with one inverter
exclusive OR        ``XOR2x1_ASAP7_75t_L``    1      compares, parity and counter bits
exclusive NOR       ``XNOR2x1_ASAP7_75t_L``   1      compares, parity and counter bits
buffer              ``BUFx2_ASAP7_75t_L``     1      a repeater, or a hold delay as hold repair uses
scan flop           ``SDFHx1_ASAP7_75t_L``    1      a new register bit
tie                 ``TIELOx1_ASAP7_75t_L``   1      holds every input of the group low
==================  ========================  =====  ==============================================

All are LVT, the threshold of the block's flops and of most of its repair, so
a spare on a core-clock path is about as fast as the gate it stands in for.
Drives are the smallest that the don't-use list allows (it bars the kit's
fractional drives, such as ``NAND2xp5``), except the inverter, which must also
drive a rerouted net across a tile.

The groups sit on a 20 um grid over the standard-cell area. Each tile whose
cells cover at least a quarter of it gets one group at the centre of its
cells, and each tile in the densest quarter of those (in the lanes and the
bank read network) gets two, one in each half. No group comes within 4 um of a
macro, so none lies in a macro's halo. This gives about 67 groups of 13, some
870 spares or about 1% of the standard cells, and every unit's registers have
a group within 25 um (the spare check's table gives the counts of each run).

The gates and ties are ``dont_touch``, so repair, legalization and the tree
leave them as placed. The spare flop is not, because the tree builder stops
on a ``dont_touch`` flop. Its data, scan input and scan enable are on the
tie, and its clock is on the ``clk`` port's net when the spares are placed,
so the tree gives it a leaf like any ungated register. Sign-off requires a
clock on every register clock pin, so a flop whose clock is tied or open
would fail it. The spare flops are on no scan chain, and the scan check
counts them apart. Every spare output is left open until an ECO uses it.

Size
----

``LANES`` moves the size most. It is set within 3 to 5 after the first
synthesis to come nearest 50,000 cells in the routed netlist (fill, tap and
decap aside). The plan below assumed 8,000 cells a lane. The first synthesis,
at four lanes, gave 105,851 cells, of which each lane is about 21,000 (its 64
coefficient accumulators, magnitude trees and the residual and Hadamard
stages). Every lane removed saves about a fifth of the block, so three lanes
come nearest the planned size, and ``LANES`` is 3. The run record of the first
synthesis gives the arithmetic. The block is then well above 50,000 cells,
because the lanes are larger than planned, not because of added logic.

==============================================================  =============
Part                                                            Planned cells
==============================================================  =============
four lanes                                                      32,000
bank read network, swap, held copy and distribution register    5,000
candidate unit                                                  3,500
refinement controller                                           2,500
loader, ring node, crossing, port slices                        2,000
clock tree, scan, hold and repair buffers                       5,000
==============================================================  =============


Errata
------

Erratum 1: a view distance of 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dependent view is never at distance 0 from the base view. With ``tb = 0``
the scaling of section Start pairs would give ``dsf = 0``, so every neighbor
disparity with ``td`` other than 0 would be scaled to (0, 0), and the start
pairs would lose the neighbors' disparities without any error being seen.
A ring write of 0 to VIEW therefore stores 1, as a write of 0 to PASSES
does, so that a read returns the value in use. Other values are stored as
written.

At the ports: a ring read of VIEW after a write of 0 returns 1, and a
request header taken after that write scales the neighbor disparities to a
view distance of 1.
