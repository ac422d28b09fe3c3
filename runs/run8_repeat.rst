Run 8: run 7 repeated at 857a9f3
=================================

Run 8 is ``make signoff`` in a clean clone at 857a9f3, on another machine of
the same kind, with an empty build folder: every stage to GDS, the gate
reports, the hand-off views, the whole ``signoff run --record`` and our own
checks, in one command. Commit 857a9f3 holds the content of run 7's
commits, which belong to a history that was not kept. Run 8 decided two
things: that the flow repeats run 7 exactly at a pinned thread count, and
what run 9 changes.

Gates and stages
----------------

Functional constraints at SS (``flow/stage_report.tcl``). Every figure is
equal to run 7's.

================  ==========  ==========  ==========  ====================================
Stage             Run 7 (ps)  Run 8 (ps)  Gate (ps)   Run 8 verdict
================  ==========  ==========  ==========  ====================================
synthesis         +194.6      +194.6      +188.6      met (85,963 cells, SLVT 0.5%)
global placement  +130.1      +130.1      +113.2      met
detailed place    +124.4      +124.4      +113.2      met
clock tree        +21.4       +21.4       +56.6       missed
global route      +15.3       +15.3       +56.6       missed
routed            +16.6       +16.6       0           met
final             +17.0       +17.0       0           met (91,537 cells, SLVT 5.7%)
================  ==========  ==========  ==========  ====================================

Sign-off and own checks: SIGNOFF_RESULT

Why the tree gate is missed
---------------------------

All 97 endpoints under +66 ps at the tree are the request slice's pin
registers ``u_request_slice.pin_data[*]``; the next worst is
``u_result_slice.out_valid`` at +66.5 ps. The worst, ``pin_data[42]``, read
in the flow constraints with both corners loaded (placement parasitics):

- Its input budget counts from the reference register that the SDC picks at
  the registers' mean arrival (a lane register, 383.2 ps early at SS), and
  its own clock arrives at 429.0 ps late at SS. With the 5% derates on both
  clock paths and no common path beyond the clock port, setup and hold each
  lose about 40 ps at SS and 25 ps at FF.
- Hold repair put five BUFx2 on the path, in two passes (two buffers, then
  three). Hold at FF ended at +40.1 ps against the 10 ps margin, and the
  five buffers cost about 150 ps at SS. Three would have left about +14 ps.

A trial on run 8's tree database removed, one at a time, each hold buffer
under 90 ps of setup slack whose path kept its 10 ps hold margin without it
(``flow/trim_hold.tcl``). It removed two buffers on most ``md_req_data``
inputs. The tree gate's slack rose from +21.4 to +56.3 ps (gate +56.6), hold
in the functional report stayed at +25.7 ps, and ``pin_data[42]`` went to
+22.3 ps of hold and +64.1 ps of setup in the flow view. A first trial that
gave hold repair a 60 ps setup margin instead ended at +33.8 ps, with hold
left at +6.3 ps on ``pin_data[75]``: the repair does not keep that margin on
these paths.

Why the global-route gate is missed
-----------------------------------

At global routing the worst paths run from the bank read registers to the
lanes' residual registers, for example ``u_bank_read.held_bus[10]`` to
``u_lane[1].residual[133]`` at +15.3 ps: the launch clock arrives at 406.5
ps (late) on the ungated register tree, the capture clock at 351.0 ps
(early) behind the lane's clock gate, and two hold buffers (58 ps) sit at
the launch. The two subtrees part at the clock port, so only 7.2 ps of
common path is credited. Global routing repaired setup only to a 30 ps
margin.

A trial from the trimmed tree database with global-route repair to a 75 ps
setup margin, hold repair to 15 ps and the trim after it reached +46.2 ps:
the lane paths rose to +51.6 ps, and the request pin registers were again
the worst, with the extra 5 ps of hold margin. Run 9 keeps the tree's 10 ps
hold margin at global routing, because the routed ECO repairs hold again on
extracted parasitics.

Dead logic
----------

The units that ABC maps apart keep logic whose outputs no other unit reads.
``opt_clean`` after flattening removes 1,345 cells of run 8's netlist, among
them 234 registers: 48 bits each of the bank read's ``disparity_columns``,
``temporal_columns``, ``searched_bus`` and ``swap_searched``, and 21 bits
each of the request slice's ``pin_data`` and ``out_data`` for the reserved
request bits 92 to 72. Run 9 sweeps them.

RC correlation
--------------

``make check-rc`` on run 8's routed database with the run-6 fit: total
capacitance +7.06% (limit 5%), 70.0% of the nets over 20 um within 15%
(limit 90%) and a WNS gap of 1.3 ps, the figures of run 7 (the run 8 rows of
``runs/runs.csv``).

``make rc-fit`` on the same database, then ``flow/rc_fit.py``'s functions on
its table (91,689 nets, 6,487 over 20 um):

====================================================  ===============  ======================
Capacitance values                                    Total            Long nets within 15%
====================================================  ===============  ======================
least squares on every net (the method of run 6)      +5.7%            68.9%
least relative error, total held (committed)          0.0%             64.3%
the same fitted to detailed-route lengths             0.0%             76.5%
====================================================  ===============  ======================

The extracted wire capacitance per um of the long nets spreads from 0.133
to 0.220 fF/um between the 5th and 95th percentiles. One value per layer
cannot reach 90% of the long nets within 15% on this block, even with the
detailed route's own lengths. Run 9 uses the committed fit, which holds the
total.

Changes for run 9
-----------------

- ``opt_clean`` after flattening, and the unread-input allowance for the
  reserved request bits again.
- ``flow/trim_hold.tcl`` after hold repair at the tree and at global routing.
- Global routing repairs setup to 75 ps and hold to 10 ps.
- The capacitance fit above, with resistance refitted on run 8.
