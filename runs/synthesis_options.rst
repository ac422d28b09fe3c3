Synthesis options at the slow corner
====================================

These runs chose the synthesis settings in ``flow/config.mk``. Each one synthesized the same RTL
with ORFS at the WC corner, swapped the flops for their scan twins and timed the netlist in mode
``func`` at SS, with no wires. The first three used commit 60d99fd (``LANES = 4``), the last
three the working-tree RTL of run 2 (``LANES = 3``).

Flat synthesis
--------------

=====================================  ========  ========  =======  =====
Settings (commit 60d99fd)              WNS (ps)  Cells     Area     SLVT
=====================================  ========  ========  =======  =====
empty adder map, ``-noabc`` (run 1)    +38.6     105,840   12,208   22.1%
the same with ``ABC_AREA = 1``         +56.3     132,700   12,916   27.6%
stock adder map (FAx1, HAxp5)          -35.7     106,373   12,195   22.8%
=====================================  ========  ========  =======  =====

``ABC_AREA = 1`` bought 18 ps for 25% more cells, which put the netlist over the ceiling of
100,000, and more than a quarter of the cells were SLVT. The stock adder map cost 74 ps and saved
no cells, because the lanes' adder trees map to full adders either way. We kept the empty adder
map with ``-noabc`` and the speed script.

Hierarchical synthesis
----------------------

=====================================================  ========  ======  =======  =====
Settings (working tree)                                WNS (ps)  Cells   Area     SLVT
=====================================================  ========  ======  =======  =====
flat, as in ``flow/config.mk`` (run 2)                 +41.0     85,727  9,949    21.9%
``SYNTH_HIERARCHICAL = 1``, keep size 0                +134.5    90,875  10,489   32.5%
the same with LVT and RVT only                         +117.8    90,850  10,480   0%
=====================================================  ========  ======  =======  =====

The two hierarchical figures are the worst core-clock path with the crossing exceptions left
out, because the SDC names the crossing registers with the flat netlist's dots and the
hierarchical netlist joins them with slashes. With LVT and RVT only, the worst path moved from
the result slice's ready enable (+41.0 ps flat) to ``u_request_slice/skid_data[55]``
(+117.8 ps), and no lane path came within 128 ps. It costs 269 flops that flat synthesis
merges across modules, and 6% of area.

Hierarchical synthesis without SLVT is the better start for the next run: it is 77 ps ahead at
synthesis and leaves the whole SLVT allowance to repair. It still misses the synthesis gate of
+188.6 ps, and switching needs the crossing names in the SDC and in the sign-off configuration
rewritten for the hierarchical instance names, so we did not switch in this round.
