# bipred_search

`bipred_search` is the bi-prediction search unit of an MV-HEVC stereo encoder.
For each 16x16 luma block of the dependent view it searches jointly for the
best pair of a temporal vector and a disparity vector, scored by the 4x4
Hadamard SATD of the averaged prediction plus lambda times the vector bits. It
runs up to eight start pairs and then up to four refinement passes that
alternate between the two vectors. The block is one flat level on ASAP7,
targeted at 1.06 GHz (943 ps) at the slow corner, with twelve SRAM macros and
three SATD lanes. The specification is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`, and the design review is
`doc/design_review.rst`.

![Routed layout](runs/routed.png)

The picture shows the routed layout of run 9 with M1 to M3 hidden: the
temporal banks along the north edge and the disparity banks along the south
edge, the source pairs at the east end of each row, the lanes' M4 wiring
along the spine, and the power straps on M5 to M9.

## Release 1.0

Release 1.0 is tagged `v1.0`; its notes are `doc/release_notes.rst`. Its
figures come from run 9 (`runs/run9_release.rst`): `make signoff` in a clean
clone at 52ae684 with an empty build folder. That run's sign-off failed only
on `rebuilt`, because the views then committed were run 8's. Run 9's views
were committed (0b717ce), the project's own open items were listed in
`signoff/pending` (2e728a4), and `signoff run --record` was repeated at
2e728a4 on run 9's build folder: SIGNOFF PASS (28 checks passed; lock, frozen, antenna, levels, faults and record not applicable, lock because a clean clone has no locked limits beside it). Our own checks ran with
`make -k own-checks` on the same build folder. Later commits change only
documents and run records. A `make signoff` from a clean checkout of the
tagged commit has not been run. The last whole `make signoff` from a clean
checkout that ended SIGNOFF PASS in one command is run 8 at 857a9f3
(`runs/run8_repeat.rst`), which repeated run 7 figure for figure.

`signoff run --release` was not run, because four of the project's own
targets are open (listed below and in `signoff/pending` under the key
`flow`, which the sign-off command leaves to the project).

## Targets and results

| Target | Limit | Run 9 | Run 8 (857a9f3) |
|---|---|---|---|
| Clock, setup | 943 ps at SS, extracted, 5% OCV | +22.6 ps at SS (sign-off), +104.3 ps at TT, +148.7 ps at FF | +17.0 ps at SS, +168.3 ps at FF |
| Hold | 0 at every corner | +26.7 ps at SS, +16.1 ps at TT, +10.0 ps at FF | +31.9 ps at SS, +11.2 ps at FF |
| Synthesis gate | +188.6 ps (20%) | +194.6 ps, met | +194.6 ps, met |
| Global placement gate | +113.2 ps (12%) | +130.0 ps, met (+125.3 ps after detailed placement) | +130.1 ps, met |
| Clock tree gate | +56.6 ps (6%) | +35.4 ps, **not met** | +21.4 ps, **not met** |
| Global route (6%) | +56.6 ps | +46.0 ps, **not met**, no overflow | +15.3 ps, **not met** |
| Routed gate | 0, extracted, OCV | +49.8 ps routed, +48.5 ps final in our report; +22.6 ps in sign-off; met | +16.6 ps, +17.0 ps (sign-off +17.0 ps), met |
| RC: total capacitance | within 5% | +0.31%, met | +7.06%, not met |
| RC: nets over 20 um within 15% | at least 90% | 65.1%, **not met** | 70.0%, not met |
| RC: WNS estimate to extracted | within 25 ps | 3.8 ps, met | 1.3 ps, met |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | 16.58 |
| `turn_cycles` | at most 13 | 12 | 12 |
| Cells | synthesis at most 100,000 | 84,618 synthesized, 90,026 routed (fill, decap and taps aside) | 85,963 and 91,537 |
| SLVT share | at most 25% | 0.5% synthesized, 5.7% routed | 0.5% and 5.7% |
| Outline and utilization | 4:3, 52% at RTL freeze | die 215.784 x 162.000 um (goal met); 52.0% at the floorplan (`check-utilization`) | 52.5% |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF in either mode (worst 0.286 ns against 0.32 ns) | no pin over |
| Static IR drop | 2% per rail | ir passes | ir passes |
| Power on the workload | | 102.4 mW | 102.9 mW |
| Routing, DRC, LVS | no marker | pass | pass |

The two right-hand columns come from each run's `flow/stage_report.tcl`
gates, its whole `signoff run` and `make check-rc` on its routed database.
On run 9 our final report and sign-off agree on register-to-register paths
but not on the worst port path: `md_req_data[1]` to its pin register has
+48.5 ps in our report and +22.6 ps in sign-off. On run 8, whose worst path
ran between registers, both gave +17.0 ps. The cause is not established; the
port budgets count from the registers' mean clock arrival, which each tool
measures in its own session.
Run 9's `runs/signoff.csv` is written by the repeated sign-off run.

## RTL freeze

The RTL was frozen at 4e8b6ec. Since then it changed once, for reasons from
the synthesis gate report: the md_ ports are registered at the pins by
half-rate slices (`rtl/input_slice.sv`, `rtl/output_slice.sv`), as the
interface document now says (943e431). Any further RTL change needs a reason
from a report, a review finding or a failing test.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through `signoff`,
synthesis and our own stages through scan stitching with their timing
reports, our own checks each beside the deliberate failure that it must
report (floorplan, four-state reset, utilization, SLVT share, scan shift on
the stitched placement), and `signoff run --early` on the placed database.

`make signoff` runs every stage from a clean checkout to GDS, the stage
gates, the hand-off views, the whole `signoff run` and our own checks on the
final database; a failing sign-off run stops it before our own checks, which
`make -k own-checks` then runs. Single stages are `make synth`, `floorplan`, `tap`, `pdn`,
`scan`, `gplace`, `dplace`, `stitch`, `cts`, `grt`, `route`, `eco`, `finish`
and `gds`. Each saves a database under `build/flow/stages`, and a stage is
redone only when the content of its inputs changes. The gates are
`report-synth` to `report-final`, and they fail when the slack is short of
20% of the period after synthesis, 12% after placement, 6% after the tree,
and 0 once routed (with `REPORT_ONLY=1` they print the verdict and go on).
`make views` writes the hand-off views into `build/views`: the GDS, a LEF
abstract, the netlists, the SPEF, one Liberty view per corner (each written
in an OpenROAD session of its own, from `constraints/views.sdc`, which drops
the drive cells), and the SDC of each mode.

Our own checks are `check-floorplan`, `check-four-state`, `check-bench-bad`,
`check-scan`, `check-utilization`, `check-slvt`, `check-rc`,
`check-timing-model` and `check-abstract`, each with a `-bad` target (or
bad cases) that runs it on a broken input from `tests/cases` and passes only
if the check fails for the expected reason.

The hand-off views of run 9 are committed in `views/` (LEF abstract, and
Liberty models at SS, TT and FF, each with an `_early` view of minimum delays
that the top reads with `read_liberty -min`). `make views` rebuilds them and
`[[rebuilt]]` in the sign-off configuration holds the committed ones equal to
the rebuilt ones. The flow for the next block teams is described in
`doc/flow.rst`, and `runs/reuse_satd_lane.rst` records the lane taken through
it as a block of its own.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, GNU make, Python 3 with
numpy (for the RC fit). `build/` is where every result goes.

## What is closed and what is open

Closed, on run 9 and the sign-off run repeated at 2e728a4:
- Every check of the sign-off command: timing at every corner in both modes
  on the extracted final database, slew and capacitance, equivalence with
  the RTL (rtl) and the synthesized netlist (equiv), gatesim, bench,
  coverage, mutants, drc, lvs, routing, clocks, crossings, IR drop, power,
  grid, macros, placement, sdc, constrained, exceptions, size, goals (die
  area included) and rebuilt views.
- The synthesis, placement and routed gates.
- RC correlation: total capacitance and the WNS figure.
- The ECO stage runs unattended inside `make` (62 hold buffers on run 9,
  routed clean).
- The LEF abstract read back by `check-abstract` on run 9's views (outline,
  every pin on its planned edge and layer, M9 supplies, cover, two copies
  abutted), with its bad case failing as expected.
- Our own checks on run 9's final database: scan shift, capture and unload
  on all eight chains, four-state reset, utilization, SLVT.
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial (`runs/reuse_satd_lane.rst`).
- `.ci/run` passed from a clean clone with an empty HOME at e950ecc, whose
  scripts, RTL and constraints are those of 52ae684, in about 1.5 hours.

Open (also in `signoff/pending` under the key `flow`):
- The tree gate: +35.4 ps against +56.6 ps, on one bank read to lane path
  with hold buffers at both ends (the next endpoint is at +55.1 ps). Run 7
  (SRAM gates at their pins, scan chains by clock-gate domain), the hold
  trim and the global-route margins of run 9, and a clock-port buffer trial
  each missed it; the records of runs 8 and 9 give the paths.
- The same 6% at global routing: +46.0 ps, on `u_result_slice.out_valid` and
  the `md_req_data` pin registers, where the FF hold margin and the SS setup
  budget meet on the port paths.
- The timing model check (`check-timing-model`) fails on run 9's views: the
  `load_`, `md_` and test port groups read 12.6 to 17.5 ps apart between the
  one-cell top and the block (tolerance 10 ps), setup better and hold worse
  at the top; `ring_` ports agree within 5.2 ps. Run 7's views passed within
  10 ps. The offset is the same on every `clk` port group, as from a
  different clock reference; like the 26 ps between our report and sign-off
  on the worst port path, its cause was not established. Its bad case still
  fails as expected.
- RC correlation, long nets: 65.1% within 15% against 90%. One value per
  layer reaches at most 76.5% on this block (record of run 8, section RC
  correlation), because coupling varies along the nets.
- Size: about 90,000 cells against the planned 50,000, at three lanes.
- A `make signoff` from a clean checkout of the release commit, and
  `signoff run --release`.

Known weaknesses of our own checks:
- The four-state check simulates the netlist that Yosys writes from the RTL,
  without assertions, for one reset with every input low.
- The scan check has no delays, uses one random pattern, and compares the
  capture with each flop's own D input, which tests the capture mechanics,
  not the logic.
- The RC correlation check reads the global routes kept in the routed
  database.
- The timing model check compares func mode at SS and FF only; TT and the
  shift mode are not compared.
- The flow-mode multicycle on `scan_enable` and `test_mode` to `clk`
  registers has a written reason and no testbench assertion.
- The gate checks that catch the clock-gate mutants run in an extra bench,
  which does not count at a release; two surviving mutants (bit 17 of the
  group being read, the status shadow ignoring its acknowledge) are argued
  equivalent in the bench, not shown by a test.
