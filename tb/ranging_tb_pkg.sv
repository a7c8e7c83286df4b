// Stimulus, register map and bookkeeping shared by the ranging receiver testbench.
`timescale 1ns / 1ps
package ranging_tb_pkg;

  localparam real SAMPLE_RATE = 61.44e6;
  localparam real PI = 3.14159265358979323846;
  localparam int RING = 65536;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // GLOBAL REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_REQ_SHIFT = 16'h0008;
  localparam logic [15:0] REG_CP_LEN = 16'h000C;
  localparam logic [15:0] REG_TRS_OFFSET = 16'h0010;
  localparam logic [15:0] REG_P_TRS = 16'h0020;
  localparam logic [15:0] REG_P_SSB = 16'h0024;
  localparam logic [15:0] REG_LEAD = 16'h0028;
  localparam logic [15:0] REG_DISC_SHIFT = 16'h002C;
  localparam logic [15:0] REG_DLL_SHIFT = 16'h0030;
  localparam logic [15:0] REG_KP_C = 16'h0034;
  localparam logic [15:0] REG_KI_C = 16'h0038;
  localparam logic [15:0] REG_CLAMP_C = 16'h003C;
  localparam logic [15:0] REG_KP_D = 16'h0040;
  localparam logic [15:0] REG_KI_D = 16'h0044;
  localparam logic [15:0] REG_CLAMP_D = 16'h0048;
  localparam logic [15:0] REG_PLL_ENTRY = 16'h004C;
  localparam logic [15:0] REG_LOCK_MIN = 16'h0050;
  localparam logic [15:0] REG_COAST_LIMIT = 16'h0054;
  localparam logic [15:0] REG_BEAM_EN = 16'h0058;
  localparam logic [15:0] REG_SLOT_RESERVE = 16'h005C;
  localparam logic [15:0] REG_SEARCH_CTRL = 16'h0060;
  localparam logic [15:0] REG_SEARCH_T0 = 16'h0064;
  localparam logic [15:0] REG_PSS_CTRL = 16'h0068;
  localparam logic [15:0] REG_PSS_START = 16'h006C;
  localparam logic [15:0] REG_STATUS = 16'h0070;
  localparam logic [15:0] REG_CORE_TIME = 16'h0074;
  localparam logic [15:0] REG_LANE_OFFSET = 16'h0078;
  localparam logic [15:0] REG_LANE_SYNC_TS = 16'h0080;
  localparam logic [15:0] REG_LANE_SYNC_TIME = 16'h0088;
  localparam logic [15:0] REG_LANE_COUNTS = 16'h0090;
  localparam logic [15:0] REG_LANE_ERRORS = 16'h0098;
  localparam logic [15:0] REG_SCHED_COUNTS = 16'h00A0;
  localparam logic [15:0] REG_MEAS_COUNT = 16'h00A4;
  localparam logic [15:0] REG_MEAS_LO = 16'h00A8;
  localparam logic [15:0] REG_MEAS_HI = 16'h00AC;
  localparam logic [15:0] REG_PSS_PEAK = 16'h00B0;

  // MEMORY WINDOWS
  localparam logic [15:0] PSS_REPLICA_BASE = 16'h0200;
  localparam logic [15:0] BEAM_CFG_BASE = 16'h1000;
  localparam logic [15:0] LOOP_BASE = 16'h2000;
  localparam logic [15:0] JOB_BASE = 16'h2800;
  localparam logic [15:0] STATE_BASE = 16'h3000;
  localparam logic [15:0] TRS_REPLICA_BASE = 16'h4000;
  localparam logic [15:0] DMRS_REPLICA_BASE = 16'h6000;
  localparam logic [15:0] BURST_BASE = 16'h8000;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED, AHB_HUNG} outcome_e;

  // PSEUDO-RANDOM SOURCE
  // Kept inside the bench so that every simulator draws the same stimulus.
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // sum of four uniforms, unit variance
    function real gauss();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++) begin
        sum += uniform();
      end
      return (sum - 2.0) * 1.7320508;
    endfunction
  endclass

  // ONE BEAM OF THE SIGNAL
  class beam_signal;
    int beam;
    real amplitude[2];
    real phase[2];                     // cycles at core time 0
    real frequency;                    // carrier offset, Hz
    int delay;                         // samples after the burst reference
    real echo;                         // relative amplitude of a second path one sample later
    int comb;
    bit trs_i[4][512];                 // replica bits as stored, 1 = -1
    bit trs_q[4][512];
    longint burst_reference[$];        // core times of its bursts
    bit ssb;
    longint ssb_reference;             // core time of its SSB window
    real ssb_amplitude;
    int dmrs_i[3][256];                // codes 0..3
    int dmrs_q[3][256];
  endclass

  // SIGNAL SOURCE
  class stimulus;
    random_source rng;
    random_source noise_rng;
    beam_signal beams[$];
    real noise_sigma;
    int trs_offset[4];
    int cp_len;

    // PSS placed in a host window
    bit pss_on;
    longint pss_reference;
    int pss_position;
    real pss_amplitude;
    int pss_i[128];
    int pss_q[128];

    // full-scale square wave on one antenna, whose edges drive the halfband stages past their range
    int square_antenna;
    longint square_from;
    longint square_to;
    longint square_half;
    real square_amplitude;

    // sync samples at sync_phase + n * sync_spacing
    longint sync_spacing;
    longint sync_phase;

    // core time of ADC instant k is k - k_ref + t_ref
    bit mapped;
    longint k_ref;
    longint t_ref;

    // samples sent as zero, per lane
    longint blank_from[2][$];
    longint blank_to[2][$];

    // record of what each lane sent
    logic [11:0] sent_i[2][RING];
    logic [11:0] sent_q[2][RING];
    longint sent_count[2];
    longint k_first[2];
    bit mapping_late;

    function new(longint unsigned seed);
      rng = new(seed);
      noise_rng = new(seed + 7);
      noise_sigma = 20.0;
      trs_offset = '{0, 2120, 4240, 6360};
      cp_len = 18;
      pss_on = 0;
      square_antenna = 0;
      square_from = 0;
      square_to = 0;
      square_half = 1;
      square_amplitude = 0.0;
      sync_spacing = 512;
      sync_phase = 200;
      mapped = 0;
      sent_count = '{0, 0};
      k_first = '{0, 0};
      mapping_late = 0;
      for (int lane = 0; lane < 2; lane++) begin
        blank_from[lane].push_back(0);
        blank_to[lane].push_back(NEVER);
      end
    endfunction

    function bit is_sync(longint k);
      return k >= sync_phase && (k - sync_phase) % sync_spacing == 0;
    endfunction

    // first sync instant at or after k
    function longint next_sync(longint k);
      if (k <= sync_phase) begin
        return sync_phase;
      end
      return sync_phase + ((k - sync_phase + sync_spacing - 1) / sync_spacing) * sync_spacing;
    endfunction

    function void blank(int lane, longint from, longint to);
      blank_from[lane].push_back(from);
      blank_to[lane].push_back(to);
    endfunction

    // end the open-ended blank of a lane
    function void unblank(int lane, longint to);
      for (int n = 0; n < blank_to[lane].size(); n++) begin
        if (blank_to[lane][n] == NEVER) begin
          blank_to[lane][n] = to;
        end
      end
    endfunction

    function bit blanked(int lane, longint k);
      for (int n = 0; n < blank_from[lane].size(); n++) begin
        if (k >= blank_from[lane][n] && k < blank_to[lane][n]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void set_mapping(longint k, longint t);
      k_ref = k;
      t_ref = t;
      mapped = 1;
    endfunction

    function longint core_time(longint k);
      return k - k_ref + t_ref;
    endfunction

    function beam_signal add_beam(int beam);
      beam_signal b;
      b = new();
      b.beam = beam;
      b.amplitude = '{40.0, 30.0};
      b.phase[0] = rng.uniform();
      b.phase[1] = rng.uniform();
      b.frequency = 0.0;
      b.delay = 4;
      b.echo = 0.0;
      b.comb = 0;
      b.ssb = 0;
      b.ssb_amplitude = 48.0;
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 512; n++) begin
          b.trs_i[q][n] = rng.next() >> 31;
          b.trs_q[q][n] = rng.next() >> 31;
        end
      end
      for (int q = 0; q < 3; q++) begin
        for (int i = 0; i < 256; i++) begin
          b.dmrs_i[q][i] = rng.range(0, 3);
          b.dmrs_q[q][i] = rng.range(0, 3);
        end
      end
      beams.push_back(b);
      return b;
    endfunction

    function beam_signal find_beam(int beam);
      foreach (beams[n]) begin
        if (beams[n].beam == beam) begin
          return beams[n];
        end
      end
      return null;
    endfunction

    // transmitted TRS chip: conjugate of the stored replica with the comb step
    function void trs_chip(beam_signal b, int q, int n, output real re, output real im);
      real a;
      real c;
      int power;
      a = b.trs_i[q][n % 512] ? -1.0 : 1.0;
      c = b.trs_q[q][n % 512] ? -1.0 : 1.0;
      power = (b.comb * (n / 512)) % 4;
      case (power)
        0: begin re = a; im = c; end
        1: begin re = -c; im = a; end
        2: begin re = -a; im = -c; end
        default: begin re = c; im = -a; end
      endcase
      im = -im;
    endfunction

    // index of the 7.68 Msps output of a window whose input block holds core time t
    function int ssb_index(longint window_start, longint t);
      longint label0;
      label0 = window_start + ((7 - (window_start % 8)) % 8);
      return int'((t - label0 + 25 + 800) / 8) - 100;
    endfunction

    // SSB symbol content for slot sample position, or 0
    function void ssb_chip(beam_signal b, longint t, output real re, output real im);
      int j;
      int symbol;
      int r;
      int i;
      re = 0.0;
      im = 0.0;
      j = ssb_index(b.ssb_reference, t);
      if (j < 0 || j >= 4 * (cp_len + 256)) begin
        return;
      end
      symbol = j / (cp_len + 256);
      r = j % (cp_len + 256);
      i = r < cp_len ? 256 - cp_len + r : r - cp_len;
      if (symbol == 0) begin
        return;
      end
      re = real'(2 * b.dmrs_i[symbol - 1][i] - 3);
      im = -real'(2 * b.dmrs_q[symbol - 1][i] - 3);
    endfunction

    function void pss_chip(longint t, output real re, output real im);
      int j;
      int i;
      re = 0.0;
      im = 0.0;
      if (!pss_on) begin
        return;
      end
      j = ssb_index(pss_reference, t);
      i = j - pss_position;
      if (j < 0 || i < 0 || i >= 128) begin
        return;
      end
      re = real'(2 * pss_i[i] - 3);
      im = -real'(2 * pss_q[i] - 3);
    endfunction

    // 12-bit sample of one antenna at core time t
    function void antenna_sample(int antenna, longint t, output logic [11:0] xi, output logic [11:0] xq);
      real re;
      real im;
      real chip_re;
      real chip_im;
      real angle;
      real cosine;
      real sine;
      real gain;
      longint n;
      longint start;
      int vi;
      int vq;
      re = noise_sigma * noise_rng.gauss();
      im = noise_sigma * noise_rng.gauss();
      foreach (beams[m]) begin
        beam_signal b;
        b = beams[m];
        angle = 2.0 * PI * (b.phase[antenna] + b.frequency * real'(t) / SAMPLE_RATE);
        cosine = $cos(angle);
        sine = $sin(angle);
        foreach (b.burst_reference[r]) begin
          for (int q = 0; q < 4; q++) begin
            for (int path = 0; path < 2; path++) begin
              gain = path == 0 ? b.amplitude[antenna] : b.amplitude[antenna] * b.echo;
              start = b.burst_reference[r] + trs_offset[q] + b.delay + path;
              n = t - start;
              if (gain != 0.0 && n >= 0 && n < 2048) begin
                trs_chip(b, q, int'(n), chip_re, chip_im);
                re += gain * (chip_re * cosine - chip_im * sine);
                im += gain * (chip_re * sine + chip_im * cosine);
              end
            end
          end
        end
        if (b.ssb) begin
          ssb_chip(b, t, chip_re, chip_im);
          re += b.ssb_amplitude * (chip_re * cosine - chip_im * sine);
          im += b.ssb_amplitude * (chip_re * sine + chip_im * cosine);
        end
      end
      pss_chip(t, chip_re, chip_im);
      re += pss_amplitude * chip_re;
      im += pss_amplitude * chip_im;
      if (antenna == square_antenna && t >= square_from && t < square_to) begin
        re += ((t - square_from) / square_half) % 2 == 0 ? square_amplitude : -square_amplitude;
        im -= ((t - square_from) / square_half) % 2 == 0 ? square_amplitude : -square_amplitude;
      end
      vi = int'(re);
      vq = int'(im);
      vi = vi > 2047 ? 2047 : (vi < -2048 ? -2048 : vi);
      vq = vq > 2047 ? 2047 : (vq < -2048 ? -2048 : vq);
      xi = 12'(vi);
      xq = 12'(vq);
    endfunction

    // sample k of a lane, recorded for the model
    function void lane_sample(int lane, longint k, output logic [23:0] word, output bit sync);
      logic [11:0] xi;
      logic [11:0] xq;
      xi = 0;
      xq = 0;
      if (!blanked(lane, k)) begin
        if (mapped) begin
          antenna_sample(lane, core_time(k), xi, xq);
        end else begin
          mapping_late = 1;
        end
      end
      sent_i[lane][k % RING] = xi;
      sent_q[lane][k % RING] = xq;
      sent_count[lane] = k + 1;
      word = {xi, xq};
      sync = is_sync(k);
    endfunction
  endclass

  stimulus stim;

endpackage
