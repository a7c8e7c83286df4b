r21: release 2.1, five functional repairs on a new layout
========================================================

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
