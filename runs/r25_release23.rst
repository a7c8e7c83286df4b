r25: release 2.3, the whole run of ``a855d85``
==============================================

Commit ``a855d85`` gives the 16 lane capture flops' clock pins a hold uncertainty of 8 ps in the functional
constraints, beside the 85 ps of setup that they had alone. Every flow stage reads the functional constraints, so
the stages ran again from synthesis. This run is the whole sign-off of ``a855d85`` from a clean checkout.

The run
-------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean clone of ``a855d85``, with ``build``
linked to an empty folder, took 315 minutes. The flow built the same layout as r23 and r24 (``final.def`` ``42effac0…``), so the
placed and routed figures of r23 stand for it::

    SIGNOFF PASS ranging_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=104.29 period_ns=0.8138 setup_slack_ns=0.022501 hold_slack_ns=0.013308 ...
    PASS  drc          3 of 3 items passed, 14816 s
    PASS  mutants      2 of 2 items passed, 17238 s

The clone has no locked files beside it, as in CI, so the ``lock`` check did not apply. The command's figures equal
r24's, and ``runs/signoff.csv``, written again by the run, is unchanged. The project's seven steps after the command
passed (``7 passed, 0 failed``): the floorplan check and its bad input, ``make checks`` and ``checks-fail``, and the
layout checks with their bad inputs. The least lane margins are 222.42 ps of setup and 178.34 ps of hold, with
8.00 ps of hold uncertainty on each capture path, and ``clk_core`` has 333.1 ps of insertion and 60.6 ps of skew at
SS, as in r24. The sign-off command's constraints for the functional mode, as it read them (``effective.sdc`` at FF), hold
40 uncertainty lines, both sides for each of the four clocks and each of the 16 capture clock pins::

    set_clock_uncertainty -setup 0.085000 [get_pins {u_lane_rx0.fall_data_q[0]$_DFF_N_/CLK}]
    set_clock_uncertainty -hold 0.008000 [get_pins {u_lane_rx0.fall_data_q[0]$_DFF_N_/CLK}]

The project's uncertainty check passed on every class, with 8.0 ps of hold and 85.0 ps of setup on the 8 capture
paths of each lane. It passed in r24 too, since the router's timer gives a pin with setup alone its clock's hold
(Project checks, section "Uncertainty").

Hand-off views
--------------

``make handoff THREADS=4`` in the same clone wrote the views in 5 minutes, and ``handoff-sdc`` passed in both
modes. The functional SDC now has 48 clock items (32 in r24: the 16 capture pins' hold items are new), and 292
input delay, 396 output delay and 19 case analysis items, all equal to the constraints as read; the shift SDC has
4, 332, 460 and 6, as before. The functional hand-off SDC gives each capture clock pin both sides::

    set_clock_uncertainty -setup 85.0000 [get_pins {u_lane_rx0.fall_data_q[0]$_DFF_N_/CLK}]
    set_clock_uncertainty -hold 8.0000 [get_pins {u_lane_rx0.fall_data_q[0]$_DFF_N_/CLK}]

================================ ======================= =======================
figure                           release 2.2 (r24)       release 2.3 (r25)
================================ ======================= =======================
power at TT, workload            104.29 mW               104.29 mW
setup at SS, ``func``            +22.5 ps                +22.5 ps
hold at FF, both modes           +13.3 ps                +13.3 ps
``final.def``                    ``42effac0…``           ``42effac0…``
mutants, control, both benches   27 of 30, 17 of 20      27 of 30, 17 of 20
own bench alone                  25 of 30, 13 of 20      25 of 30, 13 of 20
capture clock pins, hold items   none                    16 of 16
================================ ======================= =======================

The worst hold path is in correlator lane 15's job registers at FF in both modes (+13.3 ps), as in r24. The
survivors are those of r21 to r24: ``loop_proc.sv:169``, ``loop_update.sv:191``, ``fifo_read.sv:261`` and, among
the control mutants, ``job_engine.sv:260``, ``front_end.sv:152`` and ``loop_update.sv:470``.

Not run
-------

No run with the release bars, for the reason given in r24. DRC ran on the command's default draw of 157 of the 782
windows only. ``make lef-compare`` was not run: the routed database is r23's, whose LEF view equals release 2.0's.
