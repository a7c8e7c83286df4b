r21: release 2.1, five functional repairs on a new layout
=========================================================

Release 2.1 mends five faults of release 2.0's RTL that show at the block's ports. All five are in one RTL change
and one new layout, built by the ordinary flow on release 2.0's frozen outline, pins and macro placement, and the
whole sign-off ran on it from a clean checkout.

The faults and the mends
------------------------

=== ============================================ ============================================================
#   fault on release 2.0                         mend
=== ============================================ ============================================================
1   the code loop pushed each window away from   the DLL error is late minus early power, in
    its signal (early minus late power)          ``loop_update.sv``; the reference model has the same sign
2   a beam enabled again before its cut burst    ``BEAM_EN`` is taken once a period; the lane ends its burst
    would have ended took the rest of it         at the first period whose enable was 0, delayed with the
                                                 TRS samples, and an update is dropped once the host writes
                                                 the beam's loop state
3   a lane clock stopped for a few samples left  the read side takes 30 cycles without a write as a stop and
    the antenna misaligned, and the other lane   drops the lane's offset at the stopped slot; a sync sample
    lost samples                                 of the other lane that contradicts the offset drops it too
4   a short core or lane reset released a lane   a four-phase FIFO reset request and acknowledge hold each
    FIFO's read side before its write side had   read side in reset until its write side has taken the reset
    taken the reset
5   a TRS burst opened fewer than three periods  the array holds the samples and time for the TRS taps three
    before its first sample lost its first       periods, so the first replica value is fetched in time at
    replica values                               every LEAD
=== ============================================ ============================================================

Each has a run in a project bench that fails on release 2.0's behaviour and passes on release 2.1
(``tests/repairs_beam_tb.sv`` for 1, 2 and 5, ``tests/repairs_lane_tb.sv`` for 3 and 4; Project checks). On
release 2.0's RTL they reported, among others::

    FAIL: RHO reads 4722118 after a burst whose signal starts at tap 3; it must be negative
    FAIL: record before the new windows: word 0 = 0x2874140000002588, beam 2, T_end 9608
    FAIL: 1280 first-segment taps at a small LEAD that differ from the sums of the samples
    FAIL: LANE0_ERRORS after twelve stops of lane 1's clock for one sample period: 0x0019003f, 0x00000025 before (samples lost 25, late 63)
    FAIL: LANE0_ERRORS 0xffff0000 400 core cycles after a core reset pulse of 0.3 ns, no sync sample sent

The locked testbench, whose reference model now takes the late-minus-early DLL error, failed on release 2.0's RTL
in five runs, all on record word 1::

    fail run/test=windows: BENCH FAIL record word 1 (word 1 of its record, beam field 0): expected 0x1a4800001915 got 0x1a48fffff8bd

and passed 14 of 14 runs once the sign was mended.

The layout
----------

``make gds THREADS=8`` took 6 minutes 19 s. Synthesis gave 115,734 cells and 39,581 flops against release 2.0's
113,702 and 39,194: the TRS sample delay (192 flops), the delayed enables (64), the read sides' stop detection
and the reset handshake. The flow's own timer gave:

================= ============ ============ ============ ======================
stage             setup (ps)   TNS (ps)     hold (ps)    area in use
================= ============ ============ ============ ======================
placement         +16.3        0            -5.2         40,803 µm², 55%
clock trees       +10.9        0            +10.0        41,647 µm², 56%
global route      +11.1        0            +5.5         42,045 µm², 56%
detailed route    +14.0        0            +0.8         42,045 µm², 56%
ECO               +13.8        0            +13.4        42,431 µm², 57%
================= ============ ============ ============ ======================

The router left no violation. Global routing reported soft congestion in single cells and no hard overflow.

The whole run
-------------

A first ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean clone of ``1c31b75`` (r21a)
was stopped after the ``crossings`` check failed, 7 of 10 items::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_reset_sync_rx0.stage2_q (rx0_clk) to
      u_sync_reset_ack.stage1_q[0] (clk_core), u_reset_sync_rx1.stage2_q (rx1_clk) to u_sync_reset_ack.stage1_q[1]
    fail synchroniser/u_lane_rx0.wptr_gray_q: ... logic between stage 1 (u_lane_rx0.u_sync_rptr.stage1_q[0]) and
      u_lane_rx0.u_sync_rptr.stage2_q[0] takes u_lane_rx0.u_sync_reset_request.stage2_q (a clear or an enable goes
      under gated_by)

The FIFO reset handshake clears the pointer and lane enable synchronizers with each side of the FIFO, and each
lane's synchronized reset clears its acknowledge ahead of the acknowledge's synchronizer. Both are intended, so the
configuration lists the request, pending and synchronized request flops under ``gated_by`` and the lane resets as
a reset crossing, with the reasons (``de9c9c8``). ``--only crossings`` on the same layout then passed 11 of 11, and
the run was started again in a clean clone of ``de9c9c8``, which changes no RTL or flow file, so the layout is the
same (``final.def`` ``9067194f…40ff``, ``final.v`` ``5390a6d6…1b8d`` in both). ``make signoff`` took 235 minutes,
of which the sign-off command took 221 (13,263 s to its last check)::

    PASS  crossings    11 of 11 items passed, 3180 s
    PASS  power        6 of 6 items passed, 7385 s
    PASS  slack        42 of 42 items passed, 8909 s
    PASS  drc          3 of 3 items passed, 11808 s
    PASS  ir           2 of 2 items passed, 11903 s
    PASS  mutants      2 of 2 items passed, 13263 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    figures: ... power_mw=104.46 period_ns=0.8138 setup_slack_ns=0.025877 hold_slack_ns=0.011412 ...
    SIGNOFF PASS ranging_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone; ``signoff lock`` in the working repository passes with the reference
model that takes the late-minus-early DLL error. The run wrote its 16 figures to ``runs/signoff.csv``.

================================ ======================= =======================
figure                           release 2.0 (r20)       release 2.1 (r21)
================================ ======================= =======================
power at TT, workload            103.14 mW               104.46 mW
macros, sequential, clock        58.19, 24.56, 14.95 mW  58.20, 25.07, 15.64 mW
combinational, leakage           5.44, 2.42 mW           5.54, 2.44 mW
setup at SS, ``func``            +34.9 ps                +25.9 ps
hold at FF, both modes           +8.9 ps (``shift``)     +11.4 ps
worst slew at SS                 0.276 ns                0.278 ns
static IR drop, VDD and VSS      1.36%, 1.49%            1.65%, 1.37%
``clk_core`` at SS               321.2 ps, 60.2 ps       313.7 ps, 53.7 ps
lane capture at SS               129.5 / 4.0 ps          129.3 / 4.1 ps
lane margins, least              226.91 / 166.60 ps      227.22 / 167.26 ps
standard cells, routed           139,351                 142,885
SLVT share                       6.3%                    8.1%
judged DRC markers               0                       0 (155,529 in stock classes)
mutants, control, both benches   29 of 30, 16 of 20      27 of 30, 17 of 20
================================ ======================= =======================

The mutants of r21's draw that survive both benches are ``loop_proc.sv:169``, ``loop_update.sv:191``,
``fifo_read.sv:261`` and the control mutants ``job_engine.sv:260``, ``front_end.sv:152`` and
``loop_update.sv:470``. ``loop_update.sv:191`` and ``fifo_read.sv:261`` are in new logic: the first would let a
host write of one beam's loop state cancel every queued update, and the second stops the period count of the sync
contradiction rule. The lane repairs bench catches the second kind of fault (its bad input
``sync_contradiction_ignored.patch``), but the repairs benches are not extra benches of the command. Neither has a
better test yet.

Project checks and hand-off
---------------------------

``make signoff`` then ran the project's steps in the clone, and all passed (``7 passed, 0 failed``). The same
checks had run on the working tree's identical layout before: ``make checks checks-fail layout-checks layout-checks-fail check-floorplan
check-floorplan-fails`` all passed, with the new benches ``repairs_beam`` and ``repairs_lane`` and their bad
inputs. The scan shift ran all 16 chains in 3,209 cycles. ``make mutant-proof`` proved its three survivors again
on the new RTL (the timing proof in 38 s), and each bad input failed.

``make handoff`` on the same layout passed ``handoff-sdc`` for both modes with release 2.0's item counts.
``make lef-compare`` against release 2.0's LEF, written by ``make handoff`` in a clean clone of ``fcd75ef``::

    size ('339.39', '227.61') ('339.39', '227.61') equal
    signal pins 207 207
    pins that differ in name, direction, layer or shape: 0 []

CI (``.ci/run`` in a clean clone of ``1c31b75``, empty HOME) passed in 33 minutes: 2 passed, 0 failed.

Not run
-------

No run with the release bars (``--release``) was made; by the figures above it would fail on both mutant items.
DRC ran on the default draw of windows only. The netlist benches ran on the routed netlist of this layout only.
The hclk insertion was not measured again.
