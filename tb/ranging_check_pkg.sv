// Reference-model scoreboard of the ranging receiver testbench: register mirror, model feeding and word checks.
`timescale 1ns / 1ps
package ranging_check;
  import ranging_model::*;
  import ranging_tb_pkg::*;

  localparam int MAX_FAILURES = 20;

  class scoreboard;
    string test_name;
    int failures;
    int corr_lanes;
    model_config cfg;
    receiver_model model;
    loop_state host_loop[16];
    longint fed_next;
    logic [31:0] ctrl_value;
    logic [31:0] beam_enable_value;
    logic [31:0] search_t0_value;
    logic [31:0] pss_start_value;
    longint trs_reference[16];               // burst reference written to R_TRS

    // measurement words from the stream and from MEAS_LO/MEAS_HI, in arrival order
    logic [63:0] dut_words[$];
    int words_checked;
    int words_skipped;
    int skip_record_at[$];                   // model word index of a record the FIFO drops
    int records_checked;

    // checked MACs counted at two core times, for the workload's figure
    longint probe_from;
    longint probe_to;
    longint macs_from;
    longint macs_to;

    function new(string name);
      test_name = name;
      failures = 0;
      corr_lanes = 16;
      records_checked = 0;
      probe_from = -1;
      probe_to = -1;
    endfunction

    function void fail(string message);
      $display("BENCH FAIL %s (run %s, %0t)", message, test_name, $time);
      failures++;
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL too many failures, run stopped");
        $finish;
      end
    endfunction

    function void expect_equal(string what, logic [63:0] expected, logic [63:0] got);
      if (expected !== got) begin
        $display("BENCH FAIL %s: expected 0x%0h got 0x%0h (run %s, %0t)", what, expected, got, test_name, $time);
        failures++;
        if (failures >= MAX_FAILURES) begin
          $display("BENCH FAIL too many failures, run stopped");
          $finish;
        end
      end
    endfunction

    function longint latest_time();
      longint k;
      k = stim.sent_count[0] < stim.sent_count[1] ? stim.sent_count[0] : stim.sent_count[1];
      return stim.core_time(k - 1);
    endfunction

    function longint dut_time();
      if (!stim.mapped) begin
        return -1;
      end
      return latest_time() - 4;
    endfunction

    function void feed_to(longint last);
      longint k;
      logic [11:0] x[2][2];
      if (model == null || !stim.mapped) begin
        return;
      end
      while (fed_next <= last) begin
        k = fed_next + stim.k_ref - stim.t_ref;
        if (k >= stim.sent_count[0] || k >= stim.sent_count[1]) begin
          break;
        end
        for (int a = 0; a < 2; a++) begin
          if (k < 0 || k < stim.sent_count[a] - RING + 64) begin
            x[a][0] = 0;
            x[a][1] = 0;
          end else begin
            x[a][0] = stim.sent_i[a][k % RING];
            x[a][1] = stim.sent_q[a][k % RING];
          end
        end
        model.push_period(32'(fed_next), x[0][0], x[0][1], x[1][0], x[1][1]);
        if (fed_next == probe_from) begin
          macs_from = model.trs_macs + model.pss_macs + model.beam_job_macs;
        end
        if (fed_next == probe_to) begin
          macs_to = model.trs_macs + model.pss_macs + model.beam_job_macs;
        end
        fed_next++;
      end
    endfunction

    function void feed_all();
      feed_to(latest_time());
    endfunction

    function string describe_word(logic [63:0] word, int index);
      return $sformatf("record word %0d (word %0d of its record, beam field %0d)", index, index % 4, word[63:60]);
    endfunction

    function void check_words();
      int model_index;
      while (words_checked < dut_words.size()) begin
        model_index = words_checked + words_skipped;
        if (skip_record_at.size() > 0 && skip_record_at[0] == model_index) begin
          void'(skip_record_at.pop_front());
          words_skipped += 4;
          continue;
        end
        if (model.meas_words.size() <= model_index) begin
          break;
        end
        expect_equal(describe_word(model.meas_words[model_index], model_index), model.meas_words[model_index],
                     dut_words[words_checked]);
        words_checked++;
        if (words_checked % 4 == 0) begin
          records_checked++;
        end
      end
    endfunction

    function void settle_words(string when);
      feed_all();
      check_words();
      if (words_checked != dut_words.size()) begin
        fail($sformatf("%s: %0d measurement words from the DUT, %0d expected by the model", when,
                       dut_words.size(), model.meas_words.size() - words_skipped));
        words_checked = dut_words.size();
      end
      if (model.meas_words.size() != words_checked + words_skipped + 4 * skip_record_at.size()) begin
        fail($sformatf("%s: model has %0d measurement words, the DUT gave %0d", when,
                       model.meas_words.size() - words_skipped, dut_words.size()));
      end
    endfunction

    function void mirror_write(logic [15:0] address, logic [31:0] data);
      int beam;
      int offset;
      int word;
      int base;
      int q;
      if (address >= REG_TRS_OFFSET && address < REG_TRS_OFFSET + 16) begin
        q = (address - REG_TRS_OFFSET) / 4;
        cfg.trs_offset[q] = data[19:0];
        stim.trs_offset[q] = data[19:0];
        return;
      end
      case (address)
        REG_CTRL: begin
          ctrl_value = data & 32'h7;
          end
        REG_REQ_SHIFT: cfg.req_shift = data[2:0];
        REG_CP_LEN: begin
          cfg.cp_len = data[5:0];
          stim.cp_len = data[5:0];
        end
        REG_P_TRS: cfg.p_trs = data;
        REG_P_SSB: cfg.p_ssb = data;
        REG_LEAD: cfg.lead = data[15:0];
        REG_DISC_SHIFT: cfg.disc_shift = data[3:0];
        REG_DLL_SHIFT: cfg.dll_shift = data[4:0];
        REG_KP_C: cfg.kp_c = data[4:0];
        REG_KI_C: cfg.ki_c = data[4:0];
        REG_CLAMP_C: cfg.clamp_c = data[30:0];
        REG_KP_D: cfg.kp_d = data[4:0];
        REG_KI_D: cfg.ki_d = data[4:0];
        REG_CLAMP_D: cfg.clamp_d = data[30:0];
        REG_PLL_ENTRY: cfg.pll_entry = data[15:0];
        REG_LOCK_MIN: cfg.lock_min = data[15:0];
        REG_COAST_LIMIT: cfg.coast_limit = data[7:0];
        REG_BEAM_EN: begin
          beam_enable_value = data & 32'hFFFF;
          for (int m = 0; m < 16; m++) begin
            cfg.beam_enable[m] = data[m];
          end
        end
        REG_SLOT_RESERVE: cfg.slot_reserve = data[15:0];
        REG_SEARCH_T0: search_t0_value = data;
        REG_PSS_START: pss_start_value = data & 32'hFFFF;
        REG_SEARCH_CTRL: begin
          if (fed_next > longint'(search_t0_value)) begin
            $display("BENCH FAIL bench: host window at %0d opened after the model passed it", search_t0_value);
            failures++;
          end
          model.open_host_window(data[3:0], data[4], search_t0_value);
        end
        REG_PSS_CTRL: model.start_pss(data[3:0], data[15:8], pss_start_value);
        default: ;
      endcase

      // PSS replica
      if (address >= PSS_REPLICA_BASE && address < PSS_REPLICA_BASE + 64) begin
        word = (address - PSS_REPLICA_BASE) / 4;
        for (int j = 0; j < 8; j++) begin
          cfg.pss_rep_i[8 * word + j] = data[4 * j + 2 +: 2];
          cfg.pss_rep_q[8 * word + j] = data[4 * j +: 2];
        end
      end

      // beam configuration, ignored while the beam is enabled
      if (address >= BEAM_CFG_BASE && address < BEAM_CFG_BASE + 16'h0400) begin
        beam = (address - BEAM_CFG_BASE) / 64;
        offset = (address - BEAM_CFG_BASE) % 64;
        if (!beam_enable_value[beam]) begin
          case (offset)
            0: begin
              cfg.ref_antenna[beam] = data[0];
              cfg.comb_phase[beam] = data[2:1];
              cfg.ssb_enable[beam] = data[3];
              cfg.trs_enable[beam] = data[4];
            end
            4: cfg.r_trs[beam] = data;
            8: cfg.r_ssb[beam] = data;
            default: ;
          endcase
        end
      end

      // loop state, ignored while the beam is enabled
      if (address >= LOOP_BASE && address < LOOP_BASE + 16'h0400) begin
        beam = (address - LOOP_BASE) / 64;
        offset = (address - LOOP_BASE) % 64;
        if (!beam_enable_value[beam] && offset < 32) begin
          if (host_loop[beam] == null) begin
            host_loop[beam] = model.get_loop_state(beam);
          end
          case (offset)
            0: host_loop[beam].theta0 = data;
            4: host_loop[beam].freq = data;
            8: host_loop[beam].ic = data;
            12: host_loop[beam].tau0 = data;
            16: host_loop[beam].rho = data;
            20: host_loop[beam].id = data;
            24: host_loop[beam].t0 = data;
            default: begin
              host_loop[beam].locked = data[0];
              host_loop[beam].pll = data[1];
              host_loop[beam].coast_count = data[15:8];
              host_loop[beam].burst_count = data[23:16];
            end
          endcase
          model.set_loop_state(beam, host_loop[beam]);
        end
      end

      // TRS replicas: 32 samples a 64-bit word
      if (address >= TRS_REPLICA_BASE && address < TRS_REPLICA_BASE + 16'h2000) begin
        q = (address - TRS_REPLICA_BASE) / 16'h0800;
        word = ((address - TRS_REPLICA_BASE) % 16'h0800) / 8;
        base = 32 * (word % 16) + 16 * (((address - TRS_REPLICA_BASE) / 4) % 2);
        for (int j = 0; j < 16; j++) begin
          cfg.trs_rep_i[q][word / 16][base + j] = data[2 * j + 1];
          cfg.trs_rep_q[q][word / 16][base + j] = data[2 * j];
        end
      end

      // DMRS replicas: 16 samples a 64-bit word
      if (address >= DMRS_REPLICA_BASE && address < DMRS_REPLICA_BASE + 16'h1800) begin
        q = (address - DMRS_REPLICA_BASE) / 16'h0800;
        word = ((address - DMRS_REPLICA_BASE) % 16'h0800) / 8;
        base = 16 * (word % 16) + 8 * (((address - DMRS_REPLICA_BASE) / 4) % 2);
        for (int j = 0; j < 8; j++) begin
          cfg.dmrs_rep_i[q][word / 16][base + j] = data[4 * j + 2 +: 2];
          cfg.dmrs_rep_q[q][word / 16][base + j] = data[4 * j +: 2];
        end
      end
    endfunction

    function void new_epoch(int lanes);
      cfg = new();
      corr_lanes = lanes;
      cfg.corr_lanes = lanes;
      model = new(cfg);
      for (int m = 0; m < 16; m++) begin
        host_loop[m] = null;
      end
      fed_next = 0;
      ctrl_value = 0;
      beam_enable_value = 0;
      search_t0_value = 0;
      pss_start_value = 0;
      stim.mapped = 0;
      stim.pss_on = 0;
      stim.cp_len = 18;
      stim.trs_offset = '{0, 2192, 30720, 32912};
      foreach (stim.beams[n]) begin
        stim.beams[n].burst_reference.delete();
        stim.beams[n].ssb = 0;
      end
      dut_words.delete();
      words_checked = 0;
      words_skipped = 0;
      skip_record_at.delete();
    endfunction

    function void check_prompt(int beam, logic [63:0] word0, int req_shift, int disc_shift);
      beam_signal b;
      real expected;
      real got;
      b = stim.find_beam(beam);
      // 4 symbols of 2048 samples, |c|^2 = 2, CORDIC gain twice, magnitude bits 21:6
      expected = 2.0 * b.amplitude[cfg.ref_antenna[beam]] / real'(1 << req_shift) * 8192.0 * 1.6468 * 1.6468
                 / real'(1 << disc_shift) / 64.0;
      got = real'(word0[47:32]);
      if (got < 0.6 * expected || got > 1.4 * expected) begin
        fail($sformatf("prompt magnitude of beam %0d is %0d, the signal gives about %0d", beam, word0[47:32],
                       int'(expected)));
      end
    endfunction

    function logic [63:0] record_word(int beam, int word);
      for (int i = 0; i + 3 < model.meas_words.size(); i += 4) begin
        if (model.meas_words[i][63:60] == beam) begin
          return model.meas_words[i + word];
        end
      end
      return 0;
    endfunction

  endclass

  scoreboard board;

endpackage
