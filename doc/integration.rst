Ranging receiver integration
============================

``ranging_rx`` is a flat ASAP7 block that takes two antenna streams of 12-bit
I/Q at 61.44 Msps from the RF transceiver, tracks up to 16 gNB beams by their SSB
and TRS bursts, and reports each beam's timing, carrier phase and frequency to
the navigation engine. The host configures it and reads it over a 32-bit
AHB-Lite slave, and the measurement records can also leave on a 64-bit
valid/ready stream. The core runs at 1228.8 MHz. The block holds about 50,000
standard cells and 17 SRAM macros, and it is delivered as one hard macro.

Ports, registers, record formats and the rules for requests that meet are given
in Ranging receiver interface. The outline, pin plan, clock trees and power grid
are given in Ranging receiver floorplan.

Clocks
------

=============== ============ ===================== ====== =====================================================
clock           frequency    source                side   notes
=============== ============ ===================== ====== =====================================================
``clk_core``    1228.8 MHz   chip PLL              east   20 times the nominal sample rate
``rx0_clk``     245.76 MHz   RF transceiver        west   forwarded with lane 0, both edges used
``rx1_clk``     245.76 MHz   RF transceiver        west   forwarded with lane 1, both edges used
``hclk``        400 MHz      fabric                east   AHB-Lite clock
``scan_clk``    100 MHz      scan test             south  scan shift only
=============== ============ ===================== ====== =====================================================

The four functional clocks are asynchronous to each other, and the block needs
no phase relation between them. The two lane clocks come from one transceiver
and have the same rate, but that rate may differ slightly from 1/20 of
``clk_core``. The core paces its sample periods by the lane FIFOs, so it follows
such a difference without losing samples (Ranging receiver specification,
section "Sample period pacing").

Resets
------

Each domain has an active-low reset: ``core_rst_n``, ``hresetn``, ``rx0_rst_n``
and ``rx1_rst_n``. A reset is asserted asynchronously and released through a
reset synchronizer inside the block in its own domain, so the chip may assert
and release it at any time without a synchronizer of its own. Every register
behind the synchronizer resets synchronously, so the domain's clock must run
while its reset is asserted.

Each reset may be asserted alone, with the effects below. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - reset alone
     - effect
     - unaffected
   * - ``core_rst_n``
     - Every core register returns to reset. The sample time restarts at 0,
       beams are disabled, the measurement FIFO is empty and ``strm_valid`` is
       low. Both lane FIFOs are held in reset, and each lane resynchronizes at
       its next sync sample. An access pending when the reset arrives ends with
       ERROR.
     - Both lane counts, and the AHB slave, which ends every access to the
       core during the reset with ERROR.
   * - ``hresetn``
     - The AHB slave returns to idle and the core side clears its half of the
       handshake. A write that had reached the core is carried out and its
       response is lost.
     - Core state, beams, the stream and the lanes.
   * - ``rx0_rst_n`` or ``rx1_rst_n``
     - That lane's count restarts at 0 and both sides of its FIFO are held in
       reset. Its antenna reads as zero until the next sync sample after the
       reset.
     - The other lane, the sample time and every beam.

An access whose address phase falls within three ``hclk`` cycles after
``core_rst_n`` is released may end with either response. Later accesses complete
normally.

Lane interface
--------------

The block relies on these properties of the lanes:

* Each lane has a forwarded clock, three data bits and a frame strobe, double
  data rate and centre aligned. A 24-bit sample takes eight unit intervals, in
  the format of Ranging receiver interface, section "Lane format".
* The transceiver sends a sync sample on both lanes at the same ADC instant at
  every 10 ms radio frame boundary. The block aligns the two antennas only by
  these samples. A lane that was reset, or whose clock stopped, reads as zero
  until its next sync sample, so it returns within one radio frame once its clock
  runs again.
* The timing holds at the block's pins. The unit interval is 2034.5 ps, and data
  and frame are valid 300 ps either side of every clock edge at those pins. Any
  skew in the chip's routing from the package to these pins must therefore come
  out of the transceiver's own window.
* Each lane's clock pin sits between its data pins. The chip routes each lane's
  clock, data and frame as one matched group, with no buffer on one of them that
  the others do not have.

Port budgets
------------

The AHB and stream budgets count from the mean clock arrival at the block's
registers, and the chip's tree must clock the far end of each of these paths at
that same latency. The block keeps every register on a port path within 5% of the
period of that mean, which is 40 ps on ``clk_core``. The lane budgets count from
the lane clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 30

   * - ports
     - input delay
     - output delay
     - counted from
   * - ``h*``
     - 1.0 ns
     - 1.1 ns
     - mean ``hclk`` arrival
   * - ``strm_*``
     - 330 ps
     - 360 ps
     - mean ``clk_core`` arrival
   * - ``rx0_data``, ``rx0_frame``, ``rx1_data``, ``rx1_frame``
     - 300 ps minimum, 1734.5 ps maximum, on both edges
     - none
     - lane clock at its pin
   * - ``scan_*``, ``test_mode``
     - 4.0 ns
     - 4.0 ns
     - mean ``scan_clk`` arrival, mode ``shift``
   * - every other port
     - 4.0 ns, 2.0 ns minimum
     - 4.0 ns
     - mean ``scan_clk`` arrival, mode ``shift``

The minimum delay is 0 on every port other than the lane inputs and, in
``shift``, the functional inputs. While the chains shift, the tester must change
the functional inputs no earlier than 2 ns after the ``scan_clk`` edge as the
registers see it on average, because in shift those inputs meet only deselected
D pins of scan flops. The chip's
side of each path must fit within the delays above. The block's mean clock
insertion at SS is 320.7 to 358.3 ps on ``clk_core`` and 179.2 to 181.7 ps on
``hclk`` (run r06, registers, derates off).

Scan
----

The block has full scan in 16 chains. Each chain stays within one clock domain
and is stitched in placement order. With ``test_mode`` high, the clock mux at the
root of each functional domain selects ``scan_clk`` and the reset synchronizers
are bypassed. With ``scan_en`` also high the chains shift and every clock gate is
open. Shift is timed at 100 MHz. Capture is not a timed mode. The reset
synchronizer flops are not on any chain. In functional use ``test_mode`` and
``scan_en`` must be held low.

Chain 2 holds the 86 ``hclk`` flops. Chains 0, 1, 3 to 8 and 11 to 15 hold the
``clk_core`` flops, 2,921 in chain 0 and 2,923 in each of the others. Chain 9
holds the 548 flops of ``rx0_clk`` and chain 10 the 548 of ``rx1_clk``. Each
lane chain starts with the lane's four falling-edge capture flops and shifts in
547 cycles. The stages drive inverted outputs, so the ``clk_core`` chains invert
their data and the others do not (run r06, chain list checked against the
routed netlist by ``make scan-shift``).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on vertical M9 straps
over M1 and M2 rails, with M8 straps over the macros. Its supply pins are the M9
straps, 1.6 µm wide, one of each net every 8 µm, and the chip's grid connects to
them. Signals inside the block use M1 to M7, and the
grid uses M1, M2, M8 and M9, so the chip must route nothing over the block.

Static IR drop is shared between the levels, because the block's drop adds to
that of the chip's grid. The block keeps its own share at or under the
specification's 2.5% on each rail, with every SRAM counted at its stated power
and always active, and the chip must budget its grid for the rest.

=================================== ============================================
figure                              value
=================================== ============================================
SRAM power, always active           53.5 mW (8 × 4 mW, 7 × 2.5 mW, 2 × 2 mW),
                                    estimated
logic power under the workload      to be filled from the run records
static IR drop, ``VDD``             to be filled from the run records
static IR drop, ``VSS``             to be filled from the run records
=================================== ============================================

Hand-off views
--------------

The Makefile builds these views from the routed database:

=============== ==============================================================================
view            contents
=============== ==============================================================================
GDS             the full layout, with standard cells and macros merged
LEF             outline, pins with their layers, obstructions and the supply mesh
Liberty         the block's port timing at the slow and fast corners, with its clock insertion
netlist         the routed Verilog netlist, with the scan chains stitched
SPEF            the parasitics extracted from the routed block
SDC             the constraints of mode ``func`` and of mode ``shift``
=============== ==============================================================================

The SRAM timing rests on typical-only models with a 10% derate, so every figure
that the views give for paths through an SRAM is an estimate.

What must not change
--------------------

* The pin positions, sides and layers of the LEF view.
* The port budgets of the SDC views, which the block is closed against.
* The clock latency contract above. The chip's tree balances the far ends of the
  AHB and stream paths to the block's mean insertion.
* ``test_mode`` and ``scan_en`` held low in functional use.
* The lane routing as one matched group per lane, with the window met at the
  block's pins.
* No routing over the block, and the block's share of the IR budget.
