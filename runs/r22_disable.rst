r22: release 2.2, one view of a beam's enable within a sample period
====================================================================

Release 2.1 took the BEAM_EN bits once a sample period for the scheduler's window checks and the correlator's
cut, but each beam's timing correction was cleared by the register bit itself. In the rest of the period in which
the host cleared a bit, the scheduler still checked that beam as enabled, against ``W = R`` instead of
``W = R + t``. A beam whose check came after the clear in that period had its TRS or SSB window skipped (counted)
when ``t`` exceeded ``LEAD``, or opened at ``W = R`` when ``R - LEAD <= T < R``, and its R_TRS or R_SSB moved on by
a period. The same disagreement let a window due in the period of the clear open after it and overwrite a
reference that the host wrote after the clear, so the interface notes asked the host to wait a period.

The mend
--------

The scheduler now keeps one state per beam, ``beam_live``: the BEAM_EN bit taken when the sample time advances,
cleared in the cycle that a write clears the bit (``34f65d8``). The window checks, the clear of the timing
correction, the host's writes to BEAM_CFG, R_TRS, R_SSB and the loop state, and the loop update's marks of a
beam disabled since its burst began all follow it. The correlator's cut still follows the copy taken at the
period start, which it delays with the samples, so every period before the cut is correlated as in release 2.1.
A beam is therefore disabled from the write that clears its bit until the sample time advances after the write
that sets it. No window opens or is skipped after the clear, and the host may write R_TRS and R_SSB at once.
The specification ("Burst scheduler") and the interface notes ("Beam configuration and loop state") say so.

The beam repairs bench has a new run, ``+test=disable`` (Project checks), which clears the BEAM_EN bits of 16
coasting beams one write at a time, aimed at chosen cycles of chosen periods: with no window due, within ``LEAD``
before R_TRS or R_SSB, and at random times while tracking. On release 2.1's RTL it failed::

    FAIL: 8 R_TRS values moved after a BEAM_EN clear with no window due
    FAIL: 5 R_TRS values moved after a BEAM_EN clear within LEAD before R_TRS
    FAIL: 4 R_SSB values moved after a BEAM_EN clear within LEAD before R_SSB
    FAIL: 2 SCHED_COUNTS reads that rose after BEAM_EN clears
    FAIL: 1 references after a BEAM_EN clear while tracking that differ from the windows due before it

On the mended RTL it passed with 264 checks (``NOTE 48 clears, 28 in cycles 0 to 3 of their period``), and its
bad input (``correction_cleared_before_period.patch``, release 2.1's clear of the correction) failed with the
same five counts. The AHB path puts a reference write at least 21 core cycles after the clear, in the next
period, so no run shows a host write overwritten in the period of its clear.

Before the whole run, ``make function`` on the mended RTL passed lock, design, bench (14 of 14 runs of the
locked bench), coverage (98.0% of lines, 96.0% of branches by the design's own bench) and mutants, with the same
six survivors as r21.

The layout
----------

``make gds THREADS=8`` took 6 minutes 54 s on release 2.1's frozen outline, pins and macro placement.
Synthesis gave 115,244 cells and 39,597 flops (r21: 115,734 and 39,581). The 16 new flops hold ``beam_live``.
The flow's own timer gave:

================= ============ ============ ============ ======================
stage             setup (ps)   TNS (ps)     hold (ps)    area in use
================= ============ ============ ============ ======================
placement         +18.5        0            -5.5         40,864 µm², 55%
clock trees       +13.7        0            +10.0        41,735 µm², 56%
global route      +13.2        0            +10.1        42,107 µm², 56%
detailed route    +13.3        0            -0.4         42,107 µm², 56%
ECO               +13.4        0            +11.1        42,475 µm², 57%
================= ============ ============ ============ ======================

The router left no violation, and global routing reported soft congestion in single cells and no hard overflow.
``--only slack,electrical,clocks,crossings`` on this layout in the working tree passed (setup +19.1 ps, hold
+9.2 ps) before the whole run started. ``make ci-flow`` on it passed: the floorplan check, equivalence of the
placed netlist with the RTL, and the early run.

The whole run
-------------

A ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean clone of ``3fc9490`` built the
same layout (``final.def`` ``6944d3b9…``, ``final.v`` ``38c515da…``, as in the working tree) and took 191
minutes. The sign-off command failed on one item::

    FAIL  ir           1 of 2 items passed, 8272 s
            fail drop/VSS: 2.5144 % (at most 2.5), 17.6 mV at clkbuf_leaf_12__075750_ (271.242, 159.3)
    PASS  mutants      2 of 2 items passed, 9235 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    figures: ... power_mw=104.28 period_ns=0.8138 setup_slack_ns=0.019072 hold_slack_ns=0.009211 ...
    SIGNOFF FAIL ranging_rx (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

The project's steps after it passed (``6 passed, 1 failed``, the failed step being the command's run): the
floorplan check and its bad input, ``make checks`` and ``checks-fail`` with the new disable run, and the layout
checks. Among them the lane latency benches passed on the RTL and the routed netlist, the floorplan check held
the pins to their sides and the signal wires to M1 to M7, and the scan shift ran all 16 chains in 3,210 cycles.
LVS passed 7 of 7 items. The run wrote its figures to ``runs/signoff.csv``, which now holds r22's.

================================ ======================= =======================
figure                           release 2.1 (r21)       r22
================================ ======================= =======================
power at TT, workload            104.46 mW               104.28 mW
macros, sequential, clock        58.20, 25.07, 15.64 mW  58.19, 25.11, 15.51 mW
combinational, leakage           5.54, 2.44 mW           5.47, 2.45 mW
setup at SS, ``func``            +25.9 ps                +19.1 ps
hold at FF, both modes           +11.4 ps                +9.2 ps
worst slew at SS                 0.278 ns                0.300 ns
static IR drop, VDD and VSS      1.65%, 1.37%            1.27%, **2.51%**
``clk_core`` at SS               313.7 ps, 53.7 ps       344.7 ps, 75.8 ps
lane capture at SS               129.3 / 4.1 ps          129.9 / 4.2 ps
lane margins, least              227.22 / 167.26 ps      222.40 / 178.23 ps
standard cells, routed           142,885                 143,310
SLVT share                       8.1%                    8.2%
judged DRC markers               0 (155,529 stock)       0 (156,763 stock)
mutants, control, both benches   27 of 30, 17 of 20      27 of 30, 17 of 20
================================ ======================= =======================

The worst setup path is the scheduler's 32-bit add of the window start, from
``u_burst_sched.stage1_correction[1]`` to ``stage2_window_ssb[31]``, at +19.1 ps.

The VSS drop
------------

The drop sits in the channel between burst buffers 6 and 7 (x = 269.2 to 280.6 µm, macros from y = 141.4 µm
up), in the rows at y = 158.2 and 159.3 µm. In that channel the rails reach the grid only through the via
stacks of the one VSS strap that crosses it, at x = 276.2 µm, and the worst cells lie 5 to 7 µm west of it. A
count of the clock gates and clock buffers with x from 268 to 282 µm, by rows, gives:

============================ ======= =======
rows (y, µm)                 r21     r22
============================ ======= =======
130 to 140, below the mouth  130     77
140 to 155, the mouth        15      7
155 to 170, inside           4       186
============================ ======= =======

In r22 the tree builder put the gates of the loop-state words and the root buffers below them (``BUFx24``)
in the channel at y = 156.7 to 170 µm, just past the 15 µm from the mouth (y up to 156.4 µm) that the clock
tree stage clears, with leaf buffers (``BUFx12f``) beside them. In r21 the same cells sat below the mouth. The
same pile-up lengthens the ``clk_core`` tree: insertion 344.7 ps and skew 75.8 ps against r21's 313.7 and 53.7.
Both are within their limits, but with little margin.

An attempt that cleared the whole depth of every channel, in a scratch build of the clock tree stage and not
committed, moved 441 clock cells and took the ``clk_core`` insertion to 366.1 ps and skew to 90.4 ps at the
clock tree stage, over both limits, so it was not taken further. The miss stands in ``signoff/pending`` with
its figure. A layout that keeps the loop-state gates out of that channel without lengthening the tree is the
next run; no whole run has been made on one.

Not run
-------

No run with the release bars. DRC ran on the default draw of windows only. ``make handoff`` on this layout
passed ``handoff-sdc`` for both modes with r21's item counts, and ``make lef-compare`` against release 2.0's LEF
(clean clone of ``fcd75ef``) found the size and all 207 signal pins equal; release 2.1's LEF equals release
2.0's (r21). ``make function`` and ``make ci-flow`` passed in the working tree on the same RTL and layout; CI
itself has not run on this commit.
