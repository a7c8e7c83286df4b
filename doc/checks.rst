Project checks
==============

Three short checks cover what the sign-off command does not measure: the lane
write latency, a four-state reset, and a scan shift through every chain. Each
has a make target, and a twin target that must fail on a bad input kept in
``tests/cases/``. ``make checks`` runs the three and ``make checks-fail`` the
twins. Builds and logs go to ``build/checks/``. The figures below come from these
targets run on the RTL of commit ``6a303c6`` and on the netlist after global
placement that its flow builds (chain list and netlist from one run).

Lane latency
------------

``make lane-latency`` drives one lane receiver with a DDR lane whose clock is
100 ppm fast, at four phases of ``clk_core`` (0, 204, 407 and 610 ps) and three
FIFO depths held by a simple reader in ``clk_core`` (0, 2 and 4 entries waiting
before a pop). It probes the FIFO write and reads each entry back from its slot.
Every sample after the first written must be written exactly once, in order,
with its timestamp and sync flag, at the second rising edge after the edge that
took unit interval 6 (specification, Lane receiver), and at most 4 lane cycles
after its last bit.

All 12 runs wrote 395 of 400 samples, into all 8 slots, with up to 5 entries
waiting. Every sample was written 2 rising edges after unit interval 6, which is
1.50 lane cycles after its last bit. The bad input delays the write and the
entry by one edge, and every sample then fails at 3 edges (2.50 cycles).

The check does not cover the core read side (``fifo_read``), a full FIFO, a
lane reset in traffic, or the netlist.

Four-state reset
----------------

``make reset-x`` runs the whole receiver in the simulator from an unknown start
with every clock running, every reset asserted for 40 ns and released at
different times, idle lanes, no beam enabled and an idle bus. From 150 ns to
2150 ns it requires ``hreadyout`` and ``hresp`` to be known at every ``hclk``
edge and ``strm_valid`` and ``scan_out`` at every ``clk_core`` edge. It then
reads ID, CTRL, CP_LEN, STATUS, CORE_TIME, MEAS_COUNT, PSS_PEAK_0 and
PSS_PEAK_1, each of which must answer OKAY with its reset value from the
interface notes (Global registers), and CORE_TIME with a known value. The clock
gates use the kit's cell model.

An unknown gated clock counts as an edge in four-state simulation, so flops
behind a clock gate with an unknown enable still take their reset here, and no
output shows a gate that is closed in reset (design review, R5). The bench
therefore also requires every correlator lane's gate enable to be a known 1
while the core is in reset and for 4 cycles after.

The run passed. No control output was unknown, the reads gave ID 0x52580110 and
the other reset values, and the lane gates were open in all 54 checked cycles.
``hrdata`` read 0 on the idle bus, which the interface notes do not define, so it
is printed and not judged. There are two bad inputs. With the lane gates no longer
forced open in reset, the enables were unknown and then 0 in all 54 cycles.
With CTRL left without its reset, the CTRL read returned an unknown bit.

The check does not cover a reset in traffic, resets asserted one at a time, or
the netlist. Its outputs stay known even with the gate bad input, so the gate
enable check alone catches that one.

Scan shift
----------

``make scan-shift`` first holds the chain list written by the scan stitch to the
netlist. Every listed flop must be a scan flop of the netlist with the same cell,
listed once, and every scan flop of the netlist must be listed. It then builds
a Verilator bench of the stitched netlist (``SCAN_NETLIST``, by default the
netlist after global placement) with cell models made from the kit's typical
Liberty. The clock gate's model is written in ``tests/models/`` because the
Liberty reading leaves it out. With ``test_mode`` and ``scan_en`` high, the
bench shifts a random pattern through all 16 chains for 3,179 ``scan_clk``
cycles and compares each ``scan_out`` with its ``scan_in`` delayed and inverted
as the chain list predicts.

Every SDFH and SDFL stage drives only QN, so a chain inverts once per stage. The
input moves 2 ns after a rising edge, within the shift mode's input budget, so
a falling-edge stage takes it in the same cycle. Each run of falling-edge stages
that follows a rising stage (or the input) therefore shifts one cycle early.
The lane chains hold their four falling-edge capture flops at positions 1, 201,
531 and 532 (chain 8) and 1, 2, 3 and 7 (chain 10), not all at the head of the
chain, so these chains shift in 543 and 544 cycles for 546 flops. A tester
pattern must use these delays.

================== ======= =============== ==================
chains             flops   shift cycles    polarity
================== ======= =============== ==================
0                  2,915   2,915           inverted
1 (``hclk``)       84      84              true
2 to 7, 9, 11-15   2,923   2,923           inverted
8 (``rx0_clk``)    546     543             true
10 (``rx1_clk``)   546     544             true
================== ======= =============== ==================

The netlist has 39,167 scan flops, all listed. The bad input is the same
netlist with the scan input of flop 1000 of chain 3 left open.

The bench matched every chain with no mismatch, and the measured delays equal
the predicted ones. With the cut, chain 3 matched at no delay, and 133 of its bits
came out wrong. A bench build took
12 to 15 minutes alone and 23 minutes with the bad input's build beside it,
almost all in Verilator's conversion on one thread. The shift itself ran in
0.5 s.

The check covers shift only: no capture cycle, no timing, and no
chain on the routed netlist yet.
