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

``make lane-latency`` runs two benches on the RTL. The first drives one lane
receiver alone with a DDR lane whose clock is 100 ppm fast, at four phases of
``clk_core`` (0, 204, 407 and 610 ps) and three FIFO depths held by a simple
reader in ``clk_core`` (0, 2 and 4 entries waiting before a pop). It probes the
FIFO write and reads each entry back from its slot. Every sample after the first
written must be written exactly once, in order, with its timestamp and sync
flag, at the second rising edge after the edge that took unit interval 6
(specification, Lane receiver), and at most 4 lane cycles after its last bit.
All 12 runs wrote 395 of 400 samples, into all 8 slots, with up to 5 entries
waiting, and every sample was written 1.50 lane cycles after its last bit.

The second bench (``tests/timestamp_latency_tb.sv``) drives the whole receiver
at its lane pins and follows each sample to the core's sample time. Both lanes
carry the same samples, lane 1 1.3 ns behind lane 0, with a sync sample every
37. Each of 16 runs resets the receiver, enables both lanes through CTRL over
the bus, releases the lane resets as sample 12 starts and sends 640 samples.
The runs differ in the lane rate, the phase of ``clk_core`` at the start, and
the delay of the core reset release, which moves the period boundaries against
the samples.

============== ====== ============================ ====================== ===============
lane rate      runs   ``clk_core`` phase (cycles)  core reset delay       phase walk
============== ====== ============================ ====================== ===============
+100 ppm       4      0, 0.25, 0.5, 0.75           0, 7, 14, 1 cycles     1.2 cycles
-100 ppm       4      0, 0.25, 0.5, 0.75           8, 15, 2, 9 cycles     1.2 cycles
+1000 ppm      2      0.125, 0.625                 16, 3 cycles           12 cycles
-1000 ppm      2      0.125, 0.625                 10, 17 cycles          12 cycles
+10000 ppm     2      0.375, 0.875                 4, 11 cycles           120 cycles
-10000 ppm     2      0.375, 0.875                 18, 5 cycles           120 cycles
============== ====== ============================ ====================== ===============

The bench reads the lane's write pointer and FIFO entries, and each read side's
read pointer, head word, offset, ready and synced flags, the pacer's sample time
and the two samples taken at each period start. It requires:

* every write in order, with its sync flag, at the second rising edge after the
  edge that took unit interval 6;
* the core time to advance by one at each period start, and every period to be
  19 to 24 cycles long;
* every word taken by a live, ready lane to be the next sample, with timestamp
  equal to the core time plus the lane's offset and equal to the timestamp
  written, and both lanes to take the same sample in a period;
* for every write and every word taken, the last bit of the sample with
  timestamp ``ts`` at ``4 ts + 7.75`` lane cycles after the lane reset release
  at the pin, to within 1e-6 lane cycle;
* every pair of FIFO slot and eighth of a ``clk_core`` cycle (the phase of the
  write edge) written on each lane, for each sign of the rate offset, and all
  8 slots written and read in each run;
* the lane counters (COUNTS, ERRORS) read over the bus near the end to show
  nothing but the periods missed at learning (below).

The constant follows from the reset synchronizer, which lets the lane go at the
second rising edge after the release, the one that takes unit interval 2 of
sample 12. The first frame start seen is then that of sample 13, which gets
timestamp 0, and its last bit comes 0.25 + 4 + 3.5 = 7.75 lane cycles after the
release (38.75 ``clk_core`` cycles at the nominal rate). The sample is written
1.50 lane cycles after its last bit, and the core time of the period that takes
it is ``ts`` less the offset.

All 16 runs passed, on the RTL and on the routed netlist of run r08 (frozen RTL, commit ``1de33ce``)
(``LANE_NETLIST`` set to its ``final.v``), whose printed results are identical. On the routed netlist of r10
they passed again, and the netlist's bad input failed (3.9 minutes for both with 4 threads).
The constant was 7.75 lane cycles in every run, and all 20,032 writes came 2
rising edges after unit interval 6. Every slot and phase pair was written (64 of
64 for each lane and sign).

============ ================ ================= ====== ==================== ==========================
lane rate    written, taken   periods of 19,    most   last bit to period   periods missed at learning
             per lane         20, 21 to 24      words  start (core cycles)  (lane 1)
============ ================ ================= ====== ==================== ==========================
+-100 ppm    626, 601 to 602  0, 5,020, 2       2      17.06 to 29.36       1 in 2 of 8 runs
+-1000 ppm   626, 601 to 602  0, 2,499, 10      2      14.31 to 37.06       none
+-10000 ppm  626, 600 to 602  174, 2,159, 175   3      12.58 to 51.03       1 in 1 of 4 runs
============ ================ ================= ====== ==================== ==========================

The period that takes a sample starts 12.6 to 51.0 core cycles after its last
bit, depending on the pacing and the FIFO depth, while the timestamp does not
move, so the timestamp latency is the same at every FIFO pointer phase.

A weakness was found. In 3 runs (+100 ppm with the core reset 14 cycles late,
-100 ppm with 15, +10000 ppm with 4), the sync sample reached the read sides
late in a period. Lane 0 learned its offset at ``c`` = 16 to 19 and was ready
only at ``c = 24``. Lane 1, whose decisions are held for 3 cycles after the
other lane's learning, learned from lane 0 at ``c`` = 20 to 23, and the period
was then forced at ``c = 24``. Lane 1's sync word had the time of that period,
so by the specification's rules it was ready, but the read side holds its
decisions for 3 cycles after its own learning as well, and the period started
without it. Lane 1 was zero for that period, its sync word was dropped in the
next, and LANE1_COUNTS read missing 1 and dropped 1, and LANE1_ERRORS late 1.
The bench accepts such periods only between a lane's learning and its first
ready word, prints them, and requires the counters to show exactly them.

There are two bad inputs. The patch that delays the write and the entry by one
edge fails both benches: the first at 3 edges (2.50 cycles) for every sample,
and the second with all 1,252 writes of every run at 3 edges. Its timestamps and
core times stayed right, since a late write does not change the count, so only
the write check sees it. For the netlist, ``tests/cases/wptr_bits_swapped.tcl``
swaps the D nets of the first synchronizer stage of bits 0 and 1 of lane 0's
Gray write pointer at the core. After the first write the read side took three
words for one and read entries not yet written. The unknown values spread
through the read pointer, the core time and lane 1's read side to both lanes'
write pointers, and every run failed (first failure: lane 0 slot 2 holds no
sample that was sent, at 288.5 ns).

With 4 threads, ``make lane-latency`` and its twin took about 5 s each, and
``make lane-latency-netlist`` and its twin 84 to 111 s each over four runs,
compilation included.

The benches do not cover:

* timing. The netlist runs without delays (no SDF), and metastability is not
  modelled, so each synchronizer passes a clean value after 2 or 3 edges.
* a full FIFO (at most 3 words were seen at the core), a lane or core reset in
  traffic, a lane disabled or enabled in traffic, or a sync mismatch.
* the rate of 20 ppm itself, a lane skew other than 1.3 ns, lane 1 ahead of
  lane 0, or another release point of the lane reset (the constant depends on
  it).
* the broadcast and decimators after the samples taken.

The netlist bench reads register bits inside the netlist by name and takes each
bit as the inverse of its flop's QN, which holds because synthesis keeps every
register's polarity.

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
listed once, and every scan flop of the netlist must be listed. It then runs
a bench of the stitched netlist (``SCAN_NETLIST``, by default the netlist after
global placement) in the simulator, in four states from unknown flop states,
with cell models made from the kit's typical Liberty. The clock gate's model is written in ``tests/models/`` because the
Liberty reading leaves it out. With ``test_mode`` and ``scan_en`` high, the
bench shifts a random pattern through all 16 chains for 3,179 ``scan_clk``
cycles and compares each ``scan_out`` with its ``scan_in`` delayed and inverted
as the chain list predicts.

Every SDFH and SDFL stage drives only QN, so a chain inverts once per stage. The
input moves 2 ns after a rising edge, within the shift mode's input budget, so
a falling-edge stage takes it in the same cycle. The four falling-edge capture
flops of each lane lead their chain, straight after ``scan_in``, so each lane
chain shifts one cycle early, in 547 cycles for 548 flops. A tester pattern must
use this delay.

================== ======= =============== ==================
chains             flops   shift cycles    polarity
================== ======= =============== ==================
0                  2,921   2,921           inverted
1, 3 to 8, 11-15   2,923   2,923           inverted
2 (``hclk``)       86      86              true
9 (``rx0_clk``)    548     547             true
10 (``rx1_clk``)   548     547             true
================== ======= =============== ==================

The figures come from the routed netlist of run r06 (``SCAN_NETLIST`` set to its
``final.v``), which has 39,179 scan flops, all listed. The bad input is the same
netlist with the scan input of flop 1000 of chain 3 left open.

The bench matched every chain with no mismatch, and the measured delays equal
the predicted ones. With the cut, chain 3 came out wrong in 123 bits and the
check failed. Each run, compilation included, takes about 3 s.

The check covers shift only: no capture cycle and no timing.

Core reset pulse
----------------

``make core-reset-pulse`` runs the whole receiver in the simulator with the
clocks of the AHB release bench and ``hresetn`` held high. Each trial makes one
AHB write, pulses ``core_rst_n`` once, waits 40 ``hclk`` cycles and reads the
word back. Half of the writes go to CP_LEN, which the core reset sets to 18, so
a written value found there was written after the reset. We call such a write
a replay. The other half go to word 0 of ``u_dmrs_rep_0``, which the reset keeps,
and show whether the write was carried out at all. That word gets a fresh value
before each trial, and its other half must not change.

There are 15 pulse widths from 0.4 to 12 ns, with 240 trials for each target at
each width and a fixed seed. The address phase is taken at a fixed ``hclk``
edge. Half of the trials draw the pin fall from 10 ns before it to 15 ns after
it. The other half draw it within 0.25 ns after an ``hclk`` edge, from one edge
before the address phase to two after, where the AHB side sees the reset
latest. The bench fails on a replay at or above a bound (``+bound_ns``, 4.5 ns
by default) and on any outcome that the interface notes rule out:

* an address phase from the pin fall to the third ``hclk`` edge after the rise
  that ends OKAY or has an effect;
* a pending write that ends OKAY and is found in CP_LEN after the reset, or is
  missing from the memory word;
* at the fourth edge after the rise a response that does not match the effect,
  and from the fifth edge on anything but OKAY with the write done.

We ran it on the frozen RTL at commit ``02be275``. The CP_LEN trials gave:

======== ====== ======= ========= =================== ============ ============
pulse    OKAY   ERROR   replays   of these, address   OKAY, reset  OKAY, found
                        (ERROR)   phase after fall    later        after reset
======== ====== ======= ========= =================== ============ ============
0.4 ns   45     195     169       40                  30           4
0.8 ns   41     199     168       43                  31           2
1.2 ns   44     196     165       37                  35           0
1.6 ns   38     202     156       43                  32           0
2.0 ns   41     199     154       28                  36           0
2.5 ns   35     205     144       41                  35           0
3.0 ns   36     204     132       25                  36           0
3.5 ns   38     202     98        25                  38           0
4.0 ns   35     205     12        2                   35           0
4.25 ns  37     203     0         0                   37           0
4.5 ns   34     206     0         0                   34           0
5.0 ns   39     201     0         0                   39           0
6.0 ns   35     205     0         0                   35           0
8.0 ns   40     200     0         0                   40           0
12.0 ns  39     201     0         0                   39           0
======== ====== ======= ========= =================== ============ ============

The widest pulse with a replay was 4.0 ns, and no pulse of 4.25 ns or more gave
one, so the default bound is 4.5 ns. This matches the edge counts. The core side
takes a request again from the fifth ``clk_core`` edge after the rise (more
than 3.25 ns later), and the AHB side drops it at the third ``hclk`` edge after
the fall (at most 7.5 ns later), so replays end at 4.24 ns. No memory write that
ended OKAY was lost, and every address phase from the fourth edge after the rise
behaved as the interface notes give it.

The run fails, and both of its failures are listed misses of the frozen RTL:

* 284 CP_LEN writes and 311 memory writes whose address phase came at the first
  ``hclk`` edge after the pin fell (up to 2.499 ns after it, during the pulse or
  after a short one) ended with ERROR and were carried out after the reset. The
  interface notes give such an access ERROR with no effect.
* 6 CP_LEN writes at 0.4 and 0.8 ns, with the pin falling 7.52 to 8.40 ns after
  the address phase, ended OKAY and were found after the reset, where the notes
  have them take effect before it and CP_LEN read 18.

Both have one cause. The core side takes requests again from its fourth cycle
after the release, which assumes that the AHB side drops its request within one
``hclk`` period of the fall. It drops it only at the third ``hclk`` edge after
the fall, or at the acknowledge that it sees first.

The twin, ``make core-reset-pulse-fails``, runs with ``+bound_ns=2.0`` and must
fail with the bound's count line, since the plain run fails on the misses too.
It found 540 replays from 2.0 to 4.0 ns. Each target took about 18 s,
compilation included.

A copy of the bench with only the six widths from 4.25 ns up, which is not
committed, passed every rule in 2,880 trials. The integration notes therefore
ask for pulses of at least 10 ns, which also covers the later synchronizer edge
at both sides.

The bench does not cover:

* reads, such as MEAS_LO, whose replay would pop a word, or the command
  registers, whose replay would open a window or start a search;
* ``hresetn``, and both resets together;
* metastability. Each synchronizer takes the earlier of its two edges. If the AHB
  side takes its later edge it drops the request one ``hclk`` period later, and
  the edge counts then allow replays up to about 6.7 ns;
* the TRS replicas, the burst buffers, the other units' registers and the
  netlist.

Layout checks
-------------

Four more checks read the routed design (``ROUTED_DEF``, by default
``final.def`` of the flow) with the cell LEFs and the SS and FF Liberty, as the
layout flow reads them. Each prints one ``PASS`` or ``FAIL`` line per item with
its figure and exits non-zero on any failure. A missing database, an unrouted
net, a missing sink or path and a report line that cannot be read are failures
too. ``make layout-checks`` runs the four and ``make layout-checks-fail`` their
twins, each of which makes a bad copy of its input from ``tests/cases/`` and
passes only when the check fails on the item that the bad input breaks. Logs,
tables and bad copies go to ``build/checks/<name>/``.

The figures below come from the routed database of run r06 (``ROUTED_DEF`` set
to its ``final.def``; the flow's own report: setup WNS +13.1 ps at SS, hold
+14.9 ps at FF, no router markers). Every check and twin was run on it.

================ ============================================ ========== =======================================
check            items                                        result     twin, with its bad input
================ ============================================ ========== =======================================
``slvt-share``   SLVT share of standard cells                 pass       fails: logic swapped to SLVT
``clock-tree``   ``clk_core`` and lane capture trees          **fail**   fails: a capture flop on a domain leaf
``lane-margins`` capture setup and hold of every capture flop pass       fails: lane 0 input window closed
``uncertainty``  uncertainty of each path class, both modes   pass       fails: capture uncertainty dropped
================ ============================================ ========== =======================================

SLVT share
----------

``make slvt-share`` counts the standard cells of the routed design by the
suffix of their master (``_SL``, ``_L``, ``_R``). Macros, taps and fill (filler
and decap cells) are left out, and a master with any other suffix fails the
check. SLVT cells must be at most 32% of the count.

The routed design has 167,628 standard cells, after leaving out 17 macros,
11,940 taps and 1,033,333 fill cells.

========== ========= ========
cells      count     share
========== ========= ========
SLVT       11,117    6.6%
LVT        13,895    8.3%
RVT        142,616   85.1%
========== ========= ========

The bad input swaps every logic cell (all but flops, clock gates, taps and
fill) to its SLVT twin, which has the same footprint. The share then came to
76.6%, and the check failed.

The check counts cells, not area or leakage, and reads only the DEF's masters.

Clock trees
-----------

``make clock-tree`` extracts the routed wires with the platform's rules, reads
the functional constraints again with the built trees and propagated clocks, as
the routing stage does, and takes the derates off, so the figures are the
trees' own. It uses the arrival procedure of the flow's clock report. Insertion
is the latest arrival from the clock port at a sink, and skew is the latest less
the earliest. A falling-edge flop counts at its falling edge. The ``clk_core``
sinks are every register on that clock (clock gates are not registers) and
every SRAM clock pin (``clk``, ``rclk``, ``wclk``), as one set. Each lane's sinks
are its eight capture flops (``u_lane_rxN.rise_data_q[0..2]``,
``rise_frame_q``, ``fall_data_q[0..2]``, ``fall_frame_q``), four on each edge.
It is judged at SS; the FF figures are printed only. Every sink's arrival goes
to ``sinks.txt``.

============ ====== ============== ======= ========= ======= ========
clock        sinks  insertion, SS  limit   skew, SS  limit   result
============ ====== ============== ======= ========= ======= ========
``clk_core`` 38,021 358.3 ps       350 ps  37.6 ps   80 ps   **fail**
``rx0_clk``  8      128.9 ps       200 ps  3.9 ps    15 ps   pass
``rx1_clk``  8      129.2 ps       200 ps  4.0 ps    15 ps   pass
============ ====== ============== ======= ========= ======= ========

At FF the figures were 245.4 ps and 28.2 ps for ``clk_core``, 69.4 ps and
5.0 ps for ``rx0_clk``, and 69.5 ps and 5.0 ps for ``rx1_clk``. The
``clk_core`` sinks are 38,002 registers and 19 clock pins of the 17 macros. The
core tree misses its insertion limit by 8.3 ps at its latest register, while
the SRAM pins arrive between 334.5 and 347.2 ps.

The bad input moves the clock pin of ``u_lane_rx0.rise_data_q[0]`` onto the
leaf net of another lane 0 register and keeps the wires as routed, so the pin is
left with an open. Lane 0 then reached 203.5 ps of insertion and 78.8 ps of
skew, and both failed.

The check does not cover ``hclk``, the rest of the lane domains, the scan clock
or the clock slew. The routed test counts nets without any wire, so an open on a
routed net (as in the bad input) is not found here.

Lane margins
------------

``make lane-margins`` extracts the routed wires and reads the functional
constraints as the clock check does, with their derates and uncertainty left
on (5% early and late, and 85 ps of setup and 8 ps of hold uncertainty at the
capture flops). For each of the 16 capture flops it reports the worst setup and
hold slack of the paths from the lane's data and frame pins to the flop's D pin,
at SS and at FF. These are the three data bits and the frame strobe of each
lane, on the rising and on the falling edge. Every margin must be at least
zero.

Each report is read line by line. A line of any other form, a second path, or a
missing header, clock uncertainty, arrival time, required time or slack leaves
the margin not measured, which fails. So does a report that names another flop,
corner or kind of check, or whose slack is not the required time less the
arrival. Two tables go to ``build/checks/lane-margins/``. ``lane_margins.txt``
has one row per flop, as below, and ``lane_margins.csv`` has one row per flop,
check and corner, with the launching pin and clock edge, the input delay and the
uncertainty entry of the path.

The figures come from the routed database of run r08 (``ROUTED_DEF`` set to its
``final.def``).

========= ====== ======= ============ ============ ============ ============
lane      edge   flop    setup, SS    hold, SS     setup, FF    hold, FF
========= ====== ======= ============ ============ ============ ============
lane 0    rise   data 0  255.5 ps     182.4 ps     240.0 ps     233.0 ps
lane 0    rise   data 1  255.5 ps     182.4 ps     240.0 ps     233.0 ps
lane 0    rise   data 2  255.0 ps     182.8 ps     239.7 ps     233.2 ps
lane 0    rise   frame   255.6 ps     182.3 ps     240.0 ps     232.9 ps
lane 0    fall   data 0  236.8 ps     168.4 ps     227.1 ps     229.2 ps
lane 0    fall   data 1  236.8 ps     168.4 ps     227.0 ps     229.3 ps
lane 0    fall   data 2  236.4 ps     168.8 ps     226.8 ps     229.5 ps
lane 0    fall   frame   245.0 ps     168.3 ps     230.1 ps     229.4 ps
lane 1    rise   data 0  256.1 ps     181.9 ps     240.2 ps     232.8 ps
lane 1    rise   data 1  255.8 ps     182.1 ps     240.1 ps     232.9 ps
lane 1    rise   data 2  255.0 ps     182.8 ps     239.6 ps     233.3 ps
lane 1    rise   frame   255.8 ps     182.1 ps     240.1 ps     232.9 ps
lane 1    fall   data 0  237.3 ps     168.0 ps     227.3 ps     229.0 ps
lane 1    fall   data 1  237.1 ps     168.2 ps     227.2 ps     229.1 ps
lane 1    fall   data 2  236.3 ps     168.9 ps     226.7 ps     229.5 ps
lane 1    fall   frame   245.1 ps     168.2 ps     230.2 ps     229.3 ps
========= ====== ======= ============ ============ ============ ============

All 64 margins are positive. The smallest setup margin is that of lane 1's
falling data bit 2 at SS, 236.3 ps, and the smallest hold margin that of lane
1's falling data bit 0 at SS, 168.0 ps. The bad input gives lane 0 a maximum
input delay of 2034.5 ps, a whole unit interval, in place of 1734.5 ps. All 16
setup margins of lane 0 then became negative, from −44.4 ps (rising frame, SS)
to −73.2 ps (falling data bit 2, FF), and the check failed. Its hold margins and
lane 1 did not change.

The check covers only the paths from the lane pins. It does not cover the shift
mode, the lane's internal paths or the crossings into ``clk_core``. The parser
was tried by hand on edited reports (a line removed, a line added, a slack
changed), each of which it refused, but no twin target keeps such a report.

Uncertainty
-----------

``make uncertainty`` reads the routed design with each mode's constraints in a
run of its own, without parasitics, since uncertainty does not depend on them.
For every class it takes the worst path to each endpoint of the class and reads
the uncertainty entry of that path. Every path must carry the target, and a path
without an entry fails. The classes are ``clk_core`` to ``clk_core``, the lane
pins to each lane's capture flops, each lane clock to its other registers,
``hclk`` to ``hclk`` and, in shift mode, ``scan_clk`` to ``scan_clk``. The port
paths of a clock fall in its class.

============================== ========= ========== ========= ========== ========
class                          endpoints setup      target    hold       target
============================== ========= ========== ========= ========== ========
``clk_core``                   77,833    25 ps      25 ps     8 ps       8 ps
lane 0 capture                 8         85 ps      85 ps     8 ps       8 ps
lane 0, other registers        1,081     122 ps     122 ps    8 ps       8 ps
lane 1 capture                 8         85 ps      85 ps     8 ps       8 ps
lane 1, other registers        1,081     122 ps     122 ps    8 ps       8 ps
``hclk``                       206       75 ps      75 ps     8 ps       8 ps
``scan_clk`` (shift mode)      80,263    300 ps     300 ps    8 ps       8 ps
============================== ========= ========== ========= ========== ========

Every class carried its target on every endpoint. The crossings between
``clk_core`` and the lane clocks or ``hclk`` are listed but not judged. Their
bounds are set with ``set_max_delay -ignore_clock_latency``, and the timer
applies no uncertainty to them (no entry on any of their 213 paths). The bad
input drops the capture flops' 85 ps from the functional constraints, so both
lanes' capture paths carried the lane clock's 122 ps and failed.

The check reads one path per endpoint, so an uncertainty that differs between
paths to one endpoint would go unseen. Paths from unclocked inputs, such as the
resets, have no class and are not read.

Testbench mutants
-----------------

The sign-off command also judges the testbench. It draws 30 mutants of the RTL
and 20 more in control logic, and a mutant is caught when some bench run fails
or hangs on it. On the frozen RTL three of the 30 survived. One showed a gap in
the bench, and ``+test=lane_timing`` now catches it. For the other two we found
no input that brings the change to a port in traffic without lane errors, so
they are left as survivors.

====================== ============================================= =========================
mutant                 change                                        result
====================== ============================================= =========================
``lane_rx.sv:120``     bit 3 of lane 0's binary write pointer read   caught by
                       inverted, on its hold path too                ``+test=lane_timing``
``loop_proc.sv:169``   loop state granted to the update engine in    survives
                       the cycle after a record was accepted
``corr_lane.sv:345``   lane 6 accumulates in its PSS slots while     survives
                       the chain carries no tag
====================== ============================================= =========================

With the write pointer mutant the inverted bit changes on every lane clock
without a write. The Gray pointer is then 8 ahead when the writes fall on one
parity of lane clock cycles, counted from the FIFO reset release, and right on
the other. Every run released the lane resets after unit interval 2, which gives
the right parity. The lane timing run now releases its four lane resets after
unit intervals 0, 6, 4 and 0, so each lane starts its FIFO write side on both
parities. On the mutant, lane 0 loses samples after the release after unit
interval 0, and LANE0_ERRORS reads 0xFFFF0000 at the end of the run.

The update engine asks for the loop state 29 cycles after the last record of a
burst, which is 9 to 11 cycles into a period of 19 to 21 cycles. Lanes close
their segments 4 periods apart, so no TRS record can arrive then, and PSS and
beam job dumps left the dump arbiter 2 to 5 cycles into a period in the workload
and windows runs. Periods of 22 to 24 cycles, which come only while a lane is
short of words, move the request down to cycle 6. A dump that late in such a
period is what the mutant needs, and we have not found a way to make one from
the ports.

Every PSS pass restarts a job entry at its first tag and dumps it only at its
last, so sums that lane 6 adds between passes never leave the lane. They would
reach an output only through a gap in the tags within a pass. Channel P has its
next sample ready 6 cycles after a step, and only burst-buffer writes to the same
macro, one cycle each and at most 4 in 64 periods, can delay that read. Every
strobe in a pass therefore finds the step ready.

Four of the 20 control mutants survive too. Three change a register only in
cycles where nothing reads it (``front_end.sv:152``, ``loop_update.sv:595``, and
``loop_update.sv:412`` unless an update waits in the queue when the one before
it ends, which 4 periods between lanes rule out). The fourth
(``job_engine.sv:260``) lets channel B read the DMRS replica again while it
waits, and the read before each step still lands last with the right word, so
only the wait states of host reads of that replica can change.

A run of the bench, coverage and mutants checks alone on this bench caught 28 of
30 mutants and 16 of 20 control mutants, and the bench and coverage checks
passed. Before the lane timing change the same draw caught 27 of 30 on the
frozen RTL (the 28 of 30 of commit ``b13b0b2`` was on the RTL before the freeze).

Another draw of mutants (``--seed 2``) showed gaps that the default draw
misses. On the bench of release 1.0 it caught 23 of 30 and 12 of 20 control
mutants, under both bars (85% and 70%). The windows run now does more:

* a full-scale square wave saturates every halfband stage at both ends;
* slot 7 is the only free slot of antenna 0, and slot 4 opens later;
* replica words are written during the TRS bursts, and are read back;
* a beam reuses a slot that a finished job freed;
* a second search runs over slot 1, and the PSS sits on a hypothesis of lane 2.

Every OKAY write must also leave ``hrdata`` at the last read data, as the
interface notes give it. With these changes the second draw caught 26 of 30 and
15 of 20, and the default draw still caught 28 of 30 and 16 of 20. The bench and
coverage checks passed. All three runs are sign-off command runs with
``--only``, at commit ``2d83664``.

=============================== ================================================
second-draw survivor            status
=============================== ================================================
``halfband.sv:98``              caught (windows, saturation)
``host_port.sv:130``            caught (windows, writes during bursts)
``burst_sched.sv:282``          caught (windows, slot 7)
``corr_lane.sv:96``             caught (windows, PSS on lane 2)
``burst_sched.sv:462``          caught (windows, slot reuse)
``ahb_slave.sv:126``            caught (held read data)
``clock_gate.sv:9``             unreachable: scan enable only
``sample_pacer.sv:26``          unreachable: the count never passes 24
``window_channel.sv:71``        argued unreachable
``burst_sched.sv:380``          argued unreachable
``fifo_read.sv:205``            argued unreachable, not proved
``burst_buffer_port.sv:123``    open
``burst_buffer_port.sv:45``     open
``corr_lane.sv:137``            open
``corr_lane.sv:385``            open, probably unreachable
=============================== ================================================

The reasons, briefly:

* ``clock_gate.sv:9`` changes only the scan enable of one clock gate, which is
  low in functional use.
* ``sample_pacer.sv:26`` differs from the original compare only at a count of
  28. The pacer starts a period at 24 at the latest.
* In ``window_channel.sv:71``, ``stored_all_q`` only blocks samples between the
  store of sample 1023 and the grant of the last word. That grant comes within
  four cycles, and the channel's next sample is at least four sample periods
  away.
* In ``burst_sched.sv:380``, ``result_pending`` and the writer's ``win_result``
  are both ``win_open`` one register later, under the same reset.
* In ``fifo_read.sv:205``, a stale ready flag on lane 1 could only be used while
  the lane is enabled. A disable clears the lane's sync and lasts longer than a
  period, and each period start clears the flag.
* ``burst_buffer_port.sv:123`` selects channel P's macro one cycle early. It
  shows only if channel P moves to another macro in the cycle after a read.
* ``burst_buffer_port.sv:45`` only delays channel B reads while another macro
  is written. The extra zero-segment dumps of ``corr_lane.sv:137`` changed no
  checked output in the windows or workload runs.
* For ``corr_lane.sv:385``, the lane reset lasts at least two lane clock edges,
  which should leave no operand enabled. This was not argued in full for the
  PSS tag and strobe timing.

The seeds beyond 2 were not tried.
