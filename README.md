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

![Placed layout](runs/placed.png)

The picture shows the detailed placement of run 4: the temporal banks along
the north edge, the disparity banks along the south edge, the source pairs at
the east end of each row, and the logic spine between them.

## Targets and results

Figures come from commit f5889da (run 4 in `runs/runs.csv` for the flow,
and `make verify` for the testbench). Timing is at SS with scan flops, clock
gates, 5% OCV and 30 ps uncertainty, with ideal clocks and placement
parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 943 ps at SS | placed WNS +101.1 ps, TNS 0 | run 3, detailed placement |
| Synthesis gate | +188.6 ps | +86.5 ps, **not met** | run 3, synthesis |
| Global placement gate | +113.2 ps | +98.4 ps, **not met** | run 3, global placement |
| Placed design against that gate | within 5% of the period (+66.1 ps) | +101.1 ps, 12.1 ps short of the gate (1.3% of the period), met | run 3, detailed placement |
| `lane_cycles_per_candidate` | at most 17.0 | 16.580 | testbench `workload` |
| `turn_cycles` | at most 13 | 12 | testbench `workload` |
| Cells (routed netlist, about 50,000 planned) | synthesis at most 100,000 | 85,524 synthesized, 93,805 placed | run 3 |
| SLVT share | at most 25% | 16.3% placed | run 3 |
| Utilization at the floorplan | 52%, 4:3 outline | 52.4% after the scan swap, core 211.896 x 157.680 um, die 216.216 x 162.000 um | run 3 |
| Coverage | 90% lines and branches | 99.5% lines, 97.8% branches | `make verify` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `make verify` |
| Static IR drop | 2% per rail | not measured yet | |
| RC correlation | 5%, 15%, 25 ps | not measured yet | |

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through `signoff`,
synthesis and our own stages through detailed placement with their timing
reports, the floorplan check together with its deliberate failure, and
`signoff run --early` on the placed database. Single stages are `make synth`,
`floorplan`, `tap`, `pdn`, `scan`, `gplace`, `dplace`, `report-synth`,
`report-gplace`, `report-dplace`, `check-floorplan` and `early`. A stage is
redone only when the content of its inputs changes.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout with its Python module, GNU make and Python 3. `build/` is where every
result goes.

## What is closed and what is open

Closed:
- Specification, interface, design review table (first review R1 to R15 and
  the second reading C1 to C5), reference model and RTL at full size.
- Testbench: nine runs pass on the RTL, with the throughput and turn figures
  inside their limits, coverage and mutants above their bars.
- Constraints by mode, technology setup, ORFS synthesis at the slow corner,
  and our own floorplan, power grid, tap, scan swap and placement stages.
- `signoff run --early` on the placed database passes lock, placement (taps),
  sdc, constrained and exceptions.

Open:
- The synthesis and placement setup gates are not met (+86.5 and +98.4 ps
  against +188.6 and +113.2). The worst path is the result slice's output
  register, whose enable is the late `md_res_ready` from the east pins; the
  lanes follow at +124 ps after placement.
- The size is about twice the planned 50,000 cells at three lanes, the
  smallest count allowed (`runs/lanes_from_first_synthesis.rst`).
- No clock tree, routing, GDS, extraction, IR drop or RC correlation yet, so
  the whole `signoff run` has not been made. `signoff/pending` lists every
  check that needs the routed layout.
- Scan chains are not stitched: the flops are swapped to scan flops, with
  their scan inputs tied low. The scan shift simulation and the four-state
  reset simulation are not written yet.
- RTL freeze is not declared.
- Mutants that survive and cannot be shown at the ports: a source-pair clock
  gate enable stuck at 1, a window-bank gate's test enable stuck at 0, bit 17
  of the group being read inverted (read only at an odd count of cycles where
  it holds its true value), and the status shadow ignoring its
  acknowledge (never sampled in that window).
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The flow's own constraints (mode `flow`, used only for placement and
  repair) time `scan_enable` and `test_mode` over ten core cycles with a
  multicycle path, the timing that the `shift` mode gives them at sign-off.
  Sign-off itself holds them by case analysis in `func` and times them at
  10 ns in `shift`. No testbench assertion covers this exception.
