r15: release 1.1, ECO 1 signed off
==================================

Release 1.1 is ECO 1 on release 1.0's routed database, at commit ``612335f``. Its sign-off configuration
(``signoff/ranging_rx_eco1.toml``) gave SIGNOFF PASS with the release bars in ``make signoff`` from a clean
checkout, and every project check of the ECO passed. The same run rebuilt release 1.0's database unchanged and gave
SIGNOFF PASS with the release bars on release 1.0's configuration too.

The run
-------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` ran in a clean clone at ``612335f`` from
16:43. The flow took 10 minutes (release 1.0 to GDS in 6, the ECO in 4), the sign-off command on the ECO
2 h 0 min (16:53 to 18:53) and the ECO's project checks 9 minutes. The command's verdict::

    SIGNOFF PASS ranging_rx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.4551e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=27060 wire_length_um=1.2199e+06 power_mw=193.17 period_ns=0.8138
      setup_slack_ns=0.018846 hold_slack_ns=0.016155 timed_endpoints=1.6052e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0

The report has ``"release": true`` and an empty not-run list. Five checks had nothing to judge: ``lock`` (the
clone has no locked files beside it; ``signoff lock`` in the working repository passes), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no committed view is named), ``levels`` (no hardened block) and ``faults``
(no planted fault is listed). The record check compared the run with the figures that r14b recorded, and every
one is equal.

The routed databases of the clone::

    c414f123b01ab3555f7788c6c34390a58616c2b02e4a3c1040812b648c6b0043  build/ranging_rx/final.def
    4302c526993a6478528143dd897206e6f98a73aa4cbca8bbc11e54589ca1fb8f  build/ranging_rx/final.v
    f3fd700e364dbeeeba23656329e2b35b4f299e9ecb50e9398df4c62bacc60930  build/eco1/final.def
    ae1c932b2537943a2205c388c85a01d67f004d4464844ccddf507999b54c7269  build/eco1/final.v

Release 1.0's sums are those of the clean rebuild at ``c98d0a0``. The ECO's are those of r14b.

Project checks on the ECO
-------------------------

The four ECO steps of ``make signoff`` passed:

* eco-check-floorplan: utilization 56.46%, aspect 1.5006, macros, keep-outs, pins, layers and 16 scan chains;
* eco-checks: SLVT 7.1% of 165,415 cells, ``clk_core`` insertion 333.6 ps and skew 38.9 ps at SS, lane trees
  129.5/4.2 ps and 128.8/4.1 ps, 64 lane margin items (at least 221.5 ps setup and 177.25 ps hold), uncertainty
  in both modes, scan shift through 16 chains in 3,179 cycles, and the four-state reset;
* eco-bench-checks: the core reset pulse bench in its three modes on the patched RTL and in two modes on the
  routed netlist, with no replay at any width, its two bad inputs (a four-cycle and an eleven-cycle settle
  count) failing; the timestamp latency bench on the patched RTL, with lane 1 20 ns behind, and on the routed
  netlist, with its bad inputs failing.

Release 1.0 in the same run
---------------------------

The sign-off command on release 1.0's configuration ran from 19:02 to 21:16 (2 h 14 min) and gave::

    SIGNOFF PASS ranging_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.442e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=27063 wire_length_um=1.2144e+06 power_mw=193.16 period_ns=0.8138
      setup_slack_ns=0.018783 hold_slack_ns=0.016511 timed_endpoints=1.6052e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0

Its figures equal r13's. Since ``c98d0a0`` its configuration's inputs changed only in the testbench, whose
mutants check caught 28 of 30 and 16 of 20 here.

Release 1.0's own project checks were run in the clone beside the command, with the same make targets as the
loop of ``make signoff``. The loop itself was stopped once the command had given its verdict, since these steps
had already run:

================================ =========================================================================
step                             result
================================ =========================================================================
check-floorplan and its twin     pass: 56.46%, 1.5006, 16 chains; the pin moved to the wrong edge fails
checks                           fails on ``core-reset-pulse``, release 1.0's listed miss (3,300 replays, 1,014 OKAY
                                 reads of 0), and stops there. Lane latency, timestamp latency, four-state
                                 reset, scan shift (3,179 cycles) and the review benches before it pass, and
                                 ``meas-overflow``, run after it on its own, passes
checks-fail                      pass: every bad input failed, the core reset bench's 2 ns twin included
layout-checks and their twins    pass: SLVT 7.1%, ``clk_core`` 333.3/39.1 ps, lanes 129.5/4.2 and 128.8/4.1 ps, lane
                                 margins and uncertainty; every bad input failed
================================ =========================================================================

CI at the release commit
------------------------

``bash .ci/run`` in another clean clone at ``612335f``, with an empty ``HOME`` and ``CI=true``, ran beside the
release run and passed in 18 min 35 s (``3 passed, 0 failed``): lock, design, bench, coverage and mutants on
release 1.0 (28 of 30 and 16 of 20), the flow through global placement with its checks, equivalence and the
early run, and the ECO configuration's design and bench checks on the patched RTL.

Sign-off report, short excerpts
-------------------------------

::

    PASS  frozen       10 of 10 items passed, 364 s
            note: placement: frozen.except allows 298 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed, 4833 s
      slew/func/SS: 0 pins over; worst eco1_cell_64/A2 0.3191 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 4839 s
      setup/func/SS: 0.018846 ns;  hold/func/FF: 0.016155 ns;  hold/shift/SS: 0.031518 ns
    PASS  ir           2 of 2 items passed, 4979 s
      drop/VDD: 1.7734 % (at most 2.5), 12.4 mV;  drop/VSS: 1.8946 % (at most 2.5), 13.3 mV
    PASS  drc          3 of 3 items passed, 5439 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 146691 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5587 s
      all: 28 of 30 caught;  control: 16 of 20 caught
    PASS  routing      5 of 5 items passed, 7210 s
      opens: 0 of 170145 signal nets open;  rules: 0 violations;  shorts: 0 shorts
    PASS  goals        7 of 7 items passed, 0 s
      setup_slack_ns: 0.018846 (at least 0.0138);  hold_slack_ns: 0.016155 (at least 0.0115)
      cells_added: 219 (at most 342);  nets_rerouted: 1037 (at most 2086)

Before and after
----------------

========================= ============================ ============================
item                      release 1.0 (r13)            release 1.1, ECO 1 (r15)
========================= ============================ ============================
verdict                   PASS, 28 passed, release     PASS, 29 passed, release
setup/func/SS             +18.8 ps                     +18.8 ps
hold/func/FF              +16.5 ps                     +16.2 ps
hold/shift/SS             +31.4 ps                     +31.5 ps
slew at SS, worst         0.274 ns                     0.319 ns, on an ECO cell
power at TT, workload     193.16 mW                    193.17 mW
IR drop, VDD and VSS      1.774%, 1.894%               1.773%, 1.895%
DRC, judged markers       0                            0
mutants, default draw     28 of 30, 16 of 20           28 of 30, 16 of 20
core reset pulse bench    fails (listed miss)          passes, RTL and netlist
lane 1 learning miss      3 of 16 runs                 0 of 16 runs
========================= ============================ ============================

The ECO's estimate against the frozen check, and the slack before and after the stage, are in r14.

What was left
-------------

* The worst slew at SS is 0.3191 ns against 0.32 ns, at an input of a gate that the ECO placed
  (``eco1_cell_64``). It passes, with 1 ps to spare. The stage's repair did not buffer that net further.
* DRC ran on the command's draw of 157 of 782 windows, as in r13. A second draw on the ECO's GDS
  (``signoff run signoff/ranging_rx_eco1.toml --only drc --seed 2 -j 2``, on the working tree's build of the
  same database, 40 min) passed too, with 142,186 markers in 17 stock rules and none judged. Windows outside the
  two draws were not checked on the ECO.
* Commits after ``612335f`` add the mutant proof, make targets and documents. The flow, constraints, RTL,
  patches and testbench are those of the release run.
