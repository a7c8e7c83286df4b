r03: first clock trees, routing and GDS
=======================================

The placed design of r02 taken through the clock trees, global and detailed routing, fill and the GDS merge
(``make gds THREADS=8``, commit ``9826e42``). The stages took 2 min (trees), 3.7 min (global and detailed
route) and 5 min (GDS merge and picture).

.. image:: ../doc/images/routed.png

Clock figures are from the flow's clock report with the derates taken off, setup at SS and hold at FF, the last
row on extracted wires.

================== ============ ========== ========== ============================ ==================
stage              WNS (ps)     TNS (ps)   hold (ps)  clk_core at SS, min-max      skew at SS (ps)
================== ============ ========== ========== ============================ ==================
placement (r02)    -12.8        -37.1      -6.2       ideal                        ideal
clock trees        +1.7         0          +10.3      341-369 ps                   28
global route       -1.0         -1.0       +12.5      345-376 ps                   31
detailed route     -4.5         -9.7       +5.4       327.5-353.8 ps               26.3
================== ============ ========== ========== ============================ ==================

Each lane's eight capture flops see 108.4 to 116.7 ps at SS (8.2 ps of skew) and 54 to 60 ps at FF, inside the
200 ps and 15 ps of the plan. The rest of each lane domain hangs on its own branch at 228 to 246 ps. The 19 SRAM
clock pins arrive at 333 to 355 ps, inside the registers' spread, because they were hung on the register tree
after it was built. Hold repair added about 6,500 buffers.

Two figures miss. The core tree's insertion reaches 354 ps against 350 ps: the die is 335 um wide against the
274 um of the plan, so the farthest registers lie about 480 um of wire from the root on the east edge, and the
clock mux and the lane clock gates take about 45 ps and 50 ps of it. The detailed router leaves 461 markers, all
on M4 at x = 329.2 um beside the signal pins of the two beam-state regfiles: wires to those pins run onto the
regfile's own M4 supply stripes, which its LEF starts 24 nm from the pins. Shorter via arrays over the macros
left 584 markers in the same places, so the fix has to come from the pin access or the placement of the regfiles.

Not yet run on this database: the sign-off command as a whole; the shift mode's hold (only the functional
constraints were loaded during repair).
