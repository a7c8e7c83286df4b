r23: clock gates held at placement while the trees are built
============================================================

r22 built the RTL of ``3fc9490`` and failed one item of the whole run, the static VSS drop, 2.51% against 2.5%,
in the channel between burst buffers 6 and 7 (``runs/r22_disable.rst``). That channel's rails reach the grid only
through the via stacks of the one VSS strap that crosses it, at x = 276.2 µm, and 186 clock gates and clock
buffers of the loop-state words sat there at y = 155 to 170 µm.

The cause
---------

The tree builder moves each clock gate to the centre of the registers behind it. In r22's database the flops
of each loop-state word spread over x = 234 to 334 µm and y = 131 to 195 µm, on both sides of burst buffer 7
(x = 280.6 to 297.4 µm), and their centre lay near (286, 163) µm, over the macro. The legalizer then put each
gate, and the ``BUFx24`` root buffer that the tree builder adds below it, into the nearest free rows, which are in
the channel. Placement had put the same gates in the middle strip beside their enable logic, for example the gate
of beam 5's word 0 at (234.6, 130.1) µm, which the tree builder moved to (274.8, 158.2) µm. The pile-up also
lengthened the ``clk_core`` tree to 344.7 ps of insertion and 75.8 ps of skew.

The fix
-------

The clock tree stage now holds every clock gate other than the SRAM gates where placement put it (status FIRM)
while the trees are built, and releases it afterwards (``531a508``). The SRAM gates are still hung beside their
macros after the trees, and the clock cells within 15 µm of a channel mouth still move out past it.

Five ways were tried on r22's placed database in scratch builds of the clock tree stage, none of them committed
but the last. Each was judged by the tree at that stage and by an estimate of the VSS drop: the router's own
power-grid analysis on the stage's database, with r22's instance power from its sign-off power report (a cell
that r22 did not have took the mean of its master), the kit's sheet and via resistances, and VSS fed over its M9
pins. On r22's final database the estimate gave 17.6 mV, 2.51%, as the sign-off did; on r22's clock tree stage it
gave 2.61%. The estimate is a scratch aid and not a check of the project.

=================================================== ================= ================= ===============
way, clock tree stage of r22's placement            insertion (ps)    skew (ps)         VSS, estimate
=================================================== ================= ================= ===============
r22 as built                                        335.1             60.5              2.61%
gates and buffers moved beside the macro pair       341.1             66.6              1.75%
the same, a gate only when all its loads move       346.1             70.5              not run
the same, each gate with its root buffer            342.8             67.3              not run
clock cells placed beside the channel's VSS strap   334.2             60.0              2.66%
gates held at placement (committed)                 332.3             45.8              1.42%
=================================================== ================= ================= ===============

Moving the cells out after the tree was built left long wires between them and the buffers that stayed, and the
latest registers, FREQ words of beams 0 and 3, arrived at up to 351 ps, 6 ps after r22's latest at that stage.
Placing the cells beside the strap did not lower the drop, since the channel's rows are full and the legalizer
spread them again. Holding the gates lets the tree builder place the root buffers and leaf buffers for the gates
where they are.

A count of the clock gates and clock buffers with x from 268 to 282 µm, by rows, on the final databases:

============================ ======= =======
rows (y, µm)                 r22     r23
============================ ======= =======
130 to 140, below the mouth  78      42
140 to 155, the mouth        8       11
155 to 170, inside           186     9
============================ ======= =======

The layout
----------

``make gds THREADS=8`` in the scratch build took 4 minutes from the placed database. Synthesis and placement are
r22's (115,244 cells, 39,597 flops). The flow's own timer gave:

================= ============ ============ ============ ======================
stage             setup (ps)   TNS (ps)     hold (ps)    area in use
================= ============ ============ ============ ======================
placement         +18.5        0            -5.5         40,864 µm², 55%
clock trees       +2.9         0            +9.9         41,984 µm², 56%
global route      +5.4         0            +10.2        42,439 µm², 57%
detailed route    +4.7         0            +3.8         42,439 µm², 57%
ECO               +19.3        0            +14.4        42,969 µm², 57%
================= ============ ============ ============ ======================

The router left no violation. At the ECO stage the flow's tree report gave ``clk_core`` 272.6 to 333.1 ps at SS,
60.5 ps of skew (r22: 344.6 ps and 75.8 ps), and the lane capture branches 129.8 and 129.1 ps with 4.1 and 4.2 ps
of skew. The estimate of the drop on the final database was 1.19% on VSS and 1.52% on VDD.

The whole run
-------------

A ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean clone of ``531a508`` built the
same layout as the scratch build (``final.def`` ``42effac0…``) and took 194 minutes. Every check's items passed
but one, the pending row of r22, which was still in ``signoff/pending`` at that commit::

    FAIL  ir           2 of 3 items passed, 9899 s
            fail pending/drop/VSS: nothing fails under the pending row ranging_rx:ir:drop/VSS: remove the row
    figures: ... power_mw=104.29 period_ns=0.8138 setup_slack_ns=0.022501 hold_slack_ns=0.013308 ...
    SIGNOFF FAIL ranging_rx (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

The drop items themselves passed: ``drop/VDD: 1.0573 % (at most 2.5), 7.4 mV at _165441_ (117.153, 162.81)``
and ``drop/VSS: 1.2133 % (at most 2.5), 8.49 mV at clkbuf_5_33__f__075750_ (269.73, 180.9)``. The row is removed
in ``64e7126``, which changes nothing else, so this run gives no SIGNOFF PASS, and a whole run of ``64e7126`` is
needed for one.

The project's steps after it passed (``6 passed, 1 failed``, the failed step being the command's run): the
floorplan check and its bad input, ``make checks`` and ``checks-fail``, and the layout checks. The scan shift ran
all 16 chains in 3,210 cycles, and the lane latency benches passed on the RTL and on the routed netlist. LVS
passed 7 of 7 items. The run wrote its figures to ``runs/signoff.csv``, which now holds r23's.

================================ ======================= =======================
figure                           r22                     r23
================================ ======================= =======================
power at TT, workload            104.28 mW               104.29 mW
macros, sequential, clock        58.19, 25.11, 15.51 mW  58.19, 25.11, 15.39 mW
combinational, leakage           5.47, 2.45 mW           5.61, 2.47 mW
setup at SS, ``func``            +19.1 ps                +22.5 ps
hold at FF, both modes           +9.2 ps                 +13.3 ps
worst slew at SS                 0.300 ns                0.308 ns
static IR drop, VDD and VSS      1.27%, **2.51%**        1.06%, 1.21%
``clk_core`` at SS               344.7 ps, 75.8 ps       333.1 ps, 60.6 ps
lane capture at SS               129.9 / 4.2 ps          129.8 / 4.2 ps
lane margins, least              222.40 / 178.23 ps      222.42 / 178.34 ps
standard cells, routed           143,310                 148,764
SLVT share                       8.2%                    8.7%
judged DRC markers               0 (156,763 stock)       0 (156,402 stock)
mutants, control, both benches   27 of 30, 17 of 20      27 of 30, 17 of 20
================================ ======================= =======================

The worst setup path is now in the CORDIC of the loop processor, from ``u_cordic.x_q[240]`` to ``x_q[287]``, at
+22.5 ps. The routed design has 5,454 more standard cells than r22's, on the same placement: 5,492 more buffers
(``BUF`` and ``HB`` cells), of which 350 are clock buffers, and 5,104 more cells under the names of the timing,
hold and slew repairs. The area in use at the ECO stage is 42,969 µm² against r22's 42,475 µm².

The IR check alone on ``64e7126``
--------------------------------

``signoff run signoff/ranging_rx.toml --only ir -j 3`` in a clean clone of ``64e7126``, on a copy of r23's
build, took 31 minutes, with its own workload activity and power::

    PASS  ir           2 of 2 items passed, 1842 s
    SIGNOFF PARTIAL ranging_rx (not signed off): 1 passed; not run: lock, design, bench, ...

So the ``ir`` check passes with the row removed. A partial run signs nothing off.

The hand-off views
------------------

``make handoff THREADS=4`` in the clean clone of ``531a508`` wrote the views of r23's layout in 31 minutes and
passed ``handoff-sdc`` for both modes, and ``make lef-compare`` against release 2.0's LEF (clean clone of
``fcd75ef``) found the size and all 207 signal pins equal. Its bad input, one moved pin, failed
(``lef-compare-fails``).

Not run
-------

No whole run of ``64e7126`` and no run with the release bars. DRC ran on the default draw of windows only. CI
itself has not run on these commits. A local ``.ci/run`` in a clean clone of ``74fa94e`` (the records on
``64e7126``), with an empty HOME, passed (``2 passed, 0 failed``) in 34 minutes.
