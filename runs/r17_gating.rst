r17: clock gates of release 2.0, first layout
=============================================

The RTL of the power plan (specification, section "Power"): 616 new clock gates on the SRAM clocks, the lane
accumulator entries, the loop state, the job results, the scheduler references, the measurement FIFO entries and
the CORDIC and NCO stages, all on ``ICGx8DC_ASAP7_75t_SL`` after review row P1. The flow is release 1.1's, with
one change at the clock tree: each SRAM's gate is hung beside its macro where the macro clock buffer stood.

This layout is not release 1.1's outline. The floorplan still sized the core from the netlist at 56%, and the
smaller netlist gave a die of 329.562 × 221.130 µm in place of 339.390 × 227.610 µm, which the comparison of the
hand-off LEFs showed. The outline was then frozen in the flow (r18). The figures below are those of the smaller
die.

The run
-------

``make gds THREADS=8`` ran in a clone of the working tree, and the sign-off command's power, slack and electrical
checks ran alone on its layout, each with its own ``--out``. ``make gds`` at ``20764ba`` gave the same
``final.def`` (``e2bb043e…3a1d``) and ``final.v`` (``440a083d…99a2``). The flow took 12 minutes.

======================== =================== ===================
figure                   release 1.1         r17
======================== =================== ===================
cells at synthesis       145,509             113,702
cell area at synthesis   22,372 µm²          19,919 µm²
flops, clock gates       39,194, 16          39,194, 632
setup, flow, routed      +15.7 ps (r12)      +11.1 ps
hold, flow, routed       +16.2 ps (r12)      +11.7 ps
utilization, routed      59%                 60% (42,345 µm² in use)
router violations        0                   0
tree buffers             984                 1,993
``clk_core`` at SS       333.6 ps, 38.9 ps   331.4 ps, 49.1 ps
======================== =================== ===================

The tree builder put buffers below most gates, 1,135 of them ``BUFx4f``, so the gates stand one level above the
leaf buffers and are balanced there. The insertion stayed within 350 ps with 18.6 ps to spare at SS, from the
flow's own clock report. The sign-off command gave::

    PASS  electrical   13 of 13 items passed, 1220 s
    PASS  slack        42 of 42 items passed, 1224 s
    PASS  power        6 of 6 items passed, 1366 s
    figures: power_mw=103.27

Its clocks check was stopped unfinished after 35 minutes, to free the machine for the whole run.

Power before and after
----------------------

=========================== ========= ========= =========
figure (mW)                 r16       r17       estimate
=========================== ========= ========= =========
``power_mw``                193.17    103.27    about 100
``macro_power_mw``          118.51    58.20     58.5
``sequential_power_mw``     48.58     24.55
``clock_power_mw``          19.82     15.03
``combinational_power_mw``  6.25      5.49
``internal_power_mw``       118.53    33.64
``switching_power_mw``      18.73     13.70
``leakage_power_mw``        2.40      2.43
=========================== ========= ========= =========

By group, from ``power/instances.tsv`` of both runs (macros without their stated 53.5 mW):

================================= ========= ========= ================
group                             r16       r17       plan's estimate
================================= ========= ========= ================
macro clock pins and leakage      65.01     4.70      -60
lane flops                        15.29     7.84      -10
loop state                        8.55      0.07      -8.6
job results                       2.37      0.12      -2.3
scheduler                         3.65      2.15      -1.5
measurement stream                1.73      0.23      -1.5
CORDIC and NCO                    3.62      0.75      -3.2
leaf buffers                      16.94     11.92     -8 with the
other clock buffers               2.82      1.48      tree below gates
clock gates                       0.04      1.60      +1.5
front end, loop update, others    20.95     20.84
================================= ========= ========= ================

The SRAM gates and the loop processor's groups came within about 1 mW of their estimates. The lanes saved 7.5 mW
of the 10 estimated and the clock tree 6.4 mW of 8, because the leaf buffers under open gates and the ungated front
end, loop update and lane pipeline flops keep clocking. The lanes
still take 7.8 mW in their pipeline registers while their lane gates are open. The workload is the same run as
r16 (226.7 µs), and the macro figures rest on the typical-only abstract views, so they are estimates.

Open after r17
--------------

* Mutants: 27 of 30 and 11 of 20 control mutants caught by the locked bench (``--only mutants``, 13 minutes).
  Six control survivors sit in the new gate enables (listed in ``signoff/pending``).
* The outline, which r18 restores.
