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

The picture shows the routed layout of the release run with M1 to M3, their
vias and the cell outlines hidden: the power straps on M5 to M9, the M4 to
M7 signal wiring of the lanes along the spine and of the SRAM banks along
the north and south edges. It is written by `scripts/layout_picture.py`
from the DEF of the ECO database, the final one before fill (the command
is in `runs/run14_release.rst`).

## Release 1.1

Release 1.1 is commit 6a9caf3, tagged `v1.1`; its notes are
`doc/release_notes.rst`. Its figures come from run 14
(`runs/run14_release.rst`): `make signoff` in a clean checkout of
6a9caf3 beside the locked limits, into an empty build folder, in one
command: every stage to GDS, the gate reports, the hand-off views, the whole
`signoff run --record` and our own checks. The verdict: SIGNOFF PASS, 29 checks passed (lock and rebuilt among them); frozen, antenna, levels, faults and record not applicable. Later commits change
only documents, run records and the project's own rows in `signoff/pending`.

`signoff run --release` was not run, because two of the project's own
targets are open (listed below and in `signoff/pending` under the key
`flow`, which the sign-off command leaves to the project).

The release changes, against release 1.0 (8c05eee, tagged `v1.0`, run 12),
only the way the stages after the clock tree read the constraints: they pick
the port budgets' reference register on their own parasitics, as sign-off
does, which meets the global-route gate (`runs/run13_reference_register.rst`),
and the views that follow from it. An earlier candidate, dbffc43, took its
figures from run 9 and had no single release run.

## Targets and results

| Target | Limit | Run 14 (release 1.1, 6a9caf3) | Run 12 (release 1.0, 8c05eee) |
|---|---|---|---|
| Clock, setup | 943 ps at SS, extracted, 5% OCV | +61.4 ps at SS (sign-off), +144.3 ps at TT, +181.7 ps at FF | +39.3 ps at SS, +123.3 ps at TT, +165.8 ps at FF |
| Hold | 0 at every corner | +26.6 ps at SS, +15.8 ps at TT, +10.0 ps at FF | +26.7 ps at SS, +15.9 ps at TT, +9.8 ps at FF |
| Synthesis gate | +188.6 ps (20%) | +194.6 ps, met | +194.6 ps, met |
| Global placement gate | +113.2 ps (12%) | +130.0 ps, met (+125.3 ps after detailed placement) | +130.0 ps, met |
| Clock tree gate | +56.6 ps (6%) | +63.7 ps, met | +63.7 ps, met |
| Global route (6%) | +56.6 ps | +73.8 ps, met, no overflow | +49.5 ps, not met |
| Routed gate | 0, extracted, OCV | +59.9 ps routed, +61.4 ps final; +61.4 ps in sign-off; met | +41.9 ps routed, +39.3 ps final |
| RC: total capacitance | within 5% | +0.58%, met | +0.55%, met |
| RC: nets over 20 um within 15% | at least 90% | 64.7%, **not met** | 64.8%, **not met** |
| RC: WNS estimate to extracted | within 25 ps | 13.9 ps, met | 11.9 ps, met |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | 16.58 |
| `turn_cycles` | at most 13 | 12 | 12 |
| Cells | synthesis at most 100,000 | 84,618 synthesized, 89,307 routed (fill, decap and taps aside) | 84,618 synthesized, 89,550 routed |
| SLVT share | at most 25% | 0.5% synthesized, 7.3% routed | 0.5% synthesized, 7.3% routed |
| Outline and utilization | 4:3, 52% at RTL freeze | die 215.784 x 162.000 um (goal met); 52.0% at the floorplan (`check-utilization`) | the same |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF in either mode (worst 0.277 ns against 0.32 ns) | no pin over |
| Static IR drop | 2% per rail | 1.41%, ir passes | 1.41% |
| Power on the workload | | 104.4 mW | 104.4 mW |
| Routing, DRC, LVS | no marker | pass | pass |

The release column comes from run 14's `flow/stage_report.tcl` gates, its
whole `signoff run` and `make check-rc` on its routed database. The stage
reports and, from release 1.1, the stages that repair after the tree read
the SDC a second time once the stage's parasitics are in place, so that the
port budgets count from the register that sign-off picks. On run 14 the
final report and sign-off agree on the worst path (+61.4 ps on
`u_lane[2].residual[61]`).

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
final database; our own checks run whatever the sign-off run gives, each of
them even when another fails, and the target fails if anything failed. Single stages are `make synth`, `floorplan`, `tap`, `pdn`,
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

The hand-off views of the release are committed in `views/` (LEF abstract, and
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

Closed, on run 14 (the release run at 6a9caf3):
- Every check of the sign-off command: timing at every corner in both modes
  on the extracted final database, slew and capacitance, equivalence with
  the RTL (rtl) and the synthesized netlist (equiv), gatesim, bench,
  coverage, mutants, drc, lvs, routing, clocks, crossings, IR drop, power,
  grid, macros, placement, sdc, constrained, exceptions, size, goals (die
  area included), rebuilt views and the locked limits (lock).
- All four stage gates of the requirements at SS in the functional mode:
  synthesis, placement, the tree and global routing, and the routed gate.
- RC correlation: total capacitance and the WNS figure.
- The ECO stage runs unattended inside `make` (13 hold buffers and 2 slew buffers on run 14, routed clean).
- Our final stage report and sign-off agree on the worst setup path at SS.
- Our own checks on the release's final database and views: scan shift,
  capture and unload on all eight chains, the four-state reset, utilization
  (52.0%), SLVT (7.3%), and the LEF abstract read back by `check-abstract`
  (outline, every pin on its planned edge and layer, M9 supplies, cover, two
  copies abutted); every bad case fails as expected.
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial (`runs/reuse_satd_lane.rst`).
- `.ci/run` passed from a clean clone with an empty HOME at ccfa9ba (release
  1.0's records) in 88 minutes. Since then the commits changed the stages
  after the tree, views and documents; the stages and reports that `make ci`
  runs (through scan stitching, and the gates of synthesis and placement)
  read the same scripts as then.

Open (also in `signoff/pending` under the key `flow`):
- The timing model check (`check-timing-model`): the `load_`, `md_` and
  test port groups of a one-cell top read 11 to 16 ps from the block at SS
  and 12 ps at FF (tolerance 10 ps), setup better and hold worse at the
  top; `ring_` ports agree within 5 ps. The cause is established (record
  of run 11, section The timing model's offset): the view's clock pin is a
  lumped 18.5 fF, which the budgets' BUFx2 drives 12.8 ps slower at SS than
  the block's port net, where the wire's resistance shields its
  capacitance. A top that drives `clk` with the budgets' BUFx2 reads setup
  on those groups up to 16 ps better than the block does, which is the
  unsafe side, and hold 11 to 16 ps worse; a top should keep that much
  margin on the `load_` and `md_` ports until the view is mended. A clock buffer
  at the pin takes the wire off the pin: tried on run 10's tree (trial F)
  it cost 581 more hold buffers and left hold short, but with the stages of
  release 1.1 (trial H, record of run 13) it met the tree and global-route
  gates, and on its routed ECO database every group of the check agreed
  within tolerance (largest port difference 6.4 ps). That trial has not
  been through sign-off and is not in the release. Its bad case fails as
  expected.
- RC correlation, long nets: 64.7% of 6,444 nets within 15% against 90%. One
  value per layer reaches at most 76.5% on this block (record of run 8,
  section RC correlation), because coupling varies along the nets; the
  least-squares fit of run 6, the fit with the total held of run 8 and a
  fit to the detailed route's own lengths each fall short.
- Size: about 89,000 cells against the planned 50,000, at three lanes.
- `signoff run --release`, not run while items are open.

Known weaknesses of our own checks:
- The four-state check simulates the netlist that Yosys writes from the RTL,
  without assertions, for one reset with every input low.
- The scan check has no delays, uses one random pattern, and compares the
  capture with each flop's own D input, which tests the capture mechanics,
  not the logic.
- The RC correlation check reads the global routes kept in the routed
  database, and reads the SDC before the parasitics, so its two WNS figures
  count the port budgets from a reference register picked without wires
  (the same one for both; their difference is what it judges).
- The timing model check compares func mode at SS and FF only; TT and the
  shift mode are not compared.
- The flow-mode multicycle on `scan_enable` and `test_mode` to `clk`
  registers has a written reason and no testbench assertion.
- The gate checks that catch the clock-gate mutants run in an extra bench,
  which does not count at a release; two surviving mutants (bit 17 of the
  group being read, the status shadow ignoring its acknowledge) are argued
  equivalent in the bench, not shown by a test.
