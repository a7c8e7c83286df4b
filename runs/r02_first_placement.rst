r02: first placement on the designed floorplan
==============================================

Synthesis, floorplan, scan swap, global placement with scan stitching, timing repair and detailed placement,
from a clean build at commit ``0c7d33a`` (``make place THREADS=4``, 3 min 40 s).

.. image:: ../doc/images/placed.png

The die came out at 339.7 x 228.2 um with a core of 335.4 x 223.8 um (aspect 1.498), sized so that the 25,329
um2 of scan cells and the 16,713 um2 of macros fill 56.0% of it. The eight burst buffers stand on the north edge
in facing pairs, the seven replica macros on the south edge and the two beam-state regfiles on the east edge
with their pins to the west. The lane capture fences sit next to the west pins.

===================== =========== =========== ==========
stage                 WNS (ps)    TNS (ps)    hold (ps)
===================== =========== =========== ==========
global placement      -142.4      -1,629.7    -6.3
after repair          -12.8       -37.1       -6.2
===================== =========== =========== ==========

The worst paths after repair are all in the core clock, inside the loop processor and the scheduler::

    u_loop_proc.u_cordic.z_q[14][1]            -> u_loop_proc.u_cordic.z_q[15][19]             -12.77
    u_loop_proc.u_nco_phase.elapsed_q[20]      -> u_loop_proc.u_nco_phase.partial_q[5][27]      -7.10
    u_loop_proc.u_cordic.vector_q[10]          -> u_loop_proc.u_cordic.y_q[11][23]              -4.23
    u_front_end.u_fifo_read1.head_q[24]        -> u_front_end.u_fifo_read1.difference_q[31]     -3.44
    u_burst_sched.stage1_ref_ssb[0]            -> u_burst_sched.stage2_window_ssb[31]           -3.39

The CORDIC angle path is one iteration's 20-bit add with its sign select, and the NCO path a 32 x 4 partial
product, so both are the stages the plan gives a cycle each. At -12.8 ps the worst slack is within the 5% of the
period (41 ps) that the trial allows, with scan flops, 5% OCV and the uncertainties in, so no RTL change was made
for it. The lane capture inputs have 157 ps of setup slack with ideal clocks.

Hold misses of up to 6 ps are on the SRAM address and data pins, whose view asks 50 ps, and are left to the hold
repair after the clock tree. The earlier synthesis had mapped the lane's falling-edge capture flops to
rising-edge cells behind a clock inverter. The clock-mux module is now kept whole in synthesis, and the eight
capture flops are falling-edge cells.

Not checked in this run: clock trees, routing, and the shift mode's slack (the mode check only shows that every
endpoint is timed).
