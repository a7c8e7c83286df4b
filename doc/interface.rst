Ranging receiver interface
==========================

These notes give what is seen at the ports and in the registers of
``ranging_rx``, fully enough to verify the block from them. The arithmetic behind
the figures is in the specification.

Ports
-----

============================ ====== ======== ================ ==================================================
port                         dir    width    clock            use
============================ ====== ======== ================ ==================================================
``rx0_clk``                  in     1        (clock)          lane 0 forwarded clock, 245.76 MHz, both edges used
``rx0_data``                 in     3        ``rx0_clk``      lane 0 data, DDR, centre aligned
``rx0_frame``                in     1        ``rx0_clk``      lane 0 frame strobe, DDR
``rx0_rst_n``                in     1        async            lane 0 reset, active low
``rx1_clk``, ``rx1_data``,   in     1, 3,    ``rx1_clk``      lane 1, as lane 0
``rx1_frame``, ``rx1_rst_n``        1, 1
``clk_core``                 in     1        (clock)          core clock, 1228.8 MHz
``core_rst_n``               in     1        async            core reset, active low
``hclk``                     in     1        (clock)          AHB clock, 400 MHz
``hresetn``                  in     1        async            AHB reset, active low
``hsel``                     in     1        ``hclk``         AHB-Lite slave select
``haddr``                    in     16       ``hclk``         byte address
``htrans``                   in     2        ``hclk``         IDLE, BUSY, NONSEQ, SEQ
``hwrite``                   in     1        ``hclk``         1 for a write
``hsize``                    in     3        ``hclk``         must be 2 (word)
``hwdata``                   in     32       ``hclk``         write data, in the data phase
``hready``                   in     1        ``hclk``         bus ready
``hrdata``                   out    32       ``hclk``         read data
``hreadyout``                out    1        ``hclk``         slave ready
``hresp``                    out    1        ``hclk``         0 OKAY, 1 ERROR
``strm_data``                out    64       ``clk_core``     measurement word
``strm_valid``               out    1        ``clk_core``     word valid
``strm_ready``               in     1        ``clk_core``     sink ready
``scan_clk``                 in     1        (clock)          scan shift clock, 100 MHz
``scan_en``                  in     1        ``scan_clk``     scan shift enable
``test_mode``                in     1        static           selects ``scan_clk`` at every domain root
``scan_in``                  in     16       ``scan_clk``     chain inputs
``scan_out``                 out    16       ``scan_clk``     chain outputs
============================ ====== ======== ================ ==================================================

In functional use ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is 0
until the chains are stitched in the layout.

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

Each lane counts complete samples from its reset with a 32-bit count, and the
timestamp of a sample is its count: the first sample after reset is 0. The count
is never cleared by a sync sample. A sample is written into the lane's FIFO, with
its timestamp, at the second rising edge after the rising edge that sampled its
unit interval 6, whatever the phase of ``clk_core``.

Timing at the lane pins: unit interval 2034.5 ps, centre aligned, data and frame
valid 300 ps either side of every clock edge.

Core sample time and pairing
----------------------------

The core keeps a 32-bit sample time, cleared by ``core_rst_n`` only, which advances
once per sample period, paced by the lanes (19 to 24 cycles, nominally 20). The
first sync sample that a lane sees after it is enabled and out of reset sets its
offset between timestamp and core time, so that samples taken at one ADC
instant on both lanes carry one core time. Before that, or while the lane is
disabled or in reset, the lane's antenna reads as zero. ``LANEn_OFFSET``,
``LANEn_SYNC_TS`` and ``LANEn_SYNC_TIME`` show the result: for a synchronized lane,
timestamp minus offset equals core time for every sample.

AHB-Lite slave
--------------

The slave takes single 32-bit word accesses. ``hsize`` other than 2, or an address
with ``haddr[1:0]`` not 0, ends with a two-cycle ERROR response and has no effect.
IDLE and BUSY transfers get a zero-wait OKAY. Every other access crosses into
``clk_core``, so ``hreadyout`` is low for the handshake, typically 6 to 10 ``hclk``
cycles, and the slave takes one access at a time. A write to a read-only address
or to an unmapped address is ignored with OKAY, and a read there returns 0.

An access ends with a two-cycle ERROR response when ``clk_core`` is in reset at
its address phase or when a core reset arrives while it is pending. Registers are
then unchanged, but a write that reached an SRAM before the core reset stays
there. An address phase in the two ``hclk`` cycles after ``hresetn`` rises also ends
with ERROR, because the slave is still leaving its own reset. The hclk side sees
the core reset through a synchronizer, so an access whose address phase falls
within four ``hclk`` cycles after ``core_rst_n`` rises may end either way; later
accesses complete normally.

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

Global registers
~~~~~~~~~~~~~~~~

======== ================== ====== ============ ======================================================
offset   name               access reset        fields
======== ================== ====== ============ ======================================================
0x000    ID                 RO     see fields   [31:16] 0x5258, [15:8] 1, [7:0] ``CORR_LANES``
0x004    CTRL               RW     0            [0] STREAM_EN, [1] LANE0_EN, [2] LANE1_EN
0x008    REQ_SHIFT          RW     0            [2:0] requantizer shift, values above 4 act as 4
0x00C    CP_LEN             RW     18           [5:0] cyclic prefix dropped per SSB symbol
0x010    TRS_OFFSET_0       RW     0            [19:0] TRS symbol 0 offset from the burst reference
0x014    TRS_OFFSET_1       RW     2192         [19:0]
0x018    TRS_OFFSET_2       RW     30720        [19:0]
0x01C    TRS_OFFSET_3       RW     32912        [19:0]
0x020    P_TRS              RW     1228800      [31:0] TRS burst period in samples
0x024    P_SSB              RW     1228800      [31:0] SSB period in samples
0x028    LEAD               RW     256          [15:0] how far ahead a window is opened
0x02C    DISC_SHIFT         RW     0            [3:0] beam-state shift before vectoring
0x030    DLL_SHIFT          RW     0            [4:0] shift of the early-late power difference
0x034    KP_C               RW     0            [4:0] carrier proportional gain, as a left shift
0x038    KI_C               RW     0            [4:0] carrier integral gain
0x03C    CLAMP_C            RW     0x7FFFFFFF   [30:0] carrier integrator limit
0x040    KP_D               RW     0            [4:0] code proportional gain
0x044    KI_D               RW     0            [4:0] code integral gain
0x048    CLAMP_D            RW     0x7FFFFFFF   [30:0] code integrator limit
0x04C    PLL_ENTRY          RW     0x0400       [15:0] FLL error below which the PLL is used
0x050    LOCK_MIN           RW     0            [15:0] least prompt magnitude for an update
0x054    COAST_LIMIT        RW     8            [7:0] bursts a beam may coast before it is unlocked
0x058    BEAM_EN            RW     0            [15:0] beam enables
0x05C    SLOT_RESERVE       RW     0            [15:0] burst-buffer slots kept for the host
0x060    SEARCH_CTRL        WO     -            [3:0] slot, [4] 1 search mode, 0 SSB mode: opens a window at SEARCH_T0
0x064    SEARCH_T0          RW     0            [31:0] start time of a host window
0x068    PSS_CTRL           WO     -            [3:0] slot, [15:8] passes: clears both peaks and starts a search
0x06C    PSS_START          RW     0            [15:0] first base hypothesis
0x070    STATUS             RO     0            [0] search busy, [1] beam job busy, [5:2] write channels busy,
                                                [9:8] lanes live, [11:10] lanes synchronized
0x074    CORE_TIME          RO     0            [31:0] core sample time
0x078    LANE0_OFFSET       RO     0            [31:0]
0x07C    LANE1_OFFSET       RO     0            [31:0]
0x080    LANE0_SYNC_TS      RO     0            [31:0] timestamp of the last sync sample taken
0x084    LANE1_SYNC_TS      RO     0            [31:0]
0x088    LANE0_SYNC_TIME    RO     0            [31:0] core time of that sample
0x08C    LANE1_SYNC_TIME    RO     0            [31:0]
0x090    LANE0_COUNTS       RO     0            [31:16] missing, [15:0] dropped (saturating)
0x094    LANE1_COUNTS       RO     0
0x098    LANE0_ERRORS       RO     0            [31:16] samples lost (timestamp gaps), [15:8] sync mismatch, [7:0] late
0x09C    LANE1_ERRORS       RO     0
0x0A0    SCHED_COUNTS       RO     0            [31:16] windows skipped, [15:0] opens refused
0x0A4    MEAS_COUNT         RO     0            [4:0] records' words waiting, [31:16] words dropped
0x0A8    MEAS_LO            RO     0            pops the next word and returns bits 31:0
0x0AC    MEAS_HI            RO     0            bits 63:32 of the word popped by the last MEAS_LO
0x0B0    PSS_PEAK_0         RO     0            [31:16] hypothesis, [15:0] magnitude, antenna 0
0x0B4    PSS_PEAK_1         RO     0            antenna 1
======== ================== ====== ============ ======================================================

Counters saturate. The lane counts are cleared by the core reset and by the
lane's own reset.

PSS replica
~~~~~~~~~~~

Word ``w`` at 0x0200 + 4w holds samples 8w to 8w+7, sample ``j`` in bits 4j+3 to
4j, the I code above the Q code. Code ``v`` stands for the value ``2v - 3``.

Beam configuration and loop state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beam ``m`` has its configuration at 0x1000 + 64m and its loop state at
0x2000 + 64m. Both may be written only while its ``BEAM_EN`` bit is 0, and writes
at other times are ignored. Reads are always allowed and return a value that the
register held during the access.

====== ============ ====== ==========================================================================
offset name         access fields
====== ============ ====== ==========================================================================
0x1000 BEAM_CFG     RW     [0] REF_ANT, [2:1] comb phase, [3] SSB_EN, [4] TRS_EN
0x1004 R_TRS        RW     [31:0] nominal reference of the next TRS burst
0x1008 R_SSB        RW     [31:0] nominal reference of the next SSB
0x2000 THETA0       RW     [31:0] carrier phase at T0, cycles times 2^32
0x2004 FREQ         RW     [31:0] carrier frequency, cycles per sample times 2^32, signed
0x2008 IC           RW     [31:0] carrier integrator
0x200C TAU0         RW     [31:0] code phase at T0, samples times 2^16, signed
0x2010 RHO          RW     [31:0] code rate, samples per sample times 2^32, signed
0x2014 ID           RW     [31:0] code integrator
0x2018 T0           RW     [31:0] time of the last update
0x201C FLAGS        RW     [0] locked, [1] pll, [15:8] coast count, [23:16] burst count
0x2020 P1_0_I       RO     prompt copy, antenna 0, I
0x2024 P1_0_Q       RO     prompt copy, antenna 0, Q
0x2028 P1_1_I       RO     prompt copy, antenna 1, I
0x202C P1_1_Q       RO     prompt copy, antenna 1, Q
====== ============ ====== ==========================================================================

The other offsets of each 64-byte block read 0.

Job results, beam state, replicas and burst buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Beam job results: 0x2800 + 16m + 4(q-1) for SSB symbol q = 1 to 3 holds
  [31:16] phase and [15:0] magnitude of ``D(m, q)``.
* Beam state: word ``w`` of ``u_beam_state_a`` is at 0x3000 + 0x400a + 8w (Q, bits
  31:0) and + 4 (I, bits 63:32). Word ``w`` is beam ``w div 8``, tap ``w mod 8``.
* TRS replicas: word ``w`` of ``u_trs_rep_q`` at 0x4000 + 0x800q + 8w (bits 31:0)
  and + 4 (bits 63:32). Beam ``m`` uses words 16m to 16m+15.
* DMRS replicas: word ``w`` of ``u_dmrs_rep_(q-1)``, for SSB symbol q = 1 to 3, at
  0x6000 + 0x800(q-1) + 8w and + 4.
* Burst buffers: word ``w`` of ``u_burst_buf_k`` at 0x8000 + 0x1000k + 16w + 4i for
  bits 32i+31 to 32i.

Requests that meet
------------------

* AHB and the correlators on a replica SRAM: lane and job-engine reads go first,
  and the AHB access waits for a free cycle, which comes within 20 cycles.
  A beam's replica may be changed only while the beam is disabled and no search
  is running. Otherwise the order is free, and a burst in progress may use old
  and new words.
* AHB and the window writer on a burst buffer: the writer goes first. A read of
  a slot that is being written returns a word from before or after that write.
* AHB and the loop processor on beam state: the accumulate has the read port
  first, and AHB waits for a free cycle. A read returns the word as it was on
  some cycle of the access, so read a beam's taps after its measurement record.
* AHB and the loop processor on loop state: loop state is written by AHB only
  while the beam is disabled, and a disabled beam is never updated, so the two
  never meet. A read during an update returns each word whole.
* AHB and the stream on the measurement FIFO: ``STREAM_EN`` decides. With it set,
  MEAS_LO returns 0 and pops nothing. With it clear, the stream output holds
  ``strm_valid`` low, except that a word already in the output register when
  ``STREAM_EN`` clears stays valid until it is taken.
* Windows due together: the scheduler opens them one per cycle in beam order. A
  host window (SEARCH_CTRL) waits for the next cycle in which no beam opens one.
* Write channels and slots: an open request with no free channel or slot is
  refused and counted in SCHED_COUNTS, and the beam's window is skipped.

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
3     [63:48] PLL error, [47:32] FLL error, [31:16] DLL error, [15:0] prompt magnitude of the other antenna
===== ===============================================================================================

The FIFO holds 16 words, the word on the stream port among them. A record that
does not fit whole is dropped, and MEAS_COUNT counts its words. The loop
processor never waits for the FIFO, so a beam whose record is dropped is still
updated, and its loop state can be read over AHB.

Stream port
~~~~~~~~~~~

A word is transferred on each rising edge of ``clk_core`` at which ``strm_valid``
and ``strm_ready`` are both high. ``strm_data`` is stable while ``strm_valid`` is
high and ``strm_ready`` low. Words leave in FIFO order, each once. The port holds
``strm_valid`` low while ``clk_core`` is in reset, and raises it only while
``STREAM_EN`` is set.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset.

* ``core_rst_n`` alone: every core register returns to its reset value, so the
  sample time restarts at 0, beams are disabled, the measurement FIFO is empty and
  ``strm_valid`` is low. Both lane FIFOs are held in reset, and each lane
  resynchronizes at its next sync sample. A pending AHB access, and any access
  during the reset, ends with ERROR. The lanes keep their counts.
* ``hresetn`` alone: the AHB slave returns to idle. The core side clears its half
  of the handshake. A write that had reached the core before the reset is
  carried out, and its response is lost. Core state is unchanged.
* ``rx0_rst_n`` or ``rx1_rst_n`` alone: that lane's count restarts at 0 and both
  sides of its FIFO are held in reset. Its antenna reads as zero until its next
  sync sample after the reset, when it relearns its offset. The other lane, the
  sample time and every beam go on undisturbed.
