Ranging receiver interface
==========================

These notes give what is seen at the ports and in the registers of
``ranging_rx``, fully enough to verify the block from them. Where two requests
can meet on one address or resource, they give the outcome, or say that the
order is free. The arithmetic behind the figures is in the specification.

Ports
-----

============================ ===== ===== ============ =========== ==================================================
port                         dir   width clock        reset value use
============================ ===== ===== ============ =========== ==================================================
``rx0_clk``                  in    1     (clock)      n/a         lane 0 forwarded clock, 245.76 MHz, both edges used
``rx0_data``                 in    3     ``rx0_clk``  n/a         lane 0 data, DDR, centre aligned
``rx0_frame``                in    1     ``rx0_clk``  n/a         lane 0 frame strobe, DDR
``rx0_rst_n``                in    1     async        n/a         lane 0 reset, active low
``rx1_clk``                  in    1     (clock)      n/a         lane 1 forwarded clock, as lane 0
``rx1_data``                 in    3     ``rx1_clk``  n/a         lane 1 data, as lane 0
``rx1_frame``                in    1     ``rx1_clk``  n/a         lane 1 frame strobe, as lane 0
``rx1_rst_n``                in    1     async        n/a         lane 1 reset, active low
``clk_core``                 in    1     (clock)      n/a         core clock, 1228.8 MHz
``core_rst_n``               in    1     async        n/a         core reset, active low
``hclk``                     in    1     (clock)      n/a         AHB clock, 400 MHz
``hresetn``                  in    1     async        n/a         AHB reset, active low
``hsel``                     in    1     ``hclk``     n/a         AHB-Lite slave select
``haddr``                    in    16    ``hclk``     n/a         byte address
``htrans``                   in    2     ``hclk``     n/a         IDLE, BUSY, NONSEQ, SEQ (only bit 1 is used)
``hwrite``                   in    1     ``hclk``     n/a         1 for a write
``hsize``                    in    3     ``hclk``     n/a         must be 2 (word)
``hwdata``                   in    32    ``hclk``     n/a         write data, in the data phase
``hready``                   in    1     ``hclk``     n/a         bus ready
``hrdata``                   out   32    ``hclk``     0           read data
``hreadyout``                out   1     ``hclk``     1           slave ready
``hresp``                    out   1     ``hclk``     0           0 OKAY, 1 ERROR
``strm_data``                out   64    ``clk_core`` 0           measurement word
``strm_valid``               out   1     ``clk_core`` 0           word valid
``strm_ready``               in    1     ``clk_core`` n/a         sink ready
``scan_clk``                 in    1     (clock)      n/a         scan shift clock, 100 MHz
``scan_en``                  in    1     ``scan_clk`` n/a         scan shift enable
``test_mode``                in    1     static       n/a         selects ``scan_clk`` at every domain root
``scan_in``                  in    16    ``scan_clk`` n/a         chain inputs
``scan_out``                 out   16    ``scan_clk`` see below   chain outputs
============================ ===== ===== ============ =========== ==================================================

The reset value of an AHB output is the value it takes on the first ``hclk``
edge of ``hresetn``, except that ``hresp`` takes its reset value on the second
edge (section "``hresetn`` alone"). A stream output takes its reset value on
the first ``clk_core`` edge of ``core_rst_n``. Before those edges the outputs are unknown.

In functional use ``test_mode`` and ``scan_en`` are held low. In the RTL
``scan_out`` is tied to 0. The chains are stitched in the layout, so in the
routed netlist each ``scan_out`` bit is the output of its chain's last stage.

Each reset is asserted asynchronously and released through a reset synchronizer
in the block (see "Resets of one domain"). Every register behind it resets
synchronously, so a domain's clock must run while a reset that reaches the
domain is asserted.

Lane format
-----------

A sample is 24 bits, I[11:0] then Q[11:0], two's complement. It is sent over
four clock cycles in eight unit intervals, MSB first, three bits per unit
interval. Unit interval ``u`` (0 to 7) carries sample bits ``23-3u``, ``22-3u`` and
``21-3u`` on ``data[2]``, ``data[1]`` and ``data[0]``. Unit interval 0 is sampled on a
rising edge of the lane clock, unit interval 1 on the next falling edge, and so
on.

======== ============ ============ ============ ============ ============ ============ ============ ============
signal   UI 0 (rise)  UI 1 (fall)  UI 2         UI 3         UI 4         UI 5         UI 6         UI 7
======== ============ ============ ============ ============ ============ ============ ============ ============
data[2]  I11          I8           I5           I2           Q11          Q8           Q5           Q2
data[1]  I10          I7           I4           I1           Q10          Q7           Q4           Q1
data[0]  I9           I6           I3           I0           Q9           Q6           Q3           Q0
frame    1            1            0 (1)        0 (1)        0 (1)        0 (1)        0 (1)        0 (1)
======== ============ ============ ============ ============ ============ ============ ============ ============

The values in parentheses are those of a sync sample, whose frame stays high for
all eight unit intervals. We assume, as the transceiver is to guarantee, that a
sync sample is sent on both lanes at the same ADC instant at every 10 ms radio
frame boundary. The design uses sync samples only to align the two antennas and
does not depend on their spacing.

A frame start is a rise-and-fall pair with both frame bits high after a pair with
both low. Each lane counts complete samples with a 32-bit count from the first
frame start after its reset, and the timestamp of a sample is its count, so the
first complete sample after reset has timestamp 0. The count is cleared only by
the lane's own reset, never by a sync sample or by the core reset. A sample is
written into the lane's FIFO, with its timestamp, at the second rising edge after
the rising edge that sampled its unit interval 6, whatever the phase of
``clk_core``. A sample that finds the 8-entry FIFO full is not written, and a
disabled lane counts its samples but writes none.

Timing at the lane pins: unit interval 2034.5 ps, centre aligned, data and frame
valid 300 ps either side of every clock edge.

Core sample time and pairing
----------------------------

The core keeps a 32-bit sample time (CORE_TIME). It is 0 in reset, advances once
per sample period, and is cleared by ``core_rst_n`` only, so the first period
after a core reset has time 1. A period lasts 19 to 24 cycles, nominally 20, and
is paced by the lane FIFOs.

A lane is *live* when it is enabled, out of reset on both sides of its FIFO and
synchronized. An unsynchronized lane discards every word until a sync sample
reaches the head of its FIFO. That sample sets the lane's offset between
timestamp and core time as follows:

* If the other lane is not synchronized, the sample takes the time of the next
  period.
* If the other lane took a sync sample at most 2 periods before, the sample takes
  that sample's core time, so that samples taken at one ADC instant on both lanes
  carry one core time.
* Otherwise the sample waits at the head for at most 4 periods for the other
  lane's sync sample, and is then discarded (a sync mismatch) with the lane left
  unsynchronized.

A synchronized lane keeps its offset until one of these happens, and it then
relearns at its next sync sample as above:

* The lane is disabled or reset.
* Its forwarded clock stops. The core takes 30 core cycles without a FIFO write
  as a stop, and the lane gives zero from the stop on.
* Its FIFO is empty at 4 period starts in a row with no word taken.
* The other lane takes a sync sample 1 to 6 periods after this lane took its
  own (a sync mismatch). A lane count can only fall behind the ADC instants, so
  the lane with the earlier sync sample is the one that lost samples.

A lane that is not live gives zero for its antenna. LANEn_OFFSET, LANEn_SYNC_TS
and LANEn_SYNC_TIME show the result, and the last two follow every sync sample
that the lane takes. For a synchronized lane, timestamp minus offset equals core
time for every sample.

AHB-Lite slave
--------------

The slave takes single 32-bit word accesses. SEQ is handled as NONSEQ, so a
burst is carried out as a sequence of single accesses. An address phase is taken
when ``hsel``, ``hready`` and ``htrans[1]`` are high. Every well-formed access,
mapped or not, crosses into ``clk_core`` through a four-phase request and
acknowledge, so ``hreadyout`` is low for the round trip through two
synchronizers and the core's decode. That is at least five ``hclk`` cycles for a register, and longer when the
access waits for a memory port, or for the acknowledge of the previous access
to fall. The slave takes one access at a time.

``hrdata`` carries the read data in the cycle in which a read completes with
OKAY. At other times it holds the last read data, or 0 after ``hresetn``.
During an ERROR response ``hrdata`` may change. The responses are:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - access
     - response
     - effect
   * - IDLE or BUSY transfer
     - OKAY, no wait
     - none
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - two-cycle ERROR
     - none
   * - address phase while ``hresetn`` is asserted or just after it (see
       "First accesses after a release")
     - two-cycle ERROR
     - none
   * - address phase while ``clk_core`` is in reset or just after it
     - two-cycle ERROR
     - none
   * - access pending when a core reset arrives
     - two-cycle ERROR, or OKAY if its acknowledge came first
     - see "Resets of one domain"
   * - write to a read-only or unmapped address, or to a per-beam register of
       an enabled beam
     - OKAY
     - none
   * - read of a write-only or unmapped address
     - OKAY
     - returns 0
   * - any other access
     - OKAY
     - as the register describes

Address map
~~~~~~~~~~~

============= ============= ===================================================================
base          size          contents
============= ============= ===================================================================
0x0000        256 B         global registers
0x0200        64 B          PSS replica, 16 words
0x1000        1 KB          beam configuration, 64 B per beam
0x2000        1 KB          loop state, 64 B per beam
0x2800        256 B         beam job results, 16 B per beam
0x3000        2 KB          beam state, read only (``u_beam_state_0``, then ``_1``)
0x4000        8 KB          TRS replicas (``u_trs_rep_0`` to ``_3``)
0x6000        6 KB          DMRS replicas (``u_dmrs_rep_0`` to ``_2``)
0x8000        32 KB         burst buffers, read only (``u_burst_buf_0`` to ``_7``)
============= ============= ===================================================================

Every other address, and every offset that the tables below do not name, is
unmapped. It reads 0 and ignores writes, with OKAY.

Global registers
~~~~~~~~~~~~~~~~

Every register is in ``clk_core`` and takes the value in the reset column at the
core reset. The registers of lane ``n`` (LANEn_OFFSET to LANEn_ERRORS and the
lane's STATUS bits) are cleared by that lane's reset too. RW registers read back
their implemented bits as written, and the bits above them read 0.

======== ================== ====== ==== ============ ======================================================
offset   name               access bits reset        fields
======== ================== ====== ==== ============ ======================================================
0x000    ID                 RO     32   0x52580110   [31:16] 0x5258, [15:8] 1, [7:0] ``CORR_LANES``
0x004    CTRL               RW     3    0            [0] STREAM_EN, [1] LANE0_EN, [2] LANE1_EN
0x008    REQ_SHIFT          RW     3    0            [2:0] requantizer shift, values above 4 act as 4
0x00C    CP_LEN             RW     6    18           [5:0] cyclic prefix dropped per SSB symbol
0x010    TRS_OFFSET_0       RW     20   0            [19:0] TRS symbol 0 offset from the burst reference
0x014    TRS_OFFSET_1       RW     20   2192         [19:0]
0x018    TRS_OFFSET_2       RW     20   30720        [19:0]
0x01C    TRS_OFFSET_3       RW     20   32912        [19:0]
0x020    P_TRS              RW     32   1228800      [31:0] TRS burst period in samples
0x024    P_SSB              RW     32   1228800      [31:0] SSB period in samples
0x028    LEAD               RW     16   256          [15:0] how far ahead a window is opened
0x02C    DISC_SHIFT         RW     4    0            [3:0] beam-state shift before vectoring
0x030    DLL_SHIFT          RW     5    0            [4:0] shift of the late-minus-early power difference
0x034    KP_C               RW     5    0            [4:0] carrier proportional gain, as a left shift
0x038    KI_C               RW     5    0            [4:0] carrier integral gain
0x03C    CLAMP_C            RW     31   0x7FFFFFFF   [30:0] carrier integrator limit
0x040    KP_D               RW     5    0            [4:0] code proportional gain
0x044    KI_D               RW     5    0            [4:0] code integral gain
0x048    CLAMP_D            RW     31   0x7FFFFFFF   [30:0] code integrator limit
0x04C    PLL_ENTRY          RW     16   0x0400       [15:0] FLL error below which the PLL is used
0x050    LOCK_MIN           RW     16   0            [15:0] least prompt magnitude for an update
0x054    COAST_LIMIT        RW     8    8            [7:0] bursts a beam may coast before it is unlocked
0x058    BEAM_EN            RW     16   0            [15:0] beam enables
0x05C    SLOT_RESERVE       RW     16   0            [15:0] burst-buffer slots kept for the host
0x060    SEARCH_CTRL        WO     5    reads 0      [3:0] slot, [4] 1 search mode, 0 SSB mode (a command)
0x064    SEARCH_T0          RW     32   0            [31:0] start time of a host window
0x068    PSS_CTRL           WO     12   reads 0      [3:0] slot, [15:8] passes (a command)
0x06C    PSS_START          RW     16   0            [15:0] first base hypothesis
0x070    STATUS             RO     12   0            [0] search busy, [1] beam job busy, [5:2] write channels busy,
                                                     [9:8] lanes live, [11:10] lanes synchronized
0x074    CORE_TIME          RO     32   0            [31:0] core sample time
0x078    LANE0_OFFSET       RO     32   0            [31:0] timestamp minus core time
0x07C    LANE1_OFFSET       RO     32   0            [31:0]
0x080    LANE0_SYNC_TS      RO     32   0            [31:0] timestamp of the last sync sample taken
0x084    LANE1_SYNC_TS      RO     32   0            [31:0]
0x088    LANE0_SYNC_TIME    RO     32   0            [31:0] core time of that sample
0x08C    LANE1_SYNC_TIME    RO     32   0            [31:0]
0x090    LANE0_COUNTS       RO     32   0            [31:16] missing, [15:0] dropped
0x094    LANE1_COUNTS       RO     32   0            as LANE0_COUNTS
0x098    LANE0_ERRORS       RO     32   0            [31:16] samples lost, [15:8] sync mismatches, [7:0] late periods
0x09C    LANE1_ERRORS       RO     32   0            as LANE0_ERRORS
0x0A0    SCHED_COUNTS       RO     32   0            [31:16] windows skipped, [15:0] opens refused
0x0A4    MEAS_COUNT         RO     21   0            [4:0] words waiting (0 to 16), [31:16] words dropped
0x0A8    MEAS_LO            RO     32   0            a read pops the next word and returns bits 31:0
0x0AC    MEAS_HI            RO     32   0            bits 63:32 of the word popped by the last MEAS_LO read
0x0B0    PSS_PEAK_0         RO     32   0            [31:16] hypothesis, [15:0] magnitude, antenna 0
0x0B4    PSS_PEAK_1         RO     32   0            as PSS_PEAK_0, antenna 1
======== ================== ====== ==== ============ ======================================================

STATUS bit 0 is set from the start of a search until the second period start
after its last step. Bit 1 is set while a beam job runs, not while one waits in
the queue. The write channel bits show the four window writer channels, lowest
first. A window takes the lowest free channel.

Counters
~~~~~~~~

Every counter saturates at its all-ones value. No host access clears a counter,
and a write to one is ignored. The counters are cleared only by the resets named
above, so the host works with differences between reads.

* Missing counts the periods in which the lane was live without a ready word, so
  its antenna was zero.
* Dropped counts words discarded because their time was below that of the next
  period.
* Samples lost is the sum of the timestamp gaps between words taken in turn from
  an enabled lane's FIFO. One gap adds at most 65535. A gap across a disable is
  not counted.
* Sync mismatches counts sync samples discarded after waiting 4 periods for the
  other lane's, and the offsets lost because the other lane took a sync sample
  1 to 6 periods after the lane's own.
* Late periods counts the periods that ended at cycle 24 while the lane was live
  without a ready word.
* Windows skipped counts TRS and SSB windows whose start was already past when the
  scheduler checked them (``W - T < 0``). Opens refused counts SSB windows that
  found no free slot and windows, the host's included, that found no free write
  channel.
* Words dropped counts the measurement words that were not kept, four for each
  dropped record.

Commands
~~~~~~~~

* SEARCH_CTRL opens a host window on the given slot in the given mode. The window
  opens at the first cycle in which no beam opens one, with the slot and mode of
  the write and the value that SEARCH_T0 holds at that cycle. One host window can
  wait at a time, and a second write before it opens replaces its slot and mode.
  The scheduler does not check the slot. The host keeps its slots free of beams
  with SLOT_RESERVE, and opens a window only on a slot that no window is writing.
* PSS_CTRL clears both PSS peaks in every case. If no search is running (STATUS
  bit 0 clear) and the passes are not 0, it also starts a search of that many
  passes on the given slot from the base hypothesis in PSS_START. While a search
  is running, the write clears the peaks and is otherwise ignored, and the
  running search goes on updating the cleared peaks.

PSS replica
~~~~~~~~~~~

Word ``w`` at 0x0200 + 4w holds samples 8w to 8w+7, sample ``j`` in bits 4j+3 to
4j, the I code above the Q code. Code ``v`` stands for the value ``2v - 3``. The
16 words are RW flops, cleared to 0 by the core reset.

Beam configuration and loop state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beam ``m`` has its configuration at 0x1000 + 64m and its loop state at
0x2000 + 64m. The RW registers below may be written only while the beam is
disabled, and writes at other times are ignored with OKAY. A beam is disabled
from the write that clears its BEAM_EN bit until the sample time advances after
the write that sets it again. Reads are always allowed. Every register here is
cleared to 0 by the core reset. With ``CORR_LANES`` below 16, the blocks of beams
``CORR_LANES`` to 15 read 0, ignore writes, and their BEAM_EN bits stay 0.

====== ============ ====== ==== ==========================================================================
offset name         access bits fields
====== ============ ====== ==== ==========================================================================
0x1000 BEAM_CFG     RW     5    [0] REF_ANT, [2:1] comb phase, [3] SSB_EN, [4] TRS_EN
0x1004 R_TRS        RW     32   [31:0] nominal reference of the next TRS burst
0x1008 R_SSB        RW     32   [31:0] nominal reference of the next SSB
0x2000 THETA0       RW     32   [31:0] carrier phase at T0, cycles times 2^32
0x2004 FREQ         RW     32   [31:0] carrier frequency, cycles per sample times 2^32, signed
0x2008 IC           RW     32   [31:0] carrier integrator
0x200C TAU0         RW     32   [31:0] code phase at T0, samples times 2^16, signed
0x2010 RHO          RW     32   [31:0] code rate, samples per sample times 2^32, signed
0x2014 ID           RW     32   [31:0] code integrator
0x2018 T0           RW     32   [31:0] time of the last update
0x201C FLAGS        RW     18   [0] locked, [1] pll, [15:8] coast count, [23:16] burst count
0x2020 P1_0_I       RO     32   prompt copy, antenna 0, I
0x2024 P1_0_Q       RO     32   prompt copy, antenna 0, Q
0x2028 P1_1_I       RO     32   prompt copy, antenna 1, I
0x202C P1_1_Q       RO     32   prompt copy, antenna 1, Q
====== ============ ====== ==== ==========================================================================

The scheduler advances R_TRS and R_SSB by their periods as it opens or skips
windows, and the loop processor writes the loop state and the prompt copies.
While a beam is enabled, its TRS and SSB windows open from R_TRS and R_SSB
(when TRS_EN and SSB_EN are set), its timing correction starts from 0 and follows each update, and each of its bursts
updates its loop state and gives one measurement record.

The core takes the BEAM_EN bits once a sample period, when the sample time
advances. A set bit enables its beam from there on, and a write that clears it
disables the beam at once. No window of the beam is opened or skipped after that
write, and R_TRS and R_SSB hold what the host writes from the next access on.

The TRS bursts follow the bits as they were taken at each period start. A clear
ends the beam's TRS burst at ``T_cut``, the first period whose start takes the
bit as 0. Each period before ``T_cut`` is correlated as usual, so
every segment that closed before ``T_cut`` is added into the beam state and
gives its prompt copy, and a burst whose last segment closed before ``T_cut``
is still updated. Nothing of periods from ``T_cut`` on reaches the beam,
however soon the bit is set again. The taps keep what was added until the first
segment of the beam's next burst writes them.

An update of a burst that ended before ``T_cut`` writes the loop state and sends
its record whether or not the beam is still disabled. It is dropped, with no
write, no timing correction and no record, if the host writes any word of the
beam's loop state before the update is written, so it never overwrites what the
host wrote. The update is written within 6 sample periods plus 2,000 cycles
after its last segment closed. A host that wants it waits that long after the
clear before writing the loop state. The records of that burst also reach the
loop processor within this time, and those that arrive after a host write of the
loop state are derotated with the words written, so the beam state and prompt
copies of the burst are as correlated only if the host waits as well. An update
of a beam that was disabled at any time after its burst's first segment gives no
timing correction, since the correction restarts from 0 at the enable.

A window may open as soon as the period after the bit is set again. Its burst
is not ended by the earlier clear, since its samples start in or after the
period of its open. Because the lanes correlate each period three periods after
its samples arrive, a window opened one to three periods after ``T_cut`` replaces
the cut burst in its lane before the lane has correlated the cut burst's last
periods. A segment of the cut burst that closes in the three periods before
the open then gives no records, or, if its dump is running when the open
reaches the lane, only the records of the slots before it (which can include
the antenna 0 prompt copy, but never the update). The new burst's first segment
then writes every tap of the beam.

The host therefore reconfigures a beam by clearing its bit, writing its loop
state and references, and setting the bit again. Its windows then open from
R_TRS and R_SSB with the timing correction starting from 0, and its first update
and record come from the first burst that opens after the enable. A beam job
already queued for the beam still runs and writes its job results, as do an SSB
window already open and its beam job, which then free the slot.

Job results, beam state, replicas and burst buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 50

   * - region
     - access
     - reset
     - layout
   * - beam job results
     - RO
     - 0 at the core reset
     - 0x2800 + 16m + 4(q-1) for SSB symbol q = 1 to 3 holds [31:16] phase and
       [15:0] magnitude of ``D(m, q)``. Offset 12 of each beam reads 0.
   * - beam state
     - RO
     - none, kept across resets
     - Word ``w`` of ``u_beam_state_a`` is at 0x3000 + 0x400a + 8w (Q, bits
       31:0) and + 4 (I, bits 63:32). Word ``w`` is beam ``w div 8``, tap
       ``w mod 8``.
   * - TRS replicas
     - RW
     - none, kept across resets
     - Word ``w`` of ``u_trs_rep_q`` is at 0x4000 + 0x800q + 8w (bits 31:0) and
       + 4 (bits 63:32). Beam ``m`` uses words 16m to 16m+15, 32 samples a word,
       sample ``j`` in bits 2j+1 (I) and 2j (Q), where 0 means +1 and 1 means -1.
   * - DMRS replicas
     - RW
     - none, kept across resets
     - Word ``w`` of ``u_dmrs_rep_(q-1)``, for SSB symbol q = 1 to 3, is at
       0x6000 + 0x800(q-1) + 8w and + 4. Beam ``m`` uses words 16m to 16m+15,
       16 samples a word, sample ``j`` in bits 4j+3 to 4j, coded as the PSS
       replica.
   * - burst buffers
     - RO
     - none, kept across resets
     - Word ``w`` of ``u_burst_buf_k`` is at 0x8000 + 0x1000k + 16w + 4i for bits
       32i+31 to 32i. Slot ``b`` is macro ``b div 2``, words 0 to 127 for even
       ``b`` and 128 to 255 for odd ``b``. Sample ``j`` of a word is in bits 16j+15
       to 16j, I in the upper byte.

The contents of the memories are unknown at power-up. A replica write changes one
32-bit half of a 64-bit word, which the block reads, merges and writes back.

Measurement records
-------------------

Each burst of a tracked beam gives one record of four 64-bit words, in order:

===== ===============================================================================================
word  fields
===== ===============================================================================================
0     [63:60] beam, [59] locked, [58] pll, [57] coasting, [56] 0, [55:48] burst count,
      [47:32] prompt magnitude of the reference antenna, [31:0] T_end
1     [63:32] tau0 after the update, [31:0] rho after the update
2     [63:32] theta0 after the update, [31:0] f after the update
3     [63:48] PLL error, [47:32] FLL error, [31:16] DLL error (late minus early), [15:0] prompt magnitude of the other antenna
===== ===============================================================================================

The locked and pll flags and the burst count in word 0 are taken after the update,
as words 1 and 2 are. The coasting flag is set when this burst's prompt magnitude
was below LOCK_MIN.

The four words of a record reach the measurement FIFO on four consecutive
cycles, and records arrive in the order in which the loop processor finishes its
updates. The FIFO holds 16 words, a word held in the stream output register
among them. A record is kept only if at most 12 words are waiting when its first
word arrives, so a record is kept or dropped whole. A dropped record adds 4 to
the words dropped in MEAS_COUNT. The loop processor never waits for the FIFO, so
a beam whose record is dropped is still updated, and its loop state can be read
over AHB. Nothing in the words marks a record boundary, so a reader keeps count
of the words it has taken.

``STREAM_EN`` selects the one side that drains the FIFO. With it set, the stream
port drains it. With it clear, the host drains it through MEAS_LO. A MEAS_LO read
pops a word only while ``STREAM_EN`` is clear, no word is held in the stream
output register and the FIFO holds a word. It then returns bits 31:0 and loads
bits 63:32 into MEAS_HI. Otherwise it returns 0, pops nothing and sets MEAS_HI to
0, so the host reads MEAS_COUNT to tell an empty FIFO from a zero word.

Stream port
~~~~~~~~~~~

A word is transferred on each rising edge of ``clk_core`` at which ``strm_valid``
and ``strm_ready`` are both high. ``strm_data`` and ``strm_valid`` come straight
from the output register, which loads whenever ``strm_valid`` is low or
``strm_ready`` is high. ``strm_ready`` drives only that register's load enable, so
the sink may make ``strm_ready`` depend on ``strm_valid``. Once high,
``strm_valid`` stays high with ``strm_data`` unchanged until the word is taken,
except at a core reset. Words leave in FIFO order, each once, and a sink that
holds ``strm_ready`` high takes one word a cycle. ``strm_data`` has no meaning
while ``strm_valid`` is low. The register loads a new word only while
``STREAM_EN`` is set, and ``strm_valid`` is low while ``clk_core`` is in reset.

Requests that meet
------------------

Host access and core update of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A read of a register that the core updates (STATUS, CORE_TIME, the lane
  registers, SCHED_COUNTS, MEAS_COUNT, the PSS peaks, the job results, R_TRS,
  R_SSB, the loop state and the prompt copies) returns the value of one cycle
  of the access, from before or after an update in that cycle. All fields of one
  32-bit word come from that one cycle, so a PSS peak or a job result always pairs
  its two fields correctly.
* Two reads are two cycles. LANEn_SYNC_TS and LANEn_SYNC_TIME, the loop state
  words of an enabled beam, the two prompt halves and the two halves of a
  beam-state word can each straddle an update. The host reads a beam's loop state
  whole while it is disabled, or reads the burst count in FLAGS before and after.
* The global RW registers and BEAM_CFG are written only by the host. The loop
  state, R_TRS and R_SSB are written by the host only while the beam is disabled
  and by the core only while it is enabled, so the two never write one register
  in one cycle.
* Counters are never written or cleared by the host (see "Counters").
* A PSS_CTRL write clears both peaks. A peak update in the cycle of the clear is
  lost, and results that arrive after it update the peaks as usual.

Replica memories
~~~~~~~~~~~~~~~~

The correlator lanes read ``u_trs_rep_*`` in fixed turns, one lane per cycle in
slots 3 to 18 of each sample period, and channel B reads ``u_dmrs_rep_*`` at most
once a step. These reads go first. An AHB access to a replica takes a cycle in
which nothing else reads that macro, which comes within 16 cycles on a TRS
replica and within one cycle on a DMRS replica. A write takes two such cycles,
one to read the 64-bit word and one to write it back with the new half, and
nothing else writes a replica in between, so no data is lost.

A lane or channel B read granted before the write cycle gets the old word, and
one granted after it the new word, with one half changed per AHB write. The order is free,
so a burst or beam job in progress may use old, new and half-changed words. A
beam's replicas are therefore changed only while the beam is disabled, which
ends its TRS burst, and no beam job of it is queued or running.

PSS replica
~~~~~~~~~~~

Channel P reads the PSS replica table at every step of a search. A host write
takes effect on the next cycle, so a search in progress may use old and new words.
The table is changed only while STATUS bit 0 is clear.

Burst buffers
~~~~~~~~~~~~~

Each burst buffer serves the window writer first, then channel P, channel B and
the host. A host read waits for a cycle in which none of them uses that macro,
which comes within a few cycles because each of them uses a macro at most a few
times a sample period. A read of a word in the cycle in which the writer writes
it returns the word from before or after that write, whichever cycle the read
took. The host reads a slot after its window is done to get whole contents.

Beam state
~~~~~~~~~~

The beam-state accumulate has the read port first, for TRS records and for the
loop update. A host read takes a cycle in which neither uses the port, and
returns the word with every record accepted before that cycle added in, through
the same bypass as the accumulate. The host reads a beam's taps after its
measurement record to get the sums of one burst.

Loop state
~~~~~~~~~~

The loop processor's beam select serves TRS records first, then the loop update,
and a host read takes a cycle in which neither uses it. A loop update writes
THETA0 to FLAGS of a beam in one cycle, and a prompt copy writes both halves in
one cycle, so a read returns each word whole, from before or after the update.

Measurement FIFO
~~~~~~~~~~~~~~~~

* The stream and the host never take one word. In every cycle ``STREAM_EN``
  decides which side may take one, and a change of ``STREAM_EN`` and a MEAS_LO
  read are separate AHB accesses, which never fall in one cycle.
* A word held in the stream output register when ``STREAM_EN`` clears stays there,
  valid, until the sink takes it. Until then MEAS_LO returns 0 and pops nothing.
* Switching ``STREAM_EN`` between the words of a record splits the record between
  the two sides. The host switches it only while MEAS_COUNT reads 0, or at a
  record boundary that it has counted.
* A MEAS_LO read and a record word arriving in one cycle both take effect. A
  record's words are all in the FIFO within three cycles of its first, which is
  less than one AHB access.
* When more than 12 words are waiting as a record starts, the record is dropped
  whole and counted, and the words already in the FIFO stay.

Windows, slots and write channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Windows that fall due together open one per cycle in beam order. A host window
  takes the next cycle in which no beam opens one.
* An SSB window takes the lowest free slot of the beam's reference antenna that
  SLOT_RESERVE does not keep. With no such slot it is not opened and is counted,
  and R_SSB still advances.
* A window that finds all four write channels busy is refused and counted. A
  refused SSB window frees its slot, and its beam gets no beam job for that SSB.
* Setting a SLOT_RESERVE bit does not stop a beam that already holds the slot. The
  slot is kept from new SSB windows once that beam's job has ended.

Resets of one domain
--------------------

Each domain has its own reset synchronizer, and each domain that shares a FIFO or
the handshake with another sees the other's reset through a second
synchronizer of its own. The partners are the core and each lane, and the core
and ``hclk``. Counted in edges of the receiving clock after the pin changes, the
synchronizer output changes at:

================================ =================================== ================================
where it is seen                 asserted                            released
================================ =================================== ================================
its own domain                   at once (registers at the 1st edge) 2nd or 3rd edge
a partner domain                 2nd or 3rd edge                     3rd or 4th edge
================================ =================================== ================================

The registers behind it take the change at the following edge. The later edge
of each pair applies when the pin changes too close to an edge for the
synchronizer to see it there. A pulse shorter than a clock period is still seen.
While a domain is in reset its ports accept no transfer.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

* Every core register takes its reset value. The sample time restarts, beams and
  lanes are disabled, STREAM_EN is clear, the measurement FIFO is empty and
  ``strm_valid`` is low. The PSS replica table, loop state, job results, PSS peaks
  and counters are 0. The beam state, replicas and burst buffers keep their
  contents.
* Both lane FIFOs are held in reset on both sides, and their contents are lost.
  Each read side stays in reset until its write side has taken the reset, so no
  word written before the reset is taken after it (Ranging receiver
  specification, section "Lane receiver"). Each lane keeps its sample count.
  After the reset, each lane must be enabled again and resynchronizes at its next
  sync sample.
* A lane whose clock is stopped through the reset, or has not run since the
  lane's reset at power-up, keeps its read side in reset until its clock runs
  and its write side has taken the reset. Until then the lane is not live, its
  antenna is zero and its registers read 0. The sample time runs on from the
  other lane, or from the pacer alone if no lane is live.
* An AHB access whose address phase falls in the reset ends with ERROR and has
  no effect. An access pending when the reset arrives ends with ERROR, and was
  carried out once before the reset or not at all. If its acknowledge reached
  the slave before the slave saw the reset, it ends OKAY, it took effect before
  the reset, and a read returns its data. A write that reached an SRAM before
  the reset stays there. No access is carried out after the reset unless its
  address phase came after the slave saw the reset end (Ranging receiver
  specification, section "Handshake across a reset").
* The first access after the reset may wait a few more ``hclk`` cycles, because
  the core side takes requests only from its 16th cycle out of reset.
* These outcomes hold for pulses of at least 0.3 ns (Project checks, section
  "Core reset pulse").

``hresetn`` alone
~~~~~~~~~~~~~~~~~

* From the second ``hclk`` edge of the reset the AHB slave is idle, with
  ``hreadyout`` high, ``hresp`` low and ``hrdata`` 0. At the first edge it is
  idle too, except that an ERROR response whose first cycle came before that edge
  gives its second cycle there (``hreadyout`` and ``hresp`` high), as AHB-Lite
  requires. At power-up ``hresp`` can likewise be high at the first edge. A
  pending access is abandoned, so the bus master is expected to be in reset too.
  An address phase taken during the reset gets a two-cycle ERROR.
* The core side clears its half of the handshake. An access that the core had
  taken before it saw the reset is carried out, and its response is lost. The
  core never takes an access at the edge at which it first sees the reset. A
  MEAS_LO read carried out in this way pops its word, which no one receives. An
  access that the core had not taken is dropped.
* Core state, the stream and the lanes are unchanged.

``rx0_rst_n`` or ``rx1_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane's sample count, deserializer and FIFO write side are reset, and the
  core holds the read side of its FIFO in reset until the write side has taken
  the reset, so the words in the FIFO are lost and none written before the reset
  is taken after it. The lane's registers (LANEn_OFFSET to LANEn_ERRORS) read 0
  and its STATUS bits are clear.
* The lane's own synchronizer asserts the reset at once and the core's partner
  synchronizer sees any pulse of at least 0.3 ns, so these outcomes hold for
  such pulses at any phase of either clock.
* The lane's antenna is zero from its reset until the lane relearns its offset.
  After the release the lane counts from its first frame start, so its timestamps
  start again from 0. It relearns its offset at its next sync sample, from the
  other lane's sync sample of the same instant if that lane is synchronized.
* The other lane, the sample time, the scheduler and every beam go on. Beams take
  zero from that antenna for the periods in between, so a beam whose reference
  antenna it is may coast.

First accesses after a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in rising ``hclk`` edges after the pin rises, an address phase gets:

============================== =============== =============== ==================
reset released                 ERROR           either          normal response
============================== =============== =============== ==================
``hresetn``                    edges 1 and 2   edge 3          edge 4 and later
``core_rst_n``                 edges 1 to 3    edge 4          edge 5 and later
``rx0_rst_n``, ``rx1_rst_n``   none            none            every edge
============================== =============== =============== ==================

An access in the first ``hclk`` cycle after ``hresetn`` rises therefore ends with
ERROR and has no effect. Where the table gives "either", the response matches the
effect: OKAY with the access done, or ERROR with nothing done.
