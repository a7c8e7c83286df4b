// Read side of one lane FIFO: offset learning, sample selection and lane counters.
module fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [455:0] fifo_words,
  input  logic [3:0]   wptr_gray,
  output logic [3:0]   rptr_gray,
  input  logic         lane_enable,
  input  logic [31:0]  next_time,
  input  logic         period_start,
  input  logic         period_late,
  input  logic         other_synced,
  input  logic [1:0]   other_sync_age,
  input  logic [31:0]  other_sync_time,
  input  logic         other_event,
  output logic         ready,
  output logic         live,
  output logic         synced,
  output logic         backlog,
  output logic [23:0]  sample,
  output logic         state_event,
  output logic [1:0]   sync_age,
  output logic [31:0]  offset,
  output logic [31:0]  sync_ts,
  output logic [31:0]  sync_time,
  output logic [31:0]  counts,
  output logic [31:0]  errors
);

  // POINTERS
  logic [3:0] wptr_sync;
  logic [3:0] wptr_bin;
  logic [3:0] rptr_bin_q;
  logic [3:0] rptr_next;
  logic [3:0] rptr_gray_q;
  logic [3:0] occupancy;
  logic       empty;
  logic       backlog_q;
  logic       pop;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_wptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wptr_gray),
    .q     (wptr_sync)
  );

  assign wptr_bin[3] = wptr_sync[3];
  assign wptr_bin[2] = wptr_bin[3] ^ wptr_sync[2];
  assign wptr_bin[1] = wptr_bin[2] ^ wptr_sync[1];
  assign wptr_bin[0] = wptr_bin[1] ^ wptr_sync[0];

  assign empty = wptr_sync == rptr_gray_q;
  assign occupancy = wptr_bin - rptr_bin_q;
  assign rptr_next = rptr_bin_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rptr_bin_q <= '0;
      rptr_gray_q <= '0;
      backlog_q <= 1'b0;
    end else begin
      if (pop) begin
        rptr_bin_q <= rptr_next;
        rptr_gray_q <= rptr_next ^ (rptr_next >> 1);
      end
      backlog_q <= occupancy >= 4'd3;
    end
  end

  // HEAD WORD
  logic [56:0] head_q;
  logic        head_valid_q;
  logic [31:0] head_ts;

  // The head is loaded every cycle and used only once the synchronized write
  // pointer shows that its entry was written, so this crossing is qualified
  always_ff @(posedge clk) begin
    head_q <= fifo_words[57*rptr_bin_q[2:0] +: 57];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= !empty;
    end
  end

  assign head_ts = head_q[55:24];

  // TARGET TIME
  logic        enable_q;
  logic        synced_q;
  logic [31:0] offset_q;
  logic [31:0] sum_q;
  logic [31:0] target_q;
  logic        use_other;

  // A lane that learns from the other lane takes that lane's last sync time
  assign use_other = other_synced && (other_sync_age != 2'd3);

  always_ff @(posedge clk) begin
    sum_q <= next_time + offset_q;
    if (synced_q) begin
      target_q <= sum_q;
    end else if (use_other) begin
      target_q <= other_sync_time;
    end else begin
      target_q <= next_time;
    end
  end

  // CLASSIFY
  logic        class_valid_q;
  logic        class_sync_q;
  logic [31:0] difference_q;
  logic        equal_q;
  logic [31:0] gap_q;
  logic [31:0] expected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid_q <= 1'b0;
    end else begin
      class_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    class_sync_q <= head_q[56];
    difference_q <= head_ts - target_q;
    equal_q <= head_ts == target_q;
    gap_q <= head_ts - expected_q;
  end

  // DECIDE
  logic [1:0]  settle_q;
  logic        ready_q;
  logic        waiting_q;
  logic [2:0]  wait_count_q;
  logic [1:0]  empty_run_q;
  logic        popped_q;
  logic        decide;
  logic        discard_disabled;
  logic        discard_plain;
  logic        learn;
  logic        waiting;
  logic        discard_mismatch;
  logic        drop;
  logic        mark_ready;
  logic        record;
  logic        learn_ready;
  logic        consume;
  logic        missing;
  logic        desync;
  logic        stopped;
  logic        contradicted;
  logic        lose;
  logic [1:0]  sync_age_q;
  logic [2:0]  sync_periods_q;
  logic [31:0] sync_ts_q;
  logic [31:0] sync_time_q;

  // Every change of the values behind the target holds decisions until the pipeline has refilled
  assign decide = (settle_q == 2'd0) && class_valid_q && !period_start;

  assign discard_disabled = decide && !enable_q;
  assign discard_plain = decide && enable_q && !synced_q && !class_sync_q;
  assign learn = decide && enable_q && !synced_q && class_sync_q && (!other_synced || use_other);
  assign waiting = decide && enable_q && !synced_q && class_sync_q && other_synced && !use_other;
  assign discard_mismatch = waiting && (wait_count_q == 3'd4);
  assign drop = decide && enable_q && synced_q && difference_q[31];
  assign mark_ready = decide && enable_q && synced_q && equal_q;
  assign record = mark_ready && class_sync_q && !ready_q;

  // Learning from the other lane's sync of the coming period (age 0) puts the word at N, and it is ready at
  // once. The hold after learning would otherwise let a late period start without it.
  assign learn_ready = learn && use_other && (other_sync_age == 2'd0);

  assign live = enable_q && synced_q;
  assign consume = period_start && live && ready_q;
  assign missing = period_start && live && !ready_q;
  assign desync = missing && !head_valid_q && !popped_q && (empty_run_q == 2'd3);

  // The other lane took a sync sample for the coming period, and this lane took its own 1 to 6 periods
  // before. Both came from one ADC instant, and a lane count can only fall behind, so this lane's is wrong.
  assign contradicted = live && other_synced && (other_sync_age == 2'd0)
                     && (sync_periods_q != 3'd0) && (sync_periods_q != 3'd7);

  assign lose = desync || stopped || contradicted;

  assign pop = discard_disabled || discard_plain || discard_mismatch || drop || consume;

  assign state_event = learn || record || (synced_q && (!rst_n || !enable_q || lose));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd3;
    end else if (pop || learn || lose || period_start || other_event || (lane_enable != enable_q)) begin
      settle_q <= 2'd3;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      synced_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      enable_q <= lane_enable;
      if (!enable_q || lose) begin
        synced_q <= 1'b0;
      end else if (learn) begin
        synced_q <= 1'b1;
      end
      if (!enable_q || period_start || pop || lose) begin
        ready_q <= 1'b0;
      end else if (mark_ready || learn_ready) begin
        ready_q <= 1'b1;
      end
    end
  end

  // OFFSET AND LAST SYNC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= '0;
      sync_ts_q <= '0;
      sync_time_q <= '0;
      sync_age_q <= 2'd3;
      sync_periods_q <= 3'd7;
    end else begin
      if (learn) begin
        offset_q <= difference_q;
      end
      if (learn || record) begin
        sync_ts_q <= head_ts;
      end
      if (learn) begin
        sync_time_q <= target_q;
      end else if (record) begin
        sync_time_q <= next_time;
      end
      if (learn && use_other) begin
        sync_age_q <= other_sync_age;
      end else if (learn || record) begin
        sync_age_q <= 2'd0;
      end else if (period_start && (sync_age_q != 2'd3)) begin
        sync_age_q <= sync_age_q + 2'd1;
      end
      if (learn && use_other) begin
        sync_periods_q <= {1'b0, other_sync_age};
      end else if (learn || record) begin
        sync_periods_q <= 3'd0;
      end else if (period_start && (sync_periods_q != 3'd7)) begin
        sync_periods_q <= sync_periods_q + 3'd1;
      end
    end
  end

  // SYNC WAIT
  // Period starts seen by a sync sample that waits for the other lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      wait_count_q <= '0;
    end else if (pop || learn) begin
      waiting_q <= 1'b0;
      wait_count_q <= '0;
    end else if (decide) begin
      waiting_q <= waiting;
      if (!waiting) begin
        wait_count_q <= '0;
      end
    end else if (period_start && waiting_q && (wait_count_q != 3'd4)) begin
      wait_count_q <= wait_count_q + 3'd1;
    end
  end

  // Periods in which a live lane delivered no word at all. A word that came
  // too late and was dropped shows a slow lane, not a dead one, so it ends the run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_run_q <= '0;
      popped_q <= 1'b0;
    end else if (period_start) begin
      popped_q <= 1'b0;
      if (missing && !head_valid_q && !popped_q) begin
        empty_run_q <= empty_run_q + 2'd1;
      end else begin
        empty_run_q <= '0;
      end
    end else if (pop) begin
      popped_q <= 1'b1;
    end
  end

  // STOPPED CLOCK
  // A running lane writes every 20 cycles, so 30 cycles without a write mean that its clock stopped and at least
  // one ADC instant was not sent. A synchronized lane that reaches a marked slot has lost its offset.
  logic [3:0] wptr_seen_q;
  logic       armed_q;
  logic [4:0] write_idle_q;
  logic       crowded_q;
  logic       gap;
  logic [7:0] gap_mark_q;
  logic [2:0] wptr_next_slot;
  logic       after_gap;

  // A FIFO near full may skip writes, and a lane just enabled or reset has not written yet, so both hold the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr_seen_q <= '0;
      armed_q <= 1'b0;
      write_idle_q <= '0;
      crowded_q <= 1'b0;
    end else begin
      wptr_seen_q <= wptr_sync;
      crowded_q <= occupancy >= 4'd6;
      if (!enable_q) begin
        armed_q <= 1'b0;
      end else if (wptr_sync != wptr_seen_q) begin
        armed_q <= 1'b1;
      end
      if (!armed_q || crowded_q || (wptr_sync != wptr_seen_q)) begin
        write_idle_q <= '0;
      end else if (write_idle_q != 5'd31) begin
        write_idle_q <= write_idle_q + 5'd1;
      end
    end
  end

  assign gap = write_idle_q == 5'd30;
  assign wptr_next_slot = wptr_bin[2:0] + 3'd1;
  assign after_gap = gap_mark_q[rptr_bin_q[2:0]];
  assign stopped = live && after_gap;

  // After a stop between two samples the first write is the sample before it, so two slots are marked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_mark_q <= '0;
    end else begin
      if (after_gap) begin
        gap_mark_q[rptr_bin_q[2:0]] <= 1'b0;
      end
      if (gap) begin
        gap_mark_q[wptr_bin[2:0]] <= 1'b1;
        gap_mark_q[wptr_next_slot] <= 1'b1;
      end
    end
  end

  // LOST SAMPLES
  logic        have_expected_q;
  logic        lost_add_valid_q;
  logic [15:0] lost_add_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_expected_q <= 1'b0;
      lost_add_valid_q <= 1'b0;
    end else begin
      lost_add_valid_q <= pop && enable_q && have_expected_q;
      if (!enable_q) begin
        have_expected_q <= 1'b0;
      end else if (pop) begin
        have_expected_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      expected_q <= head_ts + 32'd1;
      lost_add_q <= (|gap_q[31:16]) ? 16'hFFFF : gap_q[15:0];
    end
  end

  // COUNTERS
  logic        drop_event_q;
  logic        missing_event_q;
  logic        late_event_q;
  logic        mismatch_event_q;
  logic [15:0] dropped_q;
  logic [15:0] missing_q;
  logic [15:0] lost_q;
  logic [7:0]  mismatch_q;
  logic [7:0]  late_q;
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost_q} + {1'b0, lost_add_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event_q <= 1'b0;
      missing_event_q <= 1'b0;
      late_event_q <= 1'b0;
      mismatch_event_q <= 1'b0;
      dropped_q <= '0;
      missing_q <= '0;
      lost_q <= '0;
      mismatch_q <= '0;
      late_q <= '0;
    end else begin
      drop_event_q <= drop;
      missing_event_q <= missing;
      late_event_q <= missing && period_late;
      mismatch_event_q <= discard_mismatch || contradicted;
      if (drop_event_q && (dropped_q != 16'hFFFF)) begin
        dropped_q <= dropped_q + 16'd1;
      end
      if (missing_event_q && (missing_q != 16'hFFFF)) begin
        missing_q <= missing_q + 16'd1;
      end
      if (late_event_q && (late_q != 8'hFF)) begin
        late_q <= late_q + 8'd1;
      end
      if (mismatch_event_q && (mismatch_q != 8'hFF)) begin
        mismatch_q <= mismatch_q + 8'd1;
      end
      if (lost_add_valid_q) begin
        lost_q <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
    end
  end

  // OUTPUTS
  assign rptr_gray = rptr_gray_q;
  assign ready = ready_q;
  assign synced = synced_q;
  assign backlog = backlog_q;
  assign sample = head_q[23:0];
  assign sync_age = sync_age_q;
  assign offset = offset_q;
  assign sync_ts = sync_ts_q;
  assign sync_time = sync_time_q;
  assign counts = {missing_q, dropped_q};
  assign errors = {lost_q, mismatch_q, late_q};

endmodule
