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
is in `runs/run16_release.rst`).

## Release 1.2

Release 1.2 is commit 2421d26, tagged `v1.2`; its notes are
`doc/release_notes.rst`. Its figures come from run 16
(`runs/run16_release.rst`): `make signoff` in a clean checkout of
2421d26 beside the locked limits, into an empty build folder, in one
command: every stage to GDS, the gate reports, the hand-off views, the whole
`signoff run --record` and our own checks. The verdict: SIGNOFF PASS, 29
checks passed (lock and rebuilt among them); frozen, antenna, levels,
faults and record not applicable. Later commits change only documents, run
records and the project's own rows in `signoff/pending`.

`signoff run --release` was not run, because one of the project's own
targets is open: the long-net RC figure (listed below and in
`signoff/pending` under the key `flow`, which the sign-off command leaves
to the project).

The release changes, against release 1.1 (6a9caf3, tagged `v1.1`, run 14),
only the clock tree: a BUFx12 in SLVT at the `clk` pin, so that the block's
timing view is timed at the top as the block times itself
(`runs/run15_clock_pin_buffer.rst`), and the views that follow from it.
Release 1.0 is 8c05eee (tagged `v1.0`, run 12).

## Since release 1.2 (not released)

The main branch carries two pieces of work that are not released yet.

- **Spare cells in the base layers (toward release 1.3).** A stage after
  global placement (`flow/spares.tcl`, specification section Spare cells)
  places 67 groups of 13 spare gates with their own tie cell on a 20 um grid,
  871 spares or about 1% of the standard cells, and every unit's registers
  have a group within 25 um. `make check-spares` holds the final database to
  the plan. The tree gate with spares read +55.9 ps against +56.6 ps in run 20
  (31a553a, `runs/run17_spare_cells.rst`); the tree's last setup pass now runs in a
  session of its own (`flow/cts_setup.tcl`), and run 21 (3256273) met the
  tree gate at +74.7 ps and the global-route gate at +75.9 ps with it. The present
  flow has not been routed to the end, and no release run of 1.3 was made.
  Commit 82aa836, whose message calls it the release 1.3 commit, was not
  released: its release run (run 18) was stopped when run 17's tree gate was
  found short.
- **A metal-only functional ECO (toward release 1.4).** Erratum 1 of the
  specification (a ring write of 0 to VIEW stores 1) is a patch in `eco/`
  for a copy of the sources, with its own testbench case, and
  `mk/functional_eco.mk` carries it into the base's final database on spare
  cells alone, with its own sign-off configuration
  (`signoff/bipred_search_eco.toml`, with a `[frozen]` table). On run 17's
  final database (82abe95 to 28b53a4, spare flops unclocked) it took four spares, changed no cell, kept M7 to M9 as
  they were and passed the sign-off equivalence and frozen checks (flow
  document, section Functional ECO in the metal layers). It is not yet part
  of `make signoff`.

The figures of this section come from runs 17 to 21, seeded builds whose
commits `runs/runs.csv` gives; those of the tables below are release 1.2's,
from run 16 at 2421d26.

`views/` holds release 1.2's views. With the present flow, `make signoff`
would fail the rebuilt check against them, and the tree gate, until a views
run of the present flow is committed.

## Targets and results

| Target | Limit | Run 16 (release 1.2, 2421d26) | Run 14 (release 1.1, 6a9caf3) |
|---|---|---|---|
| Clock, setup | 943 ps at SS, extracted, 5% OCV | +68.8 ps at SS (sign-off), +140.9 ps at TT, +179.6 ps at FF | +61.4 ps at SS, +144.3 ps at TT, +181.7 ps at FF |
| Hold | 0 at every corner | +26.6 ps at SS, +15.8 ps at TT, +10.0 ps at FF | +26.6 ps at SS, +15.8 ps at TT, +10.0 ps at FF |
| Synthesis gate | +188.6 ps (20%) | +194.6 ps, met | +194.6 ps, met |
| Global placement gate | +113.2 ps (12%) | +130.0 ps, met (+125.3 ps after detailed placement) | +130.0 ps, met |
| Clock tree gate | +56.6 ps (6%) | +65.2 ps, met | +63.7 ps, met |
| Global route (6%) | +56.6 ps | +71.3 ps, met, no overflow | +73.8 ps, met |
| Routed gate | 0, extracted, OCV | +68.2 ps routed, +68.8 ps final; +68.8 ps in sign-off; met | +59.9 ps routed, +61.4 ps final |
| RC: total capacitance | within 5% | +0.46%, met | +0.58%, met |
| RC: nets over 20 um within 15% | at least 90% | 65.0%, **not met** | 64.7%, **not met** |
| RC: WNS estimate to extracted | within 25 ps | 3.1 ps, met | 13.9 ps, met |
| Timing model against the block (our check) | within 10 ps a port, SS and FF | largest 6.4 ps, met | 16.2 ps, **not met** |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | 16.58 |
| `turn_cycles` | at most 13 | 12 | 12 |
| Cells | synthesis at most 100,000 | 84,618 synthesized, 89,225 routed (fill, decap and taps aside) | 84,618 synthesized, 89,307 routed |
| SLVT share | at most 25% | 0.5% synthesized, 7.3% routed | 0.5% synthesized, 7.3% routed |
| Outline and utilization | 4:3, 52% at RTL freeze | die 215.784 x 162.000 um (goal met); 52.0% at the floorplan (`check-utilization`) | the same |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF in either mode (worst 0.287 ns against 0.32 ns) | no pin over (worst 0.277 ns) |
| Static IR drop | 2% per rail | 1.41%, ir passes | 1.41% |
| Power on the workload | | 104.4 mW | 104.4 mW |
| Routing, DRC, LVS | no marker | pass | pass |

The release column comes from run 16's `flow/stage_report.tcl` gates, its
whole `signoff run`, and `make check-rc` and `make check-timing-model` on its
routed database and views. The stage reports and the stages that repair
after the tree read the SDC a second time once the stage's parasitics are
in place, so that the port budgets count from the register that sign-off
picks. On run 16 the final report and sign-off agree on the worst path
(+68.8 ps at SS on `u_lane[2].horizontal[172]`).

## RTL freeze

The RTL was frozen at 4e8b6ec. Since then it changed once, for reasons from
the synthesis gate report: the md_ ports are registered at the pins by
half-rate slices (`rtl/input_slice.sv`, `rtl/output_slice.sv`), as the
interface document now says (943e431). Any further RTL change needs a reason
from a report, a review finding or a failing test. Erratum 1 changes no file
in `rtl/`: it is a patch in `eco/` that make applies to a copy.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through `signoff`,
synthesis and our own stages through scan stitching with their timing
reports, our own checks each beside the deliberate failure that it must
report (floorplan, four-state reset, utilization, SLVT share, scan shift on
the stitched placement), and `signoff run --early` on the placed database.

`make signoff` runs every stage from a clean checkout to GDS, the stage
gates beside the hand-off views, and the whole `signoff run` beside our own
checks on the final database; our own checks run whatever the sign-off run
gives, each of them even when another fails, and the target fails if
anything failed. Single stages are `make synth`, `floorplan`, `tap`, `pdn`,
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
`check-scan`, `check-utilization`, `check-slvt`, `check-spares`, `check-rc`,
`check-timing-model` and `check-abstract`, each with a `-bad` target (or
bad cases) that runs it on a broken input from `tests/cases` and passes only
if the check fails for the expected reason. The scan bench also asserts the
condition behind the flow's multicycle on the test pins (every change of
`scan_enable` or `test_mode` lies between `clk` edges at least ten core
periods apart), and `check-scan-assert-bad` adds a `clk` edge a core period
before capture and must fail on that line alone.

The functional ECO's stages are `eco-source`, `eco-synth`, `eco-patch`,
`eco-apply`, `eco-gds`, `eco-report` and `eco-compare` (outputs under
`build/eco`), on the base's final database.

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

Closed, on run 16 (the release run at 2421d26):
- Every check of the sign-off command: timing at every corner in both modes
  on the extracted final database, slew and capacitance, equivalence with
  the RTL (rtl) and the synthesized netlist (equiv), gatesim, bench,
  coverage, mutants, drc, lvs, routing, clocks, crossings, IR drop, power,
  grid, macros, placement, sdc, constrained, exceptions, size, goals (die
  area included), rebuilt views and the locked limits (lock).
- All four stage gates of the requirements at SS in the functional mode:
  synthesis, placement, the tree and global routing, and the routed gate.
- RC correlation: total capacitance and the WNS figure.
- The ECO stage runs unattended inside `make` (15 hold buffers and 2 slew buffers on run 16, routed clean).
- Our final stage report and sign-off agree on the worst setup path at SS.
- Our own checks on the release's final database and views: scan shift,
  capture and unload on all eight chains, the four-state reset, utilization
  (52.0%), SLVT (7.3%), and the LEF abstract read back by `check-abstract`
  (outline, every pin on its planned edge and layer, M9 supplies, cover, two
  copies abutted); every bad case fails as expected.
- The timing model check (`check-timing-model`): each interface group of a
  one-cell top with the block's Liberty view (`load_`, `md_` requests and
  results, `ring_`, test pins) reads within 1.0 ps in setup and 4.3 ps in
  hold of the block at SS and FF, the largest port difference 6.4 ps
  (`load_data[43]` hold at SS) against a tolerance of 10 ps; its bad case
  (a view without `md_req_valid`'s checks) fails as expected. In release
  1.1 the clock port groups read up to 16.2 ps apart: the view lumped the
  long port net into an 18.5 fF clock pin (record of run 11, section The
  timing model's offset), and the buffer at the pin takes that net off it.
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial (`runs/reuse_satd_lane.rst`).
- `.ci/run` passed from a clean clone with an empty HOME at 77fe039
  (release 1.2's README and notes) in 87 minutes. It was not run on the
  present main branch, whose CI also runs the spare stage and check, and a
  second scan simulation for the assertion's bad case (about 20 minutes).

On the main branch since release 1.2 (runs 17 to 20, seeded builds, not
release runs; `runs/run17_spare_cells.rst`):
- Spare cells: 871 spares in 67 groups, `check-spares` passing on the tree's
  database with every spare flop clocked, and its bad case failing on all
  three disturbed spares; the eight chains unchanged, with the spare flops
  off them.
- The hold-buffer counts: the hold repair restarts its count with each pass
  and logs only the last (710 printed where 1,520 went in), so the records
  and the flow document now count the database.
- The ECO stage's DRT-1231: the stage now stops, lists the cell, and make
  runs it afresh with that cell's nets rerouted; run 17's second attempt
  routed clean.
- Erratum 1 and its testbench case: the case fails on release 1.2's RTL
  (VIEW reads 0 after a write of 0) and passes on the patched copy with
  every run; coverage 99.5% of lines and 97.8% of branches, mutants 96.7%
  (control 95.0%) on the patched copy.

Open (also in `signoff/pending` under the key `flow`):
- RC correlation, long nets: 65.0% of 6,450 nets within 15% against 90%. One
  value per layer reaches at most 76.5% on this block (record of run 8,
  section RC correlation), because coupling varies along the nets; the
  least-squares fit of run 6, the fit with the total held of run 8 and a
  fit to the detailed route's own lengths each fall short.

Open in the README only:
- The tree gate with spare cells: +55.9 ps against +56.6 ps in run 20, on
  the `md_res_ready` port path, which the tree stage's own session had read
  at +95 ps. A fresh session on that database read +57.0 ps, and its sizing
  pass reached +74.7 ps. That pass is now its own stage, and run 21 met the
  tree and global-route gates with it (+74.7 and +75.9 ps), but the present
  flow has not been run through detailed routing. Why the long session
  reads the path better was not found.
- Release 1.3 (base with spares): no views run and no release run of the
  present flow. The routed and final gates and the sign-off run were last
  taken on run 17, whose spare flops were not clocked (+59.1 and +59.6 ps).
- Release 1.4 (erratum 1 by a metal-only ECO): not in `make signoff`, no
  release run; the ECO's detailed route also rewired 26 untouched nets, so
  M1 to M6 and V1 to V5 changed; the spare flops and the ECO's handling of
  DRT-1231 in its own route are untested.
- Size: about 90,000 cells against the planned 50,000, at three lanes.
- `signoff run --release`, not run while an item is open.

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
- The scan bench's assertion for the test-pin multicycle checks the gaps
  between `clk` edges around each change, but its stimulus changes
  `scan_enable` 8 ns after a `clk` edge, where the flow SDC's input delay is
  377 ps, and `test_mode` never changes in it (0 changes checked).
- The scan bench's count of unknown D values at capture depends on an
  Icarus 13 fault (`$isunknown` on a variable-indexed element of an
  unpacked array), seen in the bad case's build; pass and fail are not
  affected.
- The gate checks that catch the clock-gate mutants run in an extra bench,
  which does not count at a release; two surviving mutants (bit 17 of the
  group being read, the status shadow ignoring its acknowledge) are argued
  equivalent in the bench, not shown by a test.
