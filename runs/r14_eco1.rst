r14: ECO 1 on release 1.0's routed database
============================================

ECO 1 changes two modules of the frozen RTL and is laid out on release 1.0's routed database. This record
covers the patch, its estimate, the layout stage and the first whole run of its sign-off configuration. It is
not the release run of release 1.1.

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
