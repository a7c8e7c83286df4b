Project checks
==============

The sign-off command does not measure the lane write latency, a four-state
reset, a scan shift through every chain, the core reset pulse or the benches of
the second design review, so the project checks them itself. Each check has a
make target, and a twin target that must fail on a bad input kept in
``tests/cases/``. The twin passes only when the run ends with the check's FAIL
line. Builds and logs go to ``build/checks/``. Unless told otherwise, the lane
and core reset netlist targets read ``build/ranging_rx/final.v`` and the scan
check reads the netlist after global placement.

================================ ==================================================================
target                           bad inputs of the twin
================================ ==================================================================
``lane-latency``                 late FIFO write (``lane_write_late.patch``), sync word ready at
                                 any age (``learn_ready_any_age.patch``)
``lane-latency-netlist``         lane 0 write pointer bits swapped (``wptr_bits_swapped.tcl``)
``reset-x``                      lane gates closed in reset, CTRL without its reset
``scan-shift``                   one scan input left open (``scan_cut.tcl``)
``partner-reset``                ``partner_reset_fast_assert.patch``
``accumulator-share``            beam job in a TRS entry (``beam_job_in_trs_entry.patch``), lane
                                 gate closed in the add stage (``lane_gate_misses_add_stage.patch``)
``search-window``                ``search_drops_prefix.patch``
``ahb-release``                  ``ahb_write_lost_in_reset.patch``
``meas-overflow``                ``meas_record_split.patch``
``core-reset-pulse``             settle of 4 cycles, settle of 11 cycles
``core-reset-pulse-netlist``     none
``gates-bench``                  beam 14's loop words without the core reset
                                 (``loop_words_miss_core_reset.patch``), lane 12's job entries
                                 never written (``lane_job_entries_unwritten.patch``)
``repairs_beam``                 early-minus-late DLL error (``dll_early_minus_late.patch``), a
                                 lane that runs on with a cut burst (``cut_burst_runs_on.patch``),
                                 lanes 0 to 7 without the TRS sample delay
                                 (``trs_samples_undelayed.patch``), the timing correction cleared
                                 before the period copy of BEAM_EN
                                 (``correction_cleared_before_period.patch``)
``repairs_lane``                 no stop detection (``lane_stop_not_detected.patch``), a
                                 contradicting sync sample ignored
                                 (``sync_contradiction_ignored.patch``), read sides released with
                                 the resets alone (``read_side_released_early.patch``)
================================ ==================================================================

``make checks`` runs the targets of the first column and ``make checks-fail``
their twins. The second bad input of the accumulator bench must also be reported
by the RTL assertion "accumulator entry gate open while the lane gate is
closed", so that assertion is seen to fail once. The benches that take clock
gates read the project's model of ``ICGx8DC_ASAP7_75t_SL``
(``tests/models/ICGx8DC_ASAP7_75t_SL.v``).

The gated registers bench (``tests/gates_tb.sv``) is also an extra bench of the
sign-off command, so its two runs count for coverage and mutants. The run
``+test=registers`` writes a value of its own into every beam's configuration,
TRS and SSB reference, seven loop words and status word, and reads them all back
before and after a core reset with every beam enabled. It also enables every
beam with both references just past, and expects each to advance by its period
after the skipped window. The run ``+test=search`` fills one slot in SSB mode
with a placed PSS and reads the slot back. It then runs one pass for each of the
48 hypotheses, with the PSS on that hypothesis, and PSS_PEAK must match the
specification's arithmetic (section "Job engine") on the samples read back.
The placed PSS correlates in phase with its replica, so all those sums lie in I.
The 48 passes are then repeated against the replica turned by 90 degrees, which
puts each sum in Q. Without that repeat a job entry whose Q was read from
another entry went unseen (mutant ``corr_lane.sv:444``). Its bad input,
``tests/cases/job_q_entry_misread.patch``, makes that misread in every lane and
fails only in the repeat.
Beams 4 and 13 run one TRS burst while the slot fills, and the burst count in
their FLAGS must go up by one from the value that the host wrote. A core reset
in the middle of a search must clear the peaks, the PSS replica and the loop
state, and leave the slot unchanged for the passes of lanes 6 and 12 that follow.

The beam repairs bench (``tests/repairs_beam_tb.sv``) runs the whole receiver
with the testbench's lane sources and AHB master, and computes what it checks
from the samples it sends, with the reference model's CORDIC and requantizer
functions.

* ``+test=dll`` runs one beam (REF_ANT 0, loop state zero, KP_D 8, KI_D 0,
  DLL_SHIFT 12, LOCK_MIN 0, LEAD 64) through a TRS burst whose signal starts at
  tap 3 on both antennas, then through one at tap 5. The beam-state taps must
  show the signal's tap as the strongest, the DLL error in record word 3 must be
  ``sat16((L - E) >>> 12)`` of those taps, ID and RHO must follow from it in the
  record and the registers, and RHO must be negative after the first burst and
  positive after the second.
* ``+test=reenable`` cuts four beams' bursts from one reference: beams 2, 6 and
  10 in symbols 0, 1 and 2, enabled again 45, 62 and 76 periods later with new
  loop state and ``R_TRS = W + TRS_OFFSET_3 + 4000``, and beam 14 in symbol 1,
  enabled again by the next AHB write about 20 cycles later. Until the new
  windows, no record may be sent, the 16 beam-state words and prompt copies of
  each beam must keep their values at the cut, and the loop words must stay as
  the host wrote them. Each beam must then give exactly one record, from its new
  burst, with the burst count one higher.
* ``+test=lead`` opens a TRS burst on all 16 beams at (LEAD, TRS_OFFSET_0) of
  (2, 0), (1, 1), (0, 1), (0, 2) and (0, 0), with (3, 0) and (64, 0) as
  controls, each from a core reset. After the first segment closes, all 256
  taps must equal the specification's sums of the samples sent, derotated by
  each beam's THETA0.
* ``+test=disable`` runs 16 coasting beams (LEAD 40, the smallest TRS offsets,
  ``P_TRS = TRS_OFFSET_3 + 4459``, LOCK_MIN 0xFFFF). The update of each beam's
  first burst gives it a timing correction of 1,200 to 2,000 samples from the
  TAU0 that the host wrote, and the BEAM_EN bits are then cleared one write at
  a time. The testbench probes the core time and the BEAM_EN bits, so each
  write is aimed at a chosen cycle of a chosen period. In the first round no
  window is due at any clear. In the second the even beams are cleared within
  LEAD before R_TRS and the odd beams, with SSB_EN set, within LEAD before
  R_SSB. In the third the beams track and each is cleared once at a random
  time, four of them in a period in which both their TRS and their SSB windows
  fall due, followed at once by host writes of R_TRS and R_SSB. After every
  clear R_TRS must hold the reference of the next window due, R_SSB must keep
  its value or the value written, and SCHED_COUNTS must not rise. The bad input
  clears the timing correction with the register bit while the window checks
  still follow the period copy, which is release 2.1's behaviour.

Each bad input must also fail on its own item, which the twin target reads from
the run's count line.

On the RTL of commit ``34f65d8`` the disable run passed with 264 checks in 4.4
to 4.7 s (4 threads, compilation included). ``make repairs_beam`` took 10 to
14 s for its four runs and ``make repairs_beam-fails`` 12 to 15 s, over two
runs of each. A write reaches the core only in every third ``clk_core`` cycle,
because ``hclk`` is three cycles long, so a clear aimed at cycle 0 lands in
cycle 0, 1 or 2. Of the 48 clears, 28 landed in cycles 0 to 3 of their period.
The write of R_TRS after a clear reached the scheduler 21 cycles after it, in
the next period in all four cases, so the testbench's AHB master cannot put the
clear and a reference write into one period. The run therefore does not show a
reference write overwritten in the period of its clear. On release 2.1, three
of those four clears (cycles 3 and 4) made the scheduler skip a TRS and an SSB
window each, which only SCHED_COUNTS shows. On release 2.1's RTL the run
failed in 5.8 s with these counts, and the bad input with the same ones:

=====  ==================================================================
count  item
=====  ==================================================================
8      R_TRS values moved after a BEAM_EN clear with no window due
5      R_TRS values moved after a BEAM_EN clear within LEAD before R_TRS
4      R_SSB values moved after a BEAM_EN clear within LEAD before R_SSB
2      SCHED_COUNTS reads that rose after BEAM_EN clears
1      references after a BEAM_EN clear while tracking that differ from the
       windows due before it
=====  ==================================================================

In the bad input's run a clear moved a reference only when it landed in cycle 2
or later of its period and no later than the cycle of the beam's own number,
which is about the beam's turn in the scan. None of the clears in cycles 0 and 1
moved one, so the counts depend on the cycles aimed at.

The lane repairs bench (``tests/repairs_lane_tb.sv``) runs the whole receiver
with the testbench's lane sources and AHB master, and logs every period's
broadcast from the front end (time, live flags and requantized samples). Each
logged sample must be that of the ADC instant that the lanes' sync samples map
to its core time, or zero where a lane cannot be live. Sync samples come every
32 to 160 instants, because the design does not depend on their spacing.

* ``+test=lanestop`` holds one lane's forwarded clock low between two samples,
  and the ADC instants of the stop are not sent: lane 1 for 1 to 5 sample
  periods at five phases and for 6, 7 and 9, lane 0 for 1, 3, 4, 5 and 8, and
  lane 1 twelve times for one period, nine instants apart. The stopped lane
  must be zero from the first instant not sent until its next sync sample, and
  aligned there and one frame later (LANE0_SYNC_TIME equal to LANE1_SYNC_TIME,
  sync timestamps and offsets as the counts sent). The other lane's samples
  lost, late periods, missing and dropped counts must not change. On each lane,
  pauses of 4.9 ns, too short for a stop, then move its phase late in the sample
  period, and a last short pause loses one instant with no 30-cycle gap between
  writes. The lane goes unchecked until its next sync sample, which contradicts
  its offset, must be zero or aligned from two periods after it, and aligned
  from its following sync sample on.
* ``+test=fiforeset`` gives core reset pulses of 0.3, 0.6, 1, 2 and 4 ns, 12 of
  each at random phases with no sync sample sent. CTRL = 6 is written by the
  address phase at the 5th ``hclk`` edge after the release, and both
  LANEn_ERRORS read 400 core cycles later must show no sample lost. Four pulses
  of each width then come one to three instants after a sync sample, and
  neither lane may be synchronized before the next one, from which both must
  learn. Last, each lane's reset gets 0.3 ns pulses with the fall swept over one
  lane clock period in 48 steps, and 12 pulses each of 0.6, 1, 2 and 4 ns, one
  to three instants after a sync sample. LANEn_ERRORS read 300 core cycles
  after the release must show no sample lost, the lane must stay
  unsynchronized until its next sync sample and learn from it with its count
  restarted at the pulse, and the other lane must lose nothing.

The lane stop run puts the lanes on the grid of ``clk_core`` half periods at
the nominal rate, so its phases are those of the stop against the lanes, not
against ``clk_core``.

The RTL in ``rtl/`` is that of release 2.0. It holds the two fixes of ECO 1,
which release 1.1 applied as patches to a copy of release 1.0's RTL, and the
clock gates of the power plan. Each figure below names the run, commit or
working tree that made it, and none of them was made on release 2.0's RTL.
Figures without a run of their own come from the RTL of commit ``6a303c6`` and
the netlist after global placement that its flow built (chain list and netlist
from one run).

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
carry the same samples, lane 1 1.3 ns behind lane 0 unless ``+lane1_skew_ns``
sets another delay, with a sync sample every 37. Each of 16 runs resets the
receiver, enables both lanes through CTRL over the bus, releases the lane resets
as sample 12 starts and sends 640 samples. The runs differ in the lane rate, the
phase of ``clk_core`` at the start, and the delay of the core reset release,
which moves the period boundaries against the samples.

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
  nothing but the periods missed at learning (below) as missing and late, and
  the words from the sync sample that the lane learned on to its first word
  taken as dropped.

The constant follows from the reset synchronizer, which lets the lane go at the
second rising edge after the release, the one that takes unit interval 2 of
sample 12. The first frame start seen is then that of sample 13, which gets
timestamp 0, and its last bit comes 0.25 + 4 + 3.5 = 7.75 lane cycles after the
release (38.75 ``clk_core`` cycles at the nominal rate). The sample is written
1.50 lane cycles after its last bit, and the core time of the period that takes
it is ``ts`` less the offset.

The target runs the second bench in two passes. The first pass is the 16 runs
above with ``+no_learning_miss``, under which a lane must be ready at the first
period start after it learns. A period missed between learning and the first
ready word fails, and the four lane counter registers must read 0. The second
pass sets ``+lane1_skew_ns=20``, which puts lane 1 more than a sample (16.28 ns)
behind lane 0. Lane 0 then learns and takes its sync sample first, and lane 1
learns from it at age 1 or 2. By the specification (FIFO read and pairing) lane
1 must then drop its sync word, and it misses periods while it catches up, so
this pass runs without ``+no_learning_miss``. It is the pass that exercises the
age test of the learning fix, since lane 1 learns from lane 0's sync sample at
age 0 in every run of the first pass.

Results
~~~~~~~

We ran both passes on release 1.1's RTL (ECO 1's patched copy) at the working
tree of 2026-12-23, with the ECO's targets of the time. All 16 runs of the
first pass passed, with no period missed at learning on either lane and every
counter at 0:

============ ================ ================= ====== ==================== ==========================
lane rate    written, taken   periods of 19,    most   last bit to period   periods missed at learning
             per lane         20, 21 to 24      words  start (core cycles)
============ ================ ================= ====== ==================== ==========================
+-100 ppm    626, 602         0, 5,019, 3       2      14.89 to 29.36       none
+-1000 ppm   626, 601 to 602  0, 2,498, 11      2      14.27 to 37.06       none
+-10000 ppm  626, 601 to 602  172, 2,160, 176   3      12.58 to 51.03       none
============ ================ ================= ====== ==================== ==========================

The constant was 7.75 lane cycles in every run, every write came 2 rising edges
after unit interval 6, and every slot and phase pair was written (64 of 64 for
each lane and sign). The period that takes a sample starts 12.6 to 51.0 core
cycles after its last bit, depending on the pacing and the FIFO depth, while the
timestamp does not move, so the timestamp latency is the same at every FIFO
pointer phase. In a copy of the bench that printed each learning, lane 1
learned from lane 0's sync sample of the coming period in 13 runs, and was
ready at once, so the period that followed took its sync word.

In the second pass lane 1 learned at age 1 (14 runs) or 2 (2 runs), at ``c`` =
4 to 19. All 16 runs passed. Lane 1 missed 1 to 5 periods at learning in every
run (49 in all) and took 594 to 599 words, lane 0 took 601, and the counters
showed exactly the misses and the words dropped.

Release 2.0's release run (r20) ran both passes on its RTL and on its routed
netlist in the clean clone. All 16 runs of each pass passed on both, and every
figure of the table above came out the same: 626 written and 601 or 602 taken
per lane, the same period counts, at most 3 words waiting, 12.58 to 51.03 core
cycles from the last bit to the period start, no period missed at learning, and
the constant at 7.75 lane cycles in every run. In the second pass lane 1 again
missed 49 periods in all and took 594 to 599 words. The clock gates of release
2.0 are all in ``clk_core`` behind the FIFOs, so this was expected.

There are two bad inputs for the RTL, each of which must fail with the bench's
FAIL line:

* ``tests/cases/lane_write_late.patch`` on ``rtl/lane_rx.sv`` delays the write
  and the entry by one edge. It fails the first bench at 3 edges (2.50 cycles)
  for every sample, and the first pass with all 1,252 writes of every run at 3
  edges. Its timestamps and core times stay right, since a late write does not
  change the count, so only the write check sees it.
* ``tests/cases/learn_ready_any_age.patch`` on ``rtl/fifo_read.sv`` removes the
  age test, in the second pass. On release 1.1's patched copy 6 of 16 runs
  failed (55 failures). In each, lane 1's stale sync word was marked ready and
  taken at the next period, with the wrong timestamp and paired with the next
  sample of lane 0, and lane 1 then missed 4 or 5 periods (first failure: lane 1
  sample 37, timestamp 24, core time 39, at 672.0 ns).

``make lane-latency-netlist`` runs both passes on a routed netlist
(``LANE_NETLIST``, by default ``build/ranging_rx/final.v``) with the scan
check's cell models. ``make lane-latency-netlist-fails`` runs the first pass on
the same netlist with ``tests/cases/wptr_bits_swapped.tcl``, which swaps the D
nets of the first synchronizer stage of bits 0 and 1 of lane 0's Gray write
pointer at the core. On release 1.1's routed netlist, at the working tree of
2026-12-23, both passes passed and printed results identical line for line to
the RTL's. With the swap every run failed (164 failures), first with lane 0 slot
2 holding no sample that was sent, at 288.5 ns, as on release 1.0's netlist.
There, after the first write, the read side took three words for one and read
entries not yet written, and the unknown values spread through the read
pointer, the core time and lane 1's read side to both lanes' write pointers.

With 4 threads, the two passes on the RTL and their twin took about 7 s each on
release 1.1, and the netlist target 200 s for both passes and its twin 72 s,
compilation included, on a machine shared with other simulations.

Release 1.0
~~~~~~~~~~~

Release 1.0's ``make lane-latency`` ran the second bench once, without
``+no_learning_miss``. All 16 runs passed on its RTL and on the routed netlist of
r08 (frozen RTL, commit ``1de33ce``), whose printed results are identical, and
again on the routed netlist of r10, where the netlist's bad input failed (3.9
minutes for both with 4 threads). The single-pass targets took about 5 s each on
the RTL and 84 to 111 s each on the netlist over four runs.

============ ================ ================= ====== ==================== ==========================
lane rate    written, taken   periods of 19,    most   last bit to period   periods missed at learning
             per lane         20, 21 to 24      words  start (core cycles)  (lane 1)
============ ================ ================= ====== ==================== ==========================
+-100 ppm    626, 601 to 602  0, 5,020, 2       2      17.06 to 29.36       1 in 2 of 8 runs
+-1000 ppm   626, 601 to 602  0, 2,499, 10      2      14.31 to 37.06       none
+-10000 ppm  626, 600 to 602  174, 2,159, 175   3      12.58 to 51.03       1 in 1 of 4 runs
============ ================ ================= ====== ==================== ==========================

In 3 of those runs lane 1 learned late in a period, was held for 3 cycles after
its learning and missed the period that followed, so LANE1_COUNTS read missing 1
and dropped 1 and LANE1_ERRORS late 1. Run by hand with ``+no_learning_miss``,
release 1.0's RTL failed exactly those 3 runs (9 failures), which showed that the
first pass catches the fault. By hand in the second pass it gave the same table
as release 1.1, since the fix changes only learning at age 0.

Not covered
~~~~~~~~~~~

The benches do not cover:

* timing. The netlist runs without delays (no SDF), and metastability is not
  modelled, so each synchronizer passes a clean value after 2 or 3 edges.
* a full FIFO (at most 3 words were seen at the core), a lane or core reset in
  traffic, a lane disabled or enabled in traffic, or a sync mismatch.
* the rate of 20 ppm itself, a lane skew other than 1.3 ns and 20 ns, lane 1
  ahead of lane 0, or another release point of the lane reset (the constant
  depends on it).
* the age test of the learning fix in the first pass, which a copy without the
  test passes. Only the second pass fails that copy.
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
gates use the project's model of ``ICGx8DC_ASAP7_75t_SL``. The run below was
made before that cell replaced the earlier gate.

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
with cell models made from the kit's typical Liberty. The clock gate cell
(``ICGx8DC_ASAP7_75t_SL``) is modelled in ``tests/models/``, because the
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
``final.v``), which has 39,179 scan flops, all listed. Its clock gates were the
earlier ``ICGx2_ASAP7_75t_R``. The bad input is the same
netlist with the scan input of flop 1000 of chain 3 left open.

The bench matched every chain with no mismatch, and the measured delays equal
the predicted ones. With the cut, chain 3 came out wrong in 123 bits and the
check failed. Each run, compilation included, takes about 3 s.

The check covers shift only: no capture cycle and no timing.

Core reset pulse
----------------

``make core-reset-pulse`` runs the whole receiver in the simulator with the
clocks of the AHB release bench. Each trial makes one AHB access, pulses
``core_rst_n``, ``hresetn`` or both once around it, waits 40 ``hclk`` cycles and
reads back what the access changed. There are seven accesses:

=================== ========================================================
access              seen in the registers after the trial
=================== ========================================================
CP_LEN write        the written value, where the core reset sets 18
DMRS word write     word 0 of ``u_dmrs_rep_0``, which the reset keeps; it gets
                    a fresh value before each trial, and its other half must
                    not change
PSS_CTRL write      STATUS bit 0, since a search of one pass outlasts the
                    trial
SEARCH_CTRL write   STATUS bits 5:2, since a host window keeps its write
                    channel busy
MEAS_LO read        nothing (see below)
CP_LEN read         nothing; CP_LEN is written with 19 to 63 before the trial
DMRS word read      nothing; the word is written with a fresh nonzero value
                    before the trial
=================== ========================================================

The core reset clears CP_LEN, the search and the windows, so an effect found
after a trial with a core reset was made after that reset. A trial with
``hresetn`` alone starts with a core reset of 20 ns and 30 idle ``hclk``
cycles, so that the registers start from their reset values there too.

The bench also keeps a log of the accesses that the core side carries out. Each
such access raises one unit request of the register bank, or its local done
flag, for one cycle, at the edge at which a register write takes effect. The log
keeps that ``clk_core`` edge with the captured address and direction. An access
counts as carried out after a reset when its entry comes after the edge at which
the core side saw the reset. That is any edge after a ``core_rst_n`` fall, and
any edge after the 4th ``clk_core`` edge after an ``hresetn`` fall (the 5th in
the later-edge mode), because the core side sees ``hresetn`` at its 2nd or 3rd
edge and an access that it took by then takes effect one edge later. The
register effects must agree with the log. A DMRS write that the core side took
up to 8 ``clk_core`` edges before a core reset may be lost to the reset before
it reaches the memory. The bench counts such writes and accepts them, as the
specification allows a pending access to be carried out before the reset or not
at all.

The log is also checked against the core side's own view of ``hresetn`` (the
output of its synchronizer in ``clk_core``). The access of every entry was taken
one edge earlier, and that edge must have sampled ``hresetn`` released. An access
that the core side had not taken before it saw ``hresetn`` must be dropped.
Release 1.0 could still take one at the first edge that sampled the reset, and
carried it out although it never acknowledged it.

A MEAS_LO read carried out after a core reset always meets an empty FIFO,
because the same reset empties it and no beam is enabled afterwards. A replayed
read therefore pops no word and leaves MEAS_HI and MEAS_COUNT at 0, and nothing
shows in the registers. We did not fill the FIFO from the ports, which would
take a tracked beam and a whole burst after every reset and still show nothing,
since the reset clears the word anyway. The bench counts the MEAS_LO reads that
reach the measurement unit in the log instead.

Every read that ends OKAY must return the value that its register held when the
core side carried it out. That is 0 for MEAS_LO, and the value written before
the trial for the DMRS word, which the core reset keeps. For CP_LEN it is the
value written before the trial, or 18 when the log places the read after the
core reset (either one for a read carried out on both sides of it). In
particular an OKAY read across a core reset must never return 0 in place of the
data. An ``hresetn`` that falls before the AHB side ends the data phase clears
``hrdata``, so such a read is judged only when it ended before that fall.

There are four kinds of trial at 17 pulse widths, 0.4, 0.8, 1.2, 1.6, 2.0, 2.5,
3.0, 3.5, 4.0, 4.25, 4.5, 5.0, 6.0, 6.5, 7.0, 8.0 and 12.0 ns. A run makes
23,800 trials with a fixed seed.

==================== ================== =====================================================
kind                 trials per width   pulses
==================== ================== =====================================================
``core_rst_n`` alone 128 per access     one
``hresetn`` alone    24 per access      one, after the core reset above
both at once         24 per access      one on each pin, same fall and rise
both staggered       24 per access      ``hresetn`` falls up to 0.9 widths before or after
                                        ``core_rst_n``, so that the pulses overlap
==================== ================== =====================================================

The address phase is taken at a fixed ``hclk`` edge. Half of the trials draw the
first pin fall from 10 ns before it to 15 ns after it. The other half draw it
within 0.25 ns after an ``hclk`` edge, from one edge before the address phase to
two after, where the AHB side sees a core reset latest. The CP_LEN and DMRS
reads split their trials in three instead. The third part draws the fall while
the acknowledge crosses back, from three ``hclk`` cycles before the end of the
shortest data phase to the end of the longest. The bench measures these data
phases at the start of the run with 32 reads of each register and no reset (6
cycles for CP_LEN and 7 to 8 for the DMRS word at the earlier edge).

The rules come from the specification's table (Handshake across a reset) and
the interface notes' table of first accesses (Resets of one domain), with the
edges counted after each pin rise:

* an access whose address phase came before the first pin fall is never carried
  out after the reset; if it ended OKAY, it was carried out exactly once;
* an address phase from the first fall to the 3rd ``hclk`` edge after
  ``core_rst_n`` rose, or to the 2nd after ``hresetn`` rose, ends with a
  two-cycle ERROR and has no effect;
* at the next edge, the response matches the effect (OKAY with the access
  carried out once, or ERROR with nothing done);
* from the edge after that, OKAY with the access carried out once;
* no access is carried out twice, every data phase ends within 16 ``hclk``
  cycles, and no replay comes at a pulse of ``+bound_ns`` (4.5 ns by default) or
  wider;
* every OKAY read returns its register's value, as above;
* the core side takes no access at an edge at which it has seen ``hresetn``.

We call an access carried out after a reset whose address phase came before the
AHB side saw that reset end a replay. An ``hresetn`` ends an access that is
pending at its fall with an idle bus (interface notes, "``hresetn`` alone"), so
the response of such an access is not judged, only its effect.

Later edge
~~~~~~~~~~

With ``+late_edges`` every synchronizer on the handshake path takes each change
one edge of its clock later than in the RTL. These are the four reset
synchronizers of ``core_rst_n`` and ``hresetn`` in ``clk_core`` and ``hclk``, and
the request and acknowledge synchronizers. ``+late_edges=hclk`` and
``+late_edges=clk_core`` do this on one side only. The bench forces the first
stage of each synchronizer to the value that it would hold one edge later, as if
that stage had gone metastable at every change and settled to the old value:

* the first stage of a domain's own reset synchronizer is held low for one more
  edge after the pin rises, and is still cleared at once when the pin falls;
* the first stage of a partner reset synchronizer follows a copy of itself
  delayed by one edge, so that both the fall and the rise reach the second stage
  one edge later;
* the first stage of the request or acknowledge synchronizer takes the level
  that its input had one edge earlier, and is cleared with its handshake reset.

Every run measures, for each synchronizer, the edges of the receiving clock
from each change at its input until its output follows, and fails unless each
count is the one that its mode gives. Every run below measured exactly these:

======================= =================== ===================
synchronizer            earlier edge        later edge
                        (fall, rise)        (fall, rise)
======================= =================== ===================
own reset               0, 2                0, 3
partner reset           2, 3                3, 4
``hs_req``, ``hs_ack``  2, 2                3, 3
======================= =================== ===================

The own reset synchronizers are those of ``core_rst_n`` in ``clk_core`` and of
``hresetn`` in ``hclk``, and the partner ones are the other way round. The
counts are the interface notes' (Resets of one domain), with the earlier and
the later of each pair. For a netlist the bench finds the first stages by
name and forces their QN outputs.

Results
~~~~~~~

``make core-reset-pulse`` runs the bench on the RTL three times: with every
synchronizer at its earlier edge, with every one at its later edge, and with the
later edge on the ``hclk`` side only, which leaves the AHB side's request up
longest against the earliest release of the core side. We ran the three modes on
release 1.1's RTL (ECO 1's patched copy, whose ``reg_bank.sv`` is the one in
``rtl/``) at the working tree of 2026-12-23, with the ECO's target of the time.
All three runs passed, each with no replay at any width:

==================== ======= ============= ======== =============== ============ ============
run                  trials  OKAY, core    replays  longest data    DMRS writes  OKAY reads
                             reset alone            phase (hclk)    cut by reset across a
                                                                                 pin fall
==================== ======= ============= ======== =============== ============ ============
earlier edge         23,800  3,122         0        10              349          1,872
later edge           23,800  3,043         0        10              268          1,627
later edge, hclk     23,800  3,142         0        10              339          1,993
==================== ======= ============= ======== =============== ============ ============

Every rule held in every trial, and the register effects agreed with the log.
Every OKAY read returned its register's value, and the core side took no access
after it had seen ``hresetn``. The last column counts the OKAY reads of CP_LEN
and the DMRS word whose data phase the first pin fall met. The three runs took
about 3 minutes 15 s together, compilation included.

The twin, ``make core-reset-pulse-fails``, has two bad inputs on
``rtl/reg_bank.sv``, each of which must fail with the bench's FAIL line. The
figures are those of the same working tree, on the patched copy:

* ``tests/cases/settle_four_cycles.patch`` arms the core side from the 4th
  cycle again (``settle_count`` at 4 or more), as in release 1.0, and keeps the
  ``hresetn`` term. In the earlier-edge mode it failed with the same replays as
  release 1.0 (4,382 up to 4.0 ns: 3,300 pending, 1,036 in the reset, 46 OKAY,
  601 twice). The read data and ``hresetn`` rules held, since the patch leaves
  ``hs_rdata`` without a reset and the term in place.
* ``tests/cases/settle_eleven_cycles.patch`` arms it from the 11th cycle. With
  ``+late_edges`` it failed on 245 pending accesses and 79 address phases in the
  reset carried out after it, and 4 carried out twice, at 0.4 and 0.8 ns.

By hand, and before the bench had its two reads, an eleven-cycle copy without
the ``hresetn`` term passed in the earlier-edge mode and with
``+late_edges=clk_core``, and failed with ``+late_edges=hclk`` (196 pending
accesses, 83 in the reset, widest 0.8 ns). A copy armed at the 12th cycle passed
in all three of the target's modes. So only the later edge at the AHB side finds
a settle of 11 cycles, and the RTL's 16 cycles are 4 cycles, 3.3 ns, above the
shortest settle that the bench passed. The twin took 2 minutes 10 s.

Netlist
~~~~~~~

``make core-reset-pulse-netlist`` runs the bench on a routed netlist
(``NETLIST``, by default ``build/ranging_rx/final.v``) with the scan check's
cell models, at the earlier and then at the later edge, with 16 trials per width
and access for ``core_rst_n`` alone and 4 for each other kind (3,332 trials). The
simulator runs with ``THREADS`` threads (4 by default). ``tests/core_reset_probes.tcl``
finds the logged registers, the synchronizer outputs and the six first stages in
the netlist by name, as the lane bench does, and fails on any that it does not
find. The settle counter is not among them. The target has no twin.

We ran it on release 1.1's routed netlist at the
working tree of 2026-12-23 with 4 threads. Both runs passed, and each was
identical line for line to a run by hand on the patched copy with the same
trials:

================ ======= ======== =============== ============ ============
run              trials  replays  wrong read data DMRS writes  OKAY reads
                                                  cut by reset across a
                                                               pin fall
================ ======= ======== =============== ============ ============
earlier edge     3,332   0        0               49           238
later edge       3,332   0        0               40           204
================ ======= ======== =============== ============ ============

The two took 2 minutes 40 s, compilation included.

Release 1.0
~~~~~~~~~~~

Release 1.0 armed the core side from the 4th cycle and reset ``hs_rdata``, and
its ``make core-reset-pulse`` (earlier edge only) failed as a listed miss. At the
working tree of 2026-12-23 its RTL gave 3,300 pending accesses that ended with
ERROR and were carried out after the reset, 1,036 address phases in the reset
with an effect, 46 OKAY accesses carried out after it and 601 carried out twice,
up to 4.0 ns. At every width 1,014 OKAY reads returned 0, and 301 accesses were
taken after the core side had seen ``hresetn``. Its twin ran with
``+bound_ns=2.0`` and found 1,972 replays from 2.0 to 4.0 ns.

Runs by hand with the later edge, made before the bench had its two reads
(17,000 trials), moved the widest replay from 4.0 to 6.5 ns, which bears out
the 10 ns of ``core_rst_n`` that release 1.0 asked for. Its routed netlist
failed the earlier-edge run with results identical line for line to its RTL
with the same trials, and a later-edge run by hand there shows that the forcing
works in the netlist.

Not covered
~~~~~~~~~~~

The bench does not cover:

* a MEAS_LO read that pops a word across a reset. The FIFO is empty in every
  trial, so the read data of a pending read with a word waiting is not checked,
  and a replayed read is seen only in the log. The read data rule is exercised
  by CP_LEN and the DMRS word only;
* pulses that the AHB side does not see (below about 0.25 ns), which the RTL
  without delays always sees. The later edge is taken at every change or at
  none, per side, so a synchronizer that is late at one change and early at the
  next is not modelled;
* timing in the netlist, which runs without delays;
* the TRS replicas, the burst buffers, the beam registers and the lane resets.

The bench's log reads register bits inside the design, by hierarchical name in
the RTL and by flop name in a netlist.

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
paths to one endpoint would go unseen. It runs in the router's timer, which
gives a clock pin that has a setup uncertainty of its own and no hold
uncertainty the hold uncertainty of its clock. OpenSTA, as openroad runs it on
this machine, gives such a pin no hold uncertainty at all: on a probe of two
flops with 8 ps of hold on the clock and 85 ps of setup alone on the second
flop's clock pin, the router's timer put 8 ps on that flop's hold path and
openroad none. So the check does not see a pin whose constraints give setup
alone, and the functional constraints give each capture flop's clock pin both
sides. Paths from unclocked inputs, such as the
resets, have no class and are not read.

Testbench mutants
-----------------

On release 2.1's RTL (r21) the draw gives 27 of 30 and 17 of 20 control mutants
caught with the gated registers bench, and 25 and 13 by the locked bench alone.
The survivors are ``loop_proc.sv:169``, ``loop_update.sv:191``,
``fifo_read.sv:261``, and in control logic ``job_engine.sv:260``,
``front_end.sv:152`` and ``loop_update.sv:470``, the last being the mutant
argued below at its earlier line 412. ``loop_update.sv:191`` lets a host write
of one beam's loop state cancel every queued update, and ``fifo_read.sv:261``
stops the period count of the sync contradiction rule. Both are in logic that
release 2.1 added, and neither has a test that catches it yet. The paragraphs
below give the earlier draws, with the line numbers of their releases.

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
cycles where nothing reads it (``front_end.sv:152`` and ``loop_update.sv:595``,
which are proved below, and ``loop_update.sv:412`` unless an update waits in the
queue when the one before it ends, which 4 periods between lanes rule out). The fourth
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

The windows run now ends with a second burst of one beam. Beam 10 tracks part
of symbol 0 of a TRS burst and is disabled, and its 16 tap sums are read. It is
then enabled again with a new reference, 12 samples after a segment close of
lane 10, so that its second burst opens before the lane closes another segment.
The tap sums are read again in the lead of that burst, before its first segment
closes, and must be unchanged. This catches ``corr_lane.sv:137``. The mutant
dumps a zero segment at the first close of the second burst, and that dump
carries the *first* flag, which clears the sums. With this change the second
draw caught 26 of 30 and 16 of 20, and the default draw still caught 28 of 30
and 16 of 20. The bench and coverage checks passed, and the seven
runs took 21.1 s together (the windows run simulates 534 µs, 17 µs more than
before). These are sign-off command runs with ``--only``, on the working tree
after commit ``78b6286``.

=============================== ================================================
second-draw survivor            status
=============================== ================================================
``halfband.sv:98``              caught (windows, saturation)
``host_port.sv:130``            caught (windows, writes during bursts)
``burst_sched.sv:282``          caught (windows, slot 7)
``corr_lane.sv:96``             caught (windows, PSS on lane 2)
``burst_sched.sv:462``          caught (windows, slot reuse)
``ahb_slave.sv:126``            caught (held read data)
``corr_lane.sv:137``            caught (windows, second burst of beam 10)
``clock_gate.sv:9``             unreachable: scan enable only
``sample_pacer.sv:26``          unreachable: the count never passes 24
``window_channel.sv:71``        argued unreachable
``burst_sched.sv:380``          argued unreachable
``fifo_read.sv:205``            argued unreachable, not proved
``burst_buffer_port.sv:123``    proved harmless (``tests/mutant_proof.sh``)
``corr_lane.sv:385``            argued unreachable with ``test_mode`` low, not
                                proved
``burst_buffer_port.sv:45``     no test: only host read latency moves, which
                                the interface does not fix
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

``burst_buffer_port.sv:123`` takes the macro of a channel P read from the cycle
after its grant instead of the cycle of the grant. The macro is bits 3 to 1 of
the search slot, which changes only when a search starts or at a core reset. A
search cannot start while channel P reads, because a read needs a running
search, which holds the busy flag that blocks the start. A core reset in the
cycle of a grant clears the return pipeline in the same edge, so that read
never returns. The macro is therefore the same in both cycles whenever a read
returns, and the read data are used only when one returns.

This is now proved. ``tests/mutant_proof.sh`` builds a miter of channel P's read
path (``tests/p_read_path.sv``, the job engine and the burst-buffer ports with
every other pin at the top) against the same path with the mutant
(``tests/cases/p_macro_from_next_cycle.patch``). Both start from zeros, as in the
sign-off proof, and share every input, the core reset included. A model checker
proved every output equal in every cycle. The burst-buffer read
data of channel P go only to the job engine, so no output of the block can
change either. With ``--bad`` the job engine may start a search while one runs
(``tests/cases/search_start_while_busy.patch``), and the proof fails with a
trace. The proof first ran PDR alone, which passed in 325 s at commit
``98f064d`` but had not ended at its 1,200 s limit when it was run again after
commit ``cb07016``. It now merges the registers that both copies hold equal by
signal correspondence first, as the proof below does, and then passed in 4 s,
while its bad input failed in 3 s. Equivalence checking gave no answer on the same pair, as the tools notes
record. The mutant still counts as a survivor in the sign-off command's figures,
because its own proof on the whole design does not decide it.

``front_end.sv:152`` loads lane 1's period sample (``taken1_q``) in every cycle
instead of only at a period start. Only lane 1's two requantizers read that
register, and the broadcast takes their result only in the cycle after a period
start's sample has passed through them, when both copies hold the same word.
``tests/broadcast_proof.sh`` proves this. It builds a miter of the front end
against its mutant (``tests/cases/taken1_every_cycle.patch``) that compares the
four broadcast outputs, from a start of zeros under any inputs and resets, with
undefined values taken as zero in both copies. Signal correspondence merges the
registers that both copies hold equal (655 of 1,480 remain), and a PDR run then
proves the broadcast equal in every cycle. The decimator and window writer read
only the broadcast registers and ports that the mutant leaves alone, so the
other outputs of the front end are equal too. That last step is read from the
code, not proved. With ``--bad`` the broadcast loads its sample in every cycle
(``tests/cases/broadcast_every_cycle.patch``), and the proof fails with a trace
at frame 19. This mutant, too, still counts as a survivor in the sign-off
command's figures. On the working tree after commit ``cb07016`` the proof
passed in 61 s, and its bad input failed as it should, in 59 s.

``loop_update.sv:595`` loads ``timing_correction`` in every cycle except the one
in which the update engine writes a beam's loop state, instead of only in that
cycle. The scheduler reads the correction only with ``timing_valid``, one cycle
after the write (``burst_sched.sv``, read from the code). The mutant then holds
the correction of the cycle before the write, which is the same whenever the
write flag was low in that cycle and the engine's tau did not change across it.
``tests/timing_proof.sh`` proves that property on the whole loop processor. It
adds the check to a copy of ``loop_update.sv`` (``tests/timing_hold_check.patch``)
and reads the beam-state register files with free read data
(``tests/regfile_free.sv``). The clock
gates keep their latches, from the model of the reset bench, so the clocks are
sampled signals in the model (22,694 registers). A PDR run proves the check from
a start of zeros under any inputs and resets. With ``--bad`` the write flag is also raised while the engine is idle
(``tests/cases/update_write_in_idle.patch``), and the check fails at frame 1. A
bad input that raised the flag while the engine gathers found no trace within
the 1,800 s limit, because the engine reaches that state only after a whole
dump has passed through the NCO, the CORDIC and the accumulator. The proof, too,
does not change the sign-off command's figures. On release 2.1's RTL (r21) it passed in 38 s, and its bad input failed at frame 1.

``corr_lane.sv:385`` removes the reset of ``mac_valid_q`` in lane 10. With
``test_mode`` low, the lanes take their reset from the second flop of the core
reset synchronizer, so every core reset covers at least two clock edges, and
the reset opens the lane clock gate for both. The first edge loads the operand
enable of the state before the reset into ``mac_valid_q``, but it also sets the
slot counter to idle, clears the PSS chain tags and clears the eastern strobe
register that lane 10 uses. At the second edge the lane is therefore in no TRS,
PSS or beam slot, and ``mac_valid_q`` loads 0, while ``add_valid_q`` is still
held in reset and so never takes the stale value. Apart from the clock gate
enable, which the reset forces on anyway, nothing else reads ``mac_valid_q``.
Only a change of ``test_mode``, which the interface gives as a static pin, could
shorten the reset to one edge. This is argued, not proved.

No test can reach this mutant within the documents. The interface gives
``test_mode`` as a static pin that is held low in functional use, and neither
document says what the block does when it changes. We set up a proof of lane 10
against its mutant, outside the project, with every reset at least two edges
long. Its bad input, resets of one edge, found no trace in 25 minutes of bounded
search to 64 steps, so the set-up was never shown to fail, and we claim nothing
from it.

``burst_buffer_port.sv:45`` holds a channel B read back in every cycle in which
the window writer writes any macro, not only the one that B reads. The read is
then granted in the next free cycle with the same address, and the slot that a
job reads is never written while the job runs, so the data are the same. The
writer writes at most four cycles in a row, one for each pending channel, and a
channel has its next word only eight window samples later. A beam step is ready
well before its lane's beam slot. A trace of the windows run, taken outside the
bench, showed every job start in western slot 19 (its window had just ended) or
slot 4 (the job before it had ended), and every first step ready 10 or more
cycles before its lane took it. Steps, job results and job ends therefore keep their cycles. What the
mutant does change is the order of a host read of the same macro. In a cycle
where B is held back the host read goes first, one core cycle earlier. This can
change the wait states of that AHB read, and, if the writer writes the word in
the next cycle, whether the read returns the word from before or after that
write, which the interface notes leave open. The bench checks neither.

A probe bound to the burst-buffer ports, taken outside the bench on all seven
runs, found no cycle in which channel B asks for a read while the writer writes
another macro. The bench therefore never turns the mutant on. This is a gap of
the bench, but closing it would not catch the mutant. In the workload and
windows runs the writer wrote only in cycles 17 to 19 after the western strobe,
and channel B asked for reads in cycles 0 to 2, 5 and 10. They can meet only in
a period whose writes run on past cycle 19, when three or four channels complete
words together. A job that starts in cycle 19 then asks for its first read in
cycle 20, and the writes of three or four search-mode windows can reach cycles 1
and 2 of the next period, where the steps' reads fall.
The writer writes only words of open windows, so a moved host read can return
other data only for a word of a window that is still open.

A test for this mutant would therefore have to require one of two things:

* A fixed number of wait states for a host read of a burst buffer. The
  interface notes give only a lower bound and say that a read waits longer when
  a memory port is busy.
* The word from after the write for a host read that meets the writer on an open
  window. The interface notes allow the word from before or after, and ask the
  host to read a slot only after its window is done.

Neither rule is in the documents, so we wrote no test, and the mutant stays a
survivor.

On release 1.1's RTL (ECO 1's patched copy) the second draw caught only 25 of
30, because
``host_port.sv:130`` survived there. The mutant inverts bit 14 of the merge
register ``rep_wdata`` on its hold path, so the bit toggles in every core cycle
after the word is loaded. The replica port registers the write enable but not
the write data, and the macro takes the word one cycle after the grant. A write
granted after an even number of wait cycles therefore stores bit 14 inverted.
The bench writes each replica word as a low half followed by a high half, and
the high-half write merges the low half it reads back. When both writes of a
pair wait with the same parity, the bit is flipped twice and the word comes out
right. A monitor of the host port's write state, taken outside the bench, showed
that on release 1.0 the high half of word 2 of beam 12 waited 3 cycles for a
lane fetch and its low half none, the only pair of unequal parity. With the
later first AHB access of the reset fix, none of the 1,296 replica writes of the windows
run waited before this change.

The windows run now writes two TRS replica words of beam 13 after reset, before
any beam is enabled. Each word is written in both halves and then in one half
alone (the low half of word 0, the high half of word 1), and both words are read
back. No lane or job reads a replica macro at that point, so every write is
granted in its first cycle whatever the AHB timing, and the lone half write
leaves the inverted bit in the word. On the mutant the low halves of both words
read back with bit 14 wrong. Which of the writes of beam 12 during the bursts
wait for a lane fetch still depends on the AHB timing.

======================== ====================== ======================
mutants on release 1.1   before the change      after the change
======================== ====================== ======================
second draw              25 of 30, 16 of 20     26 of 30, 16 of 20
======================== ====================== ======================

Under the default draw release 1.1's bench caught 28 of 30 and 16 of 20 control
mutants in the mutants check of its release run (r15, at ``612335f``).

After the change the design, bench and coverage checks passed on release 1.1,
and the bench and coverage checks passed on release 1.0. The seven runs took
20.6 s together on release 1.1 and 20.8 s on release 1.0, and the windows run still
simulates 534 µs. These are sign-off command runs with ``--only``, on the
working tree after commit ``622cc90``. The survivors of the second draw on
release 1.1 are now the four that also survive on release 1.0 and are argued
above.

The three survivors of the second draw that were still open on the bench
(``burst_buffer_port.sv:45``, ``burst_buffer_port.sv:123`` and
``corr_lane.sv:385``) got no new bench test, for the reasons above. The bench is
therefore that of commit ``a7d82e7``, and its figures stand before and after the
proof of ``burst_buffer_port.sv:123``. We ran the mutants once for each
configuration and draw, with ``signoff run CONFIG --only
bench,coverage,mutants -j 2`` (with ``--seed 2`` for the second draw) on commit
``a7d82e7``. Each run's bench and coverage checks passed.

============= ============== ========== ========== ============ ==============
configuration draw           caught     control    seven runs   mutants check
============= ============== ========== ========== ============ ==============
release 1.0   second         26 of 30   16 of 20   18.6 s       1,180 s
release 1.0   default        28 of 30   16 of 20   18.3 s       1,169 s
release 1.1   second         26 of 30   16 of 20   18.2 s       1,215 s
release 1.1   default        28 of 30   16 of 20   18.1 s       1,178 s
============= ============== ========== ========== ============ ==============

Each draw leaves the same survivors on both configurations. The second draw's
``fifo_read.sv`` survivor is at line 205 on release 1.0 and at line 210 on
release 1.1, whose learning fix moves that line. ``rtl/fifo_read.sv`` has the
fix, so the line is 210 there too.

On commit ``98f064d``, ``signoff run signoff/ranging_rx.toml --only
design,bench,coverage -j 2`` passed, and the seven runs took 18.9 s together.
The same run of ECO 1's configuration on its patched copy passed, and its
seven runs took 18.9 s. The fold removed that configuration, and
``signoff/ranging_rx.toml`` now judges the RTL of release 2.0. On the same commit ``bash
tests/mutant_proof.sh`` passed (325 s with the mutants check running beside it),
and ``bash tests/mutant_proof.sh --bad`` failed as it should, in 8 s. ``make
mutant-proof`` runs the three proofs of this section, and ``make
mutant-proof-fails`` their bad inputs.

The seeds beyond 2 were not tried. These notes record no mutants run on release
2.0's RTL.
