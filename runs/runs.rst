Runs
====

One row per run and stage reached. Setup slack is at SS with 5% OCV and the constraints' uncertainty, hold at
FF, from the flow's own timer: with ideal clocks before the clock tree, propagated after it, and on extracted
wires after detailed routing. Cells are standard cells in the stage's database with taps, before fill.

======== ============================ ================= =========== ========== ========= ========= ========= ============= =========================
run      commit                       stage reached     WNS (ps)    TNS (ps)   hold (ps) overflow  DRC       cells         area (um2)
======== ============================ ================= =========== ========== ========= ========= ========= ============= =========================
r01      ``b8b9e40`` RTL, scratch     synthesis         not timed   not timed  n/a       n/a       n/a       150,127       22,468 cells
r02      ``0c7d33a``                  synthesis         not timed   not timed  n/a       n/a       n/a       149,740       22,473 cells
r02      ``0c7d33a``                  floorplan         n/a         n/a        n/a       n/a       n/a       161,686       75,070 core, 56.0%
r02      ``0c7d33a``                  global placement  -142.4      -1,629.7   -6.3      n/a       n/a       172,442       75,070 core, 58%
r02      ``0c7d33a``                  placement         -12.8       -37.1      -6.2      n/a       n/a       172,640       43,194 in use, 58%
r03      ``9826e42``                  clock trees       +1.7        0          +10.3     n/a       n/a       not counted   not counted
r03      ``9826e42``                  global route      -1.0        -1.0       +12.5     none hard n/a       not counted   not counted
r03      ``9826e42``                  detailed route    -4.5        -9.7       +5.4      none      461       not counted   44,138 in use, 59%
======== ============================ ================= =========== ========== ========= ========= ========= ============= =========================

Records:

* :doc:`r01_first_synthesis`: the first count of the full design and the choice of ``CORR_LANES``.
* :doc:`r02_first_placement`: the first placement on the designed floorplan.
* :doc:`r03_first_route`: the first clock trees, routing and GDS.
