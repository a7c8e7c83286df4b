Ranging receiver design review
==============================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. Every one was fixed in the plan
before the specification was written. Pacing the sample periods by the lane FIFOs
changed the architecture later, so a second review worked that change and five
further cases through the plan in the same way.

The last column names the test or run that covers each fix. Testbench runs are
named by their ``+test=`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A lane's 16 TRS entries become final in slots 0 to 15 of the last sample
       of a segment and are reused 20 cycles later, while the dump port takes
       one sum a cycle. Two lanes that close a segment in the same period need
       32 dump cycles within 20. With 16 TRS windows aligned, about 235 of the
       256 sums were lost.
     - serious
     - Lane ``k`` closes its segments at ``T mod 64 = floor(64 k / CORR_LANES)``,
       so no two lanes close within two periods, and a window that opens between
       boundaries starts with a short segment. The closing lane holds the dump
       port for its 16 consecutive cycles.
     - ``+test=workload`` opens every TRS window in one sample period and checks
       every tap sum against the reference model.
   * - R2
     - While a TRS window was open all 16 accumulator entries were in use, so a
       burst job had no entry, and its sums had nowhere to go but the TRS
       beam-state words. The peak of 256 TRS and 48 PSS MACs could not run.
     - serious
     - The accumulator file has 20 entries, one for each slot. Job sums go to a
       job result store in flops and never into beam state.
     - ``+test=workload`` runs a PSS search during every TRS window, and
       ``FIGURE macs_per_sample`` counts only MACs whose results were checked.
   * - R3
     - The stored TRS replica was reused over the four comb periods of a symbol
       without the factor ``j^c`` between them. For comb phases 1 to 3 the four
       periods cancel and every tap holds only noise.
     - serious
     - Each beam has a 2-bit comb phase, and the lane swaps and negates the
       replica components at every 512-sample boundary.
     - ``+test=workload``, whose 16 beams use comb phases 0, 1, 2 and 3.
   * - R4
     - A frequency loop driven by the prompt phase from burst to burst pulls in
       only ±1/(2T), which is ±25 Hz for bursts 20 ms apart. A Doppler of 233 Hz
       then locks 250 Hz off, and the reported frequency is wrong.
     - serious
     - The FLL uses the change of prompt phase within a burst. The prompt after
       the first half of the burst is copied into loop state, and the second
       half is the total less that copy, 0.5 ms later, which pulls in about
       ±1 kHz. Phase from burst to burst is used only once the error is well
       inside ±1/(2T).
     - ``+test=pacing`` with carrier offsets of plus and minus 233 Hz and the
       frequency checked.
   * - R5
     - The lane clock gates were closed in the reset state, so the gated flops
       never saw their synchronous reset. Idle lanes stayed unknown in four-state
       simulation, and a core reset in mid-traffic left stale flags in them.
     - serious
     - Each correlator lane's clock gate is forced open while ``core_rst_n`` is
       asserted and for 4 cycles after it.
     - Four-state reset simulation with every lane idle. ``+test=reset_core`` in
       mid-traffic.
   * - R6
     - The handshake between ``hclk`` and ``clk_core`` used toggles, which fall
       out of step when one side is reset alone. A core reset replayed the last
       access, an access in flight ended OKAY although it was never done, and an
       ``hclk`` reset issued an access that was never requested.
     - serious
     - A four-phase level handshake whose idle state is the reset state of both
       sides. Each side sees the other's reset through a reset synchronizer. An
       access pending at a core reset ends with ERROR, and an acknowledge that
       matches no request is ignored.
     - ``+test=reset_core`` and ``+test=reset_domains``, each with the reset after
       an odd and after an even number of accesses, with an access pending, and
       with an access in the first cycle after release.
   * - R7
     - A sync sample cleared the lane counters, which were also the scheduler's
       time base. A lane reset or a lost frame moved every beam's window times,
       and a core reset alone could wait for a sync sample without end.
     - serious
     - Lane counts run free and are never cleared by a sync sample. The front end
       pairs samples on count minus a learned offset, and the core owns the
       sample time, which only ``core_rst_n`` clears. The transceiver sends a
       sync sample on both lanes every 10 ms, as an interface assumption.
     - ``+test=reset_domains`` resets each lane alone in mid-traffic with beams
       tracked, ``+test=reset_core``, and ``+test=lane_timing`` with the lanes started
       at different counts.
   * - R8
     - The core area was too small. The plan's own flops came to about 23,000,
       and 25,000 after the fixes of R2 and R4. Their scan flops alone took
       8,400 µm² against 8,000 µm² allowed for every cell, so the floorplan would
       have started at 63%.
     - serious
     - A budget of 25,000 flops and 11,500 µm² of cells, which gives a core of
       about 50,000 µm². ``CORR_LANES`` is set from the first synthesis, and the
       outline is derived again from it.
     - Cell and flop counts of the first synthesis in the run records, and the
       utilization check on the floorplan.
   * - R9
     - The single-cycle accumulate wrote the regfile directly. Its 50 ps setup
       with the 10% derate, and the hold buffers that its pins need, left about
       5 ps, which a placed 32-bit adder cannot meet.
     - serious
     - The cycle ends at the write register, which is also the bypass register,
       and the regfile is written from it on the next cycle. The bypass covers
       both writes in flight. The adder is a prefix adder and may use SLVT cells.
     - Setup at SS on the accumulate path of the placed design.
       ``+test=workload`` checks every beam-state word against the model. Sums
       to one word on consecutive cycles cannot be made from the ports, because
       a beam's segments close 64 periods apart, so the bypass cases rest on the
       loop processor's own unit simulation, which is not part of the bench.
   * - R10
     - The stream outputs seemed to fail. 813.8 ps less the 360 ps budget and
       25 ps of uncertainty left about 61 ps after 350 ps of derated insertion,
       because the plan had not said where a port budget starts.
     - serious, closed by a definition
     - Port budgets count from the mean clock arrival at the registers, since the
       chip's tree clocks the far end at the same latency. Registers on port
       paths sit within 40 ps of that mean.
     - Port budgets and port register skew in the sign-off timing check, mode
       ``func``.
   * - R11
     - With ``strm_ready`` registered, the output register has to decide before
       it sees the ready that takes its word, so words are lost or sent twice
       under back-pressure.
     - serious
     - The output register loads whenever ``strm_valid`` is low or ``strm_ready``
       is high. ``strm_ready`` drives only that load enable, through a buffer
       tree.
     - ``+test=stream`` with random ``strm_ready``, every word received once and
       in order.
   * - R12
     - A falling-edge capture flop late in a chain takes the bit that the
       rising-edge flop before it has just loaded, so the chain loses a stage.
     - minor
     - The falling-edge flops come first in their chain, straight after
       ``scan_in``.
     - Scan shift simulation through every chain, with each chain's length
       checked.
   * - R13
     - Power straps on M5 and M6 would take layers that are given to signals, in
       the crowded middle strip.
     - minor
     - Power is on the M1 and M2 rails and the M8 and M9 mesh only, joined by via
       stacks. The SRAMs' M4 stripes are reached by via stacks from M8.
     - Routing layer check on the placed design. Static IR drop in sign-off.
   * - R14
     - The requantization settings were shown crossing into the lane clocks,
       although requantization runs in ``clk_core``. A multi-bit setting passed
       through separate bit synchronizers can be seen wrong for a cycle.
     - minor
     - The settings stay in ``clk_core``. Only the lane enable crosses.
     - Clock-domain crossing check in sign-off.
   * - R15
     - AHB and the stream both drained the measurement FIFO, so a 64-bit entry
       could be split between two 32-bit reads and the stream's records lost
       words.
     - minor
     - ``STREAM_EN`` selects the one side that drains the FIFO. AHB reads through
       a 64-bit holding register that the read of the low half loads.
     - ``+test=stream``, AHB reads with ``STREAM_EN`` set and clear while the
       stream is stalled and while it drains.

Second review
-------------

Two of the six cases held. The other four did not, and each was worked through
the design with a test of its own. TRS taps and burst jobs never share an
accumulator entry, because jobs use only entries 16 to 19, and a last short
segment is closed by the symbol end rule (``tests/accumulator_share_tb.sv``).
Host windows in search mode already give the 3.84 Msps stream without dropped
prefixes to a PSS search at any start time (``tests/search_window_tb.sv``). An
AHB write in the first two ``hclk`` cycles after ``hresetn`` rises ends with
ERROR and has no effect (``tests/ahb_release_tb.sv``). A record that does not fit
the measurement FIFO is dropped whole and counted, and the loops never wait for
it (``tests/meas_overflow_tb.sv``). The acquisition steps and the FIFO rule were
written into the specification and the interface notes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The fixed 20-cycle sample schedule cannot keep up with a lane clock that
       is slightly fast. A lane 20 ppm fast delivers a sample every 19.9996 core
       cycles, so a fixed 20-cycle period overflows the 8-entry FIFO in about
       6.5 ms. Each lost sample moves the sample time by 16.3 ns, or 4.9 m of
       range. Pacing by arrival alone would put slot 19 on slot 0 of the next
       period about once in 2,500 periods.
     - serious
     - Periods are paced by the FIFO fill and last 19, 20 or 21 to 24 cycles
       (Ranging receiver specification, section "Sample period pacing"). Slots
       0 to 18 run in every period, and slot 19 serves only the beam-job
       channel, which paces itself, so no sample or sum is lost. The scheduler,
       the dumps and the loop filters work on the sample time, never on cycle
       counts.
     - ``+test=pacing`` with the lane clocks fast and slow.
   * - S2
     - A partner domain's reset changed asynchronously at logic that keeps
       running. The partner synchronizers' outputs fed the FIFO read sides'
       synchronous resets and the AHB and handshake state machines directly. A
       lane reset near a core clock edge could leave a lane's ready or live flop
       metastable while it drives the period start, and so the 32-bit sample
       time, which only a core reset clears. An ``hresetn`` assertion as the core
       finished an access could leave ``hs_ack`` set with the core handshake
       idle, and the next access then hung. A core reset could split the AHB
       state and end a pending access OKAY. RTL simulation cannot show this.
     - serious
     - Only the first stage of a partner synchronizer is cleared
       asynchronously, and two plain flops of the receiving clock follow it
       (Ranging receiver specification, section "Clocks, resets and modes").
       Release moves from the second to the third edge.
     - ``make partner-reset``, a structural check of the elaborated RTL, which
       failed on 12 direct loads before the fix and passes with it. With the
       fix every bench run, the four-state reset simulation and
       ``make ahb-release`` pass.

Review of ECO 1
---------------

The fix for the core reset replay of release 1.0 was reviewed before its patch
was laid out, from the requirements and the specification's sections on resets,
the handshake and its crossings alone. Cases were worked edge by edge,
with each synchronizer taking either of its two edges, over ``core_rst_n`` pulses
of 0.4 to 12 ns, ``hresetn`` alone, both resets together and staggered, reads
that pop and command writes. They were also run in a stand-alone simulation of
the two handshake halves with their synchronizers, which drew random pulse
phases and delays and modelled a missed pulse. Cases E1, E5 and E6 were fixed
in the patch before its layout stage ran. E2 and E3 are left to a minimum
pulse, and E4 was a wrong sentence.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A core reset falls while the acknowledge of a read crosses back. The core
       reset clears ``hs_rdata``, and the AHB side, which has not yet seen the
       reset, completes the read with OKAY and returns 0. A popped ``MEAS_LO``
       word is lost. This was present in release 1.0 too (133 of 1,500 pulses
       in the stand-alone run).
     - serious
     - ``hs_rdata`` has no reset. It is loaded only when an access completes and
       read only after an acknowledge.
     - ``make core-reset-pulse``, whose read trials require every OKAY
       read to return the register's value.
   * - E2
     - An ``hresetn`` pulse of under about 0.2 ns resets the AHB side but is
       missed by the core's partner synchronizer. The core finishes the access
       in hand and acknowledges it against the next access, whose response then
       carries the previous access's data.
     - serious, needs a glitch
     - Not changed in the ECO. The integration notes ask for pulses of at
       least 0.3 ns. Feeding each partner synchronizer from its domain's own
       synchronized reset would remove the limit, but adds a reset crossing
       between clocks and was left for a later release.
     - None. The simulator cannot miss a pulse, and the stand-alone run
       modelled it.
   * - E3
     - The same for a ``core_rst_n`` pulse of under about 0.27 ns that the AHB
       side misses: a pending access is carried out again after the reset and
       ends OKAY. The first text of the fix gave 0.25 ns, with the recovery
       term left out.
     - minor
     - The minimum pulse is 0.3 ns for both resets, derived in the
       specification (section "Handshake across a reset").
     - None, as E2.
   * - E4
     - The first text said that the AHB side raises no new request after the
       pin falls. An address phase at the 1st or 2nd ``hclk`` edge after the
       fall still raises ``hs_req`` for one cycle.
     - minor
     - The text now says so. The request is dropped by the 4th edge, before the
       core side is armed.
     - ``make core-reset-pulse`` draws address phases at those edges.
   * - E5
     - The first text counted the first level taken as sampled at the 15th or
       16th edge after the rise. It is the 16th or 17th, and the bound holds
       for ``hclk`` periods up to about 3.0 ns, not 2.8 ns.
     - minor, on the safe side
     - Text corrected.
     - ``make core-reset-pulse`` with ``+late_edges``; an 11-cycle count
       fails it (``make core-reset-pulse-fails``).
   * - E6
     - The core takes a request at the very edge at which it first sees
       ``hresetn``, which then abandons it: the access is carried out and its
       response lost, although the text said no request from before the reset
       is taken after it (50 of 1,500 ``hresetn`` pulses).
     - minor
     - ``request_armed`` also needs the core's view of ``hresetn`` released.
     - ``make core-reset-pulse`` (``hresetn`` trials).

Review of the power plan
------------------------

The power plan of release 2.0 (specification, section "Power") was reviewed
before any RTL or flow change, from the requirements and the specification's
sections on clocks, resets, the handshake and power, the floorplan notes on the
clock trees, and the RTL and flow of release 1.1. Cases were worked with the
kit's Liberty tables and with static timing of release 1.1's routed database
(r16). P1, P3, P4 and P5 were fixed in the plan before the RTL changed, and P2
and P6 were wrong figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - The wrapper's ``ICGx2_ASAP7_75t_R`` drives its registers directly, and
       the flow bars resizing of ICG cells. With 32 scan flops (15.3 fF) and
       no wire its output slew at TT is 69.8 ps, about 87 ps with wire, 158 ps
       for a 64-flop prompt gate and 125 ps at an SRAM clock pin, against the
       sign-off limit of 60 ps at TT. Every one of the 617 gates fails.
     - serious
     - The wrapper uses ``ICGx8DC_ASAP7_75t_SL``: 34.6 ps of delay and 48 ps
       of slew at SS with 35 fF.
     - ``signoff run --only clocks`` on the layout (clock-pin slew at TT).
   * - P2
     - The plan gave an enable a cycle less 30 ps of tree offset and 40 ps of
       ICG setup. With ``ICGx2`` the gate takes 87 to 98 ps at SS, and the
       setup of release 1.1's own lane gates is 58.8 to 61.0 ps, so 630 to
       643 ps were left, not 719.
     - minor
     - Figures corrected for the new cell, and the enable depth is stated.
     - Setup at SS to every ICG enable pin after the clock tree, in the run
       record.
   * - P3
     - The east region holds 278 of the gates, at the corners farthest from
       the root (279 µm). An ``ICGx2`` standing where a 36 to 50 ps leaf buffer
       stood adds about 50 ps there, so the insertion becomes about 384 ps,
       over the 350 ps limit.
     - serious
     - The faster cell of P1, about as fast as the leaf buffers that it
       replaces. The insertion at the far corner is read at the clock tree
       stage.
     - The clock tree check (``clk_core`` insertion and skew at SS) and
       ``signoff run --only clocks,slack``.
   * - P4
     - An SRAM gate stands where the macro clock buffer (``BUFx12f``, 24.5 ps
       at FF) stood. ``ICGx2`` at FF with 28 fF takes 50.3 ps, so every macro
       input loses about 28 ps of hold. The worst path of release 1.1
       (``rep_wdata[51]`` into ``u_trs_rep_1``, +14.6 ps) would miss by 13 ps.
     - minor
     - The faster cell of P1 takes about the buffer's delay.
     - Hold at FF after the clock tree and on the routed layout
       (``signoff run --only slack``).
   * - P5
     - "Each stage loads on that stage's valid flop" is one edge late: a
       stage's data load on the same edge as its own valid flop, which is
       still low at that edge. A single NCO record would give its output from
       the next cycle's inputs. Stage 0 of both units has no valid flop: its
       load condition is the unit's input valid.
     - serious
     - Stage ``s`` is gated by ``valid_q[s-1]``, the valid that loads beside
       it, and stage 0 by the input valid, which is combinational.
     - ``+test=workload`` and ``+test=windows`` (isolated records compared
       with the reference model), and the mutants check.
   * - P6
     - Two figures disagreed with r16: the leaf buffers cost 0.43 µW a flop,
       not as much again as a flop, and the 65.0 mW of macro clock power holds
       2.2 mW of macro leakage.
     - minor
     - Text corrected. The totals stand: -93.8 mW in all, and -33.8 mW
       without the SRAM gates, which still meets 155 mW with a third of the
       SRAM saving.
     - The power check of release 2.0, set against these estimates.
