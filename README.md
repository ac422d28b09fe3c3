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

The picture shows the routed layout of run 7 with M1 to M3 hidden: the
temporal banks along the north edge and the disparity banks along the south
edge, the source pairs at the east end of each row, the lanes' M4 wiring
along the spine, and the power straps on M5 to M9.

## Targets and results

Layout figures come from run 7 (`runs/run7_closure.rst`): synthesis to GDS
in a clean clone at 7b2f92f with an empty build folder, then `make views`,
our own checks and a whole `signoff run --record` on its GDS with the
configuration of 66f419b (later commits change views, tests, documents and
the sign-off configuration, not the stage scripts that run 7 executed).
Testbench figures come from that sign-off run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 943 ps at SS, every corner, extracted, OCV | setup +17.0 ps at SS, hold +11.2 ps; met at every corner | run 7, `signoff run` |
| Synthesis gate | +188.6 ps (20%) | +194.6 ps, met | run 7 |
| Global placement gate | +113.2 ps (12%) | +130.1 ps, met (+124.4 ps after detailed placement) | run 7 |
| Clock tree gate | +56.6 ps (6%) | +21.4 ps, **not met** | run 7 |
| Routed gate | 0 ps, extracted, OCV | +16.6 ps routed, +17.0 ps final, met (global route +15.3 ps, **not met** against the tree's 6%) | run 7 |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | run 7, `signoff run` |
| `turn_cycles` | at most 13 | 12 | run 7, `signoff run` |
| Cells | synthesis at most 100,000 | 85,962 synthesized, 91,537 routed (fill, decap and taps aside) | run 7 |
| SLVT share | at most 25% | 0.5% synthesized, 5.7% routed | run 7 |
| Outline and utilization | 4:3, 52% at RTL freeze, outline fixed since | die 215.784 x 162.000 um (goal met); 52.5% at the floorplan (`check-utilization`) | run 7 |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF | run 7, `signoff run` |
| Static IR drop | 2% per rail | within the limit (ir passes) | run 7, `signoff run` |
| Power on the workload | | 102.9 mW | run 7, `signoff run` |
| Routing and DRC | no marker | routing and drc pass | run 7, `signoff run` |
| RC correlation | total C 5%, 90% of nets over 20 um within 15%, WNS 25 ps | +7.06%, 70.0%, 1.3 ps: **two of three not met** | run 7, `check-rc` |
| Hold buffers | | 2,471 (4,542 in run 6) | run 7 |

## RTL freeze

The RTL was frozen at 4e8b6ec. Since then it changed once, for reasons from
the synthesis gate report: the md_ ports are registered at the pins by
half-rate slices (`rtl/input_slice.sv`, `rtl/output_slice.sv`), as the
interface document now says (963b043). Any further RTL change needs a reason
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
final database. Single stages are `make synth`, `floorplan`, `tap`, `pdn`,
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

The hand-off views of run 7 are committed in `views/` (LEF abstract, and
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

Run 7's first whole `signoff run` failed only on the three rows that
`signoff/pending` still carried from run 6 (slack, electrical and rtl, each
reported as matching nothing) and on an unread-input allowance that no longer
matched. Both are removed; the list of pending rows is now empty.
The whole `signoff run --record` on run 7's GDS with that configuration then
ended SIGNOFF PASS (28 checks passed; lock, frozen, antenna, levels, faults
and record not applicable, lock because the clean clone has no locked limits
beside it; `signoff run --only lock` passes in the project). It wrote
`runs/signoff.csv`. Our own checks on run 7's final database passed: scan
shift, capture and unload on all eight chains, four-state reset, utilization,
SLVT, the timing model and the abstract, with their bad cases failing as
expected.

Closed:
- Timing at every corner on the extracted final database, slew and
  capacitance, and logic equivalence with the RTL (rtl) and with the
  synthesized netlist (equiv), as well as drc, lvs, routing, gatesim, clocks,
  IR drop, power, grid, macros, placement, crossings, sdc, constrained,
  exceptions, size, goals (die area included) and rebuilt views.
- The synthesis, placement and routed gates.
- The ECO stage runs unattended inside `make`; on run 7 it had one slew
  buffer to insert and routed clean.
- Hand-off views with our own checks: the timing model in a one-cell top
  against the block at SS and FF (within 10 ps on every port group), and the
  LEF abstract read back (outline, pin edges and layers, M9 supplies, cover,
  two copies abutted).
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial.
- `.ci/run` passed from a clean clone with an empty HOME at c860b84.

Open:
- Stage gates: the tree gate (+21.4 ps against +56.6 ps) and the same 6% at
  global routing (+15.3 ps). The causes are in `runs/run7_closure.rst`: hold
  buffers on the `md_req_data` input paths, bank read to lane paths with
  hold buffers and a lane clock ahead of the bank read clock, and a setup
  margin at global routing below the gate.
- RC correlation: total capacitance +7.06% (limit 5%) and 70.0% of the long
  nets within 15% (limit 90%); the WNS figure is met (1.3 ps). The fitted
  values come from run 6 and were not refitted on run 7.
- Dead logic: with the units mapped apart, the request slice keeps 42 flops
  for the reserved request bits 92 to 72, which nothing reads. A sweep after
  flattening would remove them, and the unread-input allowance would then
  return.
- Size: about twice the planned 50,000 cells at three lanes.
- The release run (`make signoff` from a clean checkout in one go, then
  `signoff run --release`) was not run: run 7 ran its stages with `make gds`
  and the views, checks and sign-off run as separate commands, and `make
  signoff` as a whole has not been run.

Known weaknesses of our own checks:
- The four-state check simulates the netlist that Yosys writes from the RTL,
  without assertions, for one reset with every input low.
- The scan check has no delays, uses one random pattern, and compares the
  capture with each flop's own D input, which tests the capture mechanics,
  not the logic.
- The RC correlation check reads the global routes kept in the routed
  database.
- The timing model check compares func mode at SS and FF only.
- The flow-mode multicycle on `scan_enable` and `test_mode` to `clk`
  registers has a written reason and no testbench assertion.
- The gate checks that catch the clock-gate mutants run in an extra bench,
  which does not count at a release; two surviving mutants (bit 17 of the
  group being read, the status shadow ignoring its acknowledge) are argued
  equivalent in the bench, not shown by a test.
