Lane count from the first synthesis
===================================

The first synthesis (run 1, commit 60d99fd, ``LANES = 4``, settings of
``flow/config.mk`` at that commit) gave 105,840 cells and 12,208 um2, against
the plan of about 50,000 cells. The plan had assumed 8,000 cells a lane.

We measured the lane from the same RTL at three lane counts. A generic Yosys
synthesis (``synth -flatten``, no cell library) gave 72,118, 91,953 and
111,724 cells for 3, 4 and 5 lanes, so one lane is 19,800 generic cells, 21.5%
of the four-lane block. Mapped to ASAP7, the three-lane netlist of run 2 has
85,727 cells, so one lane is 105,840 - 85,727 = 20,113 cells and the rest of
the block about 25,400.

========  =====================  ====================================
LANES     Synthesized cells      Estimate after placement and repair
========  =====================  ====================================
3         85,727 (run 2)         94,079 placed (run 2), about 100,000 routed
4         105,840 (run 1)        116,049 placed (run 1)
5         about 126,000          about 138,000
========  =====================  ====================================

Three lanes come nearest 50,000, so ``LANES`` is 3. Even so the routed
netlist will be about twice the planned size. The lane is the cause: its 64
coefficient accumulators (13 to 15 bits, each with its adder), the 64
magnitudes and their trees, and the residual and Hadamard stages are
inherent to one candidate every 16 cycles, and nothing was added to reach a
size. The ceiling of the limits (``cells = 100000`` for synthesis, 1.5 times
that allowed) holds.

With three lanes a row of the default search covers columns -8 to +9 in 6
groups, a block is 224 groups and 672 candidates, and the testbench measures
``lane_cycles_per_candidate`` = 16.580 and ``turn_cycles`` = 12 (commit
c481b15), inside the limits of 17.0 and 13.
