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

The picture shows the routed layout of release run 23 with M1 to M3, their
vias and the cell outlines hidden: the power straps on M5 to M9, the M4 to
M7 signal wiring of the lanes along the spine and of the SRAM banks along
the north and south edges. It is written by `scripts/layout_picture.py`
from the DEF of the ECO database, the final one before fill (the command
is in `runs/run22_kit_list_and_reset.rst`).

## Release 1.3

Release 1.3 is commit 72b7fd2, tagged `v1.3`; its notes are in
`doc/release_notes.rst`. Its figures come from run 23
(`runs/run22_kit_list_and_reset.rst`): `make signoff` in a clean checkout of
72b7fd2 beside the locked limits, into an empty build folder, in one
command: every stage to GDS, every stage gate (each of which fails the
target when missed), the hand-off views, the whole `signoff run --record`
and our own checks. Run 24 (`runs/run24_ci_and_release_repeat.rst`) is the
same command in a clean checkout of a53460c, and it gave the same
netlists, LEF abstract and figures and ended without error. Later commits
change documents, run records, the project's own rows in
`signoff/pending`, `runs/signoff.csv` (the figures that run 23 wrote, and
run 24 wrote again unchanged), the known-miss wrapper of `check-rc`
(71eb671), and CI's `check-floorplan` and the bad case of `check-spares`
(a53460c, 9cdb379), and no input of a stage.

The release changes, against release 1.2 (2421d26, tagged `v1.2`, run 16):

- **Configuration after a core reset.** The ring side of the configuration
  crossing raised its request while the core was in reset, and the first
  request header after the release took that stale set. It now starts no
  handshake, and withdraws one that the core has not answered, while it sees
  the core in reset (`rtl/config_sync.sv`; interface, section Configuration
  crossing). The testbench run `reset_config` covers the bring-up order and
  a core reset during operation, and `check-bench-bad` shows it failing on the
  unrepaired node.
- **The kit's don't-use list.** The technology setup keeps the platform's
  bars on the fractional drives (`*x1p*`, `*xp*`) and lifts only the scan
  twins and the clock gates that full scan and the lane and bank gates need
  (flow document, section Technology setup). The cells grew, and the
  floorplan's utilization with them (a listed miss, below).
- **Stage gates that fail.** A missed gate fails its report target, and so
  `make signoff` and CI; nothing prints a miss and goes on.
- **Spare cells** in the base layers: 73 groups of 13 spare gates, each with
  its own tie cell, on a 20 um grid (specification, section Spare cells).
  949 spares, 1.11% of the other standard cells.
- **The tree's last setup pass** runs in a session of its own
  (`flow/cts_setup.tcl`).

`make signoff` in run 23 ended with an error from `check-rc` alone: the
long-net figure is a listed miss, but the check's known-miss wrapper did not
take the check's own summary line (`FAIL rc_correlation: 1 of 4 checks
failed`). The wrapper was mended in 71eb671, and in run 24 both own known
misses were waived by their rows and `make signoff` ended without error.

`signoff run --release` was not run, because items of the project's own are
open (below and in `signoff/pending` under the key `flow`, which the
sign-off command leaves to the project). Release 1.2 is 2421d26 (run 16),
1.1 is 6a9caf3 (run 14) and 1.0 is 8c05eee (run 12).

The functional ECO of erratum 1 (specification, section Errata) was carried
out on the spare cells of run 17 at commit f86947c: the patches in `eco/`,
`mk/functional_eco.mk`, `flow/functional_eco_*` and
`signoff/bipred_search_eco.toml` run at that commit (flow document, section
Functional ECO in the metal layers). The base has changed since, so the
Makefile no longer includes them, and neither `make signoff` nor CI runs them.

## Targets and results

| Target | Limit | Run 23 (release 1.3, 72b7fd2) | Run 16 (release 1.2, 2421d26) |
|---|---|---|---|
| Clock, setup | 943 ps at SS, extracted, 5% OCV | +61.0 ps at SS (sign-off), +135.7 ps at TT, +166.1 ps at FF | +68.8 ps at SS, +140.9 ps at TT, +179.6 ps at FF |
| Hold | 0 at every corner | +25.5 ps at SS, +13.9 ps at TT, +6.8 ps at FF | +26.6 ps at SS, +15.8 ps at TT, +10.0 ps at FF |
| Synthesis gate | +188.6 ps (20%) | +195.3 ps, met | +194.6 ps, met |
| Global placement gate | +113.2 ps (12%) | +130.0 ps, met (+127.0 ps after detailed placement) | +130.0 ps, met |
| Clock tree gate | +56.6 ps (6%) | +59.4 ps, met | +65.2 ps, met |
| Global route (6%) | +56.6 ps | +75.7 ps, met, no overflow | +71.3 ps, met |
| Routed gate | 0, extracted, OCV | +60.9 ps routed, +61.0 ps final; +61.0 ps in sign-off; met | +68.2 ps routed, +68.8 ps final |
| RC: total capacitance | within 5% | -0.93%, met | +0.46%, met |
| RC: nets over 20 um within 15% | at least 90% | 62.9% of 7,162, **not met** (a listed miss) | 65.0%, **not met** |
| RC: WNS estimate to extracted | within 25 ps | 14.1 ps, met | 3.1 ps, met |
| Timing model against the block (our check) | within 10 ps a port, SS and FF | largest 7.9 ps, met | largest 6.4 ps, met |
| `lane_cycles_per_candidate` | at most 17.0 | 16.58 | 16.58 |
| `turn_cycles` | at most 13 | 12 | 12 |
| Cells | synthesis at most 100,000 | 85,797 synthesized, 90,161 routed (fill, decap and taps aside) | 84,618 synthesized, 89,225 routed |
| SLVT share | at most 25% | 3.4% synthesized, 10.5% routed | 0.5% synthesized, 7.3% routed |
| Outline and utilization | 4:3, 52% at RTL freeze | die 215.784 x 162.000 um (goal met); 56.5% at the floorplan, **not met** (`check-utilization`, a listed miss) | the same die; 52.0% at the floorplan |
| Slew and capacitance | Liberty and SDC limits | no pin over at SS, TT or FF in either mode (worst 0.266 ns against 0.32 ns) | no pin over (worst 0.287 ns) |
| Static IR drop | 2% per rail | 1.42%, ir passes | 1.41% |
| Power on the workload | | 112.6 mW | 104.4 mW |
| Routing, DRC, LVS | no marker | pass | pass |

The release column comes from run 23's stage gates (`flow/stage_report.tcl`),
its whole `signoff run`, and `make check-rc` and `make check-timing-model`
on its routed database and views. The stage reports and the stages that
repair after the tree read the SDC a second time once the stage's
parasitics are in place, so that the port budgets count from the register
that sign-off picks. The tree gate's worst path is the `md_res_ready` port
path into `u_result_slice.out_valid` (+59.4 ps; the next endpoint +76.9 ps).

## RTL freeze

The RTL was frozen at 4e8b6ec. Since then it changed once, for reasons from
the synthesis gate report: the md_ ports are registered at the pins by
half-rate slices (`rtl/input_slice.sv`, `rtl/output_slice.sv`), as the
interface document now says (943e431). Release 1.3 changes
`rtl/config_sync.sv` for a failing test: the ring side no longer starts or
keeps a configuration handshake while the core is in reset (30d0d2d).
Any further RTL change needs a reason from a report, a review finding or a
failing test. Erratum 1 changes no file in `rtl/`: it is a patch in `eco/`,
for the sources of f86947c.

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
`mk/functional_eco.mk`; the present Makefile does not.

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

Closed, on run 23 (the release run at 72b7fd2) and run 24 (the same at a53460c):
- Every check of the sign-off command: timing at every corner in both modes
  on the extracted final database, slew and capacitance, equivalence with
  the RTL (rtl) and the synthesized netlist (equiv), gatesim, bench (with
  the run `reset_config`), coverage, mutants, drc, lvs, routing, clocks,
  crossings, IR drop, power, grid, macros, placement, sdc, constrained,
  exceptions, size, goals (die area included), rebuilt views and the locked
  limits (lock).
- Every stage gate, enforced: synthesis, global and detailed placement, the
  tree, global routing, routed and final, each met at SS in the functional
  mode.
- The first request header after a core reset takes the ring's registers as
  they stand after the release (testbench run `reset_config`, both cases).
- The technology setup bars what the kit bars, but for the scan twins and
  the clock gates, with the reason in the flow document.
- Spare cells: 949 spares in 73 groups, 1.07% of the other standard cells of
  the final database, by function nand2 146, nor2 146, inv 146, aoi21 73,
  oai21 73, ao22 73, xor2 73, xnor2 73, buf 73, sdff 73, with 73 ties.
  Every unit's registers have a group within 25 um (100% of each unit's
  registers, 3 to 52 groups a unit). `check-spares` passes on the final
  database, and the eight scan chains leave the 73 spare flops off.
- RC correlation: total capacitance and the WNS figure.
- The ECO stage runs unattended inside `make` (22 hold buffers on run 23, 44 nets routed again, no violation).
- Our own checks on the release's final database and views: scan shift,
  capture and unload on all eight chains, the four-state reset, SLVT
  (10.5%), the spare cells, the LEF abstract read back by `check-abstract`,
  and the timing model (`check-timing-model`: each interface group of a
  one-cell top with the block's Liberty view within 1.0 ps in setup and
  7.8 ps in hold of the block at SS and FF, the largest port difference
  7.9 ps, `load_data[19]` hold at SS, against 10 ps); every bad case fails
  as expected. `check-utilization` and `check-rc` fail on their listed
  items only (below).
- The flow hand-over: `doc/flow.rst`, the technology settings split from the
  block's own, and the satd_lane reuse trial (`runs/reuse_satd_lane.rst`).
- CI: `.ci/run` passed in a clean clone of 9cdb379 into an empty build
  folder (105 minutes, run beside run 24), with `check-floorplan` and
  `check-utilization` passing on the floorplan as known misses and every
  bad case failing as expected (`runs/run24_ci_and_release_repeat.rst`).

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
- RC correlation, long nets: 62.9% of 7,162 nets within 15% against 90%. One value per layer reaches at
  most 76.5% on this block (record of run 8, section RC correlation),
  because coupling varies along the nets; the least-squares fit of run 6,
  the fit with the total held of run 8 and a fit to the detailed route's own
  lengths each fall short.

Open in the README only:
- Release 1.4 (erratum 1 by a metal-only ECO on the spares of release 1.3):
  not made. The ECO stages ran on run 17's database at f86947c; they were
  not run on release 1.3's base, whose spare masters changed.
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
  design's bench (23, 91 and 106 of run 23's draw): bit 17 of the group
  being read, `ring_reset` inverted in the ring side's pending send, and the
  status shadow ignoring its acknowledge. The second keeps a send pending
  at all times, so the registers go out again and again with their current
  values, which only the staging latency could show, and that stays within
  the interface's 12 periods. All three are argued invisible at the ports,
  not shown by a test.
- `known_miss.sh` passes a listed check only when every FAIL line names the
  listed item, so it relies on each check printing its failures as
  `FAIL ITEM:` lines.
