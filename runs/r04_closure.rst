r04: port buffers, shift hold, register file pins and a routed ECO
=================================================================

Four layout runs that took the first routed design (r03) to a clean route with positive slack after both modes'
repair. Each is ``make gds``, redone from the first stage whose inputs changed, at ``THREADS=8`` except r04b at
``THREADS=6``. r05 is the last layout before the RTL freeze, and r06, the first layout of the frozen RTL, is
the one that the first whole sign-off run judges (its own record).

Cause and fix
-------------

*Ports.* The sign-off command's electrical check on r03 found 85 ports, the clock ports among them, with no
buffer. Placement now buffers every input and output port. The flow's port buffering leaves out clock inputs and
the scan and test ports, which case analysis holds, so each of those gets a buffer beside its pin. The tree
scripts follow a clock port through its buffer to the domain's mux.

*Shift hold.* The shift mode's hold had never been repaired: the functional repair cannot see the scan inputs,
which ``scan_en`` holds off there. A stage after the trees now reads the shift constraints and repairs hold::

    shift hold before: worst slack min -930.71
    shift hold after: worst slack min 13.86

The functional inputs reached only the deselected D pins of scan flops in shift, through up to 1 ns of scan
clock tree, and missed hold by about 0.83 ns at every corner with a minimum input delay of 0. The tester now
changes them 2 ns after the scan clock edge (``constraints/shift.sdc``, integration notes, Port budgets).

*Scan order.* The chain list of r03 had the lanes' falling-edge capture flops at positions 1, 201, 531 and 532
of chain 8. The stitch compared the timer's names of the flops with the database's, and bus bits, whose names are
escaped in the database, never matched. The flops are now found by their cell (SDFL), and all four lead each lane
chain.

*Register file pins.* All 461 router markers of r03 lay on M4 at the west edge of the two register files. Their
pins are 24 nm squares 24 nm from the macro's own M4 supply stripes. Moving the macro grid's via stacks off the
pin edge (M5 straps 1.5 um inside it) left 593 markers, all on M4 (r04a). The router reached the pins from M5 and
then had to patch M4 up to its minimum area, and the patch ran into the stripes. An M5 obstruction 1 um either
side of the pin edge makes every wire come in on M4 from the west, and the markers fell to 0 (r04b).

*Setup.* Synthesis reported that it missed the clock by 101 ps on its layout estimate, with the 32-bit window
adder of the burst scheduler as the latest path, and it then maps the whole clock for a relaxed target. At high
effort the miss fell to 53 ps, the netlist lost 3,700 cells, and placed WNS went from -10.1 ps to +21.6 ps. An ECO
stage now repairs setup and hold on the extracted routed design and routes again only the nets of changed cells
and the nets at any router marker.

*Core tree.* The ``clk_core`` mux now stands at the middle of the core, level with its pin, so the tree is built
from the centre. At the tree this took the latest register from 381.5 ps to 371.0 ps. Larger sink clusters, a
longer distance between buffers, no skew on purpose, cloned or SLVT clock gates and a looser slew target gave
nothing or worse (tree reports, same placement).

Figures
-------

Setup at SS and hold at FF from the flow's timer, on extracted wires after detailed routing; ``clk_core`` at SS
with the derates off.

======= ================================================ ========== ======== ========= ======== =================
run     change                                           WNS (ps)   TNS (ps) hold (ps) markers  clk_core (ps)
======= ================================================ ========== ======== ========= ======== =================
r03     first route                                      -4.5       -9.7     +5.4      461      327.5-353.8
r04a    port buffers, shift hold, regfile via stacks     -18.7      -105.3   +0.3      593      not recorded
r04b    M5 kept off the regfile pin edge                 -14.0      -32.5    +12.4     0        341.0-375.6
r04b    the same after a trial ECO                       -6.6       -11.0    +16.1     0        not recorded
r04c    high-effort synthesis, core mux in the middle    +3.5       0        +11.2     3        not recorded
r04c    the same after the ECO stage                     +5.7       0        +16.2     3        not recorded
r05     RTL per-slot selects; ECO reroutes marker nets   +12.5      0        +12.2     0        322.8-364.3
r05     the same after the ECO stage                     +12.4      0        +13.0     0        322.8-364.3
======= ================================================ ========== ======== ========= ======== =================

The three markers of r04c sat on M2 between two signal nets at one place, and rerouting those two nets in the
ECO left them. r05 came from a new synthesis and placement and routed with none.

Still open: the ``clk_core`` insertion of 364.3 ps against 350 ps, and the skew of 41.5 ps, which is within 80 ps.
The latest registers are ungated registers at nine buffer levels below the mux. The die is 335 um wide against
the 274 um of the plan, because the design has 146,000 cells against 60,000.
