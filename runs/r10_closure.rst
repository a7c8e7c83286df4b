r09 to r11: closure by class
============================

We took the misses of r06 and r08 one class at a time, each at its cause in the flow scripts: the power grid's
via stacks (DRC), the scan inputs' hold in shift, the slew on the core clock mux's select, and the ``clk_core``
insertion. The RTL stays at the freeze (``1de33ce``). r09 is the first layout with all four fixes
(``make gds THREADS=8``, working tree after ``91bb4ed``), r10 the same with the stock port buffer back on
``clk_core`` (``aa4b06c``). r11 is ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` in a clean
clone at ``149f2bd``. Its layout is r10's, byte for byte (the two ``final.def`` files compare equal).

.. image:: ../doc/images/routed.png

DRC on the grid's via stacks
----------------------------

r06 failed three rules that stock blocks do not break::

    fail rule/M7.W.2: 7775 of 'Max. horizontal width of M7 : 640nm' at (172.16, 138.78) ...
    fail rule/M6.W.2: 3 of 'Max. vertical width of M6 : 640nm' at (330.87, 149.03) ...
    fail rule/M5.W.3: 18 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...

We listed every via of the grid in the r08 DEF with the size of its landing on M4 to M7. Three kinds broke the
deck's width rules:

* The core stacks from the M2 rails to the 1.6 µm M9 straps had 14 cuts a layer, so their M7 landings were
  1,514 nm wide (25,501 stacks), and stacks cut short at a macro edge were 716 to 1,400 nm. Stacks of five cuts
  landed on M5 exactly 480 nm wide, ten times the layer's minimum width (M5.W.3, 79 stacks).
* Over the SRAMs, the stacks from the M4 stripes to the parallel M8 straps ran along their whole overlap and
  landed on M7 16.6 µm long (721 stacks).
* The register files' stacks from the M5 straps to the 1.6 µm M8 straps landed on M6 1,536 nm tall (66 stacks).

The fix (``7814770``) bounds each via array instead of widening anything. The core stacks keep four cuts a
layer (``-max_columns 4``), which lands 374 nm on M7 and 366 nm on M5; with one to four cuts no landing is an
even multiple of its layer's minimum width. Every macro now has the register files' structure: vertical M5
straps across the M4 stripes, and stacks from M5 to the M8 straps with at most six rows of cuts, so that the M6
landings are 444 nm tall. The same listing on the r09 floorplan found no landing over a rule's width.

r11 passed the DRC check with no marker outside the rules that stock ASAP7 blocks break too, which the
sign-off command counts and does not judge. The deck ran on the same 157 of the die's 782 windows as in r06::

    PASS  drc          3 of 3 items passed, 6347 s
            note: the deck ran on 157 of the die's 782 windows; --seed draws others
            note: 146194 markers lie in 18 rules that stock blocks break too, and are not judged

Every rule class in the markers of both runs, from ``drc/violations.txt``:

=================== ============ ============ ==========================================
rule                r06          r11          kind
=================== ============ ============ ==========================================
M7.W.2              7,775        0            judged: M7 wider than 640 nm
M6.W.2              3            0            judged: M6 taller than 640 nm
M5.W.3              18           0            judged: M5 an even multiple of 24 nm
M5.W.2              7,775        0            stock: M5 wider than 480 nm
M8.W.3, M8.W.4      15,292       0            stock: M8 minimum width by length
M8.W.2              53           13,893       stock: M8 minimum width by length
M8.S.8              7,681        5            stock: M8 spacing to a wide shape
V8.M8.EN.1          1,197        0            stock: V8 enclosure in M8
V2.M3.AUX.2         94,600       27,214       stock: via arrays of the supply grid
V4.M5.AUX.2         87,221       13,624       stock: via arrays of the supply grid
V5.M6.AUX.2         25,706       22,089       stock: via arrays of the supply grid
V6.M7.AUX.2         87,528       13,970       stock: via arrays of the supply grid
V7.M8.AUX.2         101,420      28,308       stock: via arrays of the supply grid
M1.S.2              11,711       11,635       stock: the kit's cells
LIG.S.4-5           11,690       11,621       stock: the kit's cells
GATE.S.1            77           55           stock: the kit's cells
LIG.LISD.S.7        44           32           stock: the kit's cells
LIG.SDT.S.8         4            4            stock: the kit's cells
V0.S.1              17           14           stock: vias onto the cells' pins
V1.S.4              9            6            stock: vias onto the cells' pins
M4.S.5              5,063        3,149        stock: wire rules that the LEF does not give
M5.S.5              1,056        517          stock: wire rules that the LEF does not give
M4.S.3              46           38           stock: wire rules that the LEF does not give
M4.S.4              32           20           stock: wire rules that the LEF does not give
=================== ============ ============ ==========================================

The three judged rules are gone, and so are four stock classes. The M8 landings of the core stacks are now
382 nm long and 49 nm wide, under the 60 nm that M8.W.2 asks of a shape of that length, so that stock class
grew from 53 to 13,893: 13,877 of its markers are 396 nm edges centred on the M9 straps, the landings'
own. The V*.AUX.2 classes count the cuts of the supply grid's via arrays, which are now smaller.

Shift-mode hold at FF
---------------------

r08 missed by 7.3 ps on one endpoint::

    fail hold/shift/FF: -0.007334 ns (at least 0), scan_in[7] to
      u_corr_array.u_replica_port.fetch_sample_q[2][3]$_DFF_P_/SI; 1 of 80148 endpoints miss

The tester's budgets count from the mean arrival of the scan clock, which the constraints read from the built
trees. The shift repair at the clock tree stage left 12.8 ps on placement estimates, but on extracted wires the
capture flop's clock came 44 ps after the budget's reference, and the path missed by 8.0 ps in the flow's timer
on r08. Nothing repaired shift hold after routing. The ECO stage now starts in the shift mode on the extracted
wires, repairs hold there with a 10 ps margin, and then turns to the functional mode for the rest of its work
(``22002d4``). With ``scan_en`` held at 1 the repair sees only scan paths, so no functional path gets slower.

======================================== =========== =========== ===========
flow's timer, hold in shift at FF         r08         r09         r10
======================================== =========== =========== ===========
at the clock tree stage (placement)       +13.8 ps    +12.8 ps    +13.3 ps
extracted, before the ECO's repair        -8.0 ps     -10.8 ps    -9.8 ps
after the repair, before routing          n/a         +17.5 ps    +17.5 ps
sign-off, hold/shift/FF                   -7.3 ps     n/a         (r11)
======================================== =========== =========== ===========

Slew on the clk_core mux's select
---------------------------------

r08 had 11 pins over 0.32 ns at SS, worst ``u_clk_mux_core/_03_/A1`` at 0.53 ns, on the ``test_mode`` wire
from the south edge to the mux in the middle of the core. ``test_mode`` and ``scan_en`` are held by case
analysis in both modes, so no repair ever looked at their nets. The clock tree stage now lifts the case analysis
on both and runs the design repair once, after the clock muxes are placed and before the trees are built
(``aa4b06c``). That repair found 2 slew violations in r10, resized 9 cells and inserted 10 buffers on 9 nets. The clock nets
through the muxes are not touched. ``scan_en`` is the only other port held by case analysis; its tree from the
place stage needed nothing more.

clk_core insertion
------------------

r08 had 353.2 ps at SS against 350 ps. The clock check now reports the latest and earliest registers stage by
stage (``stages.txt`` of ``make clock-tree``). On r08 a third of the latest path's time was spent before the
tree's root, on the way from the east pin to the mux in the middle of the core:

======================================= ========================== ==========================
stage, latest register at SS             r08 (east pin)             r10 (south pin)
======================================= ========================== ==========================
pin (the SDC's input transition)         15.3 ps                    15.1 ps
port buffer ``BUFx12f``                  21.0 ps                    20.1 ps
wire to the mux                          28.8 ps, edge 93.0 ps      13.0 ps, edge 44.5 ps
mux ``OA222x2``                          54.1 ps                    45.9 ps
root buffer ``BUFx24``                   27.6 ps                    28.2 ps
pin to root output                       146.8 ps                   122.3 ps
root output to the latest register       206.4 ps (9 levels)        209.1 ps (9 levels)
latest register                          353.2 ps                   331.4 ps
======================================= ========================== ==========================

The wire was 168 µm of stock-width M6 and M7 from the east edge, whose RC alone cost 29 ps and slowed the
edge at the mux so much that the mux took 8 ps more. The pin now sits on the south edge at the free point
nearest its middle, straight below the mux, and the trunk of about 112 µm is drawn three times the minimum
width on M5 to M7 at twice the spacing (an odd multiple of each layer's minimum width, which the deck's width
rules ask for). r09 also gave the port a ``BUFx24``, which cost 6.5 ps more than the ``BUFx12f`` on this
lighter wire, so r10 keeps the stock one. Below the root the tree is as before: its latest registers sit
behind a correlator lane's clock gate with three levels of their own, and the builder balances the rest
against them.

======================== =========== =========== =========== ============
clk_core at SS            r08         r09         r10         limit
======================== =========== =========== =========== ============
insertion, registers      353.2 ps    339.4 ps    331.4 ps
insertion, with SRAMs     353.2 ps    340.8 ps    333.3 ps    350 ps
skew                      34.4 ps     40.1 ps     39.1 ps     80 ps
======================== =========== =========== =========== ============

The margin is 16.7 ps. The lane trees stay at 129.5 ps and 4.2 ps (rx0) and 128.8 ps and 4.1 ps (rx1) at SS.

Flow figures
------------

======== =============== ========== ========== ================ =========
run      stage           WNS        hold       cells            markers
======== =============== ========== ========== ================ =========
r09      ECO             +21.4 ps   +17.2 ps   177,388          0
r10      ECO             +15.7 ps   +16.2 ps   177,433          0
r12      ECO             +15.7 ps   +16.2 ps   177,434          0
======== =============== ========== ========== ================ =========

r11: the recorded whole run
---------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ran in a clean clone at ``149f2bd``, from
21:45 to 00:29 for the flow and the sign-off command. The flow rebuilt r10's layout exactly. The command's
verdict::

    SIGNOFF FAIL ranging_rx (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    figures: bench_tracked_beams=16 bench_macs_per_sample=304 synth_cells=1.442e+05 die_area_um2=77249
      core_area_um2=74818 cell_area_um2=27063 wire_length_um=1.2144e+06 power_mw=193.16 period_ns=0.8138
      setup_slack_ns=0.018784 hold_slack_ns=0.016511 timed_endpoints=1.6052e+05 exceptions=21
      excepted_endpoints=482 max_delays_ns=0.8138 mac_rate_margin=0

Every check but one passed, among them drc, lvs, routing (0 violations, 0 of 170,223 nets open), slack in both
modes at SS, TT and FF, clocks, sdc, crossings, gatesim, equiv, rtl, power and IR. The recorded figures are in
``runs/signoff.csv``, as the command wrote them. The clone had no locked files beside it to compare, as in CI.

=========================== =========================== ==========================
item                        r06 or r08                  r11
=========================== =========================== ==========================
setup/func/SS               +19.0 ps (r06)              +18.8 ps
hold/func/FF                passed (r06)                +16.5 ps
hold/shift/FF               -7.3 ps, 1 endpoint (r08)   +16.5 ps
hold/shift/SS               -0.17 ns (r06)              +31.4 ps
slew/func/SS                0.53 ns, 11 pins (r08)      0.350 ns, 9 pins
power at TT, workload       195.65 mW (r06)             193.16 mW
IR drop, VDD                1.352% for both (r06)       1.774% (12.4 mV)
IR drop, VSS                                            1.894% (13.3 mV)
DRC, judged rules           7,796 markers (r06)         0
mutants caught              28 of 30 (pre-freeze RTL)   27 of 30
=========================== =========================== ==========================

The IR drop rose by about half a point, because each stack from the rails to M9 now has four cuts a layer in
place of fourteen. It stays within the 2.5% of each rail. The mutants figure is that of the bench at
``149f2bd``; the lane timing change that catches a 28th came later (``89f97c3``).

*Electrical.* The select slew of r08 is gone, but nine scan enable pins behind one repair buffer
(``rebuffer859``) in correlator lanes 0 and 1 missed::

    fail slew/func/SS: 9 pins over; worst u_corr_array.u_lane[1].u_corr_lane.u_clock_gate.u_icg/SE 0.3498 ns
      (at most 0.32), u_corr_array.u_lane[0].u_corr_lane.restart_q[12]$_SDFFE_PP1P_/SE 0.3475 ns (at most 0.32)

The clock tree stage had repaired ``scan_en`` on placement estimates, and later stages never looked at it again,
since case analysis holds it in both modes. The flow's own timer on the extracted r10 wires gives 0.366 ns on
the same pins. The ECO now lifts the case analysis and repairs the static nets once more on the extracted wires,
with a 10% slew margin (``4fc7ce5``). In r12, built from r10's routed database by that ECO, it found the one net
and added one buffer, and the flow's timer gives 0.174 ns on those pins with no slew violator left.

r12 on the sign-off command
---------------------------

``signoff run signoff/ranging_rx.toml -D layout=<copy of r12> --only electrical,slack,routing -j 3`` at
``4fc7ce5``::

    PASS  electrical   13 of 13 items passed, 3040 s
    PASS  slack        42 of 42 items passed, 3044 s
    PASS  routing      5 of 5 items passed, 3762 s
    figures: wire_length_um=1.2144e+06 period_ns=0.8138 setup_slack_ns=0.018783 hold_slack_ns=0.016511

The worst slew at SS is now 0.274 ns, on another clock gate's scan enable pin (lane 14), in both modes. Setup
at SS (+18.8 ps) and hold at FF (+16.5 ps) are r11's to the tenth of a picosecond, and routing is clean. r12 has
not had a whole run, so ``ranging_rx:electrical`` stays in ``signoff/pending`` with r11's figure until one
passes. That run is r13 (:doc:`r13_release`): the same layout rebuilt from a clean checkout at ``c98d0a0``, whose
whole run gave SIGNOFF PASS with the release bars and 0.274 ns of slew at worst. The row was removed for it.

======================= ==================== ====================
slew at SS              r11                  r12
======================= ==================== ====================
pins over 0.32 ns       9                    0
worst                   0.350 ns             0.274 ns
======================= ==================== ====================

