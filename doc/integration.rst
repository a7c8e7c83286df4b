Ranging receiver integration
============================

``ranging_rx`` is a flat ASAP7 block that takes two antenna streams of 12-bit
I/Q at 61.44 Msps from the RF transceiver, tracks up to 16 gNB beams by their SSB
and TRS bursts, and reports each beam's timing, carrier phase and frequency to
the navigation engine. The host configures it and reads it over a 32-bit
AHB-Lite slave, and the measurement records can also leave on a 64-bit
valid/ready stream. The core runs at 1228.8 MHz. Release 2.3 has 17 SRAM macros
and 115,244 standard cells at synthesis, 148,764 after routing (r25), and it is
delivered as one hard macro of 339.390 × 227.610 µm (r06, frozen with the RTL).

Ports, registers, record formats and the rules for requests that meet are given
in Ranging receiver interface. The outline, clock trees and power grid are
derived in Ranging receiver floorplan. These notes give what the chip must
provide and may rely on.

Pins
----

Every signal pin sits on the die edge, on the side of the unit it serves, and
``flow/pins.tcl`` places them from the core outline. The die extends 2.16 µm
beyond the core on every side. North has no pins. Positions are the pin centres
in die coordinates, with the origin at the south-west corner, as they lie in the
layout of r10.

.. list-table::
   :header-rows: 1
   :widths: 12 8 44 36

   * - side
     - layer
     - ports, in order
     - position (r10)
   * - west, upper
     - M4
     - ``rx0_data[0]``, ``rx0_data[1]``, ``rx0_clk``, ``rx0_data[2]``,
       ``rx0_frame``, ``rx0_rst_n``, north to south
     - y = 172.044 to 167.244 µm, 0.96 µm apart, centred at three quarters of
       the core height
   * - west, lower
     - M4
     - ``rx1_data[0]``, ``rx1_data[1]``, ``rx1_clk``, ``rx1_data[2]``,
       ``rx1_frame``, ``rx1_rst_n``, north to south
     - y = 60.396 to 55.596 µm, 0.96 µm apart, centred at one quarter of the
       core height
   * - east, upper
     - M4
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``, north to south, buses MSB
       first (92 pins)
     - y = 224.460 to 137.100 µm, 0.96 µm apart, in the upper 40% of the edge
       beside the AHB slave
   * - east, middle
     - M4
     - ``core_rst_n``
     - y = 113.340 µm, 0.48 µm below mid-height, between the two beam-state
       register files
   * - east, lower
     - M4
     - ``strm_data[63:0]``, ``strm_valid``, ``strm_ready``, north to south
       (66 pins)
     - y = 91.500 to 4.140 µm, 1.344 µm apart, in the lower 40% of the edge
       beside the stream output register
   * - south, middle
     - M5
     - ``clk_core``
     - x = 171.756 µm, the free point of the edge nearest its middle, the
       shortest way to the core clock mux at the centre of the core
   * - south
     - M5
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``, west to east (35 pins)
     - 1.968 µm apart in the free spans outside the replica memories, their
       channels and ``clk_core``: x = 4.140 to 49.404 µm (``scan_clk`` to
       ``scan_out[11]``) and 99.612 to 119.292 µm

The pitches are on the 0.048 µm track grid. Each lane's clock pin sits between
its data pins, and the lane's capture flops are fenced beside them.

Clocks
------

=============== ============ ===================== ====== =====================================================
clock           frequency    source                side   notes
=============== ============ ===================== ====== =====================================================
``clk_core``    1228.8 MHz   chip PLL              south  20 times the nominal sample rate
``rx0_clk``     245.76 MHz   RF transceiver        west   forwarded with lane 0, both edges used
``rx1_clk``     245.76 MHz   RF transceiver        west   forwarded with lane 1, both edges used
``hclk``        400 MHz      fabric                east   AHB-Lite clock, period 2.5 to 3.0 ns
``scan_clk``    100 MHz      scan test             south  scan shift only
=============== ============ ===================== ====== =====================================================

The four functional clocks are asynchronous to each other, and the block needs
no phase relation between them. The two lane clocks come from one transceiver
and have the same rate, but that rate may differ from 1/20 of ``clk_core`` by
at most 300 ppm. The core paces its sample periods by the lane FIFOs, so it follows
such a difference without losing samples (Ranging receiver specification,
section "Sample period pacing").

Resets
------

Each domain has an active-low reset: ``core_rst_n``, ``hresetn``, ``rx0_rst_n``
and ``rx1_rst_n``. A reset is asserted asynchronously and released through a
reset synchronizer inside the block in its own domain, so the chip may assert
and release it at any time without a synchronizer of its own. The core and each
lane, and the core and ``hclk``, also see each other's reset through a reset
synchronizer in their own clock. The reset ports have no clock budget. Inside the
block each reaches its synchronizers within one core period.

Every register behind a synchronizer resets synchronously, so a clock must run
while its own reset or a partner's reset is asserted. In particular ``clk_core``
must run during a lane reset. The read side of each lane FIFO stays in reset
until its write side has taken the reset, through a request and acknowledge
between the two clocks (Ranging receiver specification, section "Lane
receiver"). A lane clock that is stopped through a core reset, or has not run
since the lane's reset at power-up, therefore leaves that lane not live, with its
antenna at zero, until the clock runs, the write side has taken the reset and the
lane takes its next sync sample. The sample time runs on from the other lane, or
from the pacer alone.

The block takes any pulse of at least 0.3 ns on each of its four resets. A
shorter ``core_rst_n`` or ``hresetn`` pulse can reset one side of the AHB
handshake without the other side's synchronizer seeing it, and a pending access
can then be carried out twice (Ranging receiver specification, section
"Handshake across a reset"). A read that ends OKAY across a core reset returns
its register's data (Project checks, section "Core reset pulse"). A lane reset
shorter than 0.3 ns can be missed by the core's partner synchronizer in the same
way, and it then clears the lane FIFO's write pointer under a read side that was
not reset.

Each reset may be asserted alone. The outcomes at the ports, and the first AHB
accesses after each release, are given in Ranging receiver interface, section
"Resets of one domain". In short:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - reset alone
     - effect
     - unaffected
   * - ``core_rst_n``
     - Every core register returns to reset. The sample time restarts, beams
       and lanes are disabled, the measurement FIFO is empty and ``strm_valid``
       is low. Both lane FIFOs are held in reset, and each lane resynchronizes
       at its next sync sample once it is enabled again. An AHB access during
       the reset, or pending when it arrives, ends with ERROR.
     - The lanes' sample counts, the SRAM contents, and the AHB slave, which
       answers every access to the core during the reset with ERROR.
   * - ``hresetn``
     - The AHB slave returns to idle and the core side clears its half of the
       handshake. An access that the core had already taken is carried out and
       its response is lost. The first accesses after the release end with
       ERROR.
     - Core state, beams, the stream and the lanes.
   * - ``rx0_rst_n`` or ``rx1_rst_n``
     - That lane's count restarts at 0 and both sides of its FIFO are held in
       reset. Its antenna reads as zero until the lane relearns its offset at
       its next sync sample after the reset.
     - The other lane, the sample time, the AHB slave and every beam.

Lane interface
--------------

The block relies on these properties of the lanes:

* Each lane has a forwarded clock, three data bits and a frame strobe, double
  data rate and centre aligned. A 24-bit sample takes eight unit intervals, in
  the format of Ranging receiver interface, section "Lane format".
* The transceiver sends a sync sample on both lanes at the same ADC instant at
  every 10 ms radio frame boundary. The block aligns the two antennas only by
  these samples. The two lanes deliver the samples of one ADC instant within one
  sample period (16.3 ns) of each other.
* While a forwarded clock is stopped, the samples of those ADC instants are not
  sent. A lane that was reset, or whose clock stopped, reads as zero until its
  next sync sample, so it returns within one radio frame once its clock runs
  again. The block takes 30 core cycles (24.4 ns) without a sample as a stop, so
  a pause that delays a sample by more than 7 ns can be taken as one.
* The timing holds at the block's pins. The unit interval is 2034.5 ps, and data
  and frame are valid 300 ps either side of every clock edge at those pins. Any
  skew in the chip's routing from the package to these pins must therefore come
  out of the transceiver's own window.
* The chip routes each lane's clock, data and frame as one matched group, with no
  buffer on one of them that the others do not have.

Lane capture margins
--------------------

The table gives the slack of each capture flop at the lane pins, on the routed
layout of release 2.2 (r24) with extracted wires, the constraints' 5% derates,
and 85 ps of setup and 8 ps of hold uncertainty. The lane budgets are the
specification's: data and frame valid 300 ps either side of every clock edge at
the pins. Every margin is positive. The smallest are 222.42 ps of setup (rx0,
falling edge, FF) and 178.34 ps of hold (rx1, falling edge, SS).

``make lane-margins`` rebuilds it from the routed design
(``build/ranging_rx/final.def`` unless ``ROUTED_DEF`` names another), into
``lane_margins.txt`` and ``.csv`` in ``build/checks/lane-margins``. Its bad
input raises lane 0's maximum input delay by 300 ps, which closes the valid
window before each edge, and every lane 0 setup item then fails.

===== ====== ======= =========== ========== =========== ==========
lane  edge   flop    setup SS    hold SS    setup FF    hold FF
===== ====== ======= =========== ========== =========== ==========
rx0   rise   data0     242.20 ps  194.29 ps   235.63 ps  236.64 ps
rx0   rise   data1     241.52 ps  194.82 ps   235.36 ps  236.89 ps
rx0   rise   data2     241.50 ps  194.77 ps   235.39 ps  236.77 ps
rx0   rise   frame     241.53 ps  194.72 ps   235.47 ps  236.68 ps
rx0   fall   data0     223.19 ps  179.66 ps   222.70 ps  232.81 ps
rx0   fall   data1     222.62 ps  180.27 ps   222.42 ps  233.08 ps
rx0   fall   data2     222.62 ps  180.23 ps   222.45 ps  232.98 ps
rx0   fall   frame     230.66 ps  180.23 ps   225.52 ps  233.10 ps
rx1   rise   data0     243.77 ps  192.88 ps   236.32 ps  236.13 ps
rx1   rise   data1     243.43 ps  193.15 ps   236.18 ps  236.26 ps
rx1   rise   data2     242.81 ps  193.49 ps   236.00 ps  236.25 ps
rx1   rise   frame     243.92 ps  192.62 ps   236.56 ps  235.71 ps
rx1   fall   data0     225.05 ps  178.58 ps   223.46 ps  232.39 ps
rx1   fall   data1     224.75 ps  178.92 ps   223.29 ps  232.55 ps
rx1   fall   data2     224.29 ps  179.33 ps   223.17 ps  232.55 ps
rx1   fall   frame     233.25 ps  178.34 ps   226.67 ps  232.26 ps
===== ====== ======= =========== ========== =========== ==========

Port budgets
------------

The constraints give each port an input or output delay, which is the chip's
share of the path outside the block. The AHB, stream and scan budgets count from
the mean clock arrival at the block's registers, and the chip's tree must clock
the far end of each of these paths at that same latency. The block keeps every
register on a port path within 5% of the period of that mean, which is 40 ps on
``clk_core``. The lane budgets count from the lane clock at its pin. Every input
is taken as driven by ``BUFx4_ASAP7_75t_R`` and every port carries 5 fF, in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 10 34 18 18 20

   * - mode
     - ports
     - input delay, min to max
     - output delay, min to max
     - counted from
   * - ``func``
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - 0 to 1.0 ns
     - 0 to 1.1 ns
     - mean ``hclk`` arrival
   * - ``func``
     - ``strm_ready``, ``strm_data``, ``strm_valid``
     - 0 to 330 ps
     - 0 to 360 ps
     - mean ``clk_core`` arrival
   * - ``func``
     - ``rx0_data``, ``rx0_frame``, ``rx1_data``, ``rx1_frame``
     - 300 to 1734.5 ps, on both edges
     - none
     - lane clock at its pin
   * - ``shift``
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - 0 to 4.0 ns
     - 0 to 4.0 ns
     - mean ``scan_clk`` arrival
   * - ``shift``
     - lane data and frame, the AHB inputs and outputs, ``strm_ready``,
       ``strm_data``, ``strm_valid``
     - 2.0 to 4.0 ns
     - 0 to 4.0 ns
     - mean ``scan_clk`` arrival

In ``func``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` are held at 0
and have no budget. The chip's side of each path must fit within the delays
above. The block's clock insertion at its registers at SS is 272.5 to 333.1 ps on
``clk_core`` (r24, ``make clock-tree``). On ``hclk`` it was 170.3 to 184.0 ps on
release 2.0's layout (r19, derates off), and it was not measured again.

Scan and tester timing
----------------------

The block has full scan in 16 chains. Each chain stays within one clock domain
and is stitched in placement order. With ``test_mode`` high, the clock mux at the
root of each functional domain selects ``scan_clk`` and the reset synchronizers
are bypassed, so every domain is out of reset. With ``scan_en`` also high the
chains shift and every clock gate is open. Shift is timed at 100 MHz. Capture is
not a timed mode. The reset synchronizer flops are not on any chain.

Chain 4 holds the 86 ``hclk`` flops. Chains 0 to 3, 5 to 8 and 11 to 15 hold the
``clk_core`` flops, 2,947 in chain 0 and 2,954 in each of the others. Chain 9
holds the 551 flops of ``rx0_clk`` and chain 10 the 551 of ``rx1_clk``. Chain 0
and the lane chains invert their data, and the other chains do not (r24's
layout, chain list checked against the routed netlist by ``make scan-shift``,
which shifts all 16 in 3,210 cycles). The chains are stitched by placement, so
their order and lengths can change with each layout.

The shift constraints assume this of the tester:

* The functional clocks (``clk_core``, ``hclk``, ``rx0_clk``, ``rx1_clk``) are
  held low while the chains shift.
* ``scan_in``, ``scan_en`` and ``test_mode`` change between 0 and 4.0 ns after the
  rising edge of ``scan_clk``. ``scan_out`` is valid from 4.0 ns before the next
  rising edge and holds until that edge. Both are counted from the edge as the
  registers see it on average.
* The tester strobes the functional outputs on ``scan_clk`` with the same budget,
  and changes the functional inputs no earlier than 2 ns and no later than 4 ns
  after that edge. In shift those inputs reach only the deselected functional D
  pins of scan flops, whose hold checks have no enable condition, so the 2 ns
  keeps them from being timed as hold violations.
* Each lane chain starts with the lane's four falling-edge capture flops. A bit
  that enters within 4.0 ns of the rising edge is taken by the first of them at
  the falling edge of the same cycle, so each lane chain shifts one cycle early,
  in 550 cycles for its 551 flops. The tester's patterns use this delay.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Standard cells take it from
M1 and M2 rails under every row, which via stacks join to vertical M9 straps.
Over each macro, horizontal M8 straps meet the M9 straps that cross it and
vertical M5 straps that carry the supply down to the macro's M4 stripes. Signals
inside the block use M1 to M7, and the grid uses M1, M2, M5 over the macros, M8
and M9, so the chip must route nothing over the block.

Supply pins
~~~~~~~~~~~

The M9 straps are the block's supply pins, and the chip's grid connects to them
and to nothing else. ``flow/pdn.tcl`` draws them 1.6 µm wide, one ``VDD`` and one
``VSS`` strap every 8.0 µm, with 2.4 µm between neighbours and the first strap
2.0 µm from the core's west edge. There are 42 straps of each net, running the
core height (y = 2.151 to 225.490 µm), with ``VSS`` centred at x = 4.16 + 8k µm
and ``VDD`` at x = 8.16 + 8k µm (k = 0 to 41), as read from the layout of r08;
the grid's rework for r10 changed its via stacks, not its straps. The M8
straps over the macros, 1.6 µm wide with a pair every 5.2 µm, stay inside the
block and are not pins.

Figures
~~~~~~~

Static IR drop is shared between the levels, because the block's drop adds to
that of the chip's grid. The block keeps its own share at or under the
specification's 2.5%, with every SRAM counted at its stated power and always
active, and the chip must budget its grid for the rest.

=================================== ================================================== ======
figure                              value                                              run
=================================== ================================================== ======
power at TT, under the workload     104.29 mW, release 2.2                             r24
power at TT, under the workload     104.46 mW, release 2.1                             r21
power at TT, under the workload     103.14 mW, release 2.0                             r20
power at TT, under the workload     193.16 mW, releases 1.0 and 1.1                    r11
SRAM power, stated, always active   53.5 mW (8 × 4 mW, 7 × 2.5 mW, 2 × 2 mW)           n/a
static IR drop, VDD and VSS         1.057% (7.40 mV), 1.213% (8.49 mV), limit 2.5%     r24
SLVT share of standard cells        8.7% of 148,764, limit 32%                         r24
=================================== ================================================== ======

The workload is the testbench's sustained peak (``+test=workload``) with
``hclk`` at its own 2.5 ns. All 16 beams open their TRS bursts in one sample
period, with comb phases 0 to 3, while a PSS search and a beam job run through
the last TRS symbol. The lane clocks are 12 ppm off nominal and the stream sink
is ready 70% of the time. The power and IR figures come from the sign-off
command's power and IR checks in release 2.2's whole run (r24), which feed each
rail at its 42 M9 straps as ideal supplies. Of the 104.29 mW, the macros take
58.19 mW, flops 25.11 mW, the clock tree 15.39 mW, logic 5.61 mW and leakage
2.47 mW (r23, the same layout and the same total). The worst drop on ``VDD`` is
at (117.2, 162.8) µm, at a cell beside burst buffer 2, and on ``VSS`` at
(269.7, 180.9) µm, at a clock buffer in the channel between burst buffers 6
and 7. The SRAM and register file views are typical-only, so the power and IR
figures are estimates. LVT cells are not limited. Release 1.1 drew 193.16 mW with drops of 1.774% and 1.894% (r11).

Clock gating
~~~~~~~~~~~~

Release 2.0 gates the clocks of registers that hold their value most of the
time, and the clock pins of the SRAMs while they are not enabled (specification,
section "Power"). The gates are inside the block and change nothing at its pins.

* ``clk_core`` still enters at one pin and loads one buffer. Its insertion to the
  registers stays within 350 ps (333.1 ps at SS, r24).
* In ``shift`` (``scan_en`` high) every gate is open, so every flop shifts as
  before. In capture the gates follow their functional enables, so a pattern
  generator must model the gates, which are ``ICGx8DC_ASAP7_75t_SL`` cells with
  ``scan_en`` on their test enable.
* An SRAM is clocked only in cycles in which it is enabled. The grid is still
  sized with every SRAM at its stated power and always active.
* The block's current now follows its activity more closely: it draws about
  half of release 1.1's power under the workload, and less while beams are idle.
* The pins, the LEF view, the port budgets and the supply pins are those of
  release 1.1. The clock insertion at the registers is not, so the chip's tree
  must be balanced again to the mean insertion that release 2.2's Liberty views
  give for ``clk_core`` and ``hclk``.

Hand-off views
--------------

``make handoff`` writes the views of the routed design into
``build/ranging_rx/handoff``. It first makes the routed design and its GDS,
rerunning only the flow stages whose inputs have changed, and copies the routed database, netlist and GDS. It then writes
the other views from that routed database. Each corner's views are written in a
session of their own, because a session with both corners loaded would give the
fast view the slow clock-to-output. Last, ``make handoff-sdc`` reads each
hand-off SDC on its own and compares it with the mode's constraints as the flow
reads them, and the target fails if they differ or if a file needs anything
outside itself.

=============================== ============================================================================
view                            contents
=============================== ============================================================================
GDS (``ranging_rx.gds``)        the full layout, standard cells merged, the SRAM and register file masters
                                left as their LEF pins
LEF (``ranging_rx.lef``)        abstract of the outline, the pins with their layers, the obstructions and
                                the supply straps
Liberty (``ranging_rx_SS.lib``, a timing model of the ports with the clock insertion, written from the
``ranging_rx_FF.lib``)          extracted routed design and the ``func`` constraints with propagated clocks
netlist (``ranging_rx.v``)      the routed Verilog netlist, with the scan chains stitched
SPEF (``ranging_rx_SS.spef``,   the parasitics extracted from the routed block at each corner
``ranging_rx_FF.spef``)
DEF (``ranging_rx.def``)        the routed database
SDC (``ranging_rx_func.sdc``,   the constraints of each mode as the routing stage reads them, with the port
``ranging_rx_shift.sdc``)       budgets resolved to the reference pin of the mean clock arrival
=============================== ============================================================================

The SRAM timing rests on typical-only models with a 10% derate, so every figure
that the views give for paths through an SRAM is an estimate. The timing models
leave out the exceptions that end at a register (``set_max_delay -to`` on the
clock crossings), as the flow's model writer warns, so paths that cross clock
domains inside the block are not in them. ASAP7 has one set of extraction
rules, so the SS and FF SPEF files hold the same parasitics. Release 2.3's
views were built in r25's clean clone from the layout of r23, which r24 and r25
built again unchanged, and ``make handoff-sdc`` passed for both modes (func: 48
clock, 292 input delay, 396 output delay and 19 case analysis items equal;
shift: 4, 332, 460 and 6). The functional SDC gives each of the 16 capture
flops' clock pins 85 ps of setup and 8 ps of hold uncertainty.
``make lef-compare``, given release 2.0's LEF view from a clean clone of
``fcd75ef``, found the size and all 207 signal pins, with their layers and
shapes, equal, so release 2.2, and release 2.3 with the same layout, drop into
the place of releases 1.1, 2.0 and 2.1. With one pin moved it reports ``rx0_clk`` and fails.

Sign-off state
--------------

Release 2.3, commit ``a855d85``, is the hand-off. It is release 2.2 with the
lane capture flops' clock pins given 8 ps of hold uncertainty beside their 85 ps
of setup in the functional constraints. The flow built release 2.2's layout
again from them, unchanged, and its whole sign-off run from a clean checkout
(r25) gave SIGNOFF PASS with release 2.2's figures, and the project's checks
passed on its layout. The figures in these notes are release 2.2's (r24) and
hold for release 2.3, unless they name another run. It has had no release run,
for the reason below.

Release 2.2, commit ``db2408d``, is the hand-off before it. Its RTL is release 2.1's with
one more functional mend, by which a beam is disabled at once by the write that
clears its BEAM_EN bit. ``make gds`` and ``make handoff`` build it with the
ordinary flow on release 2.1's outline, pins and macro placement, with the clock
gates held where placement put them while the trees are built. Its whole sign-off
run from a clean checkout (r24) gave SIGNOFF PASS, and the project's checks
passed on its layout. It has had no release run. At the release bars the locked
testbench alone catches 25 of 30 mutants and 13 of 20 control mutants, against
26 and 14, so release 2.2 is signed off without the release bars only.

Release 2.1, commit ``de9c9c8``, is release 2.0's RTL with five functional
repairs: the DLL error's sign, the cut of a disabled beam's burst, a stopped
lane clock, the lane FIFO reset, and TRS bursts opened at a small LEAD. Its
whole sign-off run from a clean checkout (r21) gave SIGNOFF PASS, without the
release bars. The layouts, timing, power and hand-off views of releases 2.1 and
2.2 do not change when the testbench does.

Release 2.0, commit ``fcd75ef``, is release 1.1's function with the clock gates
of the power plan. Its release run (r20) failed only on the control mutants at
the release bar, 12 of 20 caught by the locked testbench alone against 14.

The last hand-off signed off with the release bars is release 1.1, commit
``612335f``: ECO 1 on release 1.0's routed database. Its whole sign-off run from a clean checkout
(r15, with the release bars) gave SIGNOFF PASS on the ECO's configuration, and
the ECO's project checks passed. Its flow, rebuilt in a clean clone of its
commit, gave the same databases in r20. Its LEF view and pin positions are those
of release 1.0 and 2.0. In r15 the worst slew at SS is 0.319 ns against
0.32 ns, at an input of a gate that the ECO placed.

Release 1.0, commit ``c98d0a0``, was signed off in r13. It differs from release
1.1 at the ports only in the reset behaviour above. Both releases are rebuilt
from their own commits, since the make targets now build release 2.3's RTL.
The limits of release 1.1 are listed in the README under "Open items".

What must not change
--------------------

* The pin positions, sides and layers of the LEF view.
* The port budgets of the SDC views, which the block is closed against.
* The clock latency contract above. The chip's tree balances the far ends of the
  AHB, stream and scan paths to the block's mean insertion.
* ``test_mode`` and ``scan_en`` held low in functional use.
* The lane routing as one matched group per lane, with the window met at the
  block's pins.
* Every clock running while a reset that reaches its domain is asserted.
* No routing over the block, and the block's share of the IR budget.
