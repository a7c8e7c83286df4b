Ranging receiver floorplan
==========================

The block is a wide rectangle of 1.5:1, laid out along its data flow from west to
east. The lane receivers sit at the west edge. The correlator array fills a strip
across the middle, between the burst buffers on the north edge and the replica
memories on the south edge. The loop processor, the scheduler and the host and
stream ports sit at the east edge. Standard cells and macros fill 56% of the core
at the floorplan.

Area
----

We size the core from the flop count, because flops are most of the cell area.
At 16 lanes the design holds about 25,000 flops:

=========================== ======== ===================================================================
group                       flops    basis
=========================== ======== ===================================================================
accumulator files           10,000   20 entries a lane (16 × 32 + 4 × 40 = 672 bits, 10,752 at 16 lanes)
loop state                  6,000    about 370 bits a beam (5,920 at 16 beams)
SRAM port flops             3,500    every SRAM input driven from a flop and every output captured in one
FIFOs                       2,000    2 × 8 lane entries of 57 bits, 16 measurement words of 64 bits
scheduler                   1,700    per-beam window references, slot and job state
other                       2,000    front end, host interface, stream, control
total                       25,200   about 25,000
=========================== ======== ===================================================================

The library's scan flop (``SDFHx1``) is 0.3645 µm², so the flops take
25,000 × 0.3645 = 9,113 µm². The unit sizes in the specification add up to
60,200 cells at 16 lanes, so about 35,000 cells are not flops. We budget
11,500 µm² for all standard cells, hold buffers included, which leaves about
2,400 µm² for those 35,000, or 0.068 µm² each. That is only a little above the
library's two-input NAND (0.058 µm²), so this average is the weakest figure of
the budget. Each 0.01 µm² added to it adds 350 µm² of cells and 625 µm² of core.

The macros take 16,713 µm²:

======================== ============ ============== ============== ==========
macro                    instances    use            size (µm)      area (µm²)
======================== ============ ============== ============== ==========
``fakeram_256x128``      8            burst buffers  16.72 × 84     11,235.8
``fakeram_256x64``       7            replicas       16.72 × 42     4,915.7
``fakeregfile_128x64``   2            beam state     8.36 × 33.6    561.8
total                    17                                         16,713.3
======================== ============ ============== ============== ==========

At 56% utilization the core needs (11,500 + 16,713) / 0.56 = 50,380 µm². A
1.5:1 rectangle of that area is 183.3 µm high, which is 679 rows of 0.27 µm, and
275 µm wide. This is the starting outline. The outline of the implementation is
derived in the same way from the first synthesis, with its cell area in place of
the budget.

=========================== ==================== ==========================================
figure                      budget               frozen outline (run r06)
=========================== ==================== ==========================================
standard cells              60,200               144,196 at synthesis
flops                       25,000               39,193
standard cell area          11,500 µm²           25,182 µm² with scan flops, at the floorplan
core outline                275 × 183.3 µm       335.070 × 223.290 µm (aspect 1.501)
die outline                 279.3 × 187.6 µm     339.390 × 227.610 µm (77,249 µm²)
utilization                 56%                  56.00% at the floorplan
=========================== ==================== ==========================================

The design came out at 2.4 times the budgeted cell count (run r01), and the
outline follows the synthesized area, so the die is wider and taller than the
plan's. This outline is frozen with the RTL.

Macro bands
-----------

Every macro has its signal pins on one long edge, the west edge in orientation
R0, on M4, and it blocks M1 to M4. Signals on M5 to M7 can therefore cross a
macro. Two macros placed side by side, the western one mirrored (MY), open their
pins into one channel between them. We place the macros in such facing pairs with
a channel of 12 µm, on the manufacturing grid and flush with a core edge, so that
no short rows are left without taps. The west region is 50 µm wide and the east
region 40 µm, so the bands have 275 − 90 = 185 µm between them, over which each
band's units are spread evenly. Soft placement blockages keep logic out of the
channel mouths, through which all of a channel's nets pass.

* North band. The 8 burst buffers stand on the north edge in four pairs, in
  index order from west to east. A pair is 16.72 + 12 + 16.72 = 45.44 µm wide,
  so the band takes 181.8 µm of the 185 µm and is 84 µm high. Each channel
  holds the port flops of its two macros (2 × 266 flops, about 195 µm²) and up
  to 5 hold buffers on each of their 2 × 138 input pins (about 80 µm²), which
  fills about 27% of its 1,008 µm².
* South band. The 7 replica memories stand on the south edge, 42 µm high, in
  three pairs (``u_trs_rep_0`` and ``_1``, ``u_trs_rep_2`` and ``_3``,
  ``u_dmrs_rep_0`` and ``_1``) and ``u_dmrs_rep_2`` alone with its channel on
  its west side. That takes 3 × 45.44 + 16.72 + 12 = 165.0 µm of the 185 µm,
  and the scan pins go in the free spans of the south edge.
* Middle strip. Between the bands there remain 183.3 − 84 − 42 = 57.3 µm, which
  hold the correlator array, lane 0 at the west end, about 11.6 µm of strip for
  each of 16 lanes. Each lane lies between a burst-buffer channel above and a
  replica channel below. The sample broadcast runs along the strip with one
  pipeline register at its middle.
* West region. It holds lane 0 in its upper half and lane 1 in its lower half.
  Each lane's eight capture flops are fenced in a box 6 µm deep at the west core
  edge, beside the lane's pins, so that the forwarded clock reaches them over one
  short branch. The FIFOs and the front end follow to the east.
* East region. It holds the loop processor, the scheduler, the AHB slave near
  the ``h*`` pins and the stream near the ``strm_*`` pins. The two beam-state
  regfiles stand on the east core edge in R0, so that their pins face west into
  the accumulate logic, one above and one below a 6 µm gap at mid-height through
  which ``core_rst_n`` enters. In front of their pins a strip 4 µm
  wide takes cells up to half its area, to leave room for their wires and hold
  buffers.

At the average cell area of 11,500 / 60,200 = 0.191 µm², the units fill the
regions as below. The middle row counts everything between the west and east
regions except the macros, channels included. The channels hold the SRAM port
flops and their hold buffers at about 27%, so the strip itself is fuller than
the 38% of the row.

================================ =========== ====================================== ======== ==========
region                           area (µm²)  units                                  cells    fill
================================ =========== ====================================== ======== ==========
west                             9,165       lane receivers, front end              8,000    17%
middle strip and bands           17,759      correlator array                       35,200   38%
east, less the regfiles          6,770       loop processor, scheduler, host,       17,000   48%
                                             stream
================================ =========== ====================================== ======== ==========

Pins
----

The lanes enter on the west edge, the core clock, AHB and stream on the east
edge, and scan on the south edge. East and west pins are on M4, south pins on M5.
The die extends 8 rows (2.16 µm) beyond the core on every side, which leaves room
for the pins' wiring.

.. list-table::
   :header-rows: 1
   :widths: 12 50 6 32

   * - side
     - ports
     - pins
     - position
   * - west, upper
     - ``rx0_data[0]``, ``rx0_data[1]``, ``rx0_clk``, ``rx0_data[2]``,
       ``rx0_frame``, ``rx0_rst_n``
     - 6
     - in this order from north to south, 0.96 µm apart, centred at three
       quarters of the core height, the clock between its data pins
   * - west, lower
     - ``rx1_data[0]``, ``rx1_data[1]``, ``rx1_clk``, ``rx1_data[2]``,
       ``rx1_frame``, ``rx1_rst_n``
     - 6
     - the same, centred at one quarter of the core height
   * - east, upper
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 92
     - the upper 40% of the edge, beside the AHB slave
   * - east, middle
     - ``core_rst_n``
     - 1
     - mid-height, between the two regfiles
   * - east, lower
     - ``strm_data[63:0]``, ``strm_valid``, ``strm_ready``
     - 66
     - the lower 40% of the edge, beside the stream output register
   * - south, centre
     - ``clk_core``
     - 1
     - the free point nearest the middle of the edge, straight below the core
       clock mux at the centre of the core
   * - south
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 35
     - in the free spans outside the replica memories, their channels and
       ``clk_core``

The AHB pins are 0.96 µm apart and the stream pins 1.344 µm, both on the M4
track grid of 0.048 µm (r08 and r10).

Clock trees
-----------

* ``clk_core`` enters at the middle of the south edge, and a trunk of about
  112 µm, drawn three times the minimum width on M5 to M7 at twice the spacing,
  takes it to its clock mux at the centre of the core, which is the root of the
  tree. From the east edge the trunk was 168 µm at the stock width, and its RC
  alone cost 29 ps and left a 93 ps edge at the mux (r08). Synthesis builds the
  mux as an ``OA222x2``, whose glitch-free form takes 34 ps on a rising edge at
  SS. Since ``test_mode`` is static in each mode, the clock tree stage rebuilds
  the core mux as an ``AO22x2`` on the same select inverter, which takes 23 ps
  (r19). The tree is routed on
  M5 and M6 with strong buffers, for at most 350 ps of insertion and 80 ps of
  skew at the registers. Its farthest sinks lie in the core corners, up to
  280 µm from the root along the routing directions.
* The SRAM clock pins are left out of tree synthesis and are connected after it
  to the branch that clocks their port flops, so that the tree balances registers
  only.
* Each correlator lane's clock gate sits at the head of that lane's subtree.
* From release 2.0 about 600 more clock gates stand at the leaf level, each
  beside the 32 to 40 flops or the macro that it drives (specification, section
  "Power"). Their clock pins are sinks of the core tree, which balances the
  gated branches against the rest counting the gate's delay. The lane
  accumulator gates take the core clock directly, not the lane gate's output.
  Each SRAM's gate stands beside its clock pins and is hung on its port flops'
  branch, as the macro clock buffer was before. Where the nearest of those
  leaves is more than 20 µm from the pins, as for burst buffers 6 and 7 and TRS
  replica 3, the gate hangs on the nearest ungated leaf of the core tree
  instead, since a long wire to the gate slowed the edge on the whole leaf net
  (r19).
* The tree builder moves each gate to the centre of its flops. The 160
  loop-state words all have their centre at the mouth of the channel between
  burst buffers 6 and 7, where the rails reach the grid only through the one or
  two M9 straps that cross the channel. The gates and the leaf buffers that
  drive them raised the ``VSS`` drop there to 3.53% (r18). The clock tree stage
  therefore moves every clock gate and clock buffer that stands within 15 µm of
  a channel's mouth out past it, except the SRAM gates and the buffers whose
  loads all lie in the channel.
* Registers on the stream and AHB port paths sit within 5% of the period of the
  mean arrival of their clock, which is 40 ps on ``clk_core``.
* Each lane clock goes from its pin through its clock mux and one buffer level
  straight to its eight capture flops, for at most 200 ps of insertion and 15 ps
  of skew. The rest of the lane domain hangs on a separate branch after the mux,
  so its load does not slow the capture branch.
* ``hclk`` has its own small tree from the east edge to the AHB slave.
* ``scan_clk`` goes from its south pin to the four domain muxes only.

================ ===================== =========== ======== ===================================
clock            sinks                 insertion   skew     measured
================ ===================== =========== ======== ===================================
``clk_core``     core registers, SRAMs ≤ 350 ps    ≤ 80 ps  321.2 ps, 60.2 ps at SS (r19)
``rx0_clk``      eight capture flops   ≤ 200 ps    ≤ 15 ps  128.3 ps, 4.0 ps at SS (r19)
``rx1_clk``      eight capture flops   ≤ 200 ps    ≤ 15 ps  129.5 ps, 4.0 ps at SS (r19)
================ ===================== =========== ======== ===================================

Power grid
----------

* The standard-cell rails are on M1 and M2 under every row, and vertical M9
  straps, 1.6 µm wide, carry one ``VDD`` and one ``VSS`` strap every 8 µm. Via
  stacks join M2 to M9, so M3 to M8 carry only the landings of those stacks and
  M3 to M7 stay signal layers. Signals use M1 to M7 only. The M9 straps are the
  block's supply pins.
* Each stack keeps four cuts a layer at a 0.114 µm pitch, so its landings are
  374 nm wide on M7 and 366 nm on M5. A stack as wide as the strap landed
  1.5 µm wide on M7, against the layer's 640 nm limit, and broke the deck's
  width rules at 7,775 places (r06). No landing is an even multiple of its
  layer's minimum width, which the deck also forbids. Each stack carries one
  rail's current over half a strap pitch, about 20 µA, so the fewer cuts add
  little drop.
* Each macro has its supply as horizontal stripes on M4 across its width.
  Vertical M5 straps, 0.216 µm wide with a pair every 3 µm, cross the stripes
  with one cut at each crossing, and horizontal M8 straps over the macro, a pair
  every 5.2 µm, meet both the M5 straps and the M9 straps that cross the macro.
  The M5 to M8 stacks keep six rows of cuts, so that their M6 landings are
  444 nm tall against the 640 nm limit. A stack from the M4 stripes straight to
  the parallel M8 straps, as in r06, landed on M7 as long as their overlap. The
  M5 straps stand at least 1.5 µm inside either macro edge, because the stripes
  start 24 nm from the signal pins, and on the register files M5 is kept clear
  for 1 µm on either side of the pin edge, so that every wire reaches the pins
  on M4.
* Static IR drop is at most 2.5% on each rail, with every SRAM counted at its
  stated power and always active, 53.5 mW in all. The measured drop is to be
  filled from the run records.

Timing budgets
--------------

Uncertainty
~~~~~~~~~~~

===================================== ============ ======
paths                                 setup        hold
===================================== ============ ======
``clk_core``                          25 ps        8 ps
lane capture                          85 ps        8 ps
lane domain, other paths              122 ps       8 ps
``hclk``                              75 ps        8 ps
``scan_clk``                          300 ps       8 ps
===================================== ============ ======

Apart from ``clk_core`` and lane capture, setup uncertainty is 3% of the period.

Lane capture
~~~~~~~~~~~~

The lane clock period is 4069 ps, so one unit interval is 2034.5 ps. Data and
frame are valid 300 ps either side of every clock edge at the pins, so the
constraints give an input delay of at most 2034.5 − 300 = 1734.5 ps and at least
300 ps, on both edges, against the lane clock at its pin. With a clock insertion
``I`` and a data delay ``D`` from the pins to the capture flops, the margins are:

* setup margin = 300 + ``I`` − ``D`` − setup time − 85 ps
* hold margin = 300 + ``D`` − ``I`` − hold time − 8 ps

The clock passes the mux and one buffer, and the data one input buffer, so both
delays are about 100 to 150 ps and nearly cancel. At SS the library's scan flop
needs about 25 to 36 ps of setup and less than zero hold at sharp edges, which
leaves about 180 ps of setup margin and over 290 ps of hold margin when the
delays match. Each picosecond by which the clock path is longer than the data
path moves one picosecond from the hold margin to the setup margin. The clock
path may therefore be up to about 110 ps longer than the data path, and never
shorter, with at least about 180 ps left on each side.

The margins of each lane at SS and FF on the routed design of run r06, with
extracted wires (``make lane-margins``), are the worst of the rising and the
falling capture flops.

================ ============= ============ ============= ============
lane             setup, SS     hold, SS     setup, FF     hold, FF
================ ============= ============ ============= ============
lane 0           236.4 ps      168.3 ps     226.8 ps      229.2 ps
lane 1           236.0 ps      167.9 ps     226.5 ps      229.0 ps
================ ============= ============ ============= ============

Ports
~~~~~

The stream and AHB budgets count from the mean clock arrival at the registers.

* Stream inputs leave 813.8 − 330 − 25 = 458.8 ps inside the block, and outputs
  813.8 − 360 − 25 = 428.8 ps, each less the port register's offset from the
  mean of up to 40 ps. The output register sits at the pins, and ``strm_ready``
  drives only its load enable, through a buffer tree.
* AHB inputs leave 2500 − 1000 − 75 = 1425 ps inside the block and outputs
  2500 − 1100 − 75 = 1325 ps, about 1.3 ns at the worse end.

Core stages
~~~~~~~~~~~

At SS a ``clk_core`` stage has 813.8 ps, less 25 ps of uncertainty and 80 ps of
skew, which leaves 708.8 ps. An LVT scan flop in the SS library takes about 25 ps
of setup and about 70 ps from clock to output at a light load. The clock to
output and the logic are both derated by 5%, so (708.8 − 25) / 1.05 − 70 = 581 ps
remain for logic and wire. We design the stages to about that figure:

* Multiplies by 1-bit and 2-bit replica values are adds and subtracts.
* Adders wider than 24 bits, the 20:1 accumulator read mux and each CORDIC
  iteration get a stage of their own.
* The beam-state accumulate is the one fixed single-cycle path. From the read
  register through the bypass mux and a prefix adder into the write register it
  takes about 450 ps, and its cells may use SLVT. The regfile write pins are fed
  from the write register with a whole cycle, which leaves room for their hold
  buffers.

SLVT cells are at most 32% of all cells, and LVT cells are not limited.
