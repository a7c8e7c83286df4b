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
r04a     ``b580c6a`` in part          detailed route    -18.7       -105.3     +0.3      none      593       not counted   44,234 in use, 59%
r04b     ``b580c6a`` in part          detailed route    -14.0       -32.5      +12.4     none      0         183,575       44,270 in use, 59%
r04c     ``b580c6a`` in part          ECO               +5.7        0          +16.2     none      3         not counted   44,252 in use, 59%
r05      ``b580c6a``                  synthesis         not timed   not timed  n/a       n/a       n/a       145,925       22,343 cells
r05      ``b580c6a``                  floorplan         n/a         n/a        n/a       n/a       n/a       not counted   74,842 core, 56.0%
r05      ``b580c6a``                  placement         +21.6       0          -6.2      n/a       n/a       not counted   43,133 in use, 58%
r05      ``b580c6a``                  clock trees       +14.1       0          +10.1     n/a       n/a       not counted   43,532 in use, 58%
r05      ``b580c6a``                  global route      +21.7       0          +13.4     none hard n/a       not counted   43,975 in use, 59%
r05      ``b580c6a``                  detailed route    +12.5       0          +12.2     none      0         not counted   43,975 in use, 59%
r05      ``b580c6a``                  ECO               +12.4       0          +13.0     none      0         181,303       44,238 in use, 59%
r06      ``172f815``                  synthesis         not timed   not timed  n/a       n/a       n/a       144,196       22,326 cells
r06      ``172f815``                  floorplan         n/a         n/a        n/a       n/a       n/a       not counted   74,818 core, 56.0%
r06      ``172f815``                  placement         +17.8       0          -5.5      n/a       n/a       not counted   43,084 in use, 58%
r06      ``172f815``                  clock trees       +14.5       0          +13.6     n/a       n/a       not counted   43,532 in use, 58%
r06      ``172f815``                  global route      +14.5       0          +14.5     none hard n/a       not counted   43,976 in use, 59%
r06      ``172f815``                  detailed route    +13.2       0          +7.8      none      0         not counted   43,976 in use, 59%
r06      ``172f815``                  ECO               +13.1       0          +14.9     none      0         179,568       44,240 in use, 59%
r07      ``3d3b707``                  global route      +10.6       0          +11.5     none hard n/a       not counted   43,878 in use, 59%
r07      ``3d3b707``                  detailed route    +7.9        0          +11.4     none      0         not counted   43,878 in use, 59%
r07      ``3d3b707``                  ECO               +7.6        0          +9.8      none      0         178,406       44,125 in use, 59%
r08      ``49970ef``                  global route      +9.3        0          +14.9     none hard n/a       not counted   43,980 in use, 59%
r08      ``49970ef``                  detailed route    +9.7        0          +11.3     none      0         not counted   43,980 in use, 59%
r08      ``49970ef``                  ECO               +8.9        0          +13.8     none      0         178,313       44,242 in use, 59%
r09      ``91bb4ed`` working tree     placement         +16.8       0          -6.0      n/a       n/a       not counted   43,067 in use, 58%
r09      ``91bb4ed`` working tree     clock trees       +12.7       0          +11.5     n/a       n/a       not counted   43,519 in use, 58%
r09      ``91bb4ed`` working tree     global route      +19.2       0          +15.1     none hard n/a       not counted   43,843 in use, 59%
r09      ``91bb4ed`` working tree     detailed route    +21.4       0          +6.7      none      0         not counted   43,843 in use, 59%
r09      ``91bb4ed`` working tree     ECO               +21.4       0          +17.2     none      0         177,388       44,037 in use, 59%
r10      ``aa4b06c``                  clock trees       +13.6       0          +11.5     n/a       n/a       not counted   43,504 in use, 58%
r10      ``aa4b06c``                  global route      +11.3       0          +15.2     none hard n/a       not counted   43,935 in use, 59%
r10      ``aa4b06c``                  detailed route    +15.3       0          +4.6      none      0         not counted   43,935 in use, 59%
r10      ``aa4b06c``                  ECO               +15.7       0          +16.2     none      0         177,433       44,125 in use, 59%
r11      ``149f2bd`` clean clone      sign-off          +18.8       0          +16.5     none      0 judged  177,433       44,125 in use, 59%
r12      ``4fc7ce5``                  ECO               +15.7       0          +16.2     none      0         177,434       44,125 in use, 59%
r13      ``c98d0a0`` clean clone      sign-off, release +18.8       0          +16.5     none      0 judged  177,434       44,125 in use, 59%
r13b     ``c98d0a0`` clean clone      sign-off, stopped n/a         n/a        n/a       n/a       n/a       177,434       44,125 in use, 59%
r14      ``8351bf3`` ECO 1            synthesis         not timed   not timed  n/a       n/a       n/a       145,687       22,372 cells
r14      ``8351bf3`` ECO 1            ECO, unrepaired   -256.1      -4,834.0   +17.1     none      n/a       not counted   not counted
r14      ``8351bf3`` ECO 1            ECO               +15.8       0          +17.1     none      0         177,355       44,122 in use, 59%
r14b     ``98e8dc4`` ECO 1            sign-off, part    +18.8       0          +16.2     none      n/a       177,355       44,122 in use, 59%
r15      ``612335f`` clean clone      sign-off, release +18.8       0          +16.2     none      0 judged  177,355       44,122 in use, 59%
r15      ``612335f`` release 1.0      sign-off, release +18.8       0          +16.5     none      0 judged  177,434       44,125 in use, 59%
r16      ``612335f`` clean clone      power check alone n/a         n/a        n/a       n/a       n/a       177,355       44,122 in use, 59%
r17      ``439bab9``                  synthesis         not timed   not timed  n/a       n/a       n/a       113,702       19,919 cells
r17      ``439bab9``                  placement         +34.9       0          -5.6      n/a       n/a       not counted   40,503 in use, 57%
r17      ``439bab9``                  clock trees       +14.2       0          +10.2     n/a       n/a       not counted   41,466 in use, 59%
r17      ``439bab9``                  global route      +10.5       0          +10.4     none hard n/a       not counted   41,841 in use, 59%
r17      ``439bab9``                  detailed route    +11.1       0          +4.3      none      0         not counted   41,841 in use, 59%
r17      ``439bab9``                  ECO               +11.1       0          +11.7     none      0         143,746       42,345 in use, 60%
r18      ``137fdbf``                  floorplan         n/a         n/a        n/a       n/a       n/a       not counted   74,818 core, 52.8%
r18      ``137fdbf``                  placement         +26.6       0          -4.7      n/a       n/a       not counted   40,535 in use, 54%
r18      ``137fdbf``                  clock trees       +13.6       0          +10.1     n/a       n/a       not counted   41,761 in use, 56%
r18      ``137fdbf``                  global route      +8.3        0          +10.0     none hard n/a       not counted   42,086 in use, 56%
r18      ``137fdbf``                  detailed route    +6.9        0          +5.0      none      0         not counted   42,086 in use, 56%
r18      ``137fdbf``                  ECO               +6.9        0          +10.4     none      0         146,504       42,596 in use, 57%
r19      ``e0e1906``                  clock trees       +14.0       0          +9.8      n/a       n/a       not counted   41,512 in use, 55%
r19      ``e0e1906``                  global route      +11.5       0          +10.0     none hard n/a       not counted   41,862 in use, 56%
r19      ``e0e1906``                  detailed route    +12.0       0          +0.4      none      0         not counted   41,862 in use, 56%
r19      ``e0e1906``                  ECO               +11.9       0          +12.3     none      0         140,237       42,137 in use, 56%
r19      ``e2e37d2``                  synthesis         not timed   not timed  n/a       n/a       n/a       113,702       19,919 cells
r19      ``e2e37d2``                  placement         +33.7       0          -5.5      n/a       n/a       not counted   40,617 in use, 54%
r19      ``e2e37d2``                  clock trees       +17.6       0          +9.1      n/a       n/a       not counted   41,323 in use, 55%
r19      ``e2e37d2``                  global route      +25.6       0          +10.1     none hard n/a       not counted   41,698 in use, 56%
r19      ``e2e37d2``                  detailed route    +28.5       0          +2.9      none      0         not counted   41,698 in use, 56%
r19      ``e2e37d2``                  ECO               +28.5       0          +14.8     none      0         139,351       42,039 in use, 56%
r19      ``e2e37d2``                  sign-off, record  +34.9       0          +8.9      none      0 judged  139,351       42,039 in use, 56%
r20      ``fcd75ef`` clean clone      sign-off, release +34.9       0          +8.9      none      0 judged  139,351       42,039 in use, 56%
r20      ``612335f`` clean clone      ECO, rebuilt      +15.8       0          +17.1     none      0         177,355       44,122 in use, 59%
r21      ``1c31b75``                  synthesis         not timed   not timed  n/a       n/a       n/a       115,734       20,146 cells
r21      ``1c31b75``                  placement         +16.3       0          -5.2      n/a       n/a       not counted   40,803 in use, 55%
r21      ``1c31b75``                  clock trees       +10.9       0          +10.0     n/a       n/a       not counted   41,647 in use, 56%
r21      ``1c31b75``                  global route      +11.1       0          +5.5      none hard n/a       not counted   42,045 in use, 56%
r21      ``1c31b75``                  detailed route    +14.0       0          +0.8      none      0         not counted   42,045 in use, 56%
r21      ``1c31b75``                  ECO               +13.8       0          +13.4     none      0         142,885       42,431 in use, 57%
r21a     ``1c31b75`` clean clone      sign-off, stopped n/a         n/a        n/a       n/a       n/a       142,885       42,431 in use, 57%
r21      ``de9c9c8`` clean clone      sign-off, record  +25.9       0          +11.4     none      0 judged  142,885       42,431 in use, 57%
r22      ``3fc9490``                  synthesis         not timed   not timed  n/a       n/a       n/a       115,244       20,078 cells
r22      ``3fc9490``                  placement         +18.5       0          -5.5      n/a       n/a       not counted   40,864 in use, 55%
r22      ``3fc9490``                  clock trees       +13.7       0          +10.0     n/a       n/a       not counted   41,735 in use, 56%
r22      ``3fc9490``                  global route      +13.2       0          +10.1     none hard n/a       not counted   42,107 in use, 56%
r22      ``3fc9490``                  detailed route    +13.3       0          -0.4      none      0         not counted   42,107 in use, 56%
r22      ``3fc9490``                  ECO               +13.4       0          +11.1     none      0         143,310       42,475 in use, 57%
r22      ``3fc9490`` clean clone      sign-off, record  +19.1       0          +9.2      none      0 judged  143,310       42,475 in use, 57%
r23      ``531a508``                  clock trees       +2.9        0          +9.9      n/a       n/a       not counted   41,984 in use, 56%
r23      ``531a508``                  global route      +5.4        0          +10.2     none hard n/a       not counted   42,439 in use, 57%
r23      ``531a508``                  detailed route    +4.7        0          +3.8      none      0         not counted   42,439 in use, 57%
r23      ``531a508``                  ECO               +19.3       0          +14.4     none      0         148,764       42,969 in use, 57%
r23      ``531a508`` clean clone      sign-off, record  +22.5       0          +13.3     none      0 judged  148,764       42,969 in use, 57%
r23b     ``64e7126`` clean clone      sign-off, ir only not timed   not timed  n/a       n/a       n/a       148,764       42,969 in use, 57%
r24      ``db2408d`` clean clone      sign-off, record  +22.5       0          +13.3     none      0 judged  148,764       42,969 in use, 57%
======== ============================ ================= =========== ========== ========= ========= ========= ============= =========================

Records:

* :doc:`r01_first_synthesis`: the first count of the full design and the choice of ``CORR_LANES``.
* :doc:`r02_first_placement`: the first placement on the designed floorplan.
* :doc:`r03_first_route`: the first clock trees, routing and GDS.
* :doc:`r04_closure`: port buffers, shift-mode hold, register file pin access, high-effort synthesis and the
  routed ECO (runs r04a to r04c, and the layout of r05).
* :doc:`r06_signoff`: the RTL freeze, the first whole sign-off run on the layout of r06, and the fixes that
  followed from it (r07, r08).
* :doc:`r10_closure`: the closure of DRC, shift hold, select slew and ``clk_core`` insertion (r09, r10), and the
  recorded whole run from a clean checkout (r11).
* :doc:`r13_release`: release 1.0, the whole run with the release bars from a clean checkout at ``c98d0a0``
  that gave SIGNOFF PASS (r13), and a recorded run beside it that was stopped for memory (r13b).
* :doc:`r14_eco1`: ECO 1 on release 1.0's routed database: its estimate, the layout stage, the benches, a whole
  sign-off run that was cut off, and the run that recorded the ECO's main figures (r14b).
* :doc:`r15_release11`: release 1.1, ECO 1's whole run with the release bars from a clean checkout at
  ``612335f`` that gave SIGNOFF PASS, its project checks, and release 1.0's half of the same run, which passed too.
* :doc:`r16_baseline`: release 1.1 rebuilt unchanged in a clean clone, and its power check alone, which gives the
  breakdown that the power plan of release 2.0 starts from.
* :doc:`r17_gating`: the clock gates of release 2.0 on their first layout, with the power check at 103.3 mW
  against r16's 193.2 mW, and the slack and electrical checks.
* :doc:`r18_outline`: release 2.0 on release 1.1's frozen outline: 103.6 mW, the clk_core insertion 2.6 ps over its
  limit after three attempts, and the VSS drop over its limit in one channel.
* :doc:`r19_clock_tree`: the core clock mux, the far SRAM gates and the clock cells at the channel mouths, which
  bring the clk_core insertion to 321.2 ps, the packed arrays that the sign-off command's RTL reader needs, and the
  recorded whole run on the layout of ``e2e37d2``.
* :doc:`r20_release20`: release 2.0's release run from a clean checkout at ``fcd75ef``, which failed only on the
  control mutants of the locked bench (12 of 20, bar 14), and release 1.1 rebuilt unchanged in a clean clone.
* :doc:`r21_repairs`: release 2.1, five functional repairs of release 2.0 on a new layout in its place, the first
  whole run stopped on two unlisted crossings (r21a), and the recorded whole run that gave SIGNOFF PASS (r21).
* :doc:`r22_disable`: one view of each beam's enable within a sample period, on a new layout in release 2.1's
  place, and its recorded whole run, which failed only on the static VSS drop (2.51% against 2.5%) in the
  channel between burst buffers 6 and 7.
* :doc:`r23_gates`: the clock gates held where placement put them while the trees are built, which takes the
  loop-state gates out of the channel between burst buffers 6 and 7 (VSS drop 1.21%, ``clk_core`` 333.1 ps), and
  its recorded whole run, whose only failed item was r22's pending row, still listed at its commit, and the ``ir``
  check alone once the row was removed (r23b).
* :doc:`r24_release22`: release 2.2, the whole run of ``db2408d`` from a clean checkout on r23's layout, which gave
  SIGNOFF PASS (27 passed) with every project step passed.
* :doc:`r25_release23`: release 2.3, the whole run of ``a855d85`` from a clean checkout, with 8 ps of hold
  uncertainty on the lane capture flops' clock pins beside their 85 ps of setup; the flow built r23's layout
  again, and the run gave SIGNOFF PASS (27 passed) with the same figures as r24.
