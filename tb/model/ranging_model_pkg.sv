// Reference model of the ranging receiver, evaluated once per sample period.
package ranging_model;

  // CORDIC ANGLES, FULL TURN 2^20
  localparam int CORDIC_ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                       652, 326, 163, 81, 41, 20, 10, 5};

  localparam int SYMBOL_SAMPLES = 2048;
  localparam int TAPS = 8;
  localparam int SLOT_SAMPLES = 1024;
  localparam int SSB_SYMBOL_SAMPLES = 256;
  localparam int PSS_SAMPLES = 128;
  localparam int PSS_HYPOTHESES = 48;
  localparam int PASS_STEPS = 175;
  localparam int JOB_STEPS = 768;

  // ARITHMETIC PRIMITIVES

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic signed [7:0] requantize(logic signed [11:0] x, int unsigned shift);
    int unsigned amount;
    int rounding;
    amount = shift > 4 ? 4 : shift;
    rounding = amount > 0 ? 1 << (amount - 1) : 0;
    // x + r at full precision, without a 12-bit wrap
    return 8'(clamp((int'(x) + rounding) >>> amount, -128, 127));
  endfunction

  function automatic void cordic_rotate(input logic signed [19:0] x, y, input logic [15:0] phi,
                                        output logic signed [21:0] xo, yo);
    logic [15:0] centered;
    logic [1:0] quadrant;
    logic signed [15:0] residual;
    int fold_x;
    int fold_y;
    logic signed [23:0] cx;
    logic signed [23:0] cy;
    logic signed [23:0] next_x;
    logic signed [19:0] z;

    // quadrant fold, multiply by (-j)^q
    centered = phi + 16'h2000;
    quadrant = centered[15:14];
    residual = phi - {quadrant, 14'b0};
    case (quadrant)
      2'd0: begin
        fold_x = x;
        fold_y = y;
      end
      2'd1: begin
        fold_x = y;
        fold_y = -int'(x);
      end
      2'd2: begin
        fold_x = -int'(x);
        fold_y = -int'(y);
      end
      default: begin
        fold_x = -int'(y);
        fold_y = x;
      end
    endcase

    cx = 24'(fold_x * 4);
    cy = 24'(fold_y * 4);
    z = 20'(-(int'(residual) * 16));

    // iterations
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = cx - (cy >>> i);
        cy = cy + (cx >>> i);
        z = z - 20'(CORDIC_ANGLE[i]);
      end else begin
        next_x = cx + (cy >>> i);
        cy = cy - (cx >>> i);
        z = z + 20'(CORDIC_ANGLE[i]);
      end
      cx = next_x;
    end

    xo = 22'(cx >>> 2);
    yo = 22'(cy >>> 2);
  endfunction

  function automatic void cordic_vector(input logic signed [19:0] x, y,
                                        output logic [21:0] mag, output logic [15:0] phase);
    logic signed [23:0] cx;
    logic signed [23:0] cy;
    logic signed [23:0] next_x;
    logic [19:0] z;

    // half-turn fold, negation at full precision
    if (x < 0) begin
      cx = 24'(-int'(x) * 4);
      cy = 24'(-int'(y) * 4);
      z = 20'h80000;
    end else begin
      cx = 24'(int'(x) * 4);
      cy = 24'(int'(y) * 4);
      z = 20'h0;
    end

    // iterations
    for (int i = 0; i < 16; i++) begin
      if (cy >= 0) begin
        next_x = cx + (cy >>> i);
        cy = cy - (cx >>> i);
        z = z + 20'(CORDIC_ANGLE[i]);
      end else begin
        next_x = cx - (cy >>> i);
        cy = cy + (cx >>> i);
        z = z - 20'(CORDIC_ANGLE[i]);
      end
      cx = next_x;
    end

    mag = 22'(cx >>> 2);
    phase = z[19:4];
  endfunction

  // clamp to the 20-bit two's complement range
  function automatic logic signed [19:0] disc_scale(logic signed [31:0] s, int unsigned disc_shift);
    return 20'(clamp(longint'(s >>> disc_shift), -524288, 524287));
  endfunction

  // CONFIGURATION MIRROR

  class model_config;
    int corr_lanes;
    int req_shift;
    int cp_len;
    int trs_offset[4];
    longint p_trs;
    longint p_ssb;
    int lead;
    int disc_shift;
    int dll_shift;
    int kp_c;
    int ki_c;
    int kp_d;
    int ki_d;
    longint clamp_c;
    longint clamp_d;
    int pll_entry;
    int lock_min;
    int coast_limit;
    int slot_reserve;
    bit beam_enable[16];
    bit ref_antenna[16];
    int comb_phase[16];
    bit ssb_enable[16];
    bit trs_enable[16];
    longint r_trs[16];
    longint r_ssb[16];
    bit trs_rep_i[4][16][512];
    bit trs_rep_q[4][16][512];
    int dmrs_rep_i[3][16][256];
    int dmrs_rep_q[3][16][256];
    int pss_rep_i[128];
    int pss_rep_q[128];

    // register reset values
    function new();
      corr_lanes = 16;
      req_shift = 0;
      cp_len = 18;
      trs_offset = '{0, 2192, 30720, 32912};
      p_trs = 1228800;
      p_ssb = 1228800;
      lead = 256;
      clamp_c = 64'h7FFFFFFF;
      clamp_d = 64'h7FFFFFFF;
      pll_entry = 'h400;
      lock_min = 0;
      coast_limit = 8;
      slot_reserve = 0;
    endfunction
  endclass

  // LOOP STATE OF ONE BEAM

  class loop_state;
    logic [31:0] theta0;
    logic [31:0] freq;
    logic [31:0] ic;
    logic [31:0] tau0;
    logic [31:0] rho;
    logic [31:0] id;
    logic [31:0] t0;
    logic [31:0] p1_i[2];
    logic [31:0] p1_q[2];
    int coast_count;
    int burst_count;
    bit locked;
    bit pll;

    function new();
      theta0 = 0;
      freq = 0;
      ic = 0;
      tau0 = 0;
      rho = 0;
      id = 0;
      t0 = 0;
      p1_i = '{0, 0};
      p1_q = '{0, 0};
      coast_count = 0;
      burst_count = 0;
      locked = 0;
      pll = 0;
    endfunction

    function loop_state copy();
      loop_state duplicate;
      duplicate = new();
      duplicate.theta0 = theta0;
      duplicate.freq = freq;
      duplicate.ic = ic;
      duplicate.tau0 = tau0;
      duplicate.rho = rho;
      duplicate.id = id;
      duplicate.t0 = t0;
      duplicate.p1_i = p1_i;
      duplicate.p1_q = p1_q;
      duplicate.coast_count = coast_count;
      duplicate.burst_count = burst_count;
      duplicate.locked = locked;
      duplicate.pll = pll;
      return duplicate;
    endfunction
  endclass

  typedef struct packed {
    logic [3:0] beam;
    logic [3:0] slot;
  } beam_job;

  // RECEIVER

  class receiver_model;
    model_config cfg;

    logic [63:0] meas_words[$];
    longint trs_macs;
    longint pss_macs;
    longint beam_job_macs;
    int windows_skipped;
    int opens_refused;

    // sample time
    bit started;
    logic [31:0] next_time;

    // decimators: [antenna][component][stage][age]
    int delay_line[2][2][4][7];
    int stream_768[2][2];
    int stream_384[2][2];
    bit valid_768;
    bit valid_384;

    // burst buffers
    logic signed [7:0] burst_i[16][SLOT_SAMPLES];
    logic signed [7:0] burst_q[16][SLOT_SAMPLES];

    // write channels
    bit channel_open[4];
    int channel_slot[4];
    bit channel_search[4];
    logic [31:0] channel_start[4];
    int channel_cp_len[4];
    int channel_beam[4];
    bit channel_started[4];
    int channel_count[4];

    // scheduler
    bit beam_on[16];
    logic [31:0] reference_trs[16];
    logic [31:0] reference_ssb[16];
    logic [31:0] correction[16];
    bit slot_busy[16];

    // TRS lanes
    bit trs_open[16];
    logic [31:0] trs_reference[16];
    int trs_entry_i[16][16];
    int trs_entry_q[16][16];
    bit segment_active[16];
    bit tap_active[16][TAPS];
    bit tap_first[16][TAPS];
    bit prompt_copy_due[16];
    bit burst_end_due[16];
    int replica_i[16][4][512];
    int replica_q[16][4][512];
    int replica_comb[16];

    // loop processor
    loop_state beam_loop[16];
    logic [63:0] state_word[2][128];
    logic [31:0] job_result[16][3];
    logic [31:0] peak[2];

    // beam jobs
    beam_job job_queue[$];
    bit job_active;
    beam_job job_current;
    int job_step;

    // PSS search
    bit search_active;
    int search_slot;
    int search_passes;
    int search_first;
    int search_pass;
    int search_step;

    function new(model_config cfg);
      this.cfg = cfg;
      trs_macs = 0;
      pss_macs = 0;
      beam_job_macs = 0;
      windows_skipped = 0;
      opens_refused = 0;
      started = 0;
      next_time = 0;
      valid_768 = 0;
      valid_384 = 0;
      job_active = 0;
      job_step = 0;
      job_current = '0;
      search_active = 0;
      search_slot = 0;
      search_passes = 0;
      search_first = 0;
      search_pass = 0;
      search_step = 0;
      peak = '{0, 0};
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 2; c++) begin
          stream_768[a][c] = 0;
          stream_384[a][c] = 0;
          for (int stage = 0; stage < 4; stage++) begin
            for (int age = 0; age < 7; age++) begin
              delay_line[a][c][stage][age] = 0;
            end
          end
        end
        for (int w = 0; w < 128; w++) begin
          state_word[a][w] = 0;
        end
      end
      for (int slot = 0; slot < 16; slot++) begin
        slot_busy[slot] = 0;
        for (int n = 0; n < SLOT_SAMPLES; n++) begin
          burst_i[slot][n] = 0;
          burst_q[slot][n] = 0;
        end
      end
      for (int ch = 0; ch < 4; ch++) begin
        channel_open[ch] = 0;
        channel_slot[ch] = 0;
        channel_search[ch] = 0;
        channel_start[ch] = 0;
        channel_cp_len[ch] = 0;
        channel_beam[ch] = -1;
        channel_started[ch] = 0;
        channel_count[ch] = 0;
      end
      for (int m = 0; m < 16; m++) begin
        beam_on[m] = 0;
        reference_trs[m] = 0;
        reference_ssb[m] = 0;
        correction[m] = 0;
        trs_open[m] = 0;
        trs_reference[m] = 0;
        segment_active[m] = 0;
        prompt_copy_due[m] = 0;
        burst_end_due[m] = 0;
        replica_comb[m] = 0;
        beam_loop[m] = new();
        job_result[m] = '{0, 0, 0};
        for (int s = 0; s < 16; s++) begin
          trs_entry_i[m][s] = 0;
          trs_entry_q[m][s] = 0;
        end
        for (int d = 0; d < TAPS; d++) begin
          tap_active[m][d] = 0;
          tap_first[m][d] = 0;
        end
      end
    endfunction

    function int beams();
      return cfg.corr_lanes < 16 ? cfg.corr_lanes : 16;
    endfunction

    // ONE SAMPLE PERIOD

    function void push_period(logic [31:0] t, logic signed [11:0] x0i, x0q, x1i, x1q);
      int sample_i[2];
      int sample_q[2];
      int shift;

      if (started && t != next_time) begin
        $error("ranging_model: period %0d pushed where %0d was due", t, next_time);
      end
      started = 1;
      next_time = t + 1;

      follow_enables();
      step_beam_job();
      step_search();
      schedule(t);

      shift = cfg.req_shift & 7;
      sample_i[0] = requantize(x0i, shift);
      sample_q[0] = requantize(x0q, shift);
      sample_i[1] = requantize(x1i, shift);
      sample_q[1] = requantize(x1q, shift);

      decimate(t, sample_i, sample_q);
      write_windows(t);
      correlate(t, sample_i, sample_q);
    endfunction

    // HOST ACTIONS

    function void set_loop_state(int beam, loop_state s);
      loop_state next;
      next = s.copy();
      // prompt copies are read only
      next.p1_i = beam_loop[beam].p1_i;
      next.p1_q = beam_loop[beam].p1_q;
      beam_loop[beam] = next;
    endfunction

    function loop_state get_loop_state(int beam);
      return beam_loop[beam].copy();
    endfunction

    function void open_host_window(int slot, bit search_mode, logic [31:0] t0);
      // host windows queue no beam job
      void'(open_window(slot, search_mode, t0, -1));
    endfunction

    function void start_pss(int slot, int passes, int first);
      peak = '{0, 0};
      search_slot = slot & 15;
      search_passes = passes & 255;
      search_first = first & 16'hFFFF;
      search_pass = 0;
      search_step = 0;
      search_active = search_passes > 0;
    endfunction

    // RESULTS

    function logic [63:0] beam_state(int antenna, int word);
      return state_word[antenna][word];
    endfunction

    function logic [127:0] burst_word(int slot, int word);
      logic [127:0] packed_word;
      for (int j = 0; j < 8; j++) begin
        packed_word[16 * j +: 16] = {burst_i[slot][8 * word + j], burst_q[slot][8 * word + j]};
      end
      return packed_word;
    endfunction

    function logic [31:0] pss_peak(int antenna);
      return peak[antenna];
    endfunction

    function logic [31:0] beam_job_result(int beam, int q);
      return job_result[beam][q - 1];
    endfunction

    // reference of the next window as the scheduler holds it
    function logic [31:0] next_reference(int beam, bit ssb);
      return ssb ? reference_ssb[beam] : reference_trs[beam];
    endfunction

    // BEAM ENABLES

    function void follow_enables();
      bit enabled;
      int beam_count;
      beam_count = beams();
      for (int m = 0; m < 16; m++) begin
        enabled = cfg.beam_enable[m] && m < beam_count;
        if (enabled && !beam_on[m]) begin
          reference_trs[m] = 32'(cfg.r_trs[m]);
          reference_ssb[m] = 32'(cfg.r_ssb[m]);
          correction[m] = 0;
        end
        // a disabled beam is never updated, so its open burst is dropped
        if (!enabled && beam_on[m]) begin
          trs_open[m] = 0;
        end
        beam_on[m] = enabled;
      end
    endfunction

    // BURST SCHEDULER

    // one window of each kind per beam and period
    function void schedule(logic [31:0] t);
      logic [31:0] start;
      int lead;
      int slot;
      int beam_count;
      lead = cfg.lead & 16'hFFFF;
      beam_count = beams();
      for (int m = 0; m < beam_count; m++) begin
        if (!beam_on[m]) begin
          continue;
        end

        if (cfg.trs_enable[m]) begin
          start = reference_trs[m] + correction[m];
          if ($signed(start - t) <= lead) begin
            // a window that starts in this period still opens
            if ($signed(start - t) < 0) begin
              windows_skipped++;
            end else begin
              open_trs(m, start);
            end
            reference_trs[m] = reference_trs[m] + 32'(cfg.p_trs);
          end
        end

        if (cfg.ssb_enable[m]) begin
          start = reference_ssb[m] + correction[m];
          if ($signed(start - t) <= lead) begin
            if ($signed(start - t) < 0) begin
              windows_skipped++;
            end else begin
              slot = free_slot(cfg.ref_antenna[m]);
              // no slot counts as refused, like no write channel
              if (slot < 0) begin
                opens_refused++;
              end else if (open_window(slot, 0, start, m)) begin
                slot_busy[slot] = 1;
              end
            end
            reference_ssb[m] = reference_ssb[m] + 32'(cfg.p_ssb);
          end
        end
      end
    endfunction

    // lowest free slot of the antenna outside the host reserve; host windows never mark a slot busy
    function int free_slot(bit antenna);
      int slot;
      for (int i = 0; i < 8; i++) begin
        slot = 8 * antenna + i;
        if (!slot_busy[slot] && !cfg.slot_reserve[slot]) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // a burst opened on a lane that still has one replaces it
    function void open_trs(int lane, logic [31:0] start);
      trs_open[lane] = 1;
      trs_reference[lane] = start;
      segment_active[lane] = 0;
      prompt_copy_due[lane] = 0;
      burst_end_due[lane] = 0;
      for (int s = 0; s < 16; s++) begin
        trs_entry_i[lane][s] = 0;
        trs_entry_q[lane][s] = 0;
      end
      for (int d = 0; d < TAPS; d++) begin
        tap_active[lane][d] = 0;
        tap_first[lane][d] = 1;
      end

      // replicas change only while the beam is disabled, so a copy taken here stays valid
      replica_comb[lane] = cfg.comb_phase[lane] & 3;
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 512; n++) begin
          replica_i[lane][q][n] = cfg.trs_rep_i[q][lane][n] ? -1 : 1;
          replica_q[lane][q][n] = cfg.trs_rep_q[q][lane][n] ? -1 : 1;
        end
      end
    endfunction

    // DECIMATORS

    function int halfband(int a, int c, int stage);
      int sum;
      sum = -delay_line[a][c][stage][6] + 9 * delay_line[a][c][stage][4] + 16 * delay_line[a][c][stage][3]
            + 9 * delay_line[a][c][stage][2] - delay_line[a][c][stage][0] + 16;
      return int'(clamp(sum >>> 5, -128, 127));
    endfunction

    function void decimate(logic [31:0] t, int sample_i[2], int sample_q[2]);
      int value;
      valid_768 = t[2:0] == 3'b111;
      valid_384 = t[3:0] == 4'b1111;
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 2; c++) begin
          value = c == 0 ? sample_i[a] : sample_q[a];
          for (int stage = 0; stage < 4; stage++) begin
            for (int age = 6; age > 0; age--) begin
              delay_line[a][c][stage][age] = delay_line[a][c][stage][age - 1];
            end
            delay_line[a][c][stage][0] = value;
            if (t[stage] == 1'b0) begin
              break;
            end
            value = halfband(a, c, stage);
            if (stage == 2) begin
              stream_768[a][c] = value;
            end
            if (stage == 3) begin
              stream_384[a][c] = value;
            end
          end
        end
      end
    endfunction

    // WINDOW WRITER

    function bit open_window(int slot, bit search_mode, logic [31:0] t0, int beam);
      for (int ch = 0; ch < 4; ch++) begin
        if (!channel_open[ch]) begin
          channel_open[ch] = 1;
          channel_slot[ch] = slot & 15;
          channel_search[ch] = search_mode;
          channel_start[ch] = t0;
          // CP length taken when the window opens
          channel_cp_len[ch] = cfg.cp_len & 63;
          channel_beam[ch] = beam;
          channel_started[ch] = 0;
          channel_count[ch] = 0;
          return 1;
        end
      end
      opens_refused++;
      return 0;
    endfunction

    function void write_windows(logic [31:0] t);
      int slot;
      int antenna;
      int index;
      int symbol;
      int position;
      int stored;
      beam_job job;
      for (int ch = 0; ch < 4; ch++) begin
        if (!channel_open[ch] || !(channel_search[ch] ? valid_384 : valid_768)) begin
          continue;
        end
        // at or after T0 as a signed 32-bit difference
        if (!channel_started[ch] && $signed(t - channel_start[ch]) < 0) begin
          continue;
        end
        channel_started[ch] = 1;
        slot = channel_slot[ch];
        antenna = slot / 8;
        index = channel_count[ch];
        channel_count[ch]++;

        // sample position in the slot, CP samples dropped
        if (channel_search[ch]) begin
          stored = index;
        end else begin
          symbol = index / (channel_cp_len[ch] + SSB_SYMBOL_SAMPLES);
          position = index % (channel_cp_len[ch] + SSB_SYMBOL_SAMPLES) - channel_cp_len[ch];
          if (position < 0) begin
            continue;
          end
          stored = SSB_SYMBOL_SAMPLES * symbol + position;
        end

        if (channel_search[ch]) begin
          burst_i[slot][stored] = 8'(stream_384[antenna][0]);
          burst_q[slot][stored] = 8'(stream_384[antenna][1]);
        end else begin
          burst_i[slot][stored] = 8'(stream_768[antenna][0]);
          burst_q[slot][stored] = 8'(stream_768[antenna][1]);
        end

        // window done
        if (stored == SLOT_SAMPLES - 1) begin
          channel_open[ch] = 0;
          if (channel_beam[ch] >= 0) begin
            job.beam = 4'(channel_beam[ch]);
            job.slot = 4'(slot);
            job_queue.push_back(job);
          end
        end
      end
    endfunction

    // TRS CORRELATION

    // replica value with the comb step j^(c * (n div 512))
    function void trs_replica(int q, int lane, int n, output int ci, output int cq);
      int ri;
      int rq;
      ri = replica_i[lane][q][n & 511];
      rq = replica_q[lane][q][n & 511];
      case ((replica_comb[lane] * (n >> 9)) & 3)
        0: begin
          ci = ri;
          cq = rq;
        end
        1: begin
          ci = -rq;
          cq = ri;
        end
        2: begin
          ci = -ri;
          cq = -rq;
        end
        default: begin
          ci = rq;
          cq = -ri;
        end
      endcase
    endfunction

    function void correlate(logic [31:0] t, int sample_i[2], int sample_q[2]);
      logic [31:0] offset;
      int relative;
      int n;
      int ci;
      int cq;
      int entry;
      int close_phase;
      int lanes;
      int beam_count;
      int offset_q[4];
      beam_count = beams();
      lanes = cfg.corr_lanes;
      for (int q = 0; q < 4; q++) begin
        offset_q[q] = cfg.trs_offset[q] & 20'hFFFFF;
      end
      for (int lane = 0; lane < beam_count; lane++) begin
        if (!trs_open[lane]) begin
          continue;
        end

        for (int q = 0; q < 4; q++) begin
          offset = t - trs_reference[lane] - 32'(offset_q[q]);
          relative = int'(offset);
          if (relative < 0 || relative > SYMBOL_SAMPLES + TAPS - 2) begin
            continue;
          end

          // last sample of tap 4 in symbol 1, of tap 7 in symbol 3
          if (q == 1 && relative == SYMBOL_SAMPLES + 3) begin
            prompt_copy_due[lane] = 1;
          end
          if (q == 3 && relative == SYMBOL_SAMPLES + TAPS - 2) begin
            burst_end_due[lane] = 1;
          end

          for (int d = 0; d < TAPS; d++) begin
            n = relative - d;
            if (n < 0 || n >= SYMBOL_SAMPLES) begin
              continue;
            end
            trs_replica(q, lane, n, ci, cq);
            for (int a = 0; a < 2; a++) begin
              entry = TAPS * a + d;
              trs_entry_i[lane][entry] += sample_i[a] * ci - sample_q[a] * cq;
              trs_entry_q[lane][entry] += sample_i[a] * cq + sample_q[a] * ci;
            end
            tap_active[lane][d] = 1;
            segment_active[lane] = 1;
            trs_macs += 2;
          end
        end

        close_phase = 64 * lane / lanes;
        if (int'(t[5:0]) == close_phase) begin
          close_segment(lane, t);
        end
      end
    endfunction

    function void close_segment(int lane, logic [31:0] t);
      logic [31:0] theta;
      logic signed [15:0] segment_i;
      logic signed [15:0] segment_q;
      logic signed [21:0] rotated_i;
      logic signed [21:0] rotated_q;
      logic [31:0] sum_i;
      logic [31:0] sum_q;
      int a;
      int d;
      int word;

      if (!segment_active[lane]) begin
        return;
      end
      theta = carrier_phase(lane, t);

      // dump, derotate, accumulate
      for (int s = 0; s < 16; s++) begin
        a = s / TAPS;
        d = s % TAPS;
        word = TAPS * lane + d;
        segment_i = 16'(trs_entry_i[lane][s]);
        segment_q = 16'(trs_entry_q[lane][s]);
        cordic_rotate(segment_i, segment_q, theta[31:16], rotated_i, rotated_q);
        sum_i = 32'(rotated_i);
        sum_q = 32'(rotated_q);
        // a tap's first record in the burst is the first segment in which it was active
        if (!(tap_first[lane][d] && tap_active[lane][d])) begin
          sum_i = sum_i + state_word[a][word][63:32];
          sum_q = sum_q + state_word[a][word][31:0];
        end
        state_word[a][word] = {sum_i, sum_q};
        trs_entry_i[lane][s] = 0;
        trs_entry_q[lane][s] = 0;
      end

      for (d = 0; d < TAPS; d++) begin
        if (tap_active[lane][d]) begin
          tap_first[lane][d] = 0;
        end
        tap_active[lane][d] = 0;
      end
      segment_active[lane] = 0;

      // prompt copy after symbol 1
      if (prompt_copy_due[lane]) begin
        for (a = 0; a < 2; a++) begin
          beam_loop[lane].p1_i[a] = state_word[a][TAPS * lane + 4][63:32];
          beam_loop[lane].p1_q[a] = state_word[a][TAPS * lane + 4][31:0];
        end
        prompt_copy_due[lane] = 0;
      end

      // burst end
      if (burst_end_due[lane]) begin
        trs_open[lane] = 0;
        burst_end_due[lane] = 0;
        update_beam(lane, t);
      end
    endfunction

    // NCOS

    function logic [31:0] carrier_phase(int beam, logic [31:0] t);
      logic [31:0] elapsed;
      elapsed = {8'b0, 24'(t - beam_loop[beam].t0)};
      return beam_loop[beam].theta0 + beam_loop[beam].freq * elapsed;
    endfunction

    // low 24 bits of T - T0, unsigned
    function logic [31:0] code_phase(int beam, logic [31:0] t);
      logic [31:0] elapsed;
      logic [63:0] product;
      elapsed = {8'b0, 24'(t - beam_loop[beam].t0)};
      product = {{32{beam_loop[beam].rho[31]}}, beam_loop[beam].rho} * {32'b0, elapsed};
      return beam_loop[beam].tau0 + product[47:16];
    endfunction

    // DISCRIMINATORS AND LOOP FILTERS

    function void update_beam(int beam, logic [31:0] t_end);
      loop_state s;
      int reference_antenna;
      logic [63:0] word;
      logic [21:0] magnitude;
      logic [15:0] phase;
      logic [15:0] tap_magnitude[2][3];
      logic [15:0] prompt_phase;
      logic [15:0] first_phase;
      logic [15:0] second_phase;
      logic [31:0] second_i;
      logic [31:0] second_q;
      logic signed [15:0] error_pll;
      logic signed [15:0] error_fll;
      logic signed [15:0] error_dll;
      logic signed [15:0] error_carrier;
      longint early;
      longint late;
      longint absolute_fll;
      logic [31:0] theta_end;
      logic [31:0] tau_end;
      bit coasting;

      s = beam_loop[beam];
      reference_antenna = cfg.ref_antenna[beam];

      // vectoring
      for (int a = 0; a < 2; a++) begin
        for (int d = 3; d <= 5; d++) begin
          word = state_word[a][TAPS * beam + d];
          cordic_vector(disc_scale(word[63:32], cfg.disc_shift & 15), disc_scale(word[31:0], cfg.disc_shift & 15),
                        magnitude, phase);
          tap_magnitude[a][d - 3] = magnitude[21:6];
          if (a == reference_antenna && d == 4) begin
            prompt_phase = phase;
          end
        end
      end
      word = state_word[reference_antenna][TAPS * beam + 4];
      cordic_vector(disc_scale(s.p1_i[reference_antenna], cfg.disc_shift & 15),
                    disc_scale(s.p1_q[reference_antenna], cfg.disc_shift & 15), magnitude, first_phase);
      second_i = word[63:32] - s.p1_i[reference_antenna];
      second_q = word[31:0] - s.p1_q[reference_antenna];
      cordic_vector(disc_scale(second_i, cfg.disc_shift & 15), disc_scale(second_q, cfg.disc_shift & 15),
                    magnitude, second_phase);

      // errors
      error_pll = prompt_phase;
      error_fll = second_phase - first_phase;
      early = longint'(tap_magnitude[0][0]) * tap_magnitude[0][0] + longint'(tap_magnitude[1][0]) * tap_magnitude[1][0];
      late = longint'(tap_magnitude[0][2]) * tap_magnitude[0][2] + longint'(tap_magnitude[1][2]) * tap_magnitude[1][2];
      error_dll = 16'(clamp((late - early) >>> (cfg.dll_shift & 31), -32768, 32767));

      // NCOs at the burst end with the old rates
      theta_end = carrier_phase(beam, t_end);
      tau_end = code_phase(beam, t_end);

      // lock test and filters
      coasting = tap_magnitude[reference_antenna][1] < (cfg.lock_min & 16'hFFFF);
      if (coasting) begin
        s.coast_count = s.coast_count < 255 ? s.coast_count + 1 : 255;
        if (s.coast_count > (cfg.coast_limit & 8'hFF)) begin
          s.locked = 0;
        end
      end else begin
        absolute_fll = error_fll < 0 ? -longint'(error_fll) : longint'(error_fll);
        s.pll = absolute_fll < (cfg.pll_entry & 16'hFFFF);
        error_carrier = s.pll ? error_pll : error_fll;
        // proportional paths add to the new integrators
        s.ic = integrate(s.ic, error_carrier, cfg.ki_c, cfg.clamp_c);
        s.freq = proportional(s.ic, error_carrier, cfg.kp_c);
        s.id = integrate(s.id, error_dll, cfg.ki_d, cfg.clamp_d);
        s.rho = proportional(s.id, error_dll, cfg.kp_d);
        s.coast_count = 0;
        s.locked = 1;
      end

      s.theta0 = theta_end;
      s.tau0 = tau_end;
      s.t0 = t_end;
      s.burst_count = (s.burst_count + 1) % 256;

      // measurement record: flags and burst count after the update, coasting for this burst
      meas_words.push_back({4'(beam), s.locked, s.pll, coasting, 1'b0, 8'(s.burst_count),
                            tap_magnitude[reference_antenna][1], t_end});
      meas_words.push_back({s.tau0, s.rho});
      meas_words.push_back({s.theta0, s.freq});
      meas_words.push_back({error_pll, error_fll, error_dll, tap_magnitude[1 - reference_antenna][1]});

      // timing correction, rounded to whole samples
      correction[beam] = 32'($signed(s.tau0 + 32'h8000) >>> 16);
    endfunction

    // error sign-extended to 32 bits, shifted in 32 bits
    function logic [31:0] gained(logic signed [15:0] error, int shift);
      logic signed [31:0] extended;
      extended = error;
      return extended <<< (shift & 31);
    endfunction

    function logic [31:0] integrate(logic [31:0] integrator, logic signed [15:0] error, int shift,
                                    longint limit);
      longint sum;
      longint bound;
      bound = limit & 64'h7FFFFFFF;
      sum = longint'($signed(integrator)) + longint'($signed(gained(error, shift)));
      return 32'(clamp(sum, -bound, bound));
    endfunction

    function logic [31:0] proportional(logic [31:0] integrator, logic signed [15:0] error, int shift);
      longint sum;
      sum = longint'($signed(integrator)) + longint'($signed(gained(error, shift)));
      return 32'(clamp(sum, -64'sh80000000, 64'sh7FFFFFFF));
    endfunction

    // JOB ENGINE

    // one step per period, from the period after the window is done
    function void step_beam_job();
      if (!job_active && job_queue.size() > 0) begin
        job_current = job_queue.pop_front();
        job_active = 1;
        job_step = 0;
      end
      if (!job_active) begin
        return;
      end
      job_step++;
      beam_job_macs++;
      if (job_step % SSB_SYMBOL_SAMPLES == 0) begin
        finish_job_symbol(job_step / SSB_SYMBOL_SAMPLES);
      end
      if (job_step == JOB_STEPS) begin
        slot_busy[job_current.slot] = 0;
        job_active = 0;
      end
    endfunction

    function void finish_job_symbol(int q);
      int beam;
      int slot;
      int xi;
      int xq;
      int gi;
      int gq;
      int sum_i;
      int sum_q;
      logic [21:0] magnitude;
      logic [15:0] phase;
      beam = job_current.beam;
      slot = job_current.slot;
      sum_i = 0;
      sum_q = 0;
      for (int i = 0; i < SSB_SYMBOL_SAMPLES; i++) begin
        xi = burst_i[slot][SSB_SYMBOL_SAMPLES * q + i];
        xq = burst_q[slot][SSB_SYMBOL_SAMPLES * q + i];
        gi = 2 * (cfg.dmrs_rep_i[q - 1][beam][i] & 3) - 3;
        gq = 2 * (cfg.dmrs_rep_q[q - 1][beam][i] & 3) - 3;
        sum_i += xi * gi - xq * gq;
        sum_q += xi * gq + xq * gi;
      end
      cordic_vector(20'(sum_i), 20'(sum_q), magnitude, phase);
      job_result[beam][q - 1] = {phase, magnitude[21:6]};
    endfunction

    function int hypotheses();
      return 3 * cfg.corr_lanes < PSS_HYPOTHESES ? 3 * cfg.corr_lanes : PSS_HYPOTHESES;
    endfunction

    function void step_search();
      if (!search_active) begin
        return;
      end
      search_step++;
      pss_macs += hypotheses();
      if (search_step == PASS_STEPS) begin
        finish_pass();
        search_step = 0;
        search_pass++;
        if (search_pass == search_passes) begin
          search_active = 0;
        end
      end
    endfunction

    // hypotheses are final in increasing order, so the lowest of equal peaks stays; the comparison is on
    // the stored magnitude M[21:6], and the hypothesis number wraps at 16 bits while n does not
    function void finish_pass();
      int antenna;
      int base;
      int n;
      int xi;
      int xq;
      int pi;
      int pq;
      int sum_i;
      int sum_q;
      logic [21:0] magnitude;
      logic [15:0] phase;
      antenna = search_slot / 8;
      base = search_first + PSS_HYPOTHESES * search_pass;
      for (int j = 0; j < hypotheses(); j++) begin
        sum_i = 0;
        sum_q = 0;
        for (int i = 0; i < PSS_SAMPLES; i++) begin
          n = base + j + i;
          if (n >= SLOT_SAMPLES) begin
            break;
          end
          xi = burst_i[search_slot][n];
          xq = burst_q[search_slot][n];
          pi = 2 * (cfg.pss_rep_i[i] & 3) - 3;
          pq = 2 * (cfg.pss_rep_q[i] & 3) - 3;
          sum_i += xi * pi - xq * pq;
          sum_q += xi * pq + xq * pi;
        end
        cordic_vector(20'(sum_i), 20'(sum_q), magnitude, phase);
        if (magnitude[21:6] > peak[antenna][15:0]) begin
          peak[antenna] = {16'(base + j), magnitude[21:6]};
        end
      end
    endfunction
  endclass

endpackage
