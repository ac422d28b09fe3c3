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

The picture shows the routed layout of run 25 with M1 to M3, their vias and
the cell outlines hidden: the power straps on M5 to M9, the M4 to M7 signal
wiring of the lanes along the spine and of the SRAM banks along the north and
south edges. Release run 26 gave the same netlists and figures. It is written
by `scripts/layout_picture.py` from the DEF of the ECO database, the final one
before fill (the command is in `runs/run22_kit_list_and_reset.rst`).

## Release 1.4

Release 1.4 is commit 6882884, tagged `v1.4`; its notes are in
`doc/release_notes.rst`. Its figures come from run 26
(`runs/run25_erratum_1.rst`): `make signoff` in a clean checkout of 6882884
beside the locked limits, into an empty build folder, in one command: every
stage to GDS, every stage gate (each of which fails the target when missed),
the hand-off views, the whole `signoff run --record` and our own checks.
Later commits change documents, run records, the project's own rows in
`signoff/pending` and `runs/signoff.csv` (the figures that run 26 wrote), and
no input of a stage.

The release changes, against release 1.3 (72b7fd2, tagged `v1.3`, runs 23 and
24):

- **Erratum 1 mended.** A ring write of 0 to VIEW stores 1, and other values
  are stored as written (specification, section Errata; interface, section
  Register ring). The ring node (`rtl/ring_node.sv`) and the reference model's
  register write, which the bench's register model uses, do this, and the
  testbench run `ring` writes 0 to VIEW, reads 1 back, and searches a block
  whose best pair depends on a neighbor disparity scaled to a view distance
  of 1 (86e34a7). That case fails on release 1.3's RTL.
- **A new layout.** The change went into the RTL, so the block was laid
  out anew by the same flow. The hand-off views are those of the new
  database; the LEF abstract is unchanged.

`signoff run --release` was not run, because items of the project's own are
open (below and in `signoff/pending` under the key `flow`, which the
sign-off command leaves to the project). Release 1.3 is 72b7fd2 (runs 23
and 24), 1.2 is 2421d26 (run 16), 1.1 is 6a9caf3 (run 14) and 1.0 is 8c05eee
(run 12).

The metal-only ECO stages (the patches in `eco/`, `mk/functional_eco.mk`,
`flow/functional_eco_*` and `signoff/bipred_search_eco.toml`) run at commit
f86947c, where they carried erratum 1 into run 17's base (flow document,
section Functional ECO in the metal layers). The sources carry that change
since 86e34a7, so the patches no longer apply to them. The Makefile does not
include these stages, and neither `make signoff` nor CI runs them.

## Targets and results

| Target | Limit | Run 26 (release 1.4, 6882884) | Run 23 (release 1.3, 72b7fd2) |
|---|---|---|---|
| Clock, setup | 943 ps at SS, extracted, 5% OCV | +67.8 ps at SS (sign-off), +146.8 ps at TT, +176.9 ps at FF | +61.0 ps at SS, +135.7 ps at TT, +166.1 ps at FF |
| Hold | 0 at every corner | +25.8 ps at SS, +16.0 ps at TT, +9.4 ps at FF | +25.5 ps at SS, +13.9 ps at TT, +6.8 ps at FF |
| Synthesis gate | +188.6 ps (20%) | +195.3 ps, met | +195.3 ps, met |
| Global placement gate | +113.2 ps (12%) | +130.0 ps, met (+127.4 ps after detailed placement) | +130.0 ps, met (+127.0 ps) |
| Clock tree gate | +56.6 ps (6%) | +77.4 ps, met | +59.4 ps, met |
| Global route (6%) | +56.6 ps | +86.2 ps, met, no overflow | +75.7 ps, met |
| Routed gate | 0, extracted, OCV | +67.8 ps routed, +67.8 ps final; +67.8 ps in sign-off; met | +60.9 ps routed, +61.0 ps final |
| RC: total capacitance | within 5% | -0.66%, met | -0.93%, met |
| RC: nets over 20 um within 15% | at least 90% | 62.9% of 6,966, **not met** (a listed miss) | 62.9% of 7,162, **not met** |
| RC: WNS estimate to extracted | within 25 ps | 18.4 ps, met | 14.1 ps, met |
| Timing model against the block (our check) | within 10 ps a port, SS and FF | largest 7.8 ps, met | largest 7.9 ps, met |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | 16.58 |
| `turn_cycles` | at most 13 | 12 | 12 |
| Cells | synthesis at most 100,000 | 85,800 synthesized, 90,905 routed (fill, decap and taps aside) | 85,797 synthesized, 90,161 routed |
| SLVT share | at most 25% | 3.4% synthesized, 8.0% routed | 3.4% synthesized, 10.5% routed |
| Outline and utilization | 4:3, 52% at RTL freeze | die 215.784 x 162.000 um (goal met); 56.5% at the floorplan, **not met** (`check-utilization`, a listed miss) | the same die; 56.5% at the floorplan |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF in either mode (worst 0.271 ns against 0.32 ns) | no pin over (worst 0.266 ns) |
| Static IR drop | 2% per rail | 1.42%, ir passes | 1.42% |
| Power on the workload | | 112.8 mW | 112.6 mW |
| Routing, DRC, LVS | no marker | pass | pass |

The release column comes from run 26's stage gates (`flow/stage_report.tcl`),
its whole `signoff run`, and `make check-rc` and `make check-timing-model`
on its routed database and views, all inside its `make signoff`. The stage
reports and the stages that repair after the tree read the SDC a second time
once the stage's parasitics are in place, so that the port budgets count
from the register that sign-off picks. The tree gate's worst path is the
`md_req_data` port path into `u_request_slice.pin_data[43]` (+77.4 ps). The
result port path into `u_result_slice.out_valid`, at +59.4 ps the worst in
run 23, reads +77.5 ps.

## RTL freeze

The RTL was frozen at 4e8b6ec. Since then it changed once, for reasons from
the synthesis gate report: the md_ ports are registered at the pins by
half-rate slices (`rtl/input_slice.sv`, `rtl/output_slice.sv`), as the
interface document now says (943e431). Release 1.3 changes
`rtl/config_sync.sv` for a failing test: the ring side no longer starts or
keeps a configuration handshake while the core is in reset (30d0d2d).
Release 1.4 changes `rtl/ring_node.sv` for erratum 1: a write of 0 to VIEW
stores 1 (86e34a7). Any further RTL change needs a reason from a report, a
review finding or a failing test.

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through `signoff`,
synthesis and our own stages through scan stitching with the gates of
synthesis and placement, which fail CI when missed, our own checks each
beside the deliberate failure that it must report (floorplan, four-state
reset, testbench faults, utilization, known misses, SLVT share, spare cells,
scan shift on the stitched placement), and `signoff run --early` on the
placed database.

`make signoff` runs every stage from a clean checkout to GDS, the stage
gates beside the hand-off views, and the whole `signoff run` beside our own
checks on the final database. Every part runs whatever the others give, and
the target fails if a gate, the views, the sign-off run or one of our own
checks failed. An own check whose miss stands in `signoff/pending` runs under
`scripts/known_miss.sh`: it prints its FAIL lines and `KNOWN MISS` with the
row's reason, and fails the target only if it fails on anything but the
listed item and its summary line, or passes while the row is still there. The stage gates have no such row: a
missed gate always fails. Single stages are `make synth`, `floorplan`, `tap`, `pdn`,
`scan`, `gplace`, `dplace`, `stitch`, `cts`, `grt`, `route`, `eco`, `finish`
and `gds`. Each saves a database under `build/flow/stages`, and a stage is
redone only when the content of its inputs changes. The gates are
`report-synth` to `report-final`, and they fail when the slack is short of
20% of the period after synthesis, 12% after placement, 6% after the tree,
and 0 once routed, or when SLVT is over 25% of the cells.
`make views` writes the hand-off views into `build/views`: the GDS, a LEF
abstract, the netlists, the SPEF, one Liberty view per corner (each written
in an OpenROAD session of its own, from `constraints/views.sdc`, which drops
the drive cells), and the SDC of each mode.

Our own checks are `check-floorplan`, `check-four-state`, `check-bench-bad`,
`check-scan`, `check-utilization`, `check-slvt`, `check-spares`, `check-rc`,
`check-timing-model` and `check-abstract`, each with a `-bad` target (or
bad cases) that runs it on a broken input from `tests/cases` and passes only
if the check fails for the expected reason. `check-known-miss-bad` does the
same for `scripts/known_miss.sh` (a listed check that passes, an unlisted one
that fails, and a listed one that also fails on its input). The scan bench also asserts the
condition behind the flow's multicycle on the test pins (every change of
`scan_enable` or `test_mode` lies between `clk` edges at least ten core
periods apart), and `check-scan-assert-bad` adds a `clk` edge a core period
before capture and must fail on that line alone.

The functional ECO's stages (`eco-source`, `eco-synth`, `eco-patch`,
`eco-apply`, `eco-gds`, `eco-report` and `eco-compare`, outputs under
`build/eco`) run at commit f86947c, whose Makefile includes
`mk/functional_eco.mk` and whose sources the patches in `eco/` fit; the
present Makefile does not include them.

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

Closed, on run 26 (the release run at 6882884) and run 25 (the same layout
from a clean checkout of 86e34a7, before its views were committed):
- Every check of the sign-off command: timing at every corner in both modes
  on the extracted final database, slew and capacitance, equivalence with
  the RTL (rtl) and the synthesized netlist (equiv), gatesim, bench (with
  the runs `reset_config` and `ring`), coverage, mutants, drc, lvs, routing,
  clocks, crossings, IR drop, power, grid, macros, placement, sdc,
  constrained, exceptions, size, goals (die area included), rebuilt views
  and the locked limits (lock).
- Every stage gate, enforced: synthesis, global and detailed placement, the
  tree, global routing, routed and final, each met at SS in the functional
  mode.
- Erratum 1: a ring write of 0 to VIEW stores 1; the bench's case fails on
  release 1.3's RTL and passes on this one (`runs/run25_erratum_1.rst`).
- The first request header after a core reset takes the ring's registers as
  they stand after the release (testbench run `reset_config`, both cases).
- The technology setup bars what the kit bars, but for the scan twins and
  the clock gates, with the reason in the flow document.
- Spare cells: 936 spares in 72 groups, 1.04% of the other standard cells of
  the final database, by function nand2 144, nor2 144, inv 144, aoi21 72,
  oai21 72, ao22 72, xor2 72, xnor2 72, buf 72, sdff 72, with 72 ties.
  Every unit's registers have a group within 25 um (100% of each unit's
  registers, 3 to 44 groups a unit). `check-spares` passes on the final
  database, and the eight scan chains leave the 72 spare flops off.
- RC correlation: total capacitance and the WNS figure.
- The ECO stage runs unattended inside `make`: in runs 25 and 26 its first
  attempt stopped on a pin without access (DRT-1231), and the second, with
  that cell's nets rerouted, added 29 hold buffers and routed 62 nets again
  with no violation.
- Our own checks on the release's final database and views: scan shift,
  capture and unload on all eight chains, the four-state reset, SLVT
  (8.0%), the spare cells, the LEF abstract read back by `check-abstract`,
  and the timing model (`check-timing-model`: each interface group of a
  one-cell top with the block's Liberty view within 1.2 ps in setup and
  5.2 ps in hold of the block at SS and FF, the largest port difference
  7.8 ps, `load_data[90]` hold at SS, against 10 ps); every bad case fails
  as expected. `check-utilization` and `check-rc` fail on their listed
  items only (below).
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial (`runs/reuse_satd_lane.rst`).
- CI: `.ci/run` passed in a clean clone of 6937f63 (the RTL of release 1.4
  with its documents) into an empty build folder with an empty HOME (121
  minutes, beside run 25), with `check-floorplan` and `check-utilization`
  passing on the floorplan as known misses and every bad case failing as
  expected (`runs/run25_erratum_1.rst`).

Open (in `signoff/pending` under the key `flow`):
- Utilization at the floorplan: 56.5% against 52% within one point. The
  kit's bar on the fractional drives made the same RTL synthesize into
  11,286 um2 of cells, against 9,759 um2 in release 1.2 (+15.6%). The
  outline is fixed at RTL freeze by the limits, and downsizing every cell to
  the smallest allowed one of its function would free 83 um2 of the 1,330
  needed. `check-utilization` and CI's `check-floorplan` fail on it and pass
  only as a known miss. Of the cells counted, 364 um2 (1.1 points) are the 8,331 tie
  cells that hold the scan inputs low until the chains are stitched, and
  stitching removes every one (counted on run 23's databases).
- RC correlation, long nets: 62.9% of 6,966 nets within 15% against 90%. One value per layer reaches at
  most 76.5% on this block (record of run 8, section RC correlation),
  because coupling varies along the nets; the least-squares fit of run 6,
  the fit with the total held of run 8 and a fit to the detailed route's own
  lengths each fall short.

Open in the README only:
- Size: about 90,000 cells against the planned 50,000, at three lanes.
- `signoff run --release`, not run while an item is open.

Known weaknesses of our own checks and of the testbench:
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
- The run `reset_config` judges the configuration in use from one block's
  result in each case (each checks that the stale set gives another
  result). It runs one phase of `ring_clk` against `clk` in each case, and
  it does not time the 12-period rule counted from the rise of `rst_n`.
- The gate checks that catch the clock-gate mutants run in an extra bench,
  which does not count at a release. Three drawn mutants survive the
  design's bench (23, 91 and 106 of the draw in runs 23 and 25): bit 17 of the group
  being read, `ring_reset` inverted in the ring side's pending send, and the
  status shadow ignoring its acknowledge. The second keeps a send pending
  at all times, so the registers go out again and again with their current
  values, which only the staging latency could show, and that stays within
  the interface's 12 periods. All three are argued invisible at the ports,
  not shown by a test.
- `known_miss.sh` passes a listed check only when every FAIL line names the
  listed item, so it relies on each check printing its failures as
  `FAIL ITEM:` lines.
