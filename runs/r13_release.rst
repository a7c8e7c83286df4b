r13: release 1.0, the signed-off whole run
==========================================

Release 1.0 is commit ``c98d0a0``. Its ``make signoff`` from a clean checkout, with the release bars, gave
SIGNOFF PASS. All seven steps of the project's own checks also passed, each with its bad input failing.

The run
-------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` ran in a clean clone at ``c98d0a0`` from
02:07 to 05:00, 2 h 53 min in all. The flow took about 7 minutes, the sign-off command 2 h 40 min and the project's checks 6 minutes. The routed
DEF and netlist of that clone are byte-identical to r12's, the layout that the ECO of ``4fc7ce5`` built. ``c98d0a0``
differs from ``4fc7ce5`` only in the documents and the emptied pending list. The command's verdict::

    SIGNOFF PASS ranging_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.442e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=27063 wire_length_um=1.2144e+06 power_mw=193.16 period_ns=0.8138
      setup_slack_ns=0.018783 hold_slack_ns=0.016511 timed_endpoints=1.6052e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0

The report has ``"release": true`` and an empty not-run list. The six checks that had nothing to judge did so
for the reasons below:

* ``lock``: the clone has no locked files beside it, as in CI. ``signoff lock`` in the working repository
  passes, with 0 of 1 locked files missing or changed.
* ``frozen``: no ECO configuration.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is named.
* ``levels``: no hardened block.
* ``faults``: no planted fault is listed.

The project's own steps gave ``7 passed, 0 failed``:

* signoff-run;
* check-floorplan: utilization 56.46% against 56% within one point, aspect 1.5006, pins, macros, keep-outs,
  layers and 16 scan chains;
* checks: lane latency, timestamp latency on the RTL and on the routed netlist, four-state reset, scan shift
  through 16 chains in 3,179 cycles, and the review benches;
* layout-checks: SLVT share, clock trees, lane margins and uncertainty per class.

Each of these has a failing twin, and each twin failed as it should.

Sign-off report, short excerpts
-------------------------------

::

    PASS  electrical   13 of 13 items passed
      slew/func/SS: 0 pins over; worst u_corr_array.u_lane[14].u_corr_lane.u_clock_gate.u_icg/SE 0.2744 ns
        (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
      note: the deck ran on 157 of the die's 782 windows; --seed draws others
      note: 146195 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
      drop/VDD: 1.7739 % (at most 2.5), 12.4 mV;  drop/VSS: 1.8941 % (at most 2.5), 13.3 mV
    PASS  routing      5 of 5 items passed
      opens: 0 of 170224 signal nets open;  rules: 0 violations;  shorts: 0 shorts
    PASS  goals        3 of 3 items passed
      die_area_um2: 77249 (at most 77250);  bench_tracked_beams: 16 (at least 12);  mac_rate_margin: 0
    PASS  record       18 of 18 items passed
      setup_slack_ns: 0.018783, recorded as 0.018784 (within 0.0163)

The record check compares the run with ``runs/signoff.csv``, which r11 recorded at ``149f2bd``. Every main
figure is within 2% of r11's, and the slacks are within 2% of the period.

Before and after
----------------

=========================== =========================== ==========================
item                        r11 (``149f2bd``)           r13 (``c98d0a0``)
=========================== =========================== ==========================
verdict                     FAIL, 26 passed             PASS, 28 passed, release
slew at SS, worst           0.350 ns, 9 pins over       0.274 ns, 0 pins over
setup/func/SS               +18.8 ps                    +18.8 ps
hold/func/FF                +16.5 ps                    +16.5 ps
hold/shift/SS               +31.4 ps                    +31.4 ps
clock slew, TT              n/a                         37.8 ps (limit 60 ps)
power at TT, workload       193.16 mW                   193.16 mW
IR drop, VDD and VSS        1.774%, 1.894%              1.774%, 1.894%
DRC, judged markers         0                           0 (146,195 stock markers)
placed standard cells       165,493                     165,494
mutants caught              27 of 30                    28 of 30
own check steps             6 of 7 (signoff-run)        7 of 7
=========================== =========================== ==========================

The figures from the project's own checks on r13 are the same as on r10:

* ``clk_core``: 333.3 ps insertion and 39.1 ps skew at SS.
* Lanes: 129.5/4.2 ps and 128.8/4.1 ps.
* SLVT: 7.1%.
* Lane margins: at least 221.5 ps setup and 177.3 ps hold.
* Timestamp constant: 7.75 lane cycles.

The one buffer that the ECO added sits on the scan enable net and moves none of them.

A second run that was stopped
-----------------------------

A second clean clone at ``c98d0a0`` started ``make signoff ... SIGNOFF_FLAGS=--record`` at the same time as the
release run. Each sign-off process grew to about 15 GB. At 03:36 the machine's available memory fell to 1.4 GB,
and the memory watch then stopped the recorded run, so that the release run could finish. The recorded run had
passed 10 checks by then. That is why ``runs/signoff.csv`` still holds r11's figures. The record check above shows
that r13's figures lie within 2% of them. Two whole runs at once need more than this machine's 47 GB.

Open after the release
----------------------

* Two of the 30 drawn mutants survive, at ``loop_proc.sv:169`` and ``corr_lane.sv:345``. The mutants check passes
  at 28 of 30. Why no port input reaches either survivor is argued in ``doc/checks.rst``, section "Testbench
  mutants"; that argument is not a proof.
* Two weaknesses are listed in ``doc/checks.rst`` and ``doc/interface.rst``:

  * in 3 of 16 start-ups, the second lane misses one period after it learns its offset;
  * a core reset shorter than about 6 ns can let a pending AHB access run after the reset.

  The RTL is frozen, and at the release no bench confirmed the second.
* DRC ran on 157 of the 782 windows that the command draws. The other windows were not checked in this run.
  After the release, four further draws on the same GDS passed with 0 judged markers, 157 windows each
  (``signoff run ... --only drc --seed N`` for N = 2 to 5, about 31 minutes each, 141,855 to 146,092 stock
  markers in 17 or 18 stock rules). Draws can overlap, and we did not count how many windows they cover
  together.
* The SRAM and register-file views are typical-only, so figures on their paths, power and IR drop are estimates.

Found after the release
-----------------------

A bench written after the release, ``make core-reset-pulse``, pulses ``core_rst_n`` against one AHB write at 15
widths from 0.4 to 12 ns. On the frozen RTL it fails. After pulses of up to 4.0 ns, writes were carried out after
the reset, and the interface notes rule out two kinds of them:

* 595 writes whose address phase came at the first ``hclk`` edge after the pin fell;
* 6 writes that had ended OKAY.

No pulse of 4.25 ns or longer gave either. Release 1.0's figures and verdict are unchanged, since its checks did
not include this bench. The miss stands in ``signoff/pending`` under ``core-reset-pulse``. The integration notes
now ask for ``core_rst_n`` pulses of at least 10 ns. The bench and its results are in ``doc/checks.rst``,
section "Core reset pulse".

A second draw of mutants (``signoff run ... --only mutants --seed 2``) on release 1.0's bench caught 23 of 30,
against a bar of 85%, and 12 of 20 control mutants, against 70%. The bench was improved after the release
(``2d83664``), and that draw then caught 26 of 30 and 15 of 20. The default draw still caught 28 of 30 and 16 of
20, and the bench and coverage checks passed. Details are in ``doc/checks.rst``, section "Testbench mutants".
