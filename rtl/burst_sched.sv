// Burst scheduler: opens each beam's TRS bursts and SSB windows, owns the burst-buffer slots and queues beam jobs.
module burst_sched #(
  parameter int CORR_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] core_time,

  // configuration
  input  logic [15:0] beam_enable,
  output logic [15:0] period_enable,   // BEAM_EN as taken at the period start
  output logic [15:0] beam_live,       // period copy, cleared at once by a clear
  input  logic [15:0] ssb_enable,
  input  logic [15:0] trs_enable,
  input  logic [15:0] ref_antenna,
  input  logic [31:0] p_trs,
  input  logic [31:0] p_ssb,
  input  logic [15:0] lead,
  input  logic [15:0] slot_reserve,

  // host window
  input  logic        host_window,
  input  logic [3:0]  host_window_slot,
  input  logic        host_window_mode,
  input  logic [31:0] host_window_t0,

  // timing correction
  input  logic        timing_valid,
  input  logic [3:0]  timing_beam,
  input  logic [31:0] timing_correction,

  // host port
  input  logic        host_req,
  input  logic [15:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_done,

  // TRS bursts
  output logic        trs_open,
  output logic [4:0]  trs_open_lane,
  output logic [31:0] trs_open_ref,

  // window writer
  output logic        win_open,
  output logic [3:0]  win_slot,
  output logic        win_mode,
  output logic [31:0] win_t0,
  input  logic        win_result,
  input  logic        win_accepted,
  input  logic        win_done,
  input  logic [3:0]  win_done_slot,

  // beam jobs
  output logic        beam_job_start,
  output logic [3:0]  beam_job_beam,
  output logic [3:0]  beam_job_slot,
  input  logic        beam_job_busy,
  input  logic        beam_job_done,

  output logic [31:0] sched_counts
);

  localparam int BEAMS = (CORR_LANES < 16) ? CORR_LANES : 16;

  // slot states
  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] QUEUED  = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;

  // per-beam state
  // Packed, because each beam's references load on a clock of their own
  logic [BEAMS-1:0][31:0] reference_trs;
  logic [BEAMS-1:0][31:0] reference_ssb;
  logic [31:0] correction [BEAMS];

  // scan
  logic [31:0] time_q;
  logic        time_parity;
  logic [4:0]  scan_count;
  logic        scan_valid;
  logic [3:0]  scan_beam;

  // check pipeline
  logic        stage1_valid;
  logic [3:0]  stage1_beam;
  logic [31:0] stage1_ref_trs;
  logic [31:0] stage1_ref_ssb;
  logic [31:0] stage1_correction;

  logic        stage2_valid;
  logic [3:0]  stage2_beam;
  logic [31:0] stage2_window_trs;
  logic [31:0] stage2_window_ssb;
  logic [31:0] stage2_next_trs;
  logic [31:0] stage2_next_ssb;

  logic        stage3_valid;
  logic [3:0]  stage3_beam;
  logic [31:0] stage3_window_trs;
  logic [31:0] stage3_window_ssb;
  logic [31:0] stage3_next_trs;
  logic [31:0] stage3_next_ssb;
  logic [31:0] stage3_ahead_trs;
  logic [31:0] stage3_ahead_ssb;

  logic        stage4_valid;
  logic [3:0]  stage4_beam;
  logic [31:0] stage4_window_trs;
  logic [31:0] stage4_window_ssb;
  logic [31:0] stage4_next_trs;
  logic [31:0] stage4_next_ssb;
  logic        stage4_past_trs;
  logic        stage4_past_ssb;
  logic        stage4_due_trs;
  logic        stage4_due_ssb;
  logic        stage4_trs_on;
  logic        stage4_ssb_on;
  logic        stage4_antenna;

  // act
  logic        trs_now;
  logic        trs_skip;
  logic        ssb_due;
  logic        ssb_skip;
  logic        ssb_now;
  logic        ssb_no_slot;
  logic        advance_trs;
  logic        advance_ssb;
  logic [7:0]  slot_candidates;
  logic [2:0]  slot_pick;
  logic [3:0]  alloc_slot;
  logic        host_pending;
  logic        host_go;

  // slots and jobs
  logic [1:0]  slot_state [16];
  logic [3:0]  slot_owner [16];
  logic [15:0] slot_free;
  logic        win_beam;
  logic        result_pending;
  logic        result_beam;
  logic [3:0]  result_slot;
  logic        refused;
  logic [3:0]  job_queue [16];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic        queue_push;
  logic        dispatch;
  logic [3:0]  head_slot;
  logic        job_active;
  logic [3:0]  running_slot;

  // counts
  logic [15:0] skipped_count;
  logic [15:0] refused_count;
  logic [1:0]  skipped_now;
  logic [1:0]  refused_now;

  // host port
  logic        host_hit;
  logic [3:0]  host_beam;

  // SCAN
  // The scan restarts at beam 0 when the sample time moves, so that beams due in one period open in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q <= 32'd0;
      time_parity <= 1'b0;
      scan_count <= 5'(BEAMS);
    end else begin
      time_q <= core_time;
      time_parity <= time_q[0];
      if (time_q[0] != time_parity) begin
        scan_count <= 5'd0;
      end else if (scan_valid) begin
        scan_count <= scan_count + 5'd1;
      end
    end
  end

  // BEAM_EN is taken once a period, as the scan restarts, and the
  // correlator's cut follows this copy. The windows, the timing correction
  // and the host's beam writes follow beam_live, which is the same copy but
  // falls as soon as a clear lands, so that no window opens or is skipped
  // after the clear and a host write after it is never overwritten.
  logic [15:0] live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_enable <= 16'h0;
      live_q <= 16'h0;
    end else if (time_q[0] != time_parity) begin
      period_enable <= beam_enable;
      live_q <= beam_enable;
    end else begin
      live_q <= live_q & beam_enable;
    end
  end

  assign beam_live = live_q & beam_enable;

  assign scan_valid = scan_count < 5'(BEAMS);
  assign scan_beam = scan_count[3:0];

  // STAGE 1: READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beam <= scan_beam;
    stage1_ref_trs <= reference_trs[scan_beam];
    stage1_ref_ssb <= reference_ssb[scan_beam];
    stage1_correction <= correction[scan_beam];
  end

  // STAGE 2: WINDOW START AND NEXT REFERENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_beam <= stage1_beam;
    stage2_window_trs <= stage1_ref_trs + stage1_correction;
    stage2_window_ssb <= stage1_ref_ssb + stage1_correction;
    stage2_next_trs <= stage1_ref_trs + p_trs;
    stage2_next_ssb <= stage1_ref_ssb + p_ssb;
  end

  // STAGE 3: DISTANCE FROM THE SAMPLE TIME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_beam <= stage2_beam;
    stage3_window_trs <= stage2_window_trs;
    stage3_window_ssb <= stage2_window_ssb;
    stage3_next_trs <= stage2_next_trs;
    stage3_next_ssb <= stage2_next_ssb;
    stage3_ahead_trs <= stage2_window_trs - time_q;
    stage3_ahead_ssb <= stage2_window_ssb - time_q;
  end

  // STAGE 4: COMPARE
  // W - T below zero is a window already started, and 0 to LEAD is due now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_beam <= stage3_beam;
    stage4_window_trs <= stage3_window_trs;
    stage4_window_ssb <= stage3_window_ssb;
    stage4_next_trs <= stage3_next_trs;
    stage4_next_ssb <= stage3_next_ssb;
    stage4_past_trs <= stage3_ahead_trs[31];
    stage4_past_ssb <= stage3_ahead_ssb[31];
    stage4_due_trs <= (stage3_ahead_trs[31:16] == 16'd0) & (stage3_ahead_trs[15:0] <= lead);
    stage4_due_ssb <= (stage3_ahead_ssb[31:16] == 16'd0) & (stage3_ahead_ssb[15:0] <= lead);
    stage4_trs_on <= beam_live[stage3_beam] & trs_enable[stage3_beam];
    stage4_ssb_on <= beam_live[stage3_beam] & ssb_enable[stage3_beam];
    stage4_antenna <= ref_antenna[stage3_beam];
  end

  // STAGE 5: OPEN
  assign trs_now = stage4_valid & stage4_trs_on & stage4_due_trs;
  assign trs_skip = stage4_valid & stage4_trs_on & stage4_past_trs;
  assign ssb_due = stage4_valid & stage4_ssb_on & stage4_due_ssb;
  assign ssb_skip = stage4_valid & stage4_ssb_on & stage4_past_ssb;
  assign advance_trs = trs_now | trs_skip;
  assign advance_ssb = ssb_due | ssb_skip;

  // lowest free slot of the reference antenna
  assign slot_candidates = stage4_antenna ? (slot_free[15:8] & ~slot_reserve[15:8]) : (slot_free[7:0] & ~slot_reserve[7:0]);

  always_comb begin
    slot_pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (slot_candidates[i]) begin
        slot_pick = 3'(i);
      end
    end
  end

  assign alloc_slot = {stage4_antenna, slot_pick};
  assign ssb_now = ssb_due & (slot_candidates != 8'd0);
  assign ssb_no_slot = ssb_due & (slot_candidates == 8'd0);

  // A host window takes a cycle in which no beam opens a window.
  assign host_go = host_pending & !trs_now & !ssb_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trs_open <= 1'b0;
      trs_open_lane <= 5'd0;
      trs_open_ref <= 32'd0;
      win_open <= 1'b0;
      win_beam <= 1'b0;
      win_slot <= 4'd0;
      win_mode <= 1'b0;
      win_t0 <= 32'd0;
      host_pending <= 1'b0;
    end else begin
      trs_open <= trs_now;
      if (trs_now) begin
        trs_open_lane <= {1'b0, stage4_beam};
        trs_open_ref <= stage4_window_trs;
      end

      win_open <= ssb_now | host_go;
      win_beam <= ssb_now;
      if (ssb_now) begin
        win_slot <= alloc_slot;
        win_mode <= 1'b0;
        win_t0 <= stage4_window_ssb;
      end else if (host_go) begin
        win_slot <= host_window_slot;
        win_mode <= host_window_mode;
        win_t0 <= host_window_t0;
      end

      if (host_window) begin
        host_pending <= 1'b1;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end
    end
  end

  // PER-BEAM REGISTERS
  assign host_hit = host_req & (host_addr[15:10] == 6'b000100) & (32'(host_addr[9:6]) < BEAMS);
  assign host_beam = host_addr[9:6];

  for (genvar m = 0; m < BEAMS; m++) begin : g_beam
    logic host_trs;
    logic host_ssb;
    logic advance_trs_mine;
    logic advance_ssb_mine;
    logic reference_trs_enable;
    logic reference_ssb_enable;
    logic reference_trs_clock;
    logic reference_ssb_clock;

    // host writes only reach a disabled beam, which never advances
    assign host_trs = host_hit & host_write & (host_beam == 4'(m)) & (host_addr[5:2] == 4'd1) & !beam_live[m];
    assign host_ssb = host_hit & host_write & (host_beam == 4'(m)) & (host_addr[5:2] == 4'd2) & !beam_live[m];
    assign advance_trs_mine = advance_trs & (stage4_beam == 4'(m));
    assign advance_ssb_mine = advance_ssb & (stage4_beam == 4'(m));
    assign reference_trs_enable = !rst_n | host_trs | advance_trs_mine;
    assign reference_ssb_enable = !rst_n | host_ssb | advance_ssb_mine;

    clock_gate u_trs_clock_gate (
      .clk         (clk),
      .enable      (reference_trs_enable),
      .test_enable (scan_en),
      .clk_gated   (reference_trs_clock)
    );

    clock_gate u_ssb_clock_gate (
      .clk         (clk),
      .enable      (reference_ssb_enable),
      .test_enable (scan_en),
      .clk_gated   (reference_ssb_clock)
    );

    always_ff @(posedge reference_trs_clock) begin
      if (!rst_n) begin
        reference_trs[m] <= 32'd0;
      end else if (host_trs) begin
        reference_trs[m] <= host_wdata;
      end else begin
        reference_trs[m] <= stage4_next_trs;
      end
    end

    always_ff @(posedge reference_ssb_clock) begin
      if (!rst_n) begin
        reference_ssb[m] <= 32'd0;
      end else if (host_ssb) begin
        reference_ssb[m] <= host_wdata;
      end else begin
        reference_ssb[m] <= stage4_next_ssb;
      end
    end

    // the correction starts from zero each time the beam is enabled
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        correction[m] <= 32'd0;
      end else if (!beam_live[m]) begin
        correction[m] <= 32'd0;
      end else if (timing_valid & (timing_beam == 4'(m))) begin
        correction[m] <= timing_correction;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_done <= host_req;
      if (host_req) begin
        if (host_hit & !host_write & (host_addr[5:2] == 4'd1)) begin
          host_rdata <= reference_trs[host_beam];
        end else if (host_hit & !host_write & (host_addr[5:2] == 4'd2)) begin
          host_rdata <= reference_ssb[host_beam];
        end else begin
          host_rdata <= 32'd0;
        end
      end
    end
  end

  // WRITER RESULT
  // win_result comes exactly one cycle after win_open, so the open is remembered for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_beam <= 1'b0;
      result_slot <= 4'd0;
    end else begin
      result_pending <= win_open;
      result_beam <= win_beam;
      result_slot <= win_slot;
    end
  end

  assign refused = result_pending & win_result & !win_accepted;

  // SLOTS
  for (genvar b = 0; b < 16; b++) begin : g_slot
    assign slot_free[b] = slot_state[b] == FREE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[b] <= FREE;
        slot_owner[b] <= 4'd0;
      end else begin
        case (slot_state[b])
          FREE: begin
            if (ssb_now & (alloc_slot == 4'(b))) begin
              slot_state[b] <= WRITING;
              slot_owner[b] <= stage4_beam;
            end
          end

          WRITING: begin
            if (win_done & (win_done_slot == 4'(b))) begin
              slot_state[b] <= QUEUED;
            end else if (refused & result_beam & (result_slot == 4'(b))) begin
              slot_state[b] <= FREE;
            end
          end

          QUEUED: begin
            if (dispatch & (head_slot == 4'(b))) begin
              slot_state[b] <= RUNNING;
            end
          end

          default: begin
            if (beam_job_done & job_active & (running_slot == 4'(b))) begin
              slot_state[b] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // JOB QUEUE
  // Every queued slot is in the queue once, so sixteen entries never overflow.
  assign queue_push = win_done & (slot_state[win_done_slot] == WRITING);
  assign head_slot = job_queue[queue_head[3:0]];
  assign dispatch = (queue_head != queue_tail) & !job_active & !beam_job_busy;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      job_queue[queue_tail[3:0]] <= win_done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
      job_active <= 1'b0;
      running_slot <= 4'd0;
      beam_job_start <= 1'b0;
      beam_job_beam <= 4'd0;
      beam_job_slot <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 5'd1;
      end

      beam_job_start <= dispatch;
      if (dispatch) begin
        queue_head <= queue_head + 5'd1;
        job_active <= 1'b1;
        running_slot <= head_slot;
        beam_job_beam <= slot_owner[head_slot];
        beam_job_slot <= head_slot;
      end else if (beam_job_done) begin
        job_active <= 1'b0;
      end
    end
  end

  // COUNTS
  assign skipped_now = {1'b0, trs_skip} + {1'b0, ssb_skip};
  assign refused_now = {1'b0, ssb_no_slot} + {1'b0, refused};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_count <= 16'd0;
      refused_count <= 16'd0;
    end else begin
      if (skipped_count > 16'hFFFF - 16'(skipped_now)) begin
        skipped_count <= 16'hFFFF;
      end else begin
        skipped_count <= skipped_count + 16'(skipped_now);
      end

      if (refused_count > 16'hFFFF - 16'(refused_now)) begin
        refused_count <= 16'hFFFF;
      end else begin
        refused_count <= refused_count + 16'(refused_now);
      end
    end
  end

  assign sched_counts = {skipped_count, refused_count};

endmodule
