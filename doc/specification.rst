Ranging receiver specification
==============================

The ranging receiver (``ranging_rx``) takes two antenna streams of 12-bit I/Q at
61.44 Msps from an RF transceiver, tracks up to 16 gNB beams by their SSB and TRS
bursts, and reports each beam's timing, carrier phase and frequency to the
navigation engine. It is built flat in ASAP7 at 1228.8 MHz, so one sample period
is nominally 20 core cycles. The block has 17 SRAM macros and about 145,000
standard cells at synthesis with ``CORR_LANES = 16`` (runs r01 and r06).

The first estimate of about 50,000 cells assumed flops with an enable. ASAP7 has
none, so each held register costs a multiplexer and usually an inverter as well,
and the 39,000 flops alone take about 80,000 cells. The planned size in the
limits is 290,000 cells, twice the synthesized count, which leaves room for scan,
the clock trees, hold buffers and repair. ``CORR_LANES`` stays at 16 because the
throughput goal needs it. Each lane gives 16 TRS MACs and 3 PSS hypotheses per
sample period, and channel B one more, so ``L`` lanes give ``19 min(L, 16) + 1``
checked MACs against the goal's ``16 min(L, 16) + 48``, which holds only for
``L >= 16``.

The only sizing parameter is ``CORR_LANES``, the number of correlator lanes (16,
accepted range 12 to 24). Lane ``k`` tracks beam ``k``, so the number of beams is
``BEAMS = min(CORR_LANES, 16)``. Lanes at index 16 and above do no work: they take
part in no TRS burst, no PSS search and no beam job.

Ports, registers, record formats and the rules for requests that meet on one
resource are given in the interface notes. This document gives the units, their
arithmetic and the physical plan. Where a figure here is exact, the reference
model in ``tb/`` computes the same bits.

Clocks, resets and modes
------------------------

=============== ============================ ============ =====================================================
clock           source                       period       contents
=============== ============================ ============ =====================================================
``clk_core``    chip PLL, south edge         813.8 ps     FIFO read sides, front end, correlators, loop
                                                          processor, scheduler, register bank, stream, SRAMs
``rx0_clk``     transceiver, west edge       4069 ps      lane 0 capture, deserializer, count, FIFO write
``rx1_clk``     transceiver, west edge       4069 ps      lane 1, as lane 0
``hclk``        fabric, east edge            2500 ps      AHB-Lite slave and its side of the handshake
``scan_clk``    south edge                   10 ns        shift only
=============== ============================ ============ =====================================================

The four functional clocks are asynchronous to each other. Both lane clocks come
from one transceiver and have the same nominal rate, but neither their phase nor
their exact rate relative to ``clk_core`` is known.

Each domain has an active-low reset that is asserted asynchronously and released
through a reset synchronizer in that domain (``core_rst_n``, ``hresetn``,
``rx0_rst_n``, ``rx1_rst_n``). Behind the synchronizer every register has a
synchronous reset, because the ASAP7 scan flops have no reset pin. The
synchronizer flops are the only asynchronous-reset cells and stay out of the scan
chains. A pair of domains that share a FIFO or a handshake also sees the partner's
reset through a reset synchronizer in its own domain.

A partner's reset must also be asserted on a clock edge of the receiving domain,
because the logic behind it keeps running and takes it into its next state. Only
the first stage of a partner synchronizer is cleared asynchronously, which still
catches a pulse shorter than a clock period, and two plain flops of the
receiving clock follow it. No other logic sees that stage. The partner reset is
therefore asserted on the second or third edge after the pin falls and released
on the third edge after it rises.

Two modes are timed. In ``func`` the functional clocks run. In ``shift``
(``test_mode = 1``, ``scan_en = 1``) the clock mux at each domain root selects
``scan_clk``, the reset synchronizers are bypassed so that every domain reset is
released, and every clock gate is open. Capture is not a timed mode.

Clock muxes, clock gates, data synchronizers, reset synchronizers and SRAMs are
each behind a wrapper module (``clock_mux``, ``clock_gate``, ``sync_2ff``,
``reset_sync``, ``sram_256x128``, ``sram_256x64``, ``regfile_128x64``).

Data flow
---------

=================== ================================ ====================================================== ===========
unit                module                           function                                               cells
=================== ================================ ====================================================== ===========
lane receiver x2    ``lane_rx``                      DDR capture, deserializer, sample count, FIFO write    1,500 each
front end           ``front_end``                    FIFO read, pairing, sample time, requantizer,          5,000
                                                     decimators, sample broadcast, window writer
correlator array    ``corr_array``, ``corr_lane``    one complex MAC per lane per cycle, burst buffers,     2,200 a lane
                                                     replica memories, job engine, dump arbiter
loop processor      ``loop_proc``                    NCOs, CORDIC, beam-state accumulation, job results,    10,000
                                                     discriminators, loop filters, measurement records
burst scheduler     ``burst_sched``                  per-beam windows, buffer slots, job dispatch           2,500
host interface      ``ahb_slave``, ``reg_bank``      AHB-Lite slave, handshake into ``clk_core``, registers 3,000
measurement stream  ``meas_stream``                  16-entry record FIFO, 64-bit valid/ready port          1,500
=================== ================================ ====================================================== ===========

Samples flow west to east. Each lane receiver timestamps its samples in its own
clock and writes them into an asynchronous FIFO. The front end pairs the two
antennas on one core sample time, requantizes them to 8 bits and broadcasts them
along the correlator array, and it writes scheduled SSB windows into the burst
buffers at 7.68 or 3.84 Msps. The correlator lanes correlate the broadcast
samples against TRS replicas and the job engine's burst-buffer streams against
PSS, SSS and DMRS replicas. Their sums go through one dump port to the loop
processor, which derotates them, accumulates beam state, closes the tracking
loops at the end of each burst and sends measurement records to the stream.

Lane receiver
-------------

Each lane has a forwarded clock ``rxN_clk``, three data bits ``rxN_data[2:0]``
and a frame strobe ``rxN_frame``, all double data rate and centre aligned. A
sample is 24 bits, I[11:0] in bits 23 to 12 and Q[11:0] in bits 11 to 0, both two's
complement. It is sent in eight unit intervals, MSB first: unit interval ``u``
(0 to 7) carries sample bits ``23-3u``, ``22-3u`` and ``21-3u`` on ``data[2]``,
``data[1]`` and ``data[0]``. Even unit intervals are captured on the rising edge
and odd ones on the falling edge, so a sample takes four clock cycles and the
lane carries 61.44 Msps.

``frame`` is high during unit intervals 0 and 1 of every sample and low during
2 to 7. A sync sample holds ``frame`` high for all eight. The transceiver sends a
sync sample on both lanes at the same ADC instant at every 10 ms radio frame
boundary. The design needs only that both lanes' sync samples come from one
instant; it does not depend on their spacing.

Four rising-edge flops (``rise_data_q``, ``rise_frame_q``) and four falling-edge
flops (``fall_data_q``, ``fall_frame_q``) sit next to the pins. At each rising edge
the deserializer takes the pair captured in the cycle before (rise then fall),
six data bits and two frame bits. A frame start is a pair with both frame bits
high that follows a pair with both low. A two-bit pair counter is cleared at a
frame start and otherwise counts modulo 4, so a lost strobe only shifts
alignment until the next start. The sample is complete when the fourth pair is
in, and it is a sync sample when all eight frame bits were high.

The sample count is a free-running 32-bit counter, cleared only by the lane's
own reset. Samples are counted from the first frame start after reset, so idle or
misaligned data right after a reset gets no timestamp. The first complete sample
gets timestamp 0, and each later one the next value. The FIFO entry (24 data bits, 32-bit timestamp, sync flag) is
written at the second rising edge after the rising edge that captured unit
interval 6 of the sample. This is 1.5 lane cycles after the last unit interval
and never depends on ``clk_core``, so the timestamp latency is the same for every
FIFO pointer phase.

The FIFO has 8 entries in flops, written in the lane clock and read in the core
clock, with Gray-coded 4-bit pointers passed through ``sync_2ff``. When the FIFO
is full, the new sample is dropped. The read side counts lost samples from the
gaps in the timestamps, so no count has to cross the clock boundary. Besides the
read pointer and the FIFO reset request below, the lane enable is the only signal
from the core to the lane, and it crosses through ``sync_2ff``. A disabled lane
keeps counting samples but writes none.

A reset of either the lane or the core holds both sides of that FIFO in reset,
and the read side stays in reset until the write side has taken it. The write
side sees ``core_rst_n`` through a reset synchronizer in the lane clock, and the
read side sees the lane reset through one in the core clock. The two sides also
pass a four-phase request and acknowledge, each level through ``sync_2ff``:

* Either reset, seen in the core clock, raises the read side's request as soon
  as the acknowledge is low. A reset that finds the request down and the
  acknowledge still high is kept pending until the acknowledge falls.
* The request holds the write side in reset. The lane raises the acknowledge at
  the lane edge that clears the write pointer. The lane's own reset clears the
  acknowledge at once, so a write side whose clock has not run since that reset
  never acknowledges.
* The read side drops the request once it sees the acknowledge with both resets
  released, and leaves reset at the same edge. The write side leaves reset when
  it sees the request fall, with both of its resets released.

The read side therefore restarts only against a cleared write pointer, and no
word written before a reset is taken after it. After a core reset the read side
leaves reset up to five core and four lane edges (about 21 ns) after the pin
falls, or one cycle after the rest of the core if that is later. After a lane
reset it leaves reset up to six lane and four core edges (about 28 ns) after the
pin rises. Either takes longer if the acknowledge of an earlier request is still
high. A lane reset must be seen by the core side too, so it must be at least
0.3 ns wide (see "Handshake across a reset").

A lane whose clock is stopped, or has not yet run, does not acknowledge. Its
read side stays in reset, so the lane is not live, its antenna is zero and its
lane registers read 0 until its clock runs, the handshake ends and the lane takes
its next sync sample. The sample time runs on, paced by the other lane or, with no
lane live, by the pacer alone.

Front end
---------

FIFO read and pairing
~~~~~~~~~~~~~~~~~~~~~

The core owns a 32-bit sample time ``T``, cleared only by ``core_rst_n``. It
advances by one at the start of every sample period, so the first period after
a core reset has ``T = 1``. Each lane is in one of two
states on the read side: unsynchronized or synchronized with a 32-bit offset
``O``. A synchronized sample with timestamp ``ts`` belongs to core time
``ts - O``. A lane is *live* when it is enabled, out of reset on both sides and
synchronized.

At most one FIFO word per lane is popped each cycle. Let ``N`` be the time of the
period that is to start next.

* An unsynchronized lane pops and discards every word that is not a sync sample.
* A synchronized lane pops and discards a word whose time is below ``N`` (the
  dropped count goes up). A word whose time equals ``N`` is *ready* and waits.
  A word whose time is above ``N`` stays in the FIFO, and that lane's antenna is
  zero for period ``N`` (the missing count goes up).
* An unsynchronized lane with a sync sample at the head learns its offset:

  - if no lane is synchronized, ``O = ts - N``, and the word is ready;
  - if the other lane is synchronized and took a sync sample at core time
    ``S`` with ``N - S <= 2``, then ``O = ts - S``, and the usual rules then drop
    the word or make it ready;
  - otherwise the word waits at the head, for at most 4 periods, for the other
    lane's sync sample. After that it is discarded and the lane stays
    unsynchronized (the sync mismatch count goes up).

* A synchronized lane that takes a sync sample records ``S`` as its last sync
  time, and its offset stays.
* While a lane's forwarded clock is stopped, the samples of those ADC instants
  are not sent, so its count falls behind them and its offset no longer holds
  for the samples after the stop. A running lane writes every 20 cycles, and the
  read side takes 30 cycles without a write as a stop. It then marks the next two
  FIFO slots, because after a stop between two samples the first write is the
  sample before the stop. A synchronized lane whose read pointer reaches a marked
  slot becomes unsynchronized, so its antenna is zero from the stop until it
  relearns at its next sync sample, and it holds at most one period to
  ``c = 24``. The count of cycles starts at the first write after the lane is
  enabled or reset, and it is held while 6 or more words wait, since a FIFO near
  full may skip writes.
* A lane count advances once per complete sample, at most once in four lane
  clock cycles, and the transceiver sends a sample in every four, so a count can
  fall behind the ADC instants but never run ahead of them. Two sync samples of
  one instant that get different core times therefore show that the lane with
  the earlier one lost samples. When the other lane takes a sync sample at
  ``S = N`` while a synchronized lane took its last one at ``N - 6`` to
  ``N - 1``, that lane becomes unsynchronized and relearns at its next sync
  sample (the sync mismatch count goes up).
* A live lane also becomes unsynchronized after 4 periods in a row in which its
  FIFO was empty at the period start and no word was popped. A lane whose words
  arrive after their periods have started, with no stop of its clock, keeps
  popping and dropping them, so it catches up without losing its offset. A lane
  that learns from a sync sample of the other lane with ``S < N`` catches up in
  this way.
* A disabled lane discards every word and loses its offset.
* A read side's offset takes three cycles to reach its time compare, so its
  decisions are held for three cycles after it learns or becomes
  unsynchronized, and a lane that becomes unsynchronized gives up its ready
  word. A lane that learns from the other lane's sync sample with ``S = N``
  marks its word ready at once, without the hold, since that word's time is
  ``N`` by the rule above.
* Each read side pops at most one word every 4 cycles, which still clears a full
  FIFO of stale words within two periods.

Sample period pacing
~~~~~~~~~~~~~~~~~~~~

The lane clocks are asynchronous to ``clk_core``, so a sample period cannot be a
fixed 20 cycles. A transceiver 20 ppm fast delivers a sample every 19.9996 core
cycles, and a fixed period would overflow the 8-entry FIFO in about 6.5 ms. The
period is therefore paced by the FIFOs. Let ``c`` be the number of cycles since
the current period started. The next period starts at the first cycle at which

* every live lane has a ready word, and ``c >= 20``; or
* every live lane has a ready word, ``c = 19``, and some live lane holds 3 or more
  words (a short period); or
* ``c = 24`` (a late period: live lanes without a ready word are zero, and the
  late count goes up); or
* no lane is live and ``c = 20``.

A period is therefore 19, 20 or 21 to 24 cycles long. In steady state a fast lane
gives one 19-cycle period about every 2,500 periods at 20 ppm and a slow lane one
21-cycle period. Only slot 19 is affected. In a 19-cycle period it does not run,
and in a longer one the slots after 19 are idle. Slots 0 to 18 run in every
period, so no sample or TRS sum is ever lost to pacing. Slot 19 serves only the
self-paced beam job channel (see the job engine), whose step is simply not taken.

A lane whose clock stopped holds at most one period to ``c = 24`` before it
becomes unsynchronized (FIFO read and pairing), so each stop leaves at most a
fifth of a sample more in the other lane's FIFO, and that lane loses nothing.

Requantizer and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~

Each 12-bit component ``x`` of a live lane becomes
``y = sat8((x + r) >>> s)``, where ``s`` is ``REQ_SHIFT`` (0 to 4),
``r = 2^(s-1)`` for ``s > 0`` and 0 for ``s = 0``, and ``sat8`` clamps to -128 to
127. A lane that is not live gives 0 for both components.

The broadcast carries a one-cycle strobe, ``T``, the live flags and the four
8-bit components (antenna 0 I and Q, antenna 1 I and Q). It is registered at the
front end and again at the middle of the correlator array, so the eastern lanes
see each period one cycle after the western ones. Every lane uses ``T`` from the
broadcast, never its own count, so this skew has no effect on the sums. For the
TRS taps the lanes take each period's samples and ``T`` three periods late (see
TRS correlation).

Decimators
~~~~~~~~~~

Four halfband stages per antenna and component give 30.72, 15.36, 7.68 and
3.84 Msps. They share one datapath over the cycles of the period. Each stage uses
the 7-tap halfband filter with taps (-1, 0, 9, 16, 9, 0, -1) / 32. For a stage
whose input sequence is ``u``, the output taken at input index ``m`` is::

    v = sat8((-u[m-6] + 9*u[m-4] + 16*u[m-3] + 9*u[m-2] - u[m] + 16) >>> 5)

Stage 1 takes the requantized samples, with input index ``T``, and gives an
output when ``T[0] = 1``. Stage ``k`` gives an output when the low ``k`` bits of
``T`` are all ones, using the last seven outputs of stage ``k-1``, including its
output at the same ``T``. The 7.68 Msps
stream is stage 3 (``T[2:0] = 7``) and the 3.84 Msps stream is stage 4
(``T[3:0] = 15``). Each output is labelled with the ``T`` at which it is
produced. The delay lines start at zero after a core reset.

Window writer
~~~~~~~~~~~~~

The burst buffers hold 16 slots, eight per antenna. Slot ``b`` belongs to antenna
``b[3]``, lies in macro ``u_burst_buf_<b[3:1]>``, and takes words 0 to 127
(``b[0] = 0``) or 128 to 255 (``b[0] = 1``). A slot holds 1024 samples of 8-bit I
and Q, eight to a 128-bit word, sample ``j`` of the word in bits ``16j+15`` to
``16j`` with I in the upper byte.

A window is opened with a slot, a mode and a start time ``T0``:

* SSB mode: the 7.68 Msps stream of the slot's antenna. The first output with
  label at or after ``T0`` starts symbol 0. Each of four symbols drops
  ``CP_LEN`` samples and stores the next 256, so the slot holds samples 0 to
  1023 as four 256-sample symbols.
* Search mode: the 3.84 Msps stream, 1024 contiguous samples from the first
  output labelled at or after ``T0``.

``CP_LEN`` is taken when the window opens. A window sees only outputs produced
after the cycle in which it opens, so the scheduler opens it ahead of ``T0``.
Four write channels each hold one open window with its 128-bit assembly register,
so up to four windows are open at once. An open request when all four are busy is
refused and counted. When a window's last word is written, the writer reports the
slot as done. Burst-buffer writes have priority over reads of the same macro.

Correlator lanes
----------------

Slots
~~~~~

Every lane runs a slot counter that is cleared by the broadcast strobe and stops
at 20. In each slot the lane does one complex multiply-accumulate into the
accumulator entry of the same number, so the lane holds 20 entries. Slots 0 to
15 are the TRS taps: slot ``s`` is tap ``d = s mod 8`` of antenna ``a = s div 8``.
Slots 16, 17 and 18 are three PSS search hypotheses on job channel P, and slot 19
is the beam job on channel B. TRS entries are 16-bit I and Q, job entries 20-bit
I and Q. Entries overflow by wrapping, and the sizes below make that
impossible for valid replicas.

At 16 lanes a 20-cycle period holds 320 MACs: 256 TRS taps, 48 PSS hypotheses and
16 beam-job slots, of which channel B uses one at a time.

TRS correlation
~~~~~~~~~~~~~~~

The scheduler opens a TRS burst on lane ``k`` with a reference time ``W``. The
burst has four symbols. Symbol ``q`` starts at ``W_q = W + TRS_OFFSET_q`` (the
offsets are registers; each offset must exceed the one before by at least 2120,
so that no segment holds two symbols). For the
period with time ``T`` and symbol ``q``, tap ``d`` is active when
``n = T - W_q - d`` lies in 0 to 2047. It then adds ``x_a(T) * c_q(n)`` to entry
``8a + d``, where ``x_a`` is the broadcast sample of antenna ``a`` and ``c_q(n)`` is
the replica value.

The stored TRS replica is one comb period, 512 samples of 1-bit I and Q, of which
bit value 0 means +1 and 1 means -1. It is stored already conjugated, so the
product is a plain complex multiply, done as adds and subtracts. Consecutive
comb periods of a TRS symbol differ by ``j^c``, where ``c`` is the beam's 2-bit comb
phase, so ``c_q(n) = r_q(n mod 512) * j^(c * (n div 512))``. The lane applies the
power of ``j`` as a swap and sign change of the replica components.

A segment is 64 samples. Lane ``k`` closes its segments after the period whose
time has ``T mod 64 = floor(64 k / CORR_LANES)``, so no two lanes close within two
periods of each other. When a segment closes and at least one tap of the current symbol was active in
it, the 16 TRS entries are dumped in slot order on the 16 cycles that follow
their final MACs, and each entry restarts from zero at its next use. A window
that opens or closes between segment boundaries gives a short segment. A segment
sum is at most 64 x 256 in magnitude and fits 16 bits.

Each dump record carries the lane, antenna, tap, symbol, the closing time
``T_close`` and two flags. *first* marks the records of the burst's first dumped
segment, and *symbol end* the records of the last dumped segment of a symbol,
which is the segment that holds tap 7's last sample. The *symbol end* records of
symbol 3 end the burst. A burst also ends at the first period whose BEAM_EN
bit, as the scheduler took it at that period's start, was clear. The array
delays these bits with the samples (16 beams, 4 stages loaded at the strobe),
so the lane sees each period's bit with that period's samples, the eastern lanes
through the merge register. The lane masks the operands of that period and
closes the burst, and every record of the periods before it is dumped and
accepted. An open sets the delayed bits of its beam for the three periods
before its own, which belong to the burst it replaces, so an earlier disable
never ends the new burst. A segment of an inactive tap is dumped as zero, so the
first segment writes every entry of the beam whichever taps were active in it. The lane's clock gate is closed while it has
no TRS burst open and no job step, and it is forced open while the core reset is
asserted and for 4 cycles after, so that every lane flop sees the synchronous
reset.

The lane reads its replica words from ``u_trs_rep_<q>`` (address ``16 k`` plus
``(n mod 512) div 32``, 32 samples a word, sample ``j`` in bits ``2j+1`` (I) and
``2j`` (Q)) through a read arbiter per macro. It reads one value in its own turn of
each period (interface notes, Replica memories), the one that tap 0 takes two
periods later, and keeps the values of two periods apart by period parity.

The array holds the broadcast samples for the TRS taps, so the lanes correlate
the samples of period ``T`` in period ``T + 3`` and take ``T`` with them. The sums
are those above, and each segment's records leave the lane three periods after
its closing period. They are in the beam state before the sample time
reaches ``T_close + 6``. A burst reaches its lane at most 21 cycles after the strobe
of the period in which the scheduler opens it, and its first sample is never
earlier than that period (see Burst scheduler). The first replica value is
therefore fetched after the burst has reached the lane, at every ``LEAD`` and
``TRS_OFFSET_0``. The lane moves on to symbol ``q + 1`` when the segment that
holds tap 7's last sample of symbol ``q`` closes, which is at ``T = W_q + 2117`` at
the latest, so with offsets at least 2120 apart the first value of the next
symbol is fetched in time as well.

Job engine
~~~~~~~~~~

Burst jobs run on two broadcast channels, so the job data and replicas are read
once for all lanes.

Channel P, PSS search, steps once per period and serves slots 16 to 18 of every
lane. A pass over slot ``b`` with base hypothesis ``h0`` streams
``x(n)``, the slot's samples for ``n = h0`` to ``h0 + 174`` (0 beyond sample 1023),
together with the PSS replica ``p(n - h0)`` for ``n - h0 < 128`` and 0 after it.
The replica passes along a 48-stage delay chain, three stages in each of lanes 0
to 15, so hypothesis ``j = 3k + (s - 16)`` sees the replica delayed by ``j``
steps. Its entry ends the pass with

    C(h0 + j) = sum over i = 0..127 of x(h0 + j + i) * p(i)

and is dumped once it is final, after step ``h0 + j + 127``. A search of
``PSS_PASSES`` passes uses ``h0 = (PSS_START + 48 m) mod 2^16``. The PSS replica is 128
samples of 2-bit I and Q codes, where code ``v`` means the value ``2v - 3``, and is
held in flops in the array. With fewer than 16 lanes, hypotheses ``j >= 3 x
CORR_LANES`` do not exist and the search covers fewer per pass.

Channel B, the beam job, serves slot 19 of the lane of its beam, one step per slot
19 that runs. For beam ``m`` with its SSB in slot ``b`` it computes, for SSB symbols
``q = 1, 2, 3``,

    D(m, q) = sum over i = 0..255 of x(256 q + i) * g_q(m, i)

with ``g_q`` from ``u_dmrs_rep_<q-1>`` at address ``16 m + i div 16`` (16 samples a
word, sample ``j`` in bits ``4j+3`` to ``4j``, I code above Q code, same coding as
the PSS replica). Each symbol's sum is dumped at the symbol's end. Beam jobs run
one at a time in the order the scheduler queued them.

Job sums are at most 256 x 3 x 128 x 2 in magnitude and fit 20 bits.

Dump arbiter
~~~~~~~~~~~~

One record per cycle goes to the loop processor. The lane that is sending its
TRS segment has priority for its 16 cycles, and job dumps take the other cycles
round robin. A job entry is not reused for at least 19 cycles after it is final,
and at most two job dumps wait at once, so none is lost.

Loop processor
--------------

Per-beam loop state
~~~~~~~~~~~~~~~~~~~

Each beam has in flops: carrier phase ``theta0`` (unsigned 32 bits, cycles times
2^32), carrier frequency ``f`` (signed 32, cycles per sample times 2^32), carrier
integrator ``ic`` (signed 32), code phase ``tau0`` (signed 32, samples times 2^16),
code rate ``rho`` (signed 32, samples per sample times 2^32), code integrator
``id`` (signed 32), update time ``T0`` (32), the two prompt copies ``P1_a``
(signed 32-bit I and Q each), the coast count (8), the burst count (8) and the
flags *locked* and *pll*. The host writes the initial values while the beam is
disabled.

The NCOs are functions of the sample time, so a beam coasts between bursts
without any update:

    theta(T) = theta0 + f * (T - T0)               modulo 2^32
    tau(T)   = tau0 + ((rho * (T - T0)) >>> 16)    modulo 2^32

Only the low 24 bits of ``T - T0`` are used, which covers 273 ms and so any
coast limit in use. The products keep their low 32 bits (theta) or bits 47 to 16
(tau).

CORDIC
~~~~~~

One 16-stage pipelined CORDIC with quadrant folding, after *Creating a Custom
32-bit Pipelined RISC-V SoC with a hardware accelerated Field Oriented Control
(FOC) Engine*, section "16-Stage Pipelined CORDIC Engine", serves every rotation
and vectoring operation, one operation per cycle. It differs from that engine in
what it computes: it rotates or vectors a complex value rather than producing
sine and cosine. Its datapath is 24 bits with two fraction bits, and its angle is
20 bits for a full turn of 2^20. The angle table is
``A[i] = round(atan(2^-i) * 2^20 / (2 pi))`` for i = 0 to 15.

Rotation by ``-phi`` (``phi`` a 16-bit angle, a full turn being 2^16) of a 20-bit
value (X, Y):

#. Fold. ``q = ((phi + 0x2000) >> 14) mod 4`` and ``r = phi - q * 0x4000`` as a signed
   16-bit value in -0x2000 to 0x1FFF. Multiply by ``(-j)^q``: q = 0 gives (X, Y),
   1 gives (Y, -X), 2 gives (-X, -Y), 3 gives (-Y, X).
#. ``x0 = X' << 2``, ``y0 = Y' << 2`` (24 bits), ``z0 = -(r << 4)`` (20 bits).
#. For i = 0 to 15: if ``z >= 0``, ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - A[i]``; otherwise ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
   ``z' = z + A[i]``.
#. The result is ``(x16 >>> 2, y16 >>> 2)``, 22 bits, with the CORDIC gain of about
   1.647.

Vectoring of a 20-bit value (X, Y):

#. Fold. If ``X < 0``: (x0, y0) = (-X << 2, -Y << 2) and ``z0 = 0x80000``;
   otherwise (X << 2, Y << 2) and ``z0 = 0``.
#. For i = 0 to 15: if ``y >= 0``, ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
   ``z' = z + A[i]``; otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - A[i]``.
#. The magnitude is ``x16 >>> 2`` (22 bits, gain about 1.647) and the phase is
   ``z16[19:4]``, a 16-bit angle.

Segment path and beam-state accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TRS record of beam ``m`` is derotated by ``theta(T_close)[31:16]`` and added
into word ``8 m + d`` of ``u_beam_state_<a>``, as I in bits 63 to 32 and Q in bits
31 to 0, each a wrapping 32-bit sum of sign-extended 22-bit values. A record with
the *first* flag writes its value instead of adding it.

The accumulate is one cycle, fixed by the architecture. The registered read data
of the regfile passes through a bypass mux and a 32-bit prefix adder into the
write register, which is also the bypass register, and the regfile is written
from it on the next cycle. The stage takes a record every cycle, in any address
order, without a stall. When the word read is still in the write register, or is
being written into the regfile, the bypass gives its new value. The address
compare is made one stage earlier and registered.

When the record of symbol 1, tap 4, antenna ``a`` with the *symbol end* flag
is accumulated, the new word is also copied into ``P1_a``.

Every TRS record is added, whatever the BEAM_EN bits are when it arrives,
because the lane ends a cut burst at the period of the cut.
It is derotated with the loop-state words that its beam holds when it arrives.

Job results
~~~~~~~~~~~

Job records are vectored, never added into beam state. For a PSS hypothesis the
magnitude ``M`` is compared with the peak of its antenna, and when
``M > PSS_PEAK_MAG_a`` the peak magnitude and hypothesis ``h0 + j`` are replaced.
The host clears the peaks by starting a search. For a beam job the magnitude and
phase of ``D(m, q)`` are stored in the job result store at beam ``m`` and symbol
``q``. Magnitudes are stored as ``M[21:6]``.

Discriminators and loop filters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last record (slot 15) with the *symbol end* flag of symbol 3 of beam ``m``, the loop processor reads the
beam's 16 words ``S_a,d`` and updates the beam at ``T_end = T_close`` of that
record. Here ``e`` is the beam's reference antenna (``REF_ANT``) and ``v(S)`` is
``S`` shifted right arithmetically by ``DISC_SHIFT`` and clamped to 20 bits.

#. Vector ``v(S_a,d)`` for a = 0, 1 and d = 3, 4, 5, giving magnitudes
   ``m_a,d = M[21:6]`` and phases. Vector ``v(P1_e)`` and ``v(S_e,4 - P1_e)``.
#. PLL error ``ep`` = phase of ``v(S_e,4)``, as a signed 16-bit angle.
#. FLL error ``ef`` = phase of ``v(S_e,4 - P1_e)`` minus phase of ``v(P1_e)``, signed
   16 bits. The two halves of the burst are 0.5 ms apart, which gives about
   plus or minus 1 kHz of pull-in.
#. DLL error ``ed = sat16((L - E) >>> DLL_SHIFT)`` with
   ``E = m_0,3^2 + m_1,3^2`` and ``L = m_0,5^2 + m_1,5^2``.
#. Lock test. When ``m_e,4 < LOCK_MIN`` the beam coasts: the coast count goes up
   (saturating at 255), *locked* clears once it exceeds ``COAST_LIMIT``, and steps 6
   and 7 are skipped, so *pll*, ``f``, ``ic``, ``rho`` and ``id`` keep their values.
#. Carrier filter. *pll* becomes ``|ef| < PLL_ENTRY``. The error is
   ``ec = ep`` when *pll* is set and ``ef`` otherwise.
   ``ic = clamp(ic + (ec <<< KI_C), -CLAMP_C, CLAMP_C)`` and
   ``f = sat32(ic + (ec <<< KP_C))``, with ``ec`` sign-extended to 32 bits, each
   shift wrapping in 32 bits, and ``f`` taken from the new ``ic``. Each sum is
   exact, before the clamp or the saturation.
#. Code filter. ``id = clamp(id + (ed <<< KI_D), -CLAMP_D, CLAMP_D)`` and
   ``rho = sat32(id + (ed <<< KP_D))``, each sum exact before the clamp or the
   saturation, as in the carrier filter. The coast count clears and *locked* sets.
#. In every case ``theta0 = theta(T_end)`` and ``tau0 = tau(T_end)`` with the old
   ``f`` and ``rho``, then ``T0 = T_end``, and the burst count goes up (wrapping).
#. The four words of the measurement record go to the measurement FIFO, and the
   scheduler gets ``(tau0 + 0x8000) >>> 16`` as the beam's timing correction.

An update is made whether or not the beam is enabled. It is dropped if the host
writes the beam's loop state at any time from the first record of its burst up
to the cycle before the write-back of step 8, and the loop state is then not
written, and no timing correction and no record are sent. An update of a beam
that was disabled in any cycle since the first record of its burst sends no
timing correction.

The filters are PI filters with clamped integrators, as in the same document's
section "Dual Discrete-Time PI Current Regulators". Gains are powers of two set by
shift registers, so the filters need no multiplier. The clamp keeps the
integrator from winding up while a beam reacquires.

Burst scheduler
---------------

For each enabled beam the scheduler holds the nominal reference of its next TRS
burst and of its next SSB, with the periods ``P_TRS`` and ``P_SSB`` (registers).
It checks one beam per cycle, beams 0 to ``BEAMS - 1`` in turn, starting again at
beam 0 whenever the sample time advances. The timing correction ``t`` of a beam is
0 while it is disabled and takes the loop processor's value after each update.
The correction therefore applies to windows opened after that update, and
``P_TRS`` must exceed the burst length plus ``LEAD`` by enough for the last records,
which leave the lane three periods after their samples, and the update to finish
(a few hundred cycles). For a beam with
timing correction ``t``, the next window is due at ``W = R + t``. When
``W - T <= LEAD`` (signed) it is opened and ``R`` advances by its period. A window
with ``W - T < 0`` is already in the past and is skipped (counted), and ``R``
advances. ``LEAD`` may take any value from 0 to 65535. A window that opens at
``W - T = 0`` is opened in the period ``T = W`` itself, so with ``TRS_OFFSET_0 = 0``
the sample of that period is the first of its TRS burst, and it is correlated
like every later one. No TRS burst is opened after its first sample. A reference
whose enable (``TRS_EN`` or ``SSB_EN``) is clear does not advance.

* A TRS burst opens on the beam's lane with reference ``W``.
* An SSB window opens in SSB mode at ``W`` on the lowest free slot of the beam's
  reference antenna. With no free slot, or no free write channel, it is skipped and
  counted. When the window is done, a beam job for that beam is queued. The slot
  is freed when the beam job ends.
* A PSS search is started by the host with a search window and ``PSS_PASSES``.
  Its slot is reserved by the host and never allocated to an SSB.

The scheduler takes the BEAM_EN bits once a period, when the sample time
advances. A beam is enabled from the first period that begins with its bit set,
and it is disabled from the cycle after a write clears the bit, in the middle of
a period as well. The window checks, the timing correction and the host's writes
to the beam's registers follow this one state, so no window of the beam is opened
or skipped after the write that clears its bit, and R_TRS and R_SSB keep what the
host writes after it.

A cell whose timing is unknown is acquired with host windows in search mode,
which take the 3.84 Msps stream without dropping any prefix. The host steps
``SEARCH_T0`` across the SSB period by at most 14,352 sample periods (897
outputs), so that neighbouring windows share 127 outputs and every 128-sample
PSS lies whole in one of them. A search of 19 passes from ``PSS_START = 0``
covers hypotheses 0 to 896, the ones whose 128 samples lie in the slot.

Windows that fall due in the same cycle open in beam order, one per cycle, and
``LEAD`` leaves room for 16 beams. ``LEAD`` must be at least 1 while SSB windows
are enabled.

Host interface and stream
-------------------------

The AHB-Lite slave is 32-bit in ``hclk``. Every access to core-side resources
crosses into ``clk_core`` through a four-phase request and acknowledge whose idle
state is both sides' reset state, with ``hreadyout`` low until the acknowledge
returns. Each side sees the other's reset through a reset synchronizer and holds
its handshake cleared until both are released. An access to core-side resources
while ``clk_core`` is in reset, or pending when that reset arrives, ends with a
two-cycle ERROR response, and an acknowledge that matches no pending request is
ignored.

Handshake across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

Three rules on the core side keep the handshake safe across a reset of either
side:

* A request level is taken only from the 16th ``clk_core`` cycle after the core
  reset and the core's view of ``hresetn`` are both released (``settle_count``
  counts to 15). A request that the AHB side raised before it saw a short core
  reset can still be high several cycles after the core's release, and taking it
  then would carry it out after the reset, a second time if it was carried out
  before.
* A request is never taken at the edge at which the core first sees
  ``hresetn``.
* The read data register ``hs_rdata`` has no reset. A core reset that falls while
  a read's acknowledge crosses back therefore leaves the read's data in it, and
  the AHB side returns that data if it completes the read with OKAY.

The 16 cycles follow from the synchronizers, each taking the earlier or the
later of its two edges. Edges are counted after the pin changes.

* The AHB side sees a core reset at the 2nd or 3rd ``hclk`` edge after the fall
  and acts on it at the next edge, so it answers ERROR and drops ``hs_req`` by
  the 4th edge, at most 10 ns after the fall. An address phase at the 1st or 2nd
  edge (3rd with the later edge) still raises ``hs_req`` for a cycle, and the
  same drop ends it.
* The core side is released at the 2nd or 3rd ``clk_core`` edge after the rise,
  and its first cycle out of reset starts at the next edge. The first level that
  it can take was sampled at the 16th edge after the rise, or the 17th with the
  later release. That is at least 15 periods of 813.8 ps, 12.2 ns, after the rise
  and therefore after the fall, whatever the pulse width.
* The bound is 4 hclk periods below 15 core periods plus the pulse width, which
  holds for any ``hclk`` period up to about 3.0 ns.

After the reset the AHB side passes on its first address phase at the 4th or 5th
``hclk`` edge after the rise and raises the request one edge later, at least
10 ns after the rise. The core side takes it as soon as it is armed. The first
access after a core reset therefore takes a few cycles longer, and none is lost.

A core reset alone gives, for every pulse that the AHB side sees:

================================== ================ =============================================
access                             response         effect
================================== ================ =============================================
address phase before the fall,     OKAY             carried out once, before the reset; a read
acknowledge seen first                              returns its data
address phase before the fall,     ERROR            carried out once before the reset, or not at
reset seen first                                    all, and never after it
address phase from the fall up to  ERROR            none
the edge that ends the reset on
the AHB side
later address phase                OKAY             carried out once, after the reset
================================== ================ =============================================

A read that pops (``MEAS_LO``) and a command write (``PSS_CTRL``,
``SEARCH_CTRL``) follow the same rows. A pop carried out before the reset loses
its word, which the reset would have cleared with the rest of the FIFO anyway.

An ``hresetn`` alone, or both resets together, is unchanged in function. The
AHB side drops its request at the first ``hclk`` edge of its own reset, and the
core side restarts its count when it sees the reset. An access that the core
had taken before it saw ``hresetn`` is still carried out, and its response is
lost.

Each partner synchronizer sees a pulse only if its first stage is still cleared
when the second stage samples it. A pulse shorter than the first stage's clear
delay plus the second stage's setup time, plus the first stage's recovery
margin, can fall entirely between two samples. From the SS Liberty that is up
to 140 ps, 40 ps and 84 ps, so a pulse of up to about 265 ps can be missed by
the other side while its own domain is reset. A missed core reset lets a pending
access be carried out again after the reset, and a missed ``hresetn`` can shift
the responses of the following accesses by one. The lane resets cross to the core
through partner synchronizers of the same kind, and a lane reset that the core
misses clears the write pointer of that lane's FIFO under a read side that was
never reset. The integration notes therefore ask for pulses of at least 0.3 ns on
all four resets. The reset flops' own minimum pulse width is 35 to 63 ps at SS.

Measurements go into a 16-entry FIFO of 64-bit words. ``STREAM_EN`` selects
whether the stream or AHB drains it. AHB reads an entry through a holding
register that is loaded when the low half is read. ``strm_data`` and
``strm_valid`` come straight from the output register, which loads whenever
``strm_valid`` is low or ``strm_ready`` is high. ``strm_ready`` therefore drives
only that register's load enable.

Power
-----

Release 2.0 lowers the power at TT under the workload (``+test=workload`` with
``hclk`` at 2.5 ns, mode ``func``) from 193.2 mW to at most 155 mW, with the same
outline, pins, macro placement, interface and function. The plan below is built
from the breakdown of release 1.1's routed database (run r16), and every estimate
in it is taken from that breakdown.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

=================================== ========= ================================================
group (r16, release 1.1)            mW        contents
=================================== ========= ================================================
macros, stated power                53.5      ``power.macro_mw``, every macro always active
macros, clock pins and leakage      65.0      1.345 pJ per clock edge in the macro Liberty,
                                              on every edge whether or not the macro is enabled,
                                              62.7 mW, and 2.2 mW of leakage
flops                               48.6      39,194 flops, all but the lanes clocked every cycle
clock tree                          19.8      816 leaf buffers take 16.8
logic                               6.2       gates, repair and hold buffers
total                               193.2     leakage is 2.4 mW of it, 2.2 in the macros
=================================== ========= ================================================

The flops are 1.0 to 1.4 µW each while clocked, almost all of it the clock pin's
own energy, and the leaf buffers add 0.43 µW a flop. Data switching is small, because most registers hold their value through
a multiplexer. By unit, the flops take:

======================================= ======== ======== ================================================
unit                                    flops    mW       how often the registers load
======================================= ======== ======== ================================================
16 correlator lanes                     15,728   15.3     accumulator entries once per sample period,
                                                          the rest every cycle while the lane gate is open
loop processor, loop state              5,920    8.6      per burst or host write
front end                               3,071    4.5      once per sample period or per window word
burst scheduler                         2,448    3.7      references per burst, stages every cycle
loop processor, loop update             2,110    3.1      per loop update
loop processor, job results             1,600    2.4      per beam job
loop processor, CORDIC                  1,505    2.4      per dump record
measurement stream                      1,181    1.7      per measurement word
loop processor, NCO                     852      1.3      per dump record
replica ports, PSS replica, buffers     1,641    2.5      per fetch or host write
host port and register bank             697      0.9      per host access
lane receivers, arbiter, job engine     1,464    0.9      every lane cycle or per record
======================================= ======== ======== ================================================

The macros are enabled in a small share of the cycles: the burst buffers 0 to
1.3%, the DMRS replicas 0.1%, the TRS replicas 12% and the beam-state register
files 6% (read and write alike), from the activity of ``ce_in``, ``ren_in`` and
``wen_in`` in r16. The lanes' own clock gates are open about two thirds of the
workload, which is dense by design: all 16 TRS bursts run back to back with a
PSS search beside them.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` wrapper around the kit's ``ICGx8DC_ASAP7_75t_SL``,
which drives 40 flops with about the delay and slew of the leaf buffer that it
replaces (34.6 ps and 48 ps at SS with 35 fF). Registers
behind a gate are written without their hold multiplexer, and the gate's enable
is their load condition. We gate these groups:

========================== ======= ======= ================================================= ==========
group                      gates   flops   enable                                            estimate
========================== ======= ======= ================================================= ==========
SRAM clock pins            19      macros  ``ce`` of each SRAM, ``read_enable`` and          -60 mW
                                           ``write_enable`` of each register file
lane accumulator entries   320     10,752  the entry's slot in the add stage, with           -10 mW
                                           ``add_valid_q``
loop state words           128     3,872   reset, the beam's update, or a host write to      -5.6 mW
                                           that word
loop state prompts         32      2,048   reset, or the beam's prompt write for that        -3.0 mW
                                           antenna
job results                48      1,536   reset, or a beam job result for that beam and     -2.3 mW
                                           symbol
scheduler references       32      1,024   reset, a host write of the word, or the beam's    -1.5 mW
                                           advance
measurement FIFO entries   16      1,024   the write of that entry                           -1.5 mW
CORDIC and NCO stages      22      2,335   the valid that loads beside the stage             -3.2 mW
clock tree below gates     -       -       leaf nets and buffers behind closed gates         -8 mW
gates themselves           617     -       each ICG is clocked every cycle                   +1.5 mW
========================== ======= ======= ================================================= ==========

The estimates add up to about -94 mW, which puts the block near 100 mW. The SRAM
clock gates give most of it, and that figure rests on the macros' abstract
Liberty view, which charges every clock edge whether ``ce`` is high or not. The
register gates alone give about -34 mW, so the goal still holds with a third of
the SRAM saving.

* SRAMs. The gate sits in the macro wrapper (``sram_256x128``, ``sram_256x64``,
  ``regfile_128x64``), with the macro's enable pin as its enable. A macro that is
  not enabled does nothing on a clock edge and keeps its read data, so the gate
  changes no function. The register file has one gate for the read clock and one
  for the write clock. Every macro input comes from a flop, so each enable comes
  straight from a flop.
* Lane accumulators. Each of the 20 entries of a lane has its own gate, taken
  from the ungated core clock and not from the lane's clock, so no register is
  behind two gates in series. An entry loads only when ``add_valid_q`` is set,
  and the lane gate is open in every cycle in which ``add_valid_q`` is set,
  because ``add_valid_q`` is one of its enable terms. The enable decodes
  ``add_slot_q`` and ``add_valid_q``, two gate levels from flops.
* Loop state, job results, scheduler references and the measurement FIFO. One
  gate for each word that loads as a unit. Where two sources can write one word
  (a host write and an update), the priority stays in the data path, and only the
  hold is taken away.
* Pipelines. Each CORDIC and NCO stage's data registers load on the valid that
  loads beside them: stage ``s`` on ``valid_q[s-1]``, and stage 0 on the unit's
  input valid, which is combinational. A stage then holds its last data in idle
  cycles, where it loaded unused data before. Every reader of a stage's data
  qualifies it with that stage's valid.

We do not gate the synchronizers, the reset synchronizers and ``reset_hold_q``,
the lane FIFO words (``head_q``, read across the clock boundary), the stream
output register (its load enable must be ``strm_ready`` alone) and the registers
of the AHB and lane clocks.

Enables, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~

* Each enable comes from flops of the core clock through at most a few gate
  levels. The ICG's clock pin sits one level above the flops that it clocks,
  so an enable has the period less the uncertainty, the gate's delay (about
  35 ps at SS) and the ICG's setup (59 to 61 ps at SS for the lane gates of
  release 1.1), which leaves about 690 ps before derates. A decode of a few
  flops, or a compare of a 5-bit count, fits.
* A gate whose registers have a synchronous reset is open while
  ``core_rst_n_sync`` is low, so that every such register sees the reset. The
  enable takes the synchronizer's output directly. Gates of registers without a
  reset (the accumulator entries, the FIFO words, the SRAM clocks) have no reset
  term.
* Every gate's test enable is ``scan_en``. In ``shift`` every gate is open and
  every flop shifts. In capture the gates follow their functional enables.
* The latch in the ICG holds the enable while the clock is high, so an enable
  that changes after the rising edge reaches the registers only at the next
  edge, as a multiplexer enable would.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate drives its registers (32 to 40 flops, or one macro) directly and stands
where a leaf buffer would stand, beside its loads. The tree builder takes each
gate's clock pin as a sink and balances the gated branches against the rest,
counting the gate's delay, so a gate's clock pin is served one level earlier
than a flop. Insertion must stay within 350 ps and skew within 80 ps at SS. In
release 1.1 the insertion is 333.6 ps with leaf buffers of 36 to 50 ps at SS,
and the gates are about as fast, so the far corners of the east region, 279 µm
from the root, are read at the clock tree stage.
About 22,600 flops leave the tree's own sinks, so the tree has fewer leaves to
reach. Gates are placed with their registers; where a group's flops spread over
more than one cluster, the tree builder may copy the gate.

The SRAM gates take the place of the buffer that hung each macro's clock pins on
its port flops' branch: the gate's clock pin is hung there instead. Where those
leaves lie more than 20 µm from the macro, the gate hangs on the nearest
ungated leaf of the core tree.

Registers that load on clocks of their own are declared as packed arrays, one
element for each clock. The sign-off command's reader maps an unpacked array
to registers only when a single clock writes it.

Measured
~~~~~~~~

The first layout of the gated RTL (r17) gives 103.3 mW under the workload. The
SRAM clocks saved 60.3 mW against 60 estimated, the register gates 24.0 mW
against 27.1 (the lanes 7.5 mW of the 10, since their pipeline registers and
leaf buffers still clock while the lane gate is open), and the clock tree 4.8 mW,
which saved 6.4 mW in its buffers against 8 mW and spent 1.6 mW in the gates. The tree builder put a
small buffer level below most gates, and the insertion stayed at 331 ps.
