r20: release 2.0, the release run
=================================

Release 2.0 is commit ``fcd75ef``. Its release run was made in a clean clone of that commit, with the build folder
empty. It gave SIGNOFF FAIL on one item alone, the control mutants, which at a release are judged by the locked
bench without the gated registers bench. Every other check of the command and every project step passed, and the
layout is exactly that of r19. Release 2.0 is therefore not signed off. Release 1.1 was rebuilt beside it and is
unchanged.

The run
-------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` ran in the clone from 10:37. Synthesis took 1
minute and the flow to GDS 6 minutes, and the sign-off command ran from 10:45 to 13:47. The project's steps took
5 minutes. The routed database is that of r19, which the same commit's flow built on the working tree::

    870874253eba6e2fea2df79959eafa16bbb40f97cf0144884a3a3207b3770d66  build/ranging_rx/final.def
    5a1f38f665bd78c0f50bfe6ec9160895e5d2e77652576c04ab473abf15bdaded  build/ranging_rx/final.v

The command's verdict, with lines of its report::

    PASS  power        6 of 6 items passed, 6558 s
    PASS  slack        42 of 42 items passed, 7130 s
    PASS  ir           2 of 2 items passed, 8461 s
    PASS  drc          3 of 3 items passed, 10359 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 158770 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed, 10940 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.137e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=24978 wire_length_um=1.1535e+06 power_mw=103.14 period_ns=0.8138
      setup_slack_ns=0.034862 hold_slack_ns=0.008898 timed_endpoints=1.6176e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0
    SIGNOFF FAIL ranging_rx (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The report has ``"release": true`` and an empty not-run list. Six checks had nothing to judge: ``lock`` (the clone
has no locked files beside it; ``signoff lock`` in the working repository passes), ``frozen`` (release 2.0 is a
new base layer, not an ECO), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is named),
``levels`` (no hardened block) and ``faults`` (no planted fault is listed). The record check compared 16 figures
with those that r19's ``--record`` run wrote, and every one is equal.

``make signoff`` then ran its project steps, and six of its seven steps passed::

    FAILED: signoff-run
    6 passed, 1 failed

The floorplan check, the RTL and netlist benches (lane latency, timestamp latency on RTL and netlist, four-state
reset, scan shift through 16 chains in 3,179 cycles, partner resets, the gated registers bench and the others),
the layout checks, and the bad input of each passed.

Mutants
-------

At a release the command counts the design's own bench alone, and ``[[extra_bench]]`` does not count. The locked
bench caught 27 of 30 mutants (bar 26) and 12 of 20 control mutants (bar 14). The eight control survivors:

============================= ============================================================ =====================
place                         change                                                       gated registers bench
============================= ============================================================ =====================
``corr_lane.sv:515``          lane 6 job entry enable, slot compare inverted               caught (r19)
``corr_lane.sv:515``          lane 12 job entry enable stuck at 0                          caught (r19)
``burst_sched.sv:344``        beam 3 SSB reference write inverted                          caught (r19)
``loop_state.sv:83``          beam 14 word enable loses its reset term                     caught (r19)
``job_engine.sv:260``         read request held while fetching                             survives
``front_end.sv:152``          ``period_start`` stuck at 1 for ``taken1_q``                 survives
``loop_update.sv:412``        ``queue_pop`` inverted for ``vector_count``                  survives
``loop_update.sv:595``        ``update_write`` inverted for ``timing_correction``          survives
============================= ============================================================ =====================

The first four are in registers that release 2.0 gates, and ``tests/gates_tb.sv`` catches them by reading back
every beam's words, references and configuration after host writes and a mid-run core reset, and by checking
PSS_PEAK on every lane's hypotheses. With that bench the same draw gives 16 of 20 (r19). The bar at a release can
therefore be met only once the locked testbench holds those checks. The miss is not in ``signoff/pending``,
because a row under the mutants check fails every run without the release bars, in which the extra bench counts
and nothing fails under it. A scratch row under the ``design`` check, in a scratch clone, showed the behaviour:
"nothing fails under the pending row ranging_rx:design: remove the row".

Release 1.1 rebuilt
-------------------

``make gds eco-gds THREADS=8`` in a clean clone of ``612335f`` (flow only, 14 minutes while the release run
synthesized beside it) gave both of r15's databases exactly::

    c414f123b01ab3555f7788c6c34390a58616c2b02e4a3c1040812b648c6b0043  build/ranging_rx/final.def
    4302c526993a6478528143dd897206e6f98a73aa4cbca8bbc11e54589ca1fb8f  build/ranging_rx/final.v
    f3fd700e364dbeeeba23656329e2b35b4f299e9ecb50e9398df4c62bacc60930  build/eco1/final.def
    ae1c932b2537943a2205c388c85a01d67f004d4464844ccddf507999b54c7269  build/eco1/final.v

Hand-off
--------

``make handoff THREADS=4`` in the release clone wrote the views, and ``handoff-sdc`` passed for both modes with the
item counts of release 1.1 (func: 32 clock, 292 input delay, 396 output delay and 19 case analysis items equal;
shift: 4, 332, 460 and 6). Its bad inputs failed. ``make lef-compare`` against the LEF that release 1.1's
``eco-handoff`` target wrote in the rebuilt clone::

    size ('339.39', '227.61') ('339.39', '227.61') equal
    signal pins 207 207
    pins that differ in name, direction, layer or shape: 0 []
    supply pins ['VDD', 'VSS'] ['VDD', 'VSS']

With one pin moved (``make lef-compare-fails``) it reports ``rx0_clk`` and fails.

Figures
-------

================================ ======================================= =======================================
figure                           release 1.1 (r15, r16)                  release 2.0 (r20)
================================ ======================================= =======================================
power at TT, workload            193.2 mW                                103.14 mW
macros, sequential, clock        118.5, 48.6, 19.8 mW                    58.19, 24.56, 14.95 mW
combinational, leakage           6.3, 2.4 mW                             5.44, 2.42 mW
setup at SS, ``func``            +18.8 ps                                +34.9 ps
hold at FF, ``func``, ``shift``  +16.2 ps (least)                        +12.4 ps, +8.9 ps
``clk_core`` at SS               333.6 ps, skew 38.9 ps                  321.2 ps, skew 60.2 ps
lane capture at SS               129.5 / 4.2 ps, 128.8 / 4.1 ps          128.3 / 4.0 ps, 129.5 / 4.0 ps
lane margins, least              setup 221.5 ps, hold 177.25 ps          setup 226.91 ps, hold 166.60 ps
static IR drop                   VDD 1.77%, ``VSS`` 1.89%                VDD 1.36% (9.54 mV), ``VSS`` 1.49%
                                                                         (10.4 mV)
worst slew at SS                 0.319 ns                                0.276 ns
SLVT share                       7.1% of 165,415                         6.3% of 139,351
judged DRC markers               0                                       0 (158,770 in stock classes)
================================ ======================================= =======================================

Not run
-------

The second DRC draw (``--seed 2``) was not repeated: it ran in r19 on the same ``final.def`` and judged no
marker. Windows outside both draws were not checked.
