// Front end: FIFO read, pacing, requantizer, broadcast, decimators and window writer.
module front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_rst_in_core_n,
  input  logic [455:0] lane_fifo_words0,
  input  logic [455:0] lane_fifo_words1,
  input  logic [3:0]   lane_wptr_gray0,
  input  logic [3:0]   lane_wptr_gray1,
  output logic [3:0]   lane_rptr_gray0,
  output logic [3:0]   lane_rptr_gray1,
  input  logic [1:0]   lane_enable,
  input  logic [2:0]   req_shift,
  input  logic [5:0]   cp_len,
  output logic [31:0]  core_time,
  output logic [1:0]   lane_live,
  output logic [1:0]   lane_synced,
  output logic [31:0]  lane_offset0,
  output logic [31:0]  lane_offset1,
  output logic [31:0]  lane_sync_ts0,
  output logic [31:0]  lane_sync_ts1,
  output logic [31:0]  lane_sync_time0,
  output logic [31:0]  lane_sync_time1,
  output logic [31:0]  lane_counts0,
  output logic [31:0]  lane_counts1,
  output logic [31:0]  lane_errors0,
  output logic [31:0]  lane_errors1,
  output logic [3:0]   write_channels_busy,
  output logic         bc_strobe,
  output logic [31:0]  bc_time,
  output logic [1:0]   bc_live,
  output logic [31:0]  bc_sample,
  input  logic         win_open,
  input  logic [3:0]   win_slot,
  input  logic         win_mode,
  input  logic [31:0]  win_t0,
  output logic         win_result,
  output logic         win_accepted,
  output logic         win_done,
  output logic [3:0]   win_done_slot,
  output logic         bb_write,
  output logic [2:0]   bb_write_macro,
  output logic [7:0]   bb_write_addr,
  output logic [127:0] bb_write_data
);

  // FIFO READ SIDES
  logic [1:0]  read_rst_n;
  logic        period_start;
  logic        period_late;
  logic [31:0] next_time;
  logic [1:0]  ready;
  logic [1:0]  live;
  logic [1:0]  synced;
  logic [1:0]  backlog;
  logic [23:0] sample0;
  logic [23:0] sample1;
  logic [1:0]  state_event;
  logic [1:0]  sync_age0;
  logic [1:0]  sync_age1;

  // Either side of a FIFO in reset holds its read side in reset
  assign read_rst_n = {rst_n && lane_rst_in_core_n[1], rst_n && lane_rst_in_core_n[0]};

  fifo_read u_fifo_read0 (
    .clk             (clk),
    .rst_n           (read_rst_n[0]),
    .fifo_words      (lane_fifo_words0),
    .wptr_gray       (lane_wptr_gray0),
    .rptr_gray       (lane_rptr_gray0),
    .lane_enable     (lane_enable[0]),
    .next_time       (next_time),
    .period_start    (period_start),
    .period_late     (period_late),
    .other_synced    (synced[1]),
    .other_sync_age  (sync_age1),
    .other_sync_time (lane_sync_time1),
    .other_event     (state_event[1]),
    .ready           (ready[0]),
    .live            (live[0]),
    .synced          (synced[0]),
    .backlog         (backlog[0]),
    .sample          (sample0),
    .state_event     (state_event[0]),
    .sync_age        (sync_age0),
    .offset          (lane_offset0),
    .sync_ts         (lane_sync_ts0),
    .sync_time       (lane_sync_time0),
    .counts          (lane_counts0),
    .errors          (lane_errors0)
  );

  fifo_read u_fifo_read1 (
    .clk             (clk),
    .rst_n           (read_rst_n[1]),
    .fifo_words      (lane_fifo_words1),
    .wptr_gray       (lane_wptr_gray1),
    .rptr_gray       (lane_rptr_gray1),
    .lane_enable     (lane_enable[1]),
    .next_time       (next_time),
    .period_start    (period_start),
    .period_late     (period_late),
    .other_synced    (synced[0]),
    .other_sync_age  (sync_age0),
    .other_sync_time (lane_sync_time0),
    .other_event     (state_event[0]),
    .ready           (ready[1]),
    .live            (live[1]),
    .synced          (synced[1]),
    .backlog         (backlog[1]),
    .sample          (sample1),
    .state_event     (state_event[1]),
    .sync_age        (sync_age1),
    .offset          (lane_offset1),
    .sync_ts         (lane_sync_ts1),
    .sync_time       (lane_sync_time1),
    .counts          (lane_counts1),
    .errors          (lane_errors1)
  );

  assign lane_live = live;
  assign lane_synced = synced;

  // PACING
  sample_pacer u_sample_pacer (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready        (ready),
    .live         (live),
    .backlog      (backlog),
    .period_start (period_start),
    .period_late  (period_late),
    .core_time    (core_time),
    .next_time    (next_time)
  );

  // PERIOD SAMPLES
  logic        taken_strobe_q;
  logic [1:0]  taken_live_q;
  logic [23:0] taken0_q;
  logic [23:0] taken1_q;

  // A lane without a ready word gives zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_strobe_q <= 1'b0;
      taken_live_q <= '0;
      taken0_q <= '0;
      taken1_q <= '0;
    end else begin
      taken_strobe_q <= period_start;
      if (period_start) begin
        taken_live_q <= live;
        taken0_q <= (live[0] && ready[0]) ? sample0 : 24'd0;
        taken1_q <= (live[1] && ready[1]) ? sample1 : 24'd0;
      end
    end
  end

  // REQUANTIZER
  logic [2:0] shift_q;
  logic       rounded_strobe_q;
  logic [1:0] rounded_live_q;
  logic [7:0] requantized [4];

  // Shifts above 4 act as 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= '0;
      rounded_strobe_q <= 1'b0;
      rounded_live_q <= '0;
    end else begin
      shift_q <= (req_shift > 3'd4) ? 3'd4 : req_shift;
      rounded_strobe_q <= taken_strobe_q;
      rounded_live_q <= taken_live_q;
    end
  end

  requantizer u_requantizer_i0 (
    .clk       (clk),
    .shift     (shift_q),
    .component (taken0_q[23:12]),
    .result    (requantized[0])
  );

  requantizer u_requantizer_q0 (
    .clk       (clk),
    .shift     (shift_q),
    .component (taken0_q[11:0]),
    .result    (requantized[1])
  );

  requantizer u_requantizer_i1 (
    .clk       (clk),
    .shift     (shift_q),
    .component (taken1_q[23:12]),
    .result    (requantized[2])
  );

  requantizer u_requantizer_q1 (
    .clk       (clk),
    .shift     (shift_q),
    .component (taken1_q[11:0]),
    .result    (requantized[3])
  );

  // BROADCAST
  logic        bc_strobe_q;
  logic [31:0] bc_time_q;
  logic [1:0]  bc_live_q;
  logic [31:0] bc_sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_strobe_q <= 1'b0;
      bc_time_q <= '0;
      bc_live_q <= '0;
      bc_sample_q <= '0;
    end else begin
      bc_strobe_q <= rounded_strobe_q;
      if (rounded_strobe_q) begin
        bc_time_q <= core_time;
        bc_live_q <= rounded_live_q;
        bc_sample_q <= {requantized[0], requantized[1], requantized[2], requantized[3]};
      end
    end
  end

  assign bc_strobe = bc_strobe_q;
  assign bc_time = bc_time_q;
  assign bc_live = bc_live_q;
  assign bc_sample = bc_sample_q;

  // DECIMATORS
  logic        stream_valid;
  logic        stream_search;
  logic        stream_antenna;
  logic [7:0]  stream_i;
  logic [7:0]  stream_q;
  logic [31:0] stream_time;

  decimator u_decimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_strobe  (bc_strobe_q),
    .sample_time    (bc_time_q),
    .sample         (bc_sample_q),
    .output_valid   (stream_valid),
    .output_search  (stream_search),
    .output_antenna (stream_antenna),
    .output_i       (stream_i),
    .output_q       (stream_q),
    .output_time    (stream_time)
  );

  // WINDOW WRITER
  window_writer u_window_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .win_open       (win_open),
    .win_slot       (win_slot),
    .win_mode       (win_mode),
    .win_t0         (win_t0),
    .cp_len         (cp_len),
    .win_result     (win_result),
    .win_accepted   (win_accepted),
    .win_done       (win_done),
    .win_done_slot  (win_done_slot),
    .stream_valid   (stream_valid),
    .stream_search  (stream_search),
    .stream_antenna (stream_antenna),
    .stream_i       (stream_i),
    .stream_q       (stream_q),
    .stream_time    (stream_time),
    .bb_write       (bb_write),
    .bb_write_macro (bb_write_macro),
    .bb_write_addr  (bb_write_addr),
    .bb_write_data  (bb_write_data),
    .channels_busy  (write_channels_busy)
  );

endmodule
