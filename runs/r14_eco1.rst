r14: ECO 1 on release 1.0's routed database
============================================

ECO 1 changes two modules of the frozen RTL and is laid out on release 1.0's routed database. This record
covers the patch, its estimate, the layout stage, a whole run of its sign-off configuration that was cut off,
and the run that recorded its main figures (r14b). It is not the release run of release 1.1.

The patch
---------

``eco/core_reset_replay.patch`` changes the core side of the AHB handshake (``reg_bank``):

* a request is taken only from the 16th ``clk_core`` cycle after the handshake reset, and not at the edge at
  which the core first sees ``hresetn``;
* ``hs_rdata`` has no reset.

``eco/lane_learning.patch`` makes a FIFO read side ready at once when it learns its offset from the other lane's
sync sample of the coming period (``fifo_read``).

The cause of each is in the specification (sections "Handshake across a reset" and "FIFO read and pairing"), and
the review of the fix is in the design review (cases E1 to E6).

Release 1.0 stays buildable
---------------------------

``make gds THREADS=8`` in a clean clone at ``65bd628`` (7 min 26 s) rebuilt release 1.0's database unchanged::

    c414f123b01ab3555f7788c6c34390a58616c2b02e4a3c1040812b648c6b0043  build/ranging_rx/final.def
    4302c526993a6478528143dd897206e6f98a73aa4cbca8bbc11e54589ca1fb8f  build/ranging_rx/final.v

These are the sums of the clean rebuild at ``c98d0a0``.

Estimate, then the stage
------------------------

The patched copy was synthesized with release 1.0's script (145,687 cells against 144,196, since synthesis
rebuilds some unchanged logic differently). ``flow/eco_cones.py`` compared it with release 1.0's routed netlist
over 4,096 random patterns, with every register, macro and port given the same patterns in both. It found 85
registers whose D function changed (``host_addr``, ``host_write``, ``host_wdata``, ``hs_rdata``, ``settle_count``,
``state[0]`` and both ``ready_q``) and one new register (``settle_count[3]``). The estimate, written to
``build/eco1/eco_estimate.txt`` before the layout stage first ran and copied into the goals of
``signoff/ranging_rx_eco1.toml``:

================== ======== ========================= ==========================
figure             estimate goal (twice the estimate) frozen check, r14
================== ======== ========================= ==========================
``cells_added``    171      at most 342               219
``nets_rerouted``  1,043    at most 2,086             1,037
``cells_removed``  461      none                      298
``cells_resized``  none     none                      3
``cells_moved``    none     none                      0
================== ======== ========================= ==========================

The 48 cells added above the estimate are the timing repair's buffers. The estimate of removed cells counted
the whole of each replaced cone; the stage removed only the cells that drove nothing once the new cones were
in, 298 gates and buffers. The frozen table names them, from the stage's own list (``make eco-except``).

``flow/eco_functional.tcl`` ran in 40 s with 8 threads (``make eco-layout``):

* 171 cells placed at the centre of the cells they connect to, between x = 153 and 270 um and y = 111 and
  203 um, then legalized with every released cell locked;
* 524 nets routed again by the patch, and 92 more after the repair, with no router violation;
* setup repair on the extracted wires, since the new enable nets had lost the released buffer trees.

========================= ============ ============ ==========
stage                     setup (ps)   TNS (ps)     hold (ps)
========================= ============ ============ ==========
release 1.0, routed ECO   +15.7        0            +16.2
ECO 1, before repair      -256.1       -4,834.0     +17.1
ECO 1, after repair       +15.8        0            +17.1
========================= ============ ============ ==========

These are the flow's timer's figures at SS (setup) and FF (hold).

Benches
-------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - bench
     - release 1.0
     - ECO 1
   * - ``core-reset-pulse``, 23,800 trials a mode
     - fails: 3,300 pending accesses carried out after the reset, 1,036 from address phases in the reset, 46 OKAY
       and carried out after it, 601 twice, 1,014 OKAY reads returning 0, 301 takes after ``hresetn``
     - passes in all three modes: no replay, no wrong read data, no take after ``hresetn``
   * - ``core-reset-pulse``, routed netlist
     - fails alike (386, 129, 7 and 52; 127 reads of 0)
     - passes, 3,332 trials a mode
   * - ``lane-latency`` with ``+no_learning_miss``
     - 3 of 16 runs miss a period
     - 16 of 16 pass, every counter 0
   * - ``lane-latency``, routed netlist
     - not run with the new rule
     - passes
   * - four-state reset, scan shift
     - pass (r13)
     - pass: 16 chains, 3,179 cycles

Each ECO bench has a bad input that fails it: a four-cycle and an eleven-cycle settle count, a late FIFO write,
the learning rule without its age test, and two swapped write-pointer bits in the netlist. The figures and the
trial placement are in Project checks, sections "Core reset pulse" and "Lane latency".

The project's layout checks on the ECO's layout all pass, with the same figures as release 1.0 where the ECO
does not reach: floorplan and scan check (56.46%, 1.5006, 16 chains), SLVT 7.1%, ``clk_core`` insertion 333.6 ps
and skew 38.9 ps at SS, lane trees 129.5/4.2 and 128.8/4.1 ps, lane margins at least 221.5 ps setup and
177.3 ps hold as in release 1.0, and uncertainty in both modes.

Sign-off runs
-------------

The first whole run of ``signoff/ranging_rx_eco1.toml`` (``-j 3``, on the working tree after ``8351bf3``) was
cut off after about 1.5 hours, when its machine was shut down, and its report was lost. Before that it had
printed a pass for lock, size, structure, placement, design, bench, equiv, frozen, coverage, rtl, crossings,
grid, gatesim, lvs and power, and antenna as not applicable. Mutants, drc, timing, ir, macros, routing, goals
and record had not reported.

``runs/signoff.csv`` had no figures of the ECO's configuration, so its record check could not pass. r14b rebuilt
release 1.0 and the ECO with ``make gds eco-gds THREADS=8`` at ``98e8dc4`` (10 min, the same sums for release
1.0 as above) and ran the command with ``--record -j 4`` on the checks that give the main figures: size, bench,
placement, frozen, power, slack, exceptions, constrained, routing and goals. All ten passed, in 83 min::

    PASS  frozen       10 of 10 items passed, 259 s
            note: placement: frozen.except allows 298 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        42 of 42 items passed, 2956 s
    PASS  routing      5 of 5 items passed, 5006 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.4551e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=27060 wire_length_um=1.2199e+06 power_mw=193.17 period_ns=0.8138
      setup_slack_ns=0.018846 hold_slack_ns=0.016155 timed_endpoints=1.6052e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0

The frozen check counted ``cells_added`` 219 and ``nets_rerouted`` 1,037, within the goals of 342 and 2,086, with
no change to ports, pins, pin order, outline, the placement of released cells, the clock tree or M8, V8 and M9.
The ECO's synthesis count in the sign-off command is 145,509 cells, since it counts the netlist as read, without
the flow's own report.

======================== ==================== ==================== =================
figure                   release 1.0 (r13)    ECO 1 (r14b)         goal of the ECO
======================== ==================== ==================== =================
setup/func/SS            +18.8 ps             +18.8 ps             at least 13.8 ps
hold/func/FF             +16.5 ps             +16.2 ps             at least 11.5 ps
hold/shift/SS            +31.4 ps             +31.5 ps             none
power at TT, workload    193.16 mW            193.17 mW            none
wire length              1,214,410 µm         1,219,941 µm         none
router violations        0                    0                    none
======================== ==================== ==================== =================

The sign-off slack of the ECO is better than the flow's figure after repair (+15.8 ps), as it was for release 1.0
(+15.7 ps in the flow, +18.8 ps at sign-off).
