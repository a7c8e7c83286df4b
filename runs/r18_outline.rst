r18: release 2.0 on release 1.1's outline
=========================================

r17's floorplan had sized the core from the smaller netlist, so its die was 329.562 × 221.130 µm. The flow now
takes the core outline as a frozen setting (``CORE_WIDTH``, ``CORE_HEIGHT``), release 1.0's 335.070 × 223.290 µm,
and the floorplan check holds it. ``make gds THREADS=8`` at ``137fdbf`` gave ``final.def`` ``67f61447…a7a9``.

The layout
----------

============================ =========================== ===========================
figure                       r18                         release 1.1 (r15)
============================ =========================== ===========================
die, core                    339.390 × 227.610,          339.390 × 227.610,
                             335.070 × 223.290 µm        335.070 × 223.290 µm
utilization at the floorplan 52.78% (53.24% placed)      56.00%
setup, hold in the flow      +6.9 ps, +10.4 ps           +15.7 ps, +16.2 ps (r12)
router violations            0                           0
``clk_core`` at SS           352.6 ps, 70.4 ps           333.6 ps, 38.9 ps
lane capture, SS             128.9 / 4.2 ps,             129.5 / 4.2 ps,
                             129.3 / 4.1 ps              128.8 / 4.1 ps
lane margins, least          setup 221.7 ps,             setup 221.5 ps,
                             hold 177.0 ps               hold 177.3 ps
SLVT share                   6.0% of 146,504 cells       7.1% of 165,415 cells
power at TT, workload        103.6 mW                    193.2 mW (r16)
============================ =========================== ===========================

The figures of the clock trees, lanes, margins and SLVT come from the project's layout checks (``make
layout-checks``), the power from the sign-off command's power check. The sign-off command's checks run alone on
this layout (``--only``, one ``--out``)::

    PASS  grid         7 of 7 items passed, 354 s
    PASS  power        6 of 6 items passed, 3026 s
    PASS  electrical   13 of 13 items passed, 3660 s
    PASS  slack        42 of 42 items passed, 3664 s
    FAIL  ir           1 of 2 items passed, 3818 s
            fail drop/VSS: 3.5347 % (at most 2.5), 24.7 mV at _136352_ (269.649, 147.96)
    PASS  clocks       19 of 19 items passed, 5398 s
    PASS  macros       15 of 15 items passed, 5679 s
    PASS  routing      5 of 5 items passed, 5962 s
    figures: wire_length_um=1.1501e+06 power_mw=103.62 period_ns=0.8138 setup_slack_ns=0.011283 hold_slack_ns=0.012418

The goals check passed ``power_mw`` (103.62, at most 155) and could not judge the bench and die figures, which this
subset does not measure. Setup is +11.3 ps at SS and hold +12.4 ps at FF in ``func``, and hold +14.0 ps in ``shift``
at FF; the clock-pin slew at TT is 36.8 ps at worst.

A whole sign-off run was started on this layout and stopped after 40 minutes, when the outline was found wrong;
its checks up to then ran on r17's layout.

The hand-off views of r18 (``make handoff``) were compared with release 1.1's, written by ``make eco-handoff`` in
the clean clone of ``612335f`` from r16, by ``make lef-compare``; its bad input, one pin moved by 0.5 µm, fails::

    size ('339.39', '227.61') ('339.39', '227.61') equal
    signal pins 207 207
    pins that differ in name, direction, layer or shape: 0 []
    supply pins ['VDD', 'VSS'] ['VDD', 'VSS']

The same comparison found r17's die smaller. The hand-off constraints check passed in both modes.

Insertion
---------

The latest sinks are loop-state words at the east corners. Their clock passes the mux (52 ps), four levels of the
core tree, the gate (15 ps), a root buffer (25 ps) and a leaf buffer (45 ps) that the tree builder put below the
gate, because the 32 flops of one word follow their data in placement and spread over 79 to 165 µm. With the
larger die the core tree is deeper than on r17's, and the insertion went from 331.4 to 352.6 ps. Three attempts
were run from the placed design in a clone, none of which closed it:

================================================== =====================================================
attempt                                            result at SS
================================================== =====================================================
gates of up to 64 flops or one macro drive them    378.9 ps at the tree stage, skew 120 ps: a prompt gate
directly (no tree below them, 595 gates)           drives 64 flops spread over 130 µm
leaf buffers below the gates made ``BUFx8``        339.2 ps at the tree stage as before, 353.4 ps routed
gate copies for each 24 µm square of its flops     352.6 ps at the tree stage (339.2 ps without)
(2,516 copies)
================================================== =====================================================

The tree builder's own gate copies (``-clone_clock_gates``) changed nothing, and hanging each gate one level up by
hand, on the net above its leaf buffer, left long unbuffered wires (677 ps). Two more runs, a buffer list without
``BUFx4f`` and the root buffers below the gates taken out, were run by mistake on top of the first attempt and are
not counted. The miss stands in ``signoff/pending``. Placing each gate's flops together, or a faster clock mux than
the synthesized ``OA222x2``, are left to try.

IR drop
-------

The ``VSS`` drop of 3.53% sits in the 11 µm channel between burst buffers 6 and 7 (x = 269 to 280 µm), where the
tree builder put a ``BUFx24`` root below a gate, a ``BUFx12f`` of the core tree, a leaf buffer and a gate. The
channel's rails reach the grid only through the via stacks inside it. Release 1.1 had 1.89% there at twice the
power, with no clock root in the channel. Not fixed in this run.

Not run on this layout
----------------------

The whole sign-off command, DRC (both draws), LVS, gatesim, equivalence of the final netlist, mutants and the
project's benches on the routed netlist.
