r06: RTL freeze and the first whole sign-off run
================================================

RTL freeze
----------

The RTL is frozen at commit ``1de33ce``, the partner-reset fix of review row S2. The last changes before it were
the per-slot selects of the replica buffer and the window words (``137dd18``), which let the mutants check read
the RTL, and S2 itself, which a structural check showed (``make partner-reset``). From here on an RTL change needs
a reason from a report, a review or a failing test.

The layout of the frozen RTL is r06 (``make gds THREADS=8`` at commit ``172f815``): 144,196 cells at synthesis,
a die of 339.390 x 227.610 um (77,249 um2) with a core of 335.070 x 223.290 um at 56.00%, setup +13.1 ps at SS
and hold +14.9 ps at FF in the flow's timer after the ECO, and no router marker.

.. image:: ../doc/images/routed.png

The whole run
-------------

``signoff run signoff/ranging_rx.toml -D layout=<copy of r06> -j 3`` started at commit ``172f815``. The bench,
the pending list and the configuration were read from the working tree while the run went on, so its bench
runs include the windows run that was added during it (commit ``b13b0b2``).

The verdict was SIGNOFF FAIL, with 21 checks passed::

    PASS  lock, size, structure, design, equiv, coverage, bench, grid, rtl, gatesim, placement, crossings,
          parasitics, corners, macros, lvs, exceptions, constrained, clocks, routing, goals
    FAIL  power        5 of 6 items passed (period/hclk)
    ERROR ir           0 of 1 items passed (no power)
    FAIL  mutants      2 of 3 items passed (a stale pending row)
    FAIL  electrical   6 of 13 items passed (slew at two scan clock buffers, 2 ports without a buffer)
    FAIL  slack        39 of 42 items passed (hold/shift at SS, TT, FF)
    FAIL  sdc          22 of 24 items passed (shift-mode port budgets)
    FAIL  drc          3 of 6 items passed (M5.W.3, M6.W.2, M7.W.2)
    ERROR record       no row in runs/signoff.csv
    figures: synth_cells=1.442e+05 die_area_um2=77249 core_area_um2=74818 cell_area_um2=27178
             wire_length_um=1.2904e+06 setup_slack_ns=0.019031 hold_slack_ns=-0.17281 mac_rate_margin=0

Functional setup and hold passed at SS, TT and FF (setup slack +19.0 ps). Routing found no marker, open or short,
and no signal above M7. LVS traced every pin and port to its net (the kit has no device deck, and the SRAMs are
taken as their LEF pins). The DRC deck ran on 157 of the die's 782 windows, as the command samples them.

What failed, and the fix
------------------------

*Shift-mode hold.* Every functional check of slack passed at SS, TT and FF. In shift, 122 to 134 endpoints missed
hold by up to 0.17 ns, all on crossings from a lane tree into the core tree::

    fail hold/shift/FF: -0.16901 ns (at least 0), u_lane_rx1.entry_q[4][23]$_DFFE_PP_/QN to
      u_front_end.u_fifo_read1.head_q[23]$_DFF_P_/D; 134 of 80148 endpoints miss, by 18.15 ns in all

The scan flops' hold checks at D have no enable condition, so the functional D pins are timed in shift too, where
one scan clock drives all four trees. The scan clock reached ``u_lane_rx1.entry_q`` at 198 ps and
``head_q`` at 401 ps: the core tree is the deepest, and the long scan clock wire to the core mux in the middle
of the core added 198 ps of its own. The flow's shift repair had not seen these paths. The scan clock nets now
get repeaters, and the lane muxes take the scan clock through 12 and 15 buffers that bring their registers level
with the core's at FF (r07 in the table below).

*Slew.* The same long scan clock wires had 0.67 ns of slew at ``scan_clock_hclk6/A`` and 0.52 ns at
``scan_clock_clk_core5/A`` against 0.32 ns, in both modes. The repeaters above cure them.

*Port buffers.* Hold repair had left ``rx1_rst_n`` and ``scan_in[10]`` with logic at the pin. The ECO now puts a
buffer back at every bare port (3 added in r07).

*Power.* The power check refused the workload, which kept ``hclk`` on the core clock's grid at 2.442 ns, faster
than the 2.5 ns that the functional mode signs off; the IR check then had no power. The bench now takes
``+hclk_ns=2.5``, and ``[power]`` names that run. A run of the two checks alone on the same layout then passed::

    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=195.65  (ir_drop_pct 1.352, ir_drop_mv 9.464)

*Port budgets in shift.* The sdc check reads the tester's budgets against the mean arrival of the scan clock at
the registers, as it does the AHB and stream budgets, and found every maximum input and output delay 0.5 ns
short::

    fail input_delay/shift: ... scan_in[0], ... [-0.5025, 3.498] ns against the mean clock arrival at SS
      (min at most 0, max at least 4)

The shift constraints now take their budgets from ``at_mean_arrival scan_clk`` (r08).

*DRC.* Three rules that stock blocks do not break fail, all on the power grid's via stacks::

    fail rule/M7.W.2: 7775 of 'Max. horizontal width of M7 : 640nm' at (172.16, 138.78) ...
    fail rule/M6.W.2: 3 of 'Max. vertical width of M6 : 640nm' at (330.87, 149.03) ...
    fail rule/M5.W.3: 18 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...

The stacks from the M2 rails to the 1.6 um M9 straps land on M3 to M8 with pads as wide as the strap, and M7
allows 0.64 um; the M6 markers are the register files' stacks from M5 to the M8 straps, and the M5 markers lie
on stack landings too. The fix, not yet made, is to cut each stack's via arrays to at most 0.64 um across. It
changes the grid, so it needs a new layout and a DRC run of about two hours.

*Mutants.* All drawn mutants were caught to the bars, but the row ``ranging_rx:mutants`` still stood in
``signoff/pending`` when the run read it, and a row with nothing under it fails. The row is gone; the CI function
step at ``b13b0b2`` then passed mutants (2 of 2 items, 28 of 30 caught).

r07 and r08
-----------

r07 (``3d3b707``) buffers and balances the scan clock and puts buffers back at bare ports; r08 (``49970ef``)
adds the shift-mode budgets from the mean scan clock arrival. On r08 the sign-off command ran its timing,
routing, placement and equivalence checks alone (``--only slack,clocks,electrical,sdc,constrained,exceptions,
routing,placement,equiv -j 3``)::

    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    FAIL  electrical   9 of 13 items passed
      fail slew/func/SS: 11 pins over; worst u_clk_mux_core/_03_/A1 0.5315 ns (at most 0.32),
        u_clk_mux_core/_02_/Y 0.5092 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
      fail hold/shift/FF: -0.007334 ns (at least 0), scan_in[7] to
        u_corr_array.u_replica_port.fetch_sample_q[2][3]$_DFF_P_/SI; 1 of 80148 endpoints miss

The crossings' shift hold and the scan clock slew are cured, and both port buffer items pass. With the mux in
the middle of the core, the ``test_mode`` wire to its select is now the long one. The remaining hold miss is one
scan input at FF. The other checks of this run had not finished when these lines were written.

The project's checks on r08: ``clk_core`` 353.2 ps insertion (miss) and 34.4 ps skew, lane capture 129.1 ps and
4.0 ps, lane margins at least 236.3 ps setup and 168.0 ps hold, SLVT 6.8%, floorplan check and scan shift clean.

Still open
----------

Each stands in ``signoff/pending``: DRC on the grid's via stacks, one shift hold endpoint, the slew at the core
clock mux's select, the ``clk_core`` insertion (353.2 ps on r08) and the missing ``--record`` run. r08 has not
had a whole run.
