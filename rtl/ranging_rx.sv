// Multi-beam 5G NR ranging receiver: lane receivers, front end, correlator array, loop processor and host side.
module ranging_rx #(
  parameter int CORR_LANES = 16
) (
  // lane 0
  input  logic        rx0_clk,
  input  logic [2:0]  rx0_data,
  input  logic        rx0_frame,
  input  logic        rx0_rst_n,

  // lane 1
  input  logic        rx1_clk,
  input  logic [2:0]  rx1_data,
  input  logic        rx1_frame,
  input  logic        rx1_rst_n,

  // core
  input  logic        clk_core,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // measurement stream
  output logic [63:0] strm_data,
  output logic        strm_valid,
  input  logic        strm_ready,

  // scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic        core_clock;
  logic        host_clock;
  logic        rx0_clock;
  logic        rx1_clock;
  logic        core_rst_n_sync;
  logic        hclk_rst_in_core_n;
  logic        rx0_rst_in_core_n;
  logic        rx1_rst_in_core_n;
  logic        hclk_rst_n_sync;
  logic        core_rst_in_hclk_n;
  logic        rx0_rst_n_sync;
  logic        core_rst_in_rx0_n;
  logic        rx1_rst_n_sync;
  logic        core_rst_in_rx1_n;

  // lane FIFO resets
  logic [1:0]  lane_reset_request;
  logic [1:0]  lane_reset_ack;
  logic [1:0]  lane_side_rst_in_core_n;
  logic [1:0]  fifo_reset;
  logic [1:0]  reset_ack_sync;
  logic [1:0]  reset_request_next;
  logic [1:0]  reset_request_q;
  logic [1:0]  reset_pending_q;

  // lane FIFOs
  logic [455:0] lane_fifo_words0;
  logic [455:0] lane_fifo_words1;
  logic [3:0]   lane_wptr_gray0;
  logic [3:0]   lane_wptr_gray1;
  logic [3:0]   lane_rptr_gray0;
  logic [3:0]   lane_rptr_gray1;

  // configuration
  logic        stream_enable;
  logic [1:0]  lane_enable;
  logic [2:0]  req_shift;
  logic [5:0]  cp_len;
  logic [19:0] trs_offset0;
  logic [19:0] trs_offset1;
  logic [19:0] trs_offset2;
  logic [19:0] trs_offset3;
  logic [31:0] p_trs;
  logic [31:0] p_ssb;
  logic [15:0] lead;
  logic [3:0]  disc_shift;
  logic [4:0]  dll_shift;
  logic [4:0]  kp_c;
  logic [4:0]  ki_c;
  logic [30:0] clamp_c;
  logic [4:0]  kp_d;
  logic [4:0]  ki_d;
  logic [30:0] clamp_d;
  logic [15:0] pll_entry;
  logic [15:0] lock_min;
  logic [7:0]  coast_limit;
  logic [15:0] beam_enable;
  logic [15:0] period_enable;
  logic [15:0] beam_live;
  logic [15:0] slot_reserve;
  logic [15:0] ref_antenna;
  logic [15:0] ssb_enable;
  logic [15:0] trs_enable;
  logic [31:0] comb_phase;

  // commands
  logic        pss_start;
  logic [3:0]  pss_slot;
  logic [7:0]  pss_passes;
  logic [15:0] pss_first;
  logic        pss_clear;
  logic        pss_busy;
  logic        host_window;
  logic [3:0]  host_window_slot;
  logic        host_window_mode;
  logic [31:0] host_window_t0;

  // status
  logic [31:0] core_time;
  logic [1:0]  lane_live;
  logic [1:0]  lane_synced;
  logic [31:0] lane_offset0;
  logic [31:0] lane_offset1;
  logic [31:0] lane_sync_ts0;
  logic [31:0] lane_sync_ts1;
  logic [31:0] lane_sync_time0;
  logic [31:0] lane_sync_time1;
  logic [31:0] lane_counts0;
  logic [31:0] lane_counts1;
  logic [31:0] lane_errors0;
  logic [31:0] lane_errors1;
  logic [3:0]  write_channels_busy;
  logic [31:0] sched_counts;

  // sample broadcast
  logic        bc_strobe;
  logic [31:0] bc_time;
  logic [1:0]  bc_live;
  logic [31:0] bc_sample;

  // windows and burst-buffer writes
  logic         win_open;
  logic [3:0]   win_slot;
  logic         win_mode;
  logic [31:0]  win_t0;
  logic         win_result;
  logic         win_accepted;
  logic         win_done;
  logic [3:0]   win_done_slot;
  logic         bb_write;
  logic [2:0]   bb_write_macro;
  logic [7:0]   bb_write_addr;
  logic [127:0] bb_write_data;

  // bursts and jobs
  logic        trs_open;
  logic [4:0]  trs_open_lane;
  logic [31:0] trs_open_ref;
  logic        beam_job_start;
  logic [3:0]  beam_job_beam;
  logic [3:0]  beam_job_slot;
  logic        beam_job_busy;
  logic        beam_job_done;

  // dumps
  logic        dump_valid;
  logic [1:0]  dump_kind;
  logic [4:0]  dump_beam;
  logic        dump_antenna;
  logic [2:0]  dump_tap;
  logic [1:0]  dump_symbol;
  logic [31:0] dump_time;
  logic        dump_first;
  logic        dump_symbol_end;
  logic [15:0] dump_hypothesis;
  logic [19:0] dump_i;
  logic [19:0] dump_q;

  // loop results
  logic        timing_valid;
  logic [3:0]  timing_beam;
  logic [31:0] timing_correction;
  logic        meas_push;
  logic        meas_first;
  logic [63:0] meas_word;

  // host handshake and bus
  logic        hs_req;
  logic [15:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic [15:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic        corr_host_req;
  logic [31:0] corr_host_rdata;
  logic        corr_host_done;
  logic        loop_host_req;
  logic [31:0] loop_host_rdata;
  logic        loop_host_done;
  logic        sched_host_req;
  logic [31:0] sched_host_rdata;
  logic        sched_host_done;
  logic        stream_host_req;
  logic [31:0] stream_host_rdata;
  logic        stream_host_done;

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  // CLOCK ROOTS
  clock_mux u_clk_mux_core (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_clk_mux_hclk (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (host_clock)
  );

  clock_mux u_clk_mux_rx0 (
    .clk_func (rx0_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rx0_clock)
  );

  clock_mux u_clk_mux_rx1 (
    .clk_func (rx1_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rx1_clock)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_h2c (
    .clk       (core_clock),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_in_core_n)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_r02c (
    .clk       (core_clock),
    .rst_n_in  (rx0_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx0_rst_in_core_n)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_r12c (
    .clk       (core_clock),
    .rst_n_in  (rx1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx1_rst_in_core_n)
  );

  reset_sync u_reset_sync_hclk (
    .clk       (host_clock),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n_sync)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_c2h (
    .clk       (host_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_in_hclk_n)
  );

  reset_sync u_reset_sync_rx0 (
    .clk       (rx0_clock),
    .rst_n_in  (rx0_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx0_rst_n_sync)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_c2r0 (
    .clk       (rx0_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_in_rx0_n)
  );

  reset_sync u_reset_sync_rx1 (
    .clk       (rx1_clock),
    .rst_n_in  (rx1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx1_rst_n_sync)
  );

  reset_sync #(.PARTNER(1'b1)) u_reset_sync_c2r1 (
    .clk       (rx1_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_in_rx1_n)
  );

  // FIFO RESET HANDSHAKE
  // Either reset of each lane FIFO, in clk_core
  assign fifo_reset = ~({2{core_rst_n_sync}} & {rx1_rst_in_core_n, rx0_rst_in_core_n});

  // The acknowledge takes no reset. Cleared by a core reset, it could stand for a request that the lane never saw.
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_reset_ack (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (lane_reset_ack),
    .q     (reset_ack_sync)
  );

  // Four-phase request to each write side: raised only while the acknowledge is low, held through a reset, and
  // dropped once acknowledged with both resets released. A reset that finds the request down and the acknowledge
  // still high waits as pending. Neither flop has a reset, because a reset raises the request as soon as the
  // acknowledge is low.
  assign reset_request_next = (~reset_ack_sync & (reset_request_q | fifo_reset | reset_pending_q))
                            | (reset_request_q & fifo_reset);

  always_ff @(posedge core_clock) begin
    reset_request_q <= reset_request_next;
    reset_pending_q <= ~reset_request_next & (reset_pending_q | fifo_reset);
  end

  assign lane_reset_request = reset_request_q;

  // For its read side, the lane side of a FIFO is in reset until the write side has taken the reset
  assign lane_side_rst_in_core_n = {rx1_rst_in_core_n, rx0_rst_in_core_n} & ~(reset_request_q | reset_pending_q);

  // LANE RECEIVERS
  lane_rx u_lane_rx0 (
    .rx_clk           (rx0_clock),
    .rx_rst_n         (rx0_rst_n_sync),
    .core_rst_in_rx_n (core_rst_in_rx0_n),
    .data_in          (rx0_data),
    .frame_in         (rx0_frame),
    .lane_enable      (lane_enable[0]),
    .reset_request    (lane_reset_request[0]),
    .reset_ack        (lane_reset_ack[0]),
    .wptr_gray        (lane_wptr_gray0),
    .rptr_gray        (lane_rptr_gray0),
    .fifo_words       (lane_fifo_words0)
  );

  lane_rx u_lane_rx1 (
    .rx_clk           (rx1_clock),
    .rx_rst_n         (rx1_rst_n_sync),
    .core_rst_in_rx_n (core_rst_in_rx1_n),
    .data_in          (rx1_data),
    .frame_in         (rx1_frame),
    .lane_enable      (lane_enable[1]),
    .reset_request    (lane_reset_request[1]),
    .reset_ack        (lane_reset_ack[1]),
    .wptr_gray        (lane_wptr_gray1),
    .rptr_gray        (lane_rptr_gray1),
    .fifo_words       (lane_fifo_words1)
  );

  // FRONT END
  front_end u_front_end (
    .clk                 (core_clock),
    .rst_n               (core_rst_n_sync),
    .lane_rst_in_core_n  (lane_side_rst_in_core_n),
    .lane_fifo_words0    (lane_fifo_words0),
    .lane_fifo_words1    (lane_fifo_words1),
    .lane_wptr_gray0     (lane_wptr_gray0),
    .lane_wptr_gray1     (lane_wptr_gray1),
    .lane_rptr_gray0     (lane_rptr_gray0),
    .lane_rptr_gray1     (lane_rptr_gray1),
    .lane_enable         (lane_enable),
    .req_shift           (req_shift),
    .cp_len              (cp_len),
    .core_time           (core_time),
    .lane_live           (lane_live),
    .lane_synced         (lane_synced),
    .lane_offset0        (lane_offset0),
    .lane_offset1        (lane_offset1),
    .lane_sync_ts0       (lane_sync_ts0),
    .lane_sync_ts1       (lane_sync_ts1),
    .lane_sync_time0     (lane_sync_time0),
    .lane_sync_time1     (lane_sync_time1),
    .lane_counts0        (lane_counts0),
    .lane_counts1        (lane_counts1),
    .lane_errors0        (lane_errors0),
    .lane_errors1        (lane_errors1),
    .write_channels_busy (write_channels_busy),
    .bc_strobe           (bc_strobe),
    .bc_time             (bc_time),
    .bc_live             (bc_live),
    .bc_sample           (bc_sample),
    .win_open            (win_open),
    .win_slot            (win_slot),
    .win_mode            (win_mode),
    .win_t0              (win_t0),
    .win_result          (win_result),
    .win_accepted        (win_accepted),
    .win_done            (win_done),
    .win_done_slot       (win_done_slot),
    .bb_write            (bb_write),
    .bb_write_macro      (bb_write_macro),
    .bb_write_addr       (bb_write_addr),
    .bb_write_data       (bb_write_data)
  );

  // CORRELATOR ARRAY
  corr_array #(.CORR_LANES(CORR_LANES)) u_corr_array (
    .clk             (core_clock),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .bc_strobe       (bc_strobe),
    .bc_time         (bc_time),
    .bc_live         (bc_live),
    .bc_sample       (bc_sample),
    .bb_write        (bb_write),
    .bb_write_macro  (bb_write_macro),
    .bb_write_addr   (bb_write_addr),
    .bb_write_data   (bb_write_data),
    .trs_offset0     (trs_offset0),
    .trs_offset1     (trs_offset1),
    .trs_offset2     (trs_offset2),
    .trs_offset3     (trs_offset3),
    .comb_phase      (comb_phase),
    .period_enable   (period_enable),
    .trs_open        (trs_open),
    .trs_open_lane   (trs_open_lane),
    .trs_open_ref    (trs_open_ref),
    .pss_start       (pss_start),
    .pss_slot        (pss_slot),
    .pss_passes      (pss_passes),
    .pss_first       (pss_first),
    .pss_busy        (pss_busy),
    .beam_job_start  (beam_job_start),
    .beam_job_beam   (beam_job_beam),
    .beam_job_slot   (beam_job_slot),
    .beam_job_busy   (beam_job_busy),
    .beam_job_done   (beam_job_done),
    .host_req        (corr_host_req),
    .host_addr       (host_addr),
    .host_write      (host_write),
    .host_wdata      (host_wdata),
    .host_rdata      (corr_host_rdata),
    .host_done       (corr_host_done),
    .dump_valid      (dump_valid),
    .dump_kind       (dump_kind),
    .dump_beam       (dump_beam),
    .dump_antenna    (dump_antenna),
    .dump_tap        (dump_tap),
    .dump_symbol     (dump_symbol),
    .dump_time       (dump_time),
    .dump_first      (dump_first),
    .dump_symbol_end (dump_symbol_end),
    .dump_hypothesis (dump_hypothesis),
    .dump_i          (dump_i),
    .dump_q          (dump_q)
  );

  // LOOP PROCESSOR
  loop_proc #(.CORR_LANES(CORR_LANES)) u_loop_proc (
    .clk               (core_clock),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .dump_valid        (dump_valid),
    .dump_kind         (dump_kind),
    .dump_beam         (dump_beam),
    .dump_antenna      (dump_antenna),
    .dump_tap          (dump_tap),
    .dump_symbol       (dump_symbol),
    .dump_time         (dump_time),
    .dump_first        (dump_first),
    .dump_symbol_end   (dump_symbol_end),
    .dump_hypothesis   (dump_hypothesis),
    .dump_i            (dump_i),
    .dump_q            (dump_q),
    .beam_live         (beam_live),
    .ref_antenna       (ref_antenna),
    .disc_shift        (disc_shift),
    .dll_shift         (dll_shift),
    .kp_c              (kp_c),
    .ki_c              (ki_c),
    .kp_d              (kp_d),
    .ki_d              (ki_d),
    .clamp_c           (clamp_c),
    .clamp_d           (clamp_d),
    .pll_entry         (pll_entry),
    .lock_min          (lock_min),
    .coast_limit       (coast_limit),
    .pss_clear         (pss_clear),
    .host_req          (loop_host_req),
    .host_addr         (host_addr),
    .host_write        (host_write),
    .host_wdata        (host_wdata),
    .host_rdata        (loop_host_rdata),
    .host_done         (loop_host_done),
    .timing_valid      (timing_valid),
    .timing_beam       (timing_beam),
    .timing_correction (timing_correction),
    .meas_push         (meas_push),
    .meas_first        (meas_first),
    .meas_word         (meas_word)
  );

  // BURST SCHEDULER
  burst_sched #(.CORR_LANES(CORR_LANES)) u_burst_sched (
    .clk               (core_clock),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .core_time         (core_time),
    .beam_enable       (beam_enable),
    .period_enable     (period_enable),
    .beam_live         (beam_live),
    .ssb_enable        (ssb_enable),
    .trs_enable        (trs_enable),
    .ref_antenna       (ref_antenna),
    .p_trs             (p_trs),
    .p_ssb             (p_ssb),
    .lead              (lead),
    .slot_reserve      (slot_reserve),
    .host_window       (host_window),
    .host_window_slot  (host_window_slot),
    .host_window_mode  (host_window_mode),
    .host_window_t0    (host_window_t0),
    .timing_valid      (timing_valid),
    .timing_beam       (timing_beam),
    .timing_correction (timing_correction),
    .host_req          (sched_host_req),
    .host_addr         (host_addr),
    .host_write        (host_write),
    .host_wdata        (host_wdata),
    .host_rdata        (sched_host_rdata),
    .host_done         (sched_host_done),
    .trs_open          (trs_open),
    .trs_open_lane     (trs_open_lane),
    .trs_open_ref      (trs_open_ref),
    .win_open          (win_open),
    .win_slot          (win_slot),
    .win_mode          (win_mode),
    .win_t0            (win_t0),
    .win_result        (win_result),
    .win_accepted      (win_accepted),
    .win_done          (win_done),
    .win_done_slot     (win_done_slot),
    .beam_job_start    (beam_job_start),
    .beam_job_beam     (beam_job_beam),
    .beam_job_slot     (beam_job_slot),
    .beam_job_busy     (beam_job_busy),
    .beam_job_done     (beam_job_done),
    .sched_counts      (sched_counts)
  );

  // MEASUREMENT STREAM
  meas_stream u_meas_stream (
    .clk           (core_clock),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .stream_enable (stream_enable),
    .meas_push     (meas_push),
    .meas_first    (meas_first),
    .meas_word     (meas_word),
    .strm_data     (strm_data),
    .strm_valid    (strm_valid),
    .strm_ready    (strm_ready),
    .host_req      (stream_host_req),
    .host_addr     (host_addr),
    .host_write    (host_write),
    .host_wdata    (host_wdata),
    .host_rdata    (stream_host_rdata),
    .host_done     (stream_host_done)
  );

  // HOST INTERFACE
  reg_bank #(.CORR_LANES(CORR_LANES)) u_reg_bank (
    .clk                 (core_clock),
    .rst_n               (core_rst_n_sync),
    .hclk_rst_in_core_n  (hclk_rst_in_core_n),
    .hs_req              (hs_req),
    .hs_addr             (hs_addr),
    .hs_write            (hs_write),
    .hs_wdata            (hs_wdata),
    .hs_ack              (hs_ack),
    .hs_rdata            (hs_rdata),
    .host_addr           (host_addr),
    .host_write          (host_write),
    .host_wdata          (host_wdata),
    .corr_host_req       (corr_host_req),
    .corr_host_rdata     (corr_host_rdata),
    .corr_host_done      (corr_host_done),
    .loop_host_req       (loop_host_req),
    .loop_host_rdata     (loop_host_rdata),
    .loop_host_done      (loop_host_done),
    .sched_host_req      (sched_host_req),
    .sched_host_rdata    (sched_host_rdata),
    .sched_host_done     (sched_host_done),
    .stream_host_req     (stream_host_req),
    .stream_host_rdata   (stream_host_rdata),
    .stream_host_done    (stream_host_done),
    .stream_enable       (stream_enable),
    .lane_enable         (lane_enable),
    .req_shift           (req_shift),
    .cp_len              (cp_len),
    .trs_offset0         (trs_offset0),
    .trs_offset1         (trs_offset1),
    .trs_offset2         (trs_offset2),
    .trs_offset3         (trs_offset3),
    .p_trs               (p_trs),
    .p_ssb               (p_ssb),
    .lead                (lead),
    .disc_shift          (disc_shift),
    .dll_shift           (dll_shift),
    .kp_c                (kp_c),
    .ki_c                (ki_c),
    .clamp_c             (clamp_c),
    .kp_d                (kp_d),
    .ki_d                (ki_d),
    .clamp_d             (clamp_d),
    .pll_entry           (pll_entry),
    .lock_min            (lock_min),
    .coast_limit         (coast_limit),
    .beam_enable         (beam_enable),
    .beam_live           (beam_live),
    .slot_reserve        (slot_reserve),
    .ref_antenna         (ref_antenna),
    .ssb_enable          (ssb_enable),
    .trs_enable          (trs_enable),
    .comb_phase          (comb_phase),
    .pss_start           (pss_start),
    .pss_slot            (pss_slot),
    .pss_passes          (pss_passes),
    .pss_first           (pss_first),
    .pss_clear           (pss_clear),
    .host_window         (host_window),
    .host_window_slot    (host_window_slot),
    .host_window_mode    (host_window_mode),
    .host_window_t0      (host_window_t0),
    .pss_busy            (pss_busy),
    .beam_job_busy       (beam_job_busy),
    .write_channels_busy (write_channels_busy),
    .lane_live           (lane_live),
    .lane_synced         (lane_synced),
    .core_time           (core_time),
    .lane_offset0        (lane_offset0),
    .lane_offset1        (lane_offset1),
    .lane_sync_ts0       (lane_sync_ts0),
    .lane_sync_ts1       (lane_sync_ts1),
    .lane_sync_time0     (lane_sync_time0),
    .lane_sync_time1     (lane_sync_time1),
    .lane_counts0        (lane_counts0),
    .lane_counts1        (lane_counts1),
    .lane_errors0        (lane_errors0),
    .lane_errors1        (lane_errors1),
    .sched_counts        (sched_counts)
  );

  ahb_slave u_ahb_slave (
    .hclk               (host_clock),
    .hrst_n             (hclk_rst_n_sync),
    .core_rst_in_hclk_n (core_rst_in_hclk_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hs_req             (hs_req),
    .hs_addr            (hs_addr),
    .hs_write           (hs_write),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata)
  );

endmodule
