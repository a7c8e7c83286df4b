r19: release 2.0, the core clock tree and the channel mouths
============================================================

r18 left two misses: ``clk_core`` insertion at 352.6 ps against 350 ps, and a ``VSS`` drop of 3.53% against 2.5%
in the channel between burst buffers 6 and 7. Both came from the clock tree, and both were worked from the placed
design of r18, judged at the clock tree stage, in a clone.

Insertion
---------

The latest sink of r18 was reached through the core clock mux, four tree levels, a loop-state gate, a root buffer
and a leaf below it. Nothing in that chain was a delay cell, so balancing could not take time out of it. Two
causes of the insertion, and the cause of the drop, were found in the paths:

* The core clock mux is synthesized as ``OA222x2``, the glitch-free form with a consensus term. Its rising edge
  takes 34 ps at SS in a plain timer run, against 23 ps for an ``AO22x2`` on the same select inverter.
  ``test_mode`` is static in each mode, so the consensus term is not needed. The clock tree stage now rebuilds
  the core mux as ``AO22x2``; the lane and ``hclk`` muxes are left as they are.
* Burst buffers 6 and 7 and TRS replica 3 had their gates hung 62 to 74 µm from the nearest leaf of their port
  flops. The wire loaded the whole leaf net: 80 fF at a 78 ps edge, and the gate then took 90 ps. Such a gate now
  hangs on the parent of the nearest ungated leaf of the core tree. Leaves below a gate are left out, since they
  would gate the macro's clock with another group's enable.
* The tree builder moves each clock gate to the centre of its flops (the gates sit elsewhere after placement).
  Each loop-state word spreads by bit over the whole loop-state region, so all 160 word gates land at one point,
  the mouth of the channel between burst buffers 6 and 7, together with about 40 leaf buffers that drive them.

============================================== ============= ========== ======== ====
clock tree stage, from r18's placed design     registers max macros max skew     kept
============================================== ============= ========== ======== ====
r18                                            339.2 ps      346.6 ps   52.4 ps
every clock cell in a channel moved out        417.2 ps      419.4 ps   149.3 ps no
core mux as ``AO22x2``                         325.5 ps      333.7 ps   51.5 ps  yes
and clock cells near a mouth moved out         325.0 ps      333.1 ps   56.7 ps  yes
and far SRAM gates on the nearest ungated leaf 322.9 ps      323.9 ps   54.6 ps  yes
and a buffer beside that leaf for far gates    321.0 ps      338.2 ps   52.8 ps  no
============================================== ============= ========== ======== ====

Moving every clock cell out of the channels took a leaf buffer 75 µm away from its loads, among them the gate of
burst buffer 7 (177 ps). Only the cells near a mouth are moved now. A gate moved before the tree is built is put
back by the tree builder, so the move is made after it.

IR drop
-------

The clock cells at the mouth are the channel's largest load, and the channel's rails reach the grid only through
the one ``VSS`` strap that crosses it, 6 µm from its west side. The clock tree stage moves every clock gate and
clock buffer within 15 µm of a channel's mouth out past it, except the SRAM gates and the buffers whose loads all
lie in the channel. A rough estimate (the grid solver on the clock tree stage's database, with r18's instance
power from the sign-off power check; not a sign-off figure) gave a largest ``VSS`` drop of 38.8 mV for r18 and
15.1 mV with the move, which then lies outside the channel at (272.5, 137.2) µm.

Layout at ``e0e1906``
---------------------

``make gds THREADS=8`` with these changes gave, from the project's layout checks: ``clk_core`` insertion 331.5 ps
and skew 66.2 ps at SS, lane capture 128.9 / 4.2 ps and 129.1 / 4.2 ps, SLVT 7.6%. A whole sign-off run on this
layout (``--record``) passed size, design, lvs and equiv, and stopped at the ``rtl`` check::

    ERROR rtl          0 of 1 items passed, 261 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
            yosys exited with 1: rtl/cordic.sv:27: ERROR: syntax error, unexpected '[', expecting ',' or ';' or '='

The command's reading steps, run by hand, showed that its reader maps an unpacked array to registers only when
one clock writes it (``Not mapping memory ... write clock 1 is incompatible with other clocks``). Release 2.0 writes 29 arrays, each
element on its own gated clock: the loop-state words, the CORDIC and NCO stages, the job results, the measurement
FIFO, the scheduler's references and the lane accumulator entries. Its second reader does not take
SystemVerilog. The same cause had kept the mutant prover from release 2.0's RTL. The run was stopped.

Packed arrays at ``e2e37d2``
----------------------------

Those arrays are now packed, one element a clock; the lane entries, which are signed, are read through
``$signed``. The command's reader then maps them to registers. Synthesis gives the same 113,702 cells and 39,194
flops, and the netlist differs from the last one only in the names of those registers (``theta0[0][1]`` is now
``theta0[1]``). The locked bench passed on the new RTL (``--only lock,design,bench``: 16 tracked beams, 304 MACs).
The layout changed with the names:

============================ =========================== =========================== ===========================
figure                       r18                         ``e0e1906``                 ``e2e37d2`` (r19)
============================ =========================== =========================== ===========================
setup, hold in the flow      +6.9 ps, +10.4 ps           +11.9 ps, +12.3 ps          +28.5 ps, +14.8 ps
router violations            0                           0                           0
``clk_core`` at SS           352.6 ps, 70.4 ps           331.5 ps, 66.2 ps           321.2 ps, 60.2 ps
``clk_core`` at FF           238.7 ps, 49.8 ps           226.3 ps, 48.5 ps           218.8 ps, 49.9 ps
lane capture, SS             128.9 / 4.2 ps,             128.9 / 4.2 ps,             128.3 / 4.0 ps,
                             129.3 / 4.1 ps              129.1 / 4.2 ps              129.5 / 4.0 ps
lane margins, least          setup 221.7 ps,             setup 221.8 ps,             setup 226.9 ps,
                             hold 177.0 ps               hold 178.4 ps               hold 166.6 ps
SLVT share                   6.0% of 146,504 cells       7.6% of 140,237 cells       6.3% of 139,351 cells
============================ =========================== =========================== ===========================

The whole run
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` on the working tree's build of ``e2e37d2`` (the
layout above, ``final.def`` ``870874253eba…``) gave SIGNOFF PASS without the release bars, and its seven project
steps (the floorplan, RTL and netlist benches and the layout checks, each with its bad inputs) passed::

    PASS  rtl          7 of 7 items passed, 1585 s
            note: not a full proof: 35 of 119629 compare points rest on 20000 random cycles
    PASS  power        6 of 6 items passed, 5912 s
    PASS  slack        42 of 42 items passed, 9519 s
    PASS  ir           2 of 2 items passed, 9681 s
    PASS  drc          3 of 3 items passed, 10929 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
    PASS  clocks       19 of 19 items passed, 11399 s
    PASS  mutants      2 of 2 items passed, 12454 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=103.14 period_ns=0.8138 setup_slack_ns=0.034862 hold_slack_ns=0.008898 ...
    SIGNOFF PASS ranging_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed

================================ ======================================= =======================================
figure                           r18 (``--only`` runs)                   r19, whole run
================================ ======================================= =======================================
power at TT, workload            103.62 mW                               103.14 mW
macros, sequential, clock        58.2, 24.6, 15.0 mW (r17)               58.19, 24.56, 14.95 mW
combinational, leakage           n/a                                     5.44, 2.42 mW
setup at SS, ``func``            +11.3 ps                                +34.9 ps
hold at FF, ``func``, ``shift``  +12.4 ps, +14.0 ps                      +12.4 ps, +8.9 ps
static IR drop                   VDD passes, ``VSS`` 3.53%               VDD 1.36% (9.54 mV), ``VSS`` 1.49%
                                                                         (10.4 mV)
clock-pin slew at TT             36.8 ps                                 41.2 ps (limit 60 ps)
DRC, judged markers              not run                                 0 (158,770 in stock classes)
================================ ======================================= =======================================

The largest drops now sit at clock leaf buffers among the burst buffers: on ``VSS`` at (146.0, 162.5) µm, 21 µm
inside the channel of burst buffers 2 and 3, beyond the zone that the move clears, and on ``VDD`` at
(117.3, 206.6) µm, in the gap between burst buffers 1 and 2. The new figures are in ``runs/signoff.csv``; the rows of the ECO 1
configuration, which left the tree with the fold, are dropped from it.

Mutants
-------

The run's mutants check used the gated registers bench as it stood at ``e2e37d2``. Its draw changed with the RTL,
and one survivor was in code that release 2.0 touched: ``corr_lane.sv:444``, a job entry's Q read from the wrong
entry, which no run saw because the placed PSS correlates in phase and every search sum lies in I. The search run
now repeats its 48 passes against the replica turned by 90 degrees (``0864ffd``), and its bad input fails only in
the repeat. ``signoff run --only mutants -j 4`` with that bench caught 29 of 30 and 16 of 20 control mutants
(the locked bench alone: 27 of 30 and 12 of 20, short of the release bar of 14). The survivors, all in logic that
release 2.0 did not change:

* ``loop_proc.sv:170``: ``!dump_accepted`` stuck at 1 in ``select_update``.
* ``job_engine.sv:260``, ``front_end.sv:152`` and ``loop_update.sv:412``, as before.
* ``loop_update.sv:595``: ``update_write`` inverted as the load condition of ``timing_beam`` and
  ``timing_correction``. Those registers then load in the cycles around the update instead of in it, from inputs
  that seem to be held across it; this is reasoning only, not a proof.

Not run
-------

The release bars (``--release``), a run from a clean checkout, and the rebuild of release 1.1 belong to the
release run. The windows that neither draw covered were not checked.

DRC, second draw
----------------

``signoff run signoff/ranging_rx.toml --only drc --seed 2 -j 2 --out build/signoff/drc_seed2`` on the same
layout::

    PASS  drc          3 of 3 items passed, 2826 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 152232 markers lie in 17 rules that stock blocks break too, and are not judged
