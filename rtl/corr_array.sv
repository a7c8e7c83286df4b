// Correlator array: lanes, burst buffers, replica memories, job engine and dump port.
module corr_array #(
  parameter int CORR_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SAMPLE BROADCAST
  input  logic         bc_strobe,
  input  logic [31:0]  bc_time,
  input  logic [1:0]   bc_live,
  input  logic [31:0]  bc_sample,

  // BURST-BUFFER WRITES
  input  logic         bb_write,
  input  logic [2:0]   bb_write_macro,
  input  logic [7:0]   bb_write_addr,
  input  logic [127:0] bb_write_data,

  // CONFIGURATION
  input  logic [19:0]  trs_offset0,
  input  logic [19:0]  trs_offset1,
  input  logic [19:0]  trs_offset2,
  input  logic [19:0]  trs_offset3,
  input  logic [31:0]  comb_phase,
  input  logic [15:0]  period_enable,   // BEAM_EN at each period start

  // TRS BURSTS
  input  logic         trs_open,
  input  logic [4:0]   trs_open_lane,
  input  logic [31:0]  trs_open_ref,

  // JOBS
  input  logic         pss_start,
  input  logic [3:0]   pss_slot,
  input  logic [7:0]   pss_passes,
  input  logic [15:0]  pss_first,
  output logic         pss_busy,
  input  logic         beam_job_start,
  input  logic [3:0]   beam_job_beam,
  input  logic [3:0]   beam_job_slot,
  output logic         beam_job_busy,
  output logic         beam_job_done,

  // HOST
  input  logic         host_req,
  input  logic [15:0]  host_addr,
  input  logic         host_write,
  input  logic [31:0]  host_wdata,
  output logic [31:0]  host_rdata,
  output logic         host_done,

  // DUMP
  output logic         dump_valid,
  output logic [1:0]   dump_kind,
  output logic [4:0]   dump_beam,
  output logic         dump_antenna,
  output logic [2:0]   dump_tap,
  output logic [1:0]   dump_symbol,
  output logic [31:0]  dump_time,
  output logic         dump_first,
  output logic         dump_symbol_end,
  output logic [15:0]  dump_hypothesis,
  output logic [19:0]  dump_i,
  output logic [19:0]  dump_q
);

  localparam int BEAMS      = (CORR_LANES < 16) ? CORR_LANES : 16;
  localparam int WEST_LANES = CORR_LANES / 2;
  localparam int RECORD     = 55;   // valid, lane, slot, I, Q, symbol, first, end

  // CLOCK GATE FORCING
  // Every lane gate is open during reset and for 4 cycles after, so that
  // every lane flop sees the synchronous reset.
  logic [2:0] reset_hold_q;
  logic       gate_force;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_hold_q <= 3'd4;
    else if (reset_hold_q != 3'd0)
      reset_hold_q <= reset_hold_q - 3'd1;

  assign gate_force = !rst_n || reset_hold_q != 3'd0;

  // WEST SLOT
  logic [4:0] west_slot_q;
  logic [4:0] west_slot;

  assign west_slot = bc_strobe ? 5'd0 : west_slot_q;

  always_ff @(posedge clk)
    if (!rst_n)
      west_slot_q <= 5'd20;
    else if (west_slot != 5'd20)
      west_slot_q <= west_slot + 5'd1;

  // TRS OPEN AND SYMBOL STEPS
  logic        open_q;
  logic [4:0]  open_lane_q;
  logic [21:0] open_start_q;
  logic [65:0] symbol_step_q;

  always_ff @(posedge clk)
    if (!rst_n)
      open_q <= 1'b0;
    else
      open_q <= trs_open && trs_open_lane < 5'(BEAMS);

  always_ff @(posedge clk) begin
    open_lane_q   <= trs_open_lane;
    open_start_q  <= trs_open_ref[21:0] + {2'd0, trs_offset0};
    symbol_step_q <= {{2'd0, trs_offset3} - {2'd0, trs_offset2},
                      {2'd0, trs_offset2} - {2'd0, trs_offset1},
                      {2'd0, trs_offset1} - {2'd0, trs_offset0}};
  end

  // TRS SAMPLE DELAY
  // The lanes take each period's samples and time TRS_DELAY periods after
  // the broadcast. A burst reaches its lane up to 21 cycles after the strobe
  // of the period in which it is opened, and this puts its first sample far
  // enough behind for the replica fetch two periods ahead. Each stage loads
  // at the strobe, so in the strobe cycle the lanes take the stage before.
  localparam int TRS_DELAY = 3;

  logic [31:0] trs_sample_q [TRS_DELAY+1];
  logic [31:0] trs_time_next_q;
  logic [31:0] trs_time_q;
  logic [31:0] trs_sample;
  logic [31:0] trs_time;

  always_ff @(posedge clk)
    if (bc_strobe) begin
      trs_sample_q[0] <= bc_sample;
      for (int stage = 1; stage <= TRS_DELAY; stage++)
        trs_sample_q[stage] <= trs_sample_q[stage-1];
      trs_time_next_q <= bc_time - 32'(TRS_DELAY - 1);
      trs_time_q      <= trs_time_next_q;
    end

  assign trs_sample = bc_strobe ? trs_sample_q[TRS_DELAY-1] : trs_sample_q[TRS_DELAY];
  assign trs_time   = bc_strobe ? trs_time_next_q : trs_time_q;

  // BEAM ENABLES
  // Each period's enables are delayed with its samples, so that a lane ends
  // its burst at the first period whose enable was 0. An open writes 1 into
  // the stages of the periods before its own, which belong to the burst it
  // replaces, so that an earlier disable cannot end the new burst. Stage 0 is
  // left alone: an open that reaches its lane after the next strobe finds that
  // period's enable there.
  logic [BEAMS-1:0] enable_history_q [TRS_DELAY+1];
  logic [BEAMS-1:0] beam_on;

  always_ff @(posedge clk)
    if (!rst_n) begin
      for (int stage = 0; stage <= TRS_DELAY; stage++)
        enable_history_q[stage] <= '0;
    end else begin
      if (bc_strobe) begin
        enable_history_q[0] <= period_enable[BEAMS-1:0];
        for (int stage = 1; stage <= TRS_DELAY; stage++)
          enable_history_q[stage] <= enable_history_q[stage-1];
      end
      if (open_q)
        for (int stage = 1; stage <= TRS_DELAY; stage++)
          enable_history_q[stage][open_lane_q[3:0]] <= 1'b1;
    end

  assign beam_on = bc_strobe ? enable_history_q[TRS_DELAY-1] : enable_history_q[TRS_DELAY];

  // JOB ENGINE
  logic        p_read;
  logic [2:0]  p_read_macro;
  logic [7:0]  p_read_address;
  logic [1:0]  p_read_quarter;
  logic        p_read_grant;
  logic        p_read_ready;
  logic [31:0] p_read_data;
  logic        b_read;
  logic [2:0]  b_read_macro;
  logic [7:0]  b_read_address;
  logic [1:0]  b_read_quarter;
  logic        b_read_grant;
  logic        b_read_ready;
  logic [31:0] b_read_data;
  logic        g_read;
  logic [1:0]  g_read_macro;
  logic [7:0]  g_read_address;
  logic        g_read_grant;
  logic        g_read_ready;
  logic [63:0] g_read_data;
  logic [6:0]  pss_index;
  logic [3:0]  pss_code;
  logic [15:0] pss_dump_base;
  logic        pss_dump_antenna;
  logic [15:0] pss_sample;
  logic [5:0]  chain_in;
  logic        beam_valid;
  logic [3:0]  beam_index;
  logic [15:0] beam_sample;
  logic [3:0]  beam_code;
  logic        beam_first;
  logic        beam_last;
  logic [1:0]  beam_symbol;
  logic        beam_taken;

  job_engine u_job_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .strobe           (bc_strobe),
    .west_slot        (west_slot),
    .pss_start        (pss_start),
    .pss_slot         (pss_slot),
    .pss_passes       (pss_passes),
    .pss_first        (pss_first),
    .pss_busy         (pss_busy),
    .pss_index        (pss_index),
    .pss_code         (pss_code),
    .pss_dump_base    (pss_dump_base),
    .pss_dump_antenna (pss_dump_antenna),
    .beam_job_start   (beam_job_start),
    .beam_job_beam    (beam_job_beam),
    .beam_job_slot    (beam_job_slot),
    .beam_job_busy    (beam_job_busy),
    .beam_job_done    (beam_job_done),
    .p_read           (p_read),
    .p_read_macro     (p_read_macro),
    .p_read_address   (p_read_address),
    .p_read_quarter   (p_read_quarter),
    .p_read_grant     (p_read_grant),
    .p_read_ready     (p_read_ready),
    .p_read_data      (p_read_data),
    .b_read           (b_read),
    .b_read_macro     (b_read_macro),
    .b_read_address   (b_read_address),
    .b_read_quarter   (b_read_quarter),
    .b_read_grant     (b_read_grant),
    .b_read_ready     (b_read_ready),
    .b_read_data      (b_read_data),
    .g_read           (g_read),
    .g_read_macro     (g_read_macro),
    .g_read_address   (g_read_address),
    .g_read_grant     (g_read_grant),
    .g_read_ready     (g_read_ready),
    .g_read_data      (g_read_data),
    .pss_sample       (pss_sample),
    .chain_in         (chain_in),
    .beam_valid       (beam_valid),
    .beam_index       (beam_index),
    .beam_sample      (beam_sample),
    .beam_code        (beam_code),
    .beam_first       (beam_first),
    .beam_last        (beam_last),
    .beam_symbol      (beam_symbol),
    .beam_taken       (beam_taken)
  );

  // HOST PORT AND PSS REPLICA
  logic        pss_write;
  logic [3:0]  pss_word;
  logic [31:0] pss_rdata;
  logic        h_bb_read;
  logic [2:0]  h_bb_macro;
  logic [7:0]  h_bb_address;
  logic [1:0]  h_bb_quarter;
  logic        h_bb_grant;
  logic        h_bb_ready;
  logic [31:0] h_bb_data;
  logic        h_rep_access;
  logic        h_rep_write;
  logic [2:0]  h_rep_macro;
  logic [7:0]  h_rep_address;
  logic [63:0] h_rep_wdata;
  logic        h_rep_grant;
  logic        h_rep_ready;
  logic [63:0] h_rep_data;

  host_port u_host_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_req    (host_req),
    .host_addr   (host_addr),
    .host_write  (host_write),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_done   (host_done),
    .pss_write   (pss_write),
    .pss_word    (pss_word),
    .pss_rdata   (pss_rdata),
    .bb_read     (h_bb_read),
    .bb_macro    (h_bb_macro),
    .bb_address  (h_bb_address),
    .bb_quarter  (h_bb_quarter),
    .bb_grant    (h_bb_grant),
    .bb_ready    (h_bb_ready),
    .bb_data     (h_bb_data),
    .rep_access  (h_rep_access),
    .rep_write   (h_rep_write),
    .rep_macro   (h_rep_macro),
    .rep_address (h_rep_address),
    .rep_wdata   (h_rep_wdata),
    .rep_grant   (h_rep_grant),
    .rep_ready   (h_rep_ready),
    .rep_data    (h_rep_data)
  );

  pss_replica u_pss_replica (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (pss_write),
    .write_word (pss_word),
    .write_data (host_wdata),
    .read_word  (pss_word),
    .read_data  (pss_rdata),
    .index      (pss_index),
    .code       (pss_code)
  );

  // BURST BUFFERS
  logic [7:0]    bb_ce;
  logic [7:0]    bb_we;
  logic [63:0]   bb_address;
  logic [127:0]  bb_wdata;
  logic [1023:0] bb_rdata;

  burst_buffer_port u_burst_buffer_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .write          (bb_write),
    .write_macro    (bb_write_macro),
    .write_address  (bb_write_addr),
    .write_data     (bb_write_data),
    .p_read         (p_read),
    .p_read_macro   (p_read_macro),
    .p_read_address (p_read_address),
    .p_read_quarter (p_read_quarter),
    .p_read_grant   (p_read_grant),
    .p_read_ready   (p_read_ready),
    .p_read_data    (p_read_data),
    .b_read         (b_read),
    .b_read_macro   (b_read_macro),
    .b_read_address (b_read_address),
    .b_read_quarter (b_read_quarter),
    .b_read_grant   (b_read_grant),
    .b_read_ready   (b_read_ready),
    .b_read_data    (b_read_data),
    .h_read         (h_bb_read),
    .h_read_macro   (h_bb_macro),
    .h_read_address (h_bb_address),
    .h_read_quarter (h_bb_quarter),
    .h_read_grant   (h_bb_grant),
    .h_read_ready   (h_bb_ready),
    .h_read_data    (h_bb_data),
    .macro_ce       (bb_ce),
    .macro_we       (bb_we),
    .macro_address  (bb_address),
    .macro_wdata    (bb_wdata),
    .macro_rdata    (bb_rdata)
  );

  sram_256x128 u_burst_buf_0 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[0]), .we(bb_we[0]), .addr(bb_address[7:0]),   .wdata(bb_wdata), .rdata(bb_rdata[127:0]));
  sram_256x128 u_burst_buf_1 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[1]), .we(bb_we[1]), .addr(bb_address[15:8]),  .wdata(bb_wdata), .rdata(bb_rdata[255:128]));
  sram_256x128 u_burst_buf_2 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[2]), .we(bb_we[2]), .addr(bb_address[23:16]), .wdata(bb_wdata), .rdata(bb_rdata[383:256]));
  sram_256x128 u_burst_buf_3 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[3]), .we(bb_we[3]), .addr(bb_address[31:24]), .wdata(bb_wdata), .rdata(bb_rdata[511:384]));
  sram_256x128 u_burst_buf_4 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[4]), .we(bb_we[4]), .addr(bb_address[39:32]), .wdata(bb_wdata), .rdata(bb_rdata[639:512]));
  sram_256x128 u_burst_buf_5 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[5]), .we(bb_we[5]), .addr(bb_address[47:40]), .wdata(bb_wdata), .rdata(bb_rdata[767:640]));
  sram_256x128 u_burst_buf_6 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[6]), .we(bb_we[6]), .addr(bb_address[55:48]), .wdata(bb_wdata), .rdata(bb_rdata[895:768]));
  sram_256x128 u_burst_buf_7 (.clk(clk), .scan_en(scan_en), .ce(bb_ce[7]), .we(bb_we[7]), .addr(bb_address[63:56]), .wdata(bb_wdata), .rdata(bb_rdata[1023:896]));

  // REPLICA MEMORIES
  logic [BEAMS-1:0]   fetch_valid;
  logic [2*BEAMS-1:0] fetch_symbol;
  logic [4*BEAMS-1:0] fetch_word;
  logic [5*BEAMS-1:0] fetch_sample;
  logic [BEAMS-1:0]   fetch_parity;
  logic [BEAMS-1:0]   replica_valid;
  logic               replica_parity;
  logic [1:0]         replica_data;
  logic [6:0]         rep_ce;
  logic [6:0]         rep_we;
  logic [55:0]        rep_address;
  logic [63:0]        rep_wdata;
  logic [447:0]       rep_rdata;

  replica_port #(
    .TRS_LANES (BEAMS)
  ) u_replica_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_slot      (west_slot),
    .fetch_valid    (fetch_valid),
    .fetch_symbol   (fetch_symbol),
    .fetch_word     (fetch_word),
    .fetch_sample   (fetch_sample),
    .fetch_parity   (fetch_parity),
    .replica_valid  (replica_valid),
    .replica_parity (replica_parity),
    .replica_data   (replica_data),
    .g_read         (g_read),
    .g_read_macro   (g_read_macro),
    .g_read_address (g_read_address),
    .g_read_grant   (g_read_grant),
    .g_read_ready   (g_read_ready),
    .g_read_data    (g_read_data),
    .h_access       (h_rep_access),
    .h_write        (h_rep_write),
    .h_macro        (h_rep_macro),
    .h_address      (h_rep_address),
    .h_wdata        (h_rep_wdata),
    .h_grant        (h_rep_grant),
    .h_ready        (h_rep_ready),
    .h_data         (h_rep_data),
    .macro_ce       (rep_ce),
    .macro_we       (rep_we),
    .macro_address  (rep_address),
    .macro_wdata    (rep_wdata),
    .macro_rdata    (rep_rdata)
  );

  sram_256x64 u_trs_rep_0  (.clk(clk), .scan_en(scan_en), .ce(rep_ce[0]), .we(rep_we[0]), .addr(rep_address[7:0]),   .wdata(rep_wdata), .rdata(rep_rdata[63:0]));
  sram_256x64 u_trs_rep_1  (.clk(clk), .scan_en(scan_en), .ce(rep_ce[1]), .we(rep_we[1]), .addr(rep_address[15:8]),  .wdata(rep_wdata), .rdata(rep_rdata[127:64]));
  sram_256x64 u_trs_rep_2  (.clk(clk), .scan_en(scan_en), .ce(rep_ce[2]), .we(rep_we[2]), .addr(rep_address[23:16]), .wdata(rep_wdata), .rdata(rep_rdata[191:128]));
  sram_256x64 u_trs_rep_3  (.clk(clk), .scan_en(scan_en), .ce(rep_ce[3]), .we(rep_we[3]), .addr(rep_address[31:24]), .wdata(rep_wdata), .rdata(rep_rdata[255:192]));
  sram_256x64 u_dmrs_rep_0 (.clk(clk), .scan_en(scan_en), .ce(rep_ce[4]), .we(rep_we[4]), .addr(rep_address[39:32]), .wdata(rep_wdata), .rdata(rep_rdata[319:256]));
  sram_256x64 u_dmrs_rep_1 (.clk(clk), .scan_en(scan_en), .ce(rep_ce[5]), .we(rep_we[5]), .addr(rep_address[47:40]), .wdata(rep_wdata), .rdata(rep_rdata[383:320]));
  sram_256x64 u_dmrs_rep_2 (.clk(clk), .scan_en(scan_en), .ce(rep_ce[6]), .we(rep_we[6]), .addr(rep_address[55:48]), .wdata(rep_wdata), .rdata(rep_rdata[447:384]));

  // MIDDLE REGISTER
  // The eastern half sees the broadcast, both job channels, the opens and the
  // beam enables one cycle after the western half, as one registered bundle.
  logic        east_strobe_q;
  logic [31:0] east_time_q;
  logic [31:0] east_sample_q;
  logic [15:0] east_pss_sample_q;
  logic        east_beam_valid_q;
  logic [3:0]  east_beam_index_q;
  logic [15:0] east_beam_sample_q;
  logic [3:0]  east_beam_code_q;
  logic        east_beam_first_q;
  logic        east_beam_last_q;
  logic [1:0]  east_beam_symbol_q;
  logic        east_open_q;
  logic [4:0]  east_open_lane_q;
  logic [21:0] east_open_start_q;
  logic [BEAMS-1:0] east_beam_on_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      east_strobe_q     <= 1'b0;
      east_beam_valid_q <= 1'b0;
      east_open_q       <= 1'b0;
      east_beam_on_q    <= '0;
    end else begin
      east_strobe_q     <= bc_strobe;
      east_beam_valid_q <= beam_valid;
      east_open_q       <= open_q;
      east_beam_on_q    <= beam_on;
    end

  always_ff @(posedge clk) begin
    east_time_q        <= trs_time;
    east_sample_q      <= trs_sample;
    east_pss_sample_q  <= pss_sample;
    east_beam_index_q  <= beam_index;
    east_beam_sample_q <= beam_sample;
    east_beam_code_q   <= beam_code;
    east_beam_first_q  <= beam_first;
    east_beam_last_q   <= beam_last;
    east_beam_symbol_q <= beam_symbol;
    east_open_lane_q   <= open_lane_q;
    east_open_start_q  <= open_start_q;
  end

  // PSS CHAIN CROSSING
  // The western lanes shift the chain one cycle before the eastern ones. A
  // plain register between the halves hands the eastern lane the western
  // stage's value from before its shift, so the chain stays one step per stage.
  logic [5:0] chain_out   [CORR_LANES];
  logic [5:0] chain_cross_q;

  always_ff @(posedge clk)
    if (!rst_n)
      chain_cross_q <= 6'd0;
    else
      chain_cross_q <= chain_out[WEST_LANES-1];

  // LANES
  logic [CORR_LANES-1:0] result_valid;
  logic [4:0]            result_slot       [CORR_LANES];
  logic [19:0]           result_i          [CORR_LANES];
  logic [19:0]           result_q          [CORR_LANES];
  logic [1:0]            result_symbol     [CORR_LANES];
  logic [CORR_LANES-1:0] result_first;
  logic [CORR_LANES-1:0] result_symbol_end;
  logic [CORR_LANES-1:0] lane_beam_taken;

  for (genvar k = 0; k < CORR_LANES; k++) begin : u_lane
    localparam bit EAST = k >= WEST_LANES;

    logic        lane_strobe;
    logic [21:0] lane_time;
    logic [31:0] lane_sample;
    logic        lane_open;
    logic [21:0] lane_open_start;
    logic [15:0] lane_pss_sample;
    logic [5:0]  lane_chain_in;
    logic        lane_beam_valid;
    logic [3:0]  lane_beam_index;
    logic [15:0] lane_beam_sample;
    logic [3:0]  lane_beam_code;
    logic        lane_beam_first;
    logic        lane_beam_last;
    logic [1:0]  lane_beam_symbol;
    logic        lane_wake;
    logic        lane_fetch_valid;
    logic [1:0]  lane_fetch_symbol;
    logic [3:0]  lane_fetch_word;
    logic [4:0]  lane_fetch_sample;
    logic        lane_fetch_parity;
    logic        lane_replica_valid;
    logic [1:0]  lane_comb_phase;
    logic        lane_beam_on;

    if (EAST) begin : g_east
      assign lane_strobe      = east_strobe_q;
      assign lane_time        = east_time_q[21:0];
      assign lane_sample      = east_sample_q;
      assign lane_open        = east_open_q && east_open_lane_q == 5'(k);
      assign lane_open_start  = east_open_start_q;
      assign lane_pss_sample  = east_pss_sample_q;
      assign lane_beam_valid  = east_beam_valid_q;
      assign lane_beam_index  = east_beam_index_q;
      assign lane_beam_sample = east_beam_sample_q;
      assign lane_beam_code   = east_beam_code_q;
      assign lane_beam_first  = east_beam_first_q;
      assign lane_beam_last   = east_beam_last_q;
      assign lane_beam_symbol = east_beam_symbol_q;
    end else begin : g_west
      assign lane_strobe      = bc_strobe;
      assign lane_time        = trs_time[21:0];
      assign lane_sample      = trs_sample;
      assign lane_open        = open_q && open_lane_q == 5'(k);
      assign lane_open_start  = open_start_q;
      assign lane_pss_sample  = pss_sample;
      assign lane_beam_valid  = beam_valid;
      assign lane_beam_index  = beam_index;
      assign lane_beam_sample = beam_sample;
      assign lane_beam_code   = beam_code;
      assign lane_beam_first  = beam_first;
      assign lane_beam_last   = beam_last;
      assign lane_beam_symbol = beam_symbol;
    end

    if (k == 0) begin : g_chain_head
      assign lane_chain_in = chain_in;
    end else if (k >= 16) begin : g_chain_none
      assign lane_chain_in = 6'd0;
    end else if (k == WEST_LANES) begin : g_chain_cross
      assign lane_chain_in = chain_cross_q;
    end else begin : g_chain_link
      assign lane_chain_in = chain_out[k-1];
    end

    if (k < BEAMS) begin : g_trs
      assign lane_wake           = lane_open || pss_busy || (beam_job_busy && beam_index == 4'(k));
      assign lane_replica_valid  = replica_valid[k];
      assign lane_comb_phase     = comb_phase[2*k +: 2];
      assign lane_beam_on        = EAST ? east_beam_on_q[k] : beam_on[k];
      assign fetch_valid[k]      = lane_fetch_valid;
      assign fetch_symbol[2*k +: 2] = lane_fetch_symbol;
      assign fetch_word[4*k +: 4]   = lane_fetch_word;
      assign fetch_sample[5*k +: 5] = lane_fetch_sample;
      assign fetch_parity[k]     = lane_fetch_parity;
    end else begin : g_job_only
      assign lane_wake          = 1'b0;
      assign lane_replica_valid = 1'b0;
      assign lane_comb_phase    = 2'd0;
      assign lane_beam_on       = 1'b0;
    end

    corr_lane #(
      .LANE       (k),
      .CORR_LANES (CORR_LANES)
    ) u_corr_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .gate_force        (gate_force),
      .gate_wake         (lane_wake),
      .strobe            (lane_strobe),
      .sample_time       (lane_time),
      .sample            (lane_sample),
      .beam_on           (lane_beam_on),
      .trs_open          (lane_open),
      .trs_start         (lane_open_start),
      .trs_step          (symbol_step_q),
      .comb_phase        (lane_comb_phase),
      .fetch_valid       (lane_fetch_valid),
      .fetch_symbol      (lane_fetch_symbol),
      .fetch_word        (lane_fetch_word),
      .fetch_sample      (lane_fetch_sample),
      .fetch_parity      (lane_fetch_parity),
      .replica_valid     (lane_replica_valid),
      .replica_parity    (replica_parity),
      .replica_data      (replica_data),
      .pss_sample        (lane_pss_sample),
      .chain_in          (lane_chain_in),
      .chain_out         (chain_out[k]),
      .beam_valid        (lane_beam_valid),
      .beam_index        (lane_beam_index),
      .beam_sample       (lane_beam_sample),
      .beam_code         (lane_beam_code),
      .beam_first        (lane_beam_first),
      .beam_last         (lane_beam_last),
      .beam_symbol       (lane_beam_symbol),
      .beam_taken        (lane_beam_taken[k]),
      .result_valid      (result_valid[k]),
      .result_slot       (result_slot[k]),
      .result_i          (result_i[k]),
      .result_q          (result_q[k]),
      .result_symbol     (result_symbol[k]),
      .result_first      (result_first[k]),
      .result_symbol_end (result_symbol_end[k])
    );
  end

  assign beam_taken = |lane_beam_taken;

  // RECORD MERGE
  // The western records are registered once more, so that every lane's slot s
  // reaches the dump port in the same cycle. One lane closes a segment per
  // period and one job entry is final per slot, so the merge is a plain OR.
  logic [RECORD-1:0] west_record;
  logic [RECORD-1:0] east_record;
  logic [RECORD-1:0] west_record_q;
  logic [RECORD-1:0] record;

  always_comb begin
    west_record = '0;
    east_record = '0;
    for (int lane = 0; lane < CORR_LANES; lane++)
      if (result_valid[lane]) begin
        if (lane < WEST_LANES)
          west_record = west_record | {1'b1, 5'(lane), result_slot[lane], result_i[lane], result_q[lane],
                                       result_symbol[lane], result_first[lane], result_symbol_end[lane]};
        else
          east_record = east_record | {1'b1, 5'(lane), result_slot[lane], result_i[lane], result_q[lane],
                                       result_symbol[lane], result_first[lane], result_symbol_end[lane]};
      end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      west_record_q <= '0;
    else
      west_record_q <= west_record;

  assign record = west_record_q | east_record;

  dump_arbiter u_dump_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .record_valid      (record[54]),
    .record_lane       (record[53:49]),
    .record_slot       (record[48:44]),
    .record_i          (record[43:24]),
    .record_q          (record[23:4]),
    .record_symbol     (record[3:2]),
    .record_first      (record[1]),
    .record_symbol_end (record[0]),
    .east_time         (east_time_q),
    .pss_base          (pss_dump_base),
    .pss_antenna       (pss_dump_antenna),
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
    .dump_q            (dump_q)
  );

endmodule
