r24: release 2.2, the whole run of ``db2408d``
==============================================

Commit ``64e7126`` removed the last pending row, the ``VSS`` drop of r22's layout, after r23 had measured the
drop of the new layout at 1.21% and failed only on that row (``r23_gates``). The commits after it change records
and documents only. This run is the whole sign-off of ``db2408d`` from a clean checkout, which the release needs.

The run
-------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean clone of ``db2408d``, with ``build``
linked to an empty folder, took 199 minutes. The flow built the same layout as r23 (``final.def``
``42effac0…``), so the placed and routed figures of r23 stand for it::

    SIGNOFF PASS ranging_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=104.29 period_ns=0.8138 setup_slack_ns=0.022501 hold_slack_ns=0.013308 ...
    PASS  ir           2 of 2 items passed, 8081 s
    PASS  mutants      2 of 2 items passed, 11156 s
    7 passed, 0 failed

The clone has no locked files beside it, as in CI, so the ``lock`` check did not apply. ``signoff lock`` in the
working repository at ``db2408d`` passed, with 0 of 8 locked files missing or changed. The project's seven steps after the command passed: the floorplan check and its
bad input, ``make checks`` and ``checks-fail``, and the layout checks with their bad inputs. ``runs/signoff.csv``
was written again by the run with the same 16 figures as r23's.

================================ ======================= =======================
figure                           release 2.1 (r21)       release 2.2 (r24)
================================ ======================= =======================
power at TT, workload            104.46 mW               104.29 mW
setup at SS, ``func``            +25.9 ps                +22.5 ps
hold at FF, both modes           +11.4 ps                +13.3 ps
worst slew at SS                 0.278 ns                0.308 ns
static IR drop, VDD and VSS      1.65%, 1.37%            1.06%, 1.21%
``clk_core`` at SS               313.7 ps, 53.7 ps       333.1 ps, 60.6 ps
lane capture at SS               129.3 / 4.1 ps          129.8 / 4.2 ps
lane margins, least              227.22 / 167.26 ps      222.42 / 178.34 ps
standard cells, routed           142,885                 148,764
judged DRC markers               0 (default draw)        0 (156,402 stock, default draw)
LVS                              7 of 7                  7 of 7
mutants, control, both benches   27 of 30, 17 of 20      27 of 30, 17 of 20
================================ ======================= =======================

The worst setup path is in the CORDIC, from ``u_cordic.x_q[240]`` to ``x_q[287]``, and the worst hold path is in
correlator lane 15's job registers in both modes at FF. The drops are ``7.4 mV at _165441_ (117.153, 162.81)`` on
``VDD`` and ``8.49 mV at clkbuf_5_33__f__075750_ (269.73, 180.9)`` on ``VSS``. The scan shift ran all 16 chains
in 3,210 cycles.

Not run
-------

No run with the release bars. The design's own bench alone catches 25 of 30 mutants and 13 of 20 control mutants
in this draw, against bars of 26 and 14, with the same six survivors as r21 to r23. DRC ran on the command's
default draw of 157 of the 782 windows only. The hand-off views were not written again in this clone, since the
layout is r23's, whose views passed ``handoff-sdc`` in both modes and whose LEF equals release 2.0's.

CI
--

``.ci/run`` in a clean clone of ``1ff6209`` (release 2.2 with release 1.1's ECO files kept in ``eco/release-1.1/``,
which nothing in the build reads), with an empty HOME, passed in 20 minutes: ``2 passed, 0 failed``.
