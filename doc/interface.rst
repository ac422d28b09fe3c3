bipred_search interface
=======================

This document gives everything that can be seen at the ports of
``bipred_search``: the signals, the formats of the load stream, the request
and the result, the register ring and its registers, and what happens when two
requests meet on one resource. The search itself is described in the
specification, section Function. Vectors and offsets are two's complement.
Pixels are 8-bit luma samples, and pixel ``i`` of a row lies in bits
``8i+7 .. 8i`` of its word.

Ports
-----

Every valid/ready port follows the usual rule: a transfer takes place on a
rising edge of ``clk`` where both valid and ready are high. A sender must hold
valid and data stable until the transfer. Ready may depend on nothing that the
sender drives in the same cycle.

The load port can take a beat in every cycle. The two mode-decision ports carry
a few beats per block and are registered at the pins instead. ``md_req_ready``
is high at most every other cycle and only while the block can store the beat,
so a request beat is accepted at most once in three cycles. ``md_res_valid``
stays low for at least one cycle after each result transfer. Both ports still
follow the rule above, so a sender or receiver that obeys it needs no change.

========================  ====  =====  ============  ====================================================
Port                      Dir   Width  Clock         Meaning
========================  ====  =====  ============  ====================================================
``clk``                   in    1                    Core clock, 943 ps in mode ``func``
``rst_n``                 in    1      async         Core reset, active low
``load_valid``            in    1      ``clk``       Load beat valid
``load_ready``            out   1      ``clk``       Load beat accepted
``load_data``             in    128    ``clk``       Sixteen pixels of one row
``load_tag``              in    15     ``clk``       Where the beat goes (section Load stream)
``md_req_valid``          in    1      ``clk``       Request beat valid
``md_req_ready``          out   1      ``clk``       Request beat accepted
``md_req_data``           in    96     ``clk``       Header or entry beat (section Request)
``md_res_valid``          out   1      ``clk``       Result valid
``md_res_ready``          in    1      ``clk``       Result accepted
``md_res_data``           out   64     ``clk``       Best vector pair and cost (section Result)
``ring_clk``              in    1                    Register ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``            in    1      async         Ring reset, active low
``ring_in_valid``         in    1      ``ring_clk``  Frame from the previous ring node
``ring_in_data``          in    32     ``ring_clk``  Frame data
``ring_out_valid``        out   1      ``ring_clk``  Frame to the next ring node
``ring_out_data``         out   32     ``ring_clk``  Frame data
``scan_enable``           in    1                    Scan shift enable, 0 in functional use
``test_mode``             in    1                    Test mode, 0 in functional use
``scan_in``               in    8                    Scan chain inputs
``scan_out``              out   8                    Scan chain outputs
========================  ====  =====  ============  ====================================================

``scan_enable`` and ``test_mode`` must be 0 in functional use. Either one at 1
opens every clock gate.

Load stream
-----------

The west-edge stream carries the rows of the two reference windows and of the
source block. A beat is sixteen pixels of one row. The tag says where they go.

=========  ======  ==========================================================
Tag bits   Field   Meaning
=========  ======  ==========================================================
1:0        kind    0 source row, 1 temporal window row, 2 disparity window row, 3 undefined
8:2        row     Window row 0 to 79, or source row 0 to 15
12:9       slot    Physical slot of pixels 0 to 7 (0 to 11); pixels 8 to 15 go to the next slot, modulo 12
13         first   First beat of a block
14         last    Last beat of this store for this block
=========  ======  ==========================================================

A window row holds twelve physical slots of eight pixels. Slot ``s`` of row
``y`` is stored in bank ``s mod 4`` at word ``3y + s div 4``. The sender maps
window columns onto physical slots with the slot base that it gives in the
request header (section Request): window column ``x`` (0 to 95) lies in
physical slot ``(base + x div 8) mod 12``. Because slots wrap, a step of
sixteen pixels to the next block needs only two new slots in each row, so the
sender reloads 80 beats of each window instead of 480. The source block is
sixteen beats, one a row, and the slot field of a source beat is ignored.

The stream carries blocks in order. For each block it sends the source rows,
then the window that is held in the block's last pass, then the other window
(with the default four passes: source, temporal, disparity). Each of these
three stores ends with a beat that has ``last`` set, and the first beat of a
block has ``first`` set. No beat of block n+2 may come before the last beat of
block n+1. A beat that cannot be written yet waits in the port's two-entry
slice, and ``load_ready`` is low while the slice is full, so a stream in
another order within a block is slower but gives the same results.

A window may be written only while no search reads it. The rules, with block
``n`` searching and block ``n+1`` loading, are:

* The source beats of block n+1 go into the idle source pair. They wait while
  that pair holds the held-row copy of block n's last pass (from the first
  read of that pass to its last read), and while it still holds an
  earlier block's source that has not started.
* The window held in block n's last pass can be written from the first read
  of the third group of that pass. If the pass has fewer than three groups,
  it can be written after the block's last read.
* The other window can be written after block n's last read.
* A store whose last beat has arrived takes no more beats until its block has
  started and released it again.

With the defaults, for example, the temporal window beats of block n+1 reach
the port early in the search of block n. The slice takes the first two at
once, and the third waits thousands of cycles, until block n's last pass
releases the temporal window.

Malformed beats are handled as below. Each sets the sticky ``tag_error`` bit
in register STATUS when the loader takes it from the port's slice, which for
a beat that waits for its store is when the store is freed.

=============================================  =============================================================
Beat                                           Handling
=============================================  =============================================================
window kind with row 80 or more, or slot 12+   No write. Flow control and ``last`` as for a good beat of that kind
source kind with row 16 or more                No write. Flow control and ``last`` as for a good source beat
kind 3                                         No write. Taken as a beat of the store that the previous beat
                                               with a defined kind went to (source after a reset, since
                                               discarded beats do not count), so it waits as that store's
                                               beats do and its ``last`` completes it
=============================================  =============================================================

A core reset aborts every transfer. After ``rst_n`` is released the loader
discards beats (accepting them with ``load_ready`` high and writing nothing)
until a beat with ``first`` set, which is taken as normal. The sender must
restart at a block boundary with complete windows (all twelve slots of all
80 rows, 480 beats each), since the window contents after a reset are
undefined. Beats discarded in this way never set ``tag_error``.

Request
-------

A request is a header beat followed by zero or more entry beats on
``md_req_data``. The last beat of a request has the ``last`` bit set; a request
may be a header alone.

==========  ==========  ==================================================================
Bits        Field       Meaning
==========  ==========  ==================================================================
95:94       kind        0 header, 1 neighbor entry, 2 base-view entry, 3 ignored
93          last        Last beat of the request
==========  ==========  ==================================================================

Header (kind 0):

==========  ==================================================================
Bits        Field
==========  ==================================================================
9:0         Temporal window center, x (vector in pixels)
19:10       Temporal window center, y
29:20       Disparity window center, x
39:30       Disparity window center, y
43:40       Temporal window slot base (0 to 11; 12 to 15 are taken modulo 12)
47:44       Disparity window slot base
59:48       Block position x in pixels (unsigned)
71:60       Block position y in pixels (unsigned)
92:72       Reserved, ignored
==========  ==================================================================

The window center is the vector at which the window is centered: a candidate
vector ``v`` is searched at window offset ``v - center``, and offsets reach
from -40 to +40 horizontally and from -32 to +32 vertically.

Neighbor entry (kind 1): a neighbor block's vector pair.

==========  ==================================================================
Bits        Field
==========  ==================================================================
9:0         Temporal vector x
19:10       Temporal vector y
29:20       Disparity vector x
39:30       Disparity vector y
43:40       View distance of that disparity (signed, 0 means same as this block)
92:44       Reserved, ignored
==========  ==================================================================

Base-view entry (kind 2): the temporal motion of one 16x16 block of the base
view.

==========  ==================================================================
Bits        Field
==========  ==================================================================
9:0         Base-view temporal vector x
19:10       Base-view temporal vector y
31:20       Base-view block position x in pixels (covers x to x+15)
43:32       Base-view block position y in pixels (covers y to y+15)
92:44       Reserved, ignored
==========  ==================================================================

The first four neighbor entries and the first four base-view entries of a
request are used. Further entries, and beats of kind 3, are accepted and
ignored, but the ``last`` bit of any beat ends the request. An entry beat that
arrives where a header is expected is discarded, as are all beats after a core
reset until a header. A header that arrives inside a request (before a beat
with ``last``) ends that request and starts a new one, and the interrupted
request is searched with the entries that it had.

The block configuration (search range, lambda, passes and view distance) is
the staged set at the moment the candidate unit takes the request's header
from the port slice (section Configuration crossing). The candidate unit takes
a header once the previous request has started its search, so a header can
wait in the slice for most of a block. Requests are searched, and results returned, in order.

Result
------

Each request gives exactly one result.

==========  ==================================================================
Bits        Field
==========  ==================================================================
9:0         Best temporal vector x
19:10       Best temporal vector y
29:20       Best disparity vector x
39:30       Best disparity vector y
63:40       Cost of the pair (unsigned, saturated at 2^24 - 1)
==========  ==================================================================

The vectors are the window centers plus the winning offsets, modulo 2^10. A
block waits at its end while the result slice is full.

Register ring
-------------

Frames arrive on ``ring_in_*`` and leave on ``ring_out_*`` one ``ring_clk``
cycle later. A frame is addressed by its hop count, so that the nodes of one
ring need no address straps.

==========  ==========  ============================================================
Bits        Field       Meaning
==========  ==========  ============================================================
31          write       1 write, 0 read
30          done        Set by the node that answered the frame
29:26       hop         Nodes still to pass before the addressed one
25:19       reserved    Passed on unchanged
18:16       register    Register address
15:0        data        Write data, or read data on the way back
==========  ==========  ============================================================

A node passes a frame that has ``done`` set unchanged. Otherwise, if ``hop``
is not zero it passes the frame with ``hop`` decreased by one. If ``hop`` is
zero the frame is for this node: a write updates the register, a read puts
the register's value into ``data``, and in both cases the frame leaves with
``done`` set. A write to a read-only or unused address changes nothing and
still sets ``done``.

Frames taken at the first two ``ring_clk`` edges after ``ring_rst_n`` falls
are still handled, and a write among them is undone by the reset. From the
third edge until the synchronizer releases, frames are dropped and
``ring_out_valid`` is low.

=======  ==========  =========  ====================================================  =======
Address  Name        Bits       Field                                                 Default
=======  ==========  =========  ====================================================  =======
0        SEARCH      5:0        ``range_h``, horizontal half range (0 to 40)          8
0        SEARCH      13:8       ``range_v``, vertical half range (0 to 32)            4
1        LAMBDA      7:0        ``lambda``, weight of the vector bits                 4
2        VIEW        3:0        ``view_distance`` of this view (signed)               1
3        PASSES      2:0        ``passes``, refinement passes (1 to 4)                4
4        STATUS      0          ``tag_error``, sticky, read-only                      0
=======  ==========  =========  ====================================================  =======

Unused bits read as 0. A write of ``range_h`` above 40, ``range_v`` above 32
or ``passes`` above 4 stores the maximum, and a write of ``passes`` = 0
stores 1, so that a read returns the value in use. A write of
``view_distance`` = 0 stores 1 (specification, section Errata). Addresses 5
to 7 read as 0.

Configuration crossing
----------------------

Every ring write to SEARCH, LAMBDA, VIEW or PASSES is sent to the core as a
whole set of the four registers. The ring node copies its registers into a
shadow and raises a request to the core when the handshake is idle: after
every such write, after its own reset, and when it sees the core reset
released. The core takes the shadow into a staging register when it sees the
request, and acknowledges. A request header takes the staged set with it, so
the set in use changes only between requests, never within one.

A write is in the staging register at most 12 ``ring_clk`` periods after the
frame that carried it left the node (the idle wait for an earlier handshake
included). A request header taken after that uses it. A header taken earlier
uses the previous set. The staging register takes no set while the core is in
reset, so for a write made then the 12 periods count from the rise of
``rst_n``.

STATUS is copied from the core to the ring node by a second handshake that
runs all the time, so that a read returns ``tag_error`` as it was at most 12
``ring_clk`` periods earlier. While the core is in reset, STATUS keeps its
last value, and it reads the cleared ``tag_error`` at most 12 ``ring_clk``
periods after ``rst_n`` rises.

Where requests meet
-------------------

+-------------------------------------------+-----------------------------------------------------------------+
| Case                                      | Outcome                                                         |
+===========================================+=================================================================+
| Beat for a window that a search still     | The beat waits until the window is released. The port's         |
| reads                                     | two-entry slice takes up to two such beats first, and           |
|                                           | ``load_ready`` is then low                                      |
+-------------------------------------------+-----------------------------------------------------------------+
| Source beat while the idle pair holds the | The beat waits; the copy is never disturbed                     |
| held-row copy                             |                                                                 |
+-------------------------------------------+-----------------------------------------------------------------+
| Two beats for one window word             | The later beat overwrites the earlier one                       |
+-------------------------------------------+-----------------------------------------------------------------+
| Ring write while a block is searched      | That block keeps the set it took with its header                |
+-------------------------------------------+-----------------------------------------------------------------+
| Ring write during a configuration         | The new set follows in a second handshake                       |
| handshake                                 |                                                                 |
+-------------------------------------------+-----------------------------------------------------------------+
| Best-pair register: several lanes of one  | The lowest lane wins. A candidate replaces the best only if its |
| group and the best with equal cost        | cost is strictly lower, so the first in search order wins a tie |
+-------------------------------------------+-----------------------------------------------------------------+
| Result slice full at the end of a block   | The block holds its result and the next block waits             |
+-------------------------------------------+-----------------------------------------------------------------+
| Status read while ``tag_error`` is being  | Either the old or the new value is returned                     |
| set                                       |                                                                 |
+-------------------------------------------+-----------------------------------------------------------------+

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized
in its own domain, with synchronous assertion and release, by three
registers. The second register withdraws ``load_ready`` and ``md_req_ready``
one cycle before the third puts the logic into reset, so no port accepts a
transfer while the logic behind it is in reset, and the ready outputs change
only after a clock edge.

A core reset alone aborts the block being searched (its result is never sent),
clears the loaded flags, the request parser, the result slice and
``tag_error``, and keeps the ring registers. The ring node sees the release
and sends its registers again, and the core takes no request header until it
has a configuration from the ring. A ring reset alone returns the ring
registers to their defaults and sends them to the core. They are staged at
most 12 ``ring_clk`` periods after ``ring_rst_n`` rises (after ``rst_n``
rises, if the core is then in reset), and STATUS reads 0 until the status
handshake has run again, within the same 12 periods. The search and the
streams go on.

==============  =================================================  ========================================================
Reset           Minimum low time (both clocks running)             Why
==============  =================================================  ========================================================
``rst_n``       50 ns (53 ``clk`` cycles, 5 ``ring_clk`` cycles)   Covers the synchronizer, the 12-cycle pipeline, the
                                                                   clock gates and both handshakes with the ring, which
                                                                   must see the core's requests low and drop their
                                                                   acknowledges before the core restarts
``ring_rst_n``  50 ns (5 ``ring_clk`` cycles)                      Covers the synchronizer and lets the core see the ring's
                                                                   request low and drop its acknowledge
==============  =================================================  ========================================================

The first transfer after a reset can be offered in the first cycle after the
pin is released. It is held off until the synchronizer releases, which takes
three cycles of the domain's clock.
