r16: power baseline of release 1.1
==================================

Release 2.0 has to bring the power at TT under the workload to 155 mW or less. We measured where release 1.1's
193.2 mW goes before planning any change.

The run
-------

Release 1.1 was rebuilt from a clean clone at ``612335f`` with ``make gds eco-gds THREADS=8`` (flow only, 14
minutes: release 1.0 to GDS in 10, the ECO and its GDS in 4). Both routed databases came out equal to r15's::

    c414f123b01ab3555f7788c6c34390a58616c2b02e4a3c1040812b648c6b0043  build/ranging_rx/final.def
    4302c526993a6478528143dd897206e6f98a73aa4cbca8bbc11e54589ca1fb8f  build/ranging_rx/final.v
    f3fd700e364dbeeeba23656329e2b35b4f299e9ecb50e9398df4c62bacc60930  build/eco1/final.def
    ae1c932b2537943a2205c388c85a01d67f004d4464844ccddf507999b54c7269  build/eco1/final.v

The sign-off command's power check then ran alone on the ECO's configuration (``--only power``, its own
``--out``, 19 minutes)::

    PASS  power        6 of 6 items passed, 1160 s
    figures: power_mw=193.17

Breakdown
---------

The check gives these figures. The macro group holds both the stated power of each macro (``power.macro_mw``,
53.5 mW in all) and the clock-pin energy of their Liberty views.

=========================== ========= ==================================================
figure                      mW        note
=========================== ========= ==================================================
``power_mw``                193.17    workload of 226.7 µs, 43.8 µJ
``internal_power_mw``       118.53
``switching_power_mw``      18.73
``leakage_power_mw``        2.40      2.19 of it in the macros
``macro_power_mw``          118.51    53.5 stated, 65.0 from the macro Liberty
``sequential_power_mw``     48.58     flops
``clock_power_mw``          19.82     tree buffers and the 16 lane clock gates
``combinational_power_mw``  6.25
=========================== ========= ==================================================

Each macro's Liberty charges 1.345 pJ on every edge of its clock pin, whether the macro is enabled or not, which
is 3.30 mW per SRAM and 6.61 mW per register file at 1228.8 MHz. The macros are enabled in few cycles of the
workload (high time of the enable pins in the run's activity):

===================== ================ ===================
macros                enable high      Liberty clock power
===================== ================ ===================
burst buffers (8)     0 to 1.3%        26.4 mW
DMRS replicas (3)     0.1%             9.9 mW
TRS replicas (4)      12.1%            13.2 mW
beam state (2)        6.1% read/write  13.2 mW
===================== ================ ===================

The totals of ``power/instances.tsv`` by unit, for the flops of each unit and for the clock cells (the gates
between the flops carry generated names and are not split by unit):

====================================== ======== ========
unit                                   cells    mW
====================================== ======== ========
16 correlator lanes                    15,728   15.33
loop processor, loop state             5,920    8.55
front end                              3,071    4.53
burst scheduler                        2,448    3.65
loop processor, loop update            2,110    3.11
loop processor, job results            1,600    2.37
loop processor, CORDIC                 1,505    2.35
measurement stream                     1,181    1.73
loop processor, NCO                    852      1.27
replica port                           597      0.96
host port and register bank            697      0.94
PSS replica                            512      0.76
burst buffer port                      532      0.75
beam accumulate                        392      0.60
lane receivers                         1,092    0.34
dump arbiter, job engine, other        975      1.23
clock tree leaf buffers                816      16.80
other clock buffers, 16 lane gates     106      3.02
====================================== ======== ========

A flop costs 1.0 to 1.4 µW while it is clocked, almost all of it at the clock pin, and the leaf net that it loads
costs about as much again in its leaf buffer. The lane flops cost less because the lane clock gates are open about
two thirds of the workload. By how often they load, the registers fall into four kinds (counts from the netlist of
release 1.1, registers kept under their RTL names):

* every cycle: pipelines and stage registers, about 9,400 flops;
* once per sample period: the lane accumulator entries (10,752) and the taps, chains and front-end delay lines;
* per segment, burst, job or measurement word: loop state (5,920), job results (1,536), scheduler references
  (1,024), the measurement FIFO (1,024) and the loop update registers;
* configuration only: register bank and PSS replica table, about 1,000 flops.

These figures are the base of the power plan (specification, section "Power"). The power figures rest on the
macros' typical-only Liberty views, so the macro part is an estimate.
