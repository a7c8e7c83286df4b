// Register bank: core side of the host handshake, global registers and the host bus to the units.
module reg_bank #(
  parameter int CORR_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk_rst_in_core_n,

  // handshake from the AHB slave
  input  logic        hs_req,
  input  logic [15:0] hs_addr,
  input  logic        hs_write,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,

  // host bus
  output logic [15:0] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  output logic        corr_host_req,
  input  logic [31:0] corr_host_rdata,
  input  logic        corr_host_done,
  output logic        loop_host_req,
  input  logic [31:0] loop_host_rdata,
  input  logic        loop_host_done,
  output logic        sched_host_req,
  input  logic [31:0] sched_host_rdata,
  input  logic        sched_host_done,
  output logic        stream_host_req,
  input  logic [31:0] stream_host_rdata,
  input  logic        stream_host_done,

  // configuration
  output logic        stream_enable,
  output logic [1:0]  lane_enable,
  output logic [2:0]  req_shift,
  output logic [5:0]  cp_len,
  output logic [19:0] trs_offset0,
  output logic [19:0] trs_offset1,
  output logic [19:0] trs_offset2,
  output logic [19:0] trs_offset3,
  output logic [31:0] p_trs,
  output logic [31:0] p_ssb,
  output logic [15:0] lead,
  output logic [3:0]  disc_shift,
  output logic [4:0]  dll_shift,
  output logic [4:0]  kp_c,
  output logic [4:0]  ki_c,
  output logic [30:0] clamp_c,
  output logic [4:0]  kp_d,
  output logic [4:0]  ki_d,
  output logic [30:0] clamp_d,
  output logic [15:0] pll_entry,
  output logic [15:0] lock_min,
  output logic [7:0]  coast_limit,
  output logic [15:0] beam_enable,
  input  logic [15:0] beam_live,
  output logic [15:0] slot_reserve,
  output logic [15:0] ref_antenna,
  output logic [15:0] ssb_enable,
  output logic [15:0] trs_enable,
  output logic [31:0] comb_phase,

  // commands
  output logic        pss_start,
  output logic [3:0]  pss_slot,
  output logic [7:0]  pss_passes,
  output logic [15:0] pss_first,
  output logic        pss_clear,
  output logic        host_window,
  output logic [3:0]  host_window_slot,
  output logic        host_window_mode,
  output logic [31:0] host_window_t0,

  // status
  input  logic        pss_busy,
  input  logic        beam_job_busy,
  input  logic [3:0]  write_channels_busy,
  input  logic [1:0]  lane_live,
  input  logic [1:0]  lane_synced,
  input  logic [31:0] core_time,
  input  logic [31:0] lane_offset0,
  input  logic [31:0] lane_offset1,
  input  logic [31:0] lane_sync_ts0,
  input  logic [31:0] lane_sync_ts1,
  input  logic [31:0] lane_sync_time0,
  input  logic [31:0] lane_sync_time1,
  input  logic [31:0] lane_counts0,
  input  logic [31:0] lane_counts1,
  input  logic [31:0] lane_errors0,
  input  logic [31:0] lane_errors1,
  input  logic [31:0] sched_counts
);

  localparam int BEAMS = (CORR_LANES < 16) ? CORR_LANES : 16;

  // STATES
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;
  localparam logic [1:0] ACK    = 2'd3;

  logic [1:0]  state;
  logic        handshake_rst_n;
  logic        request_sync;
  logic [3:0]  settle_count;
  logic        request_armed;
  logic        abandoned;

  // decode of the captured address
  logic        region_global;
  logic        region_beam;
  logic [5:0]  word;
  logic [3:0]  beam;
  logic        hit_corr;
  logic        hit_loop;
  logic        hit_sched;
  logic        hit_stream;
  logic        target_corr;
  logic        target_loop;
  logic        target_sched;
  logic        target_stream;
  logic        target_local;
  logic        local_done;
  logic [31:0] local_rdata;
  logic [31:0] local_rdata_next;
  logic        local_write;
  logic        access_done;
  logic [31:0] access_rdata;

  // registers
  logic [2:0]  ctrl;
  logic [2:0]  req_shift_q;
  logic [15:0] pss_start_q;
  logic [4:0]  beam_config [BEAMS];
  logic [31:0] search_time;

  // REQUEST SYNCHRONIZER
  // Either reset clears the core half of the handshake and keeps it clear until both are released.
  assign handshake_rst_n = rst_n & hclk_rst_in_core_n;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (hs_req),
    .q     (request_sync)
  );

  // A request is taken from the 16th cycle after both resets are released. The AHB side drops a request that
  // it raised before it saw a core reset by the fourth hclk edge after the pin fell, 10 ns at 400 MHz, and the
  // first level taken here is sampled at least 15 core cycles after the pin rose. The hclk reset must also stop
  // a take at the edge where it is first seen.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      settle_count <= 4'd0;
    end else if (!(&settle_count)) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign request_armed = (&settle_count) & hclk_rst_in_core_n;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hs_ack <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync & request_armed) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= WAIT;
          if (!hclk_rst_in_core_n) begin
            abandoned <= 1'b1;
          end
        end

        WAIT: begin
          // An access abandoned by an hclk reset is completed here but never acknowledged.
          if (access_done) begin
            if (abandoned | !hclk_rst_in_core_n) begin
              state <= IDLE;
            end else begin
              state <= ACK;
              hs_ack <= 1'b1;
            end
          end else if (!hclk_rst_in_core_n) begin
            abandoned <= 1'b1;
          end
        end

        default: begin
          if (!request_sync) begin
            state <= IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if ((state == IDLE) & request_sync & request_armed) begin
      host_addr <= hs_addr;
      host_write <= hs_write;
      host_wdata <= hs_wdata;
    end
  end

  // No reset here: a core reset that falls while the acknowledge crosses must not clear the data of a read that
  // the AHB side still completes with OKAY.
  always_ff @(posedge clk) begin
    if ((state == WAIT) & access_done) begin
      hs_rdata <= access_rdata;
    end
  end

  // ADDRESS DECODE
  assign region_global = host_addr[15:8] == 8'h00;
  assign region_beam = host_addr[15:10] == 6'b000100;
  assign word = host_addr[7:2];
  assign beam = host_addr[9:6];

  assign hit_stream = region_global & ((word == 6'h29) | (word == 6'h2A) | (word == 6'h2B));
  assign hit_sched = region_beam & ((host_addr[5:2] == 4'd1) | (host_addr[5:2] == 4'd2));
  assign hit_loop = (region_global & ((word == 6'h2C) | (word == 6'h2D)))
                  | (host_addr[15:10] == 6'b001000)
                  | (host_addr[15:8] == 8'h28)
                  | (host_addr[15:11] == 5'b00110);
  assign hit_corr = (host_addr[15:6] == 10'b0000001000)
                  | (host_addr[15:13] == 3'b010)
                  | (host_addr[15:12] == 4'h6)
                  | (host_addr[15:11] == 5'b01110)
                  | host_addr[15];

  // UNIT REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_host_req <= 1'b0;
      loop_host_req <= 1'b0;
      sched_host_req <= 1'b0;
      stream_host_req <= 1'b0;
      local_done <= 1'b0;
    end else begin
      corr_host_req <= (state == DECODE) & hit_corr;
      loop_host_req <= (state == DECODE) & hit_loop;
      sched_host_req <= (state == DECODE) & hit_sched;
      stream_host_req <= (state == DECODE) & hit_stream;
      local_done <= (state == DECODE) & !hit_corr & !hit_loop & !hit_sched & !hit_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target_corr <= hit_corr;
      target_loop <= hit_loop;
      target_sched <= hit_sched;
      target_stream <= hit_stream;
      target_local <= !hit_corr & !hit_loop & !hit_sched & !hit_stream;
    end
  end

  assign access_done = (target_corr & corr_host_done)
                     | (target_loop & loop_host_done)
                     | (target_sched & sched_host_done)
                     | (target_stream & stream_host_done)
                     | local_done;

  assign access_rdata = ({32{target_corr}} & corr_host_rdata)
                      | ({32{target_loop}} & loop_host_rdata)
                      | ({32{target_sched}} & sched_host_rdata)
                      | ({32{target_stream}} & stream_host_rdata)
                      | ({32{target_local}} & local_rdata);

  // LOCAL READ
  always_comb begin
    local_rdata_next = 32'd0;
    if (region_global) begin
      case (word)
        6'h00: local_rdata_next = {16'h5258, 8'd1, 8'(CORR_LANES)};
        6'h01: local_rdata_next = {29'd0, ctrl};
        6'h02: local_rdata_next = {29'd0, req_shift_q};
        6'h03: local_rdata_next = {26'd0, cp_len};
        6'h04: local_rdata_next = {12'd0, trs_offset0};
        6'h05: local_rdata_next = {12'd0, trs_offset1};
        6'h06: local_rdata_next = {12'd0, trs_offset2};
        6'h07: local_rdata_next = {12'd0, trs_offset3};
        6'h08: local_rdata_next = p_trs;
        6'h09: local_rdata_next = p_ssb;
        6'h0A: local_rdata_next = {16'd0, lead};
        6'h0B: local_rdata_next = {28'd0, disc_shift};
        6'h0C: local_rdata_next = {27'd0, dll_shift};
        6'h0D: local_rdata_next = {27'd0, kp_c};
        6'h0E: local_rdata_next = {27'd0, ki_c};
        6'h0F: local_rdata_next = {1'b0, clamp_c};
        6'h10: local_rdata_next = {27'd0, kp_d};
        6'h11: local_rdata_next = {27'd0, ki_d};
        6'h12: local_rdata_next = {1'b0, clamp_d};
        6'h13: local_rdata_next = {16'd0, pll_entry};
        6'h14: local_rdata_next = {16'd0, lock_min};
        6'h15: local_rdata_next = {24'd0, coast_limit};
        6'h16: local_rdata_next = {16'd0, beam_enable};
        6'h17: local_rdata_next = {16'd0, slot_reserve};
        6'h19: local_rdata_next = search_time;
        6'h1B: local_rdata_next = {16'd0, pss_start_q};
        6'h1C: local_rdata_next = {20'd0, lane_synced, lane_live, 2'd0, write_channels_busy, beam_job_busy, pss_busy};
        6'h1D: local_rdata_next = core_time;
        6'h1E: local_rdata_next = lane_offset0;
        6'h1F: local_rdata_next = lane_offset1;
        6'h20: local_rdata_next = lane_sync_ts0;
        6'h21: local_rdata_next = lane_sync_ts1;
        6'h22: local_rdata_next = lane_sync_time0;
        6'h23: local_rdata_next = lane_sync_time1;
        6'h24: local_rdata_next = lane_counts0;
        6'h25: local_rdata_next = lane_counts1;
        6'h26: local_rdata_next = lane_errors0;
        6'h27: local_rdata_next = lane_errors1;
        6'h28: local_rdata_next = sched_counts;
        default: local_rdata_next = 32'd0;
      endcase
    end else if (region_beam & (host_addr[5:2] == 4'd0) & (32'(beam) < BEAMS)) begin
      local_rdata_next = {27'd0, beam_config[beam]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      local_rdata <= local_rdata_next;
    end
  end

  // GLOBAL REGISTERS
  assign local_write = (state == DECODE) & host_write & region_global;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 3'd0;
      req_shift_q <= 3'd0;
      cp_len <= 6'd18;
      trs_offset0 <= 20'd0;
      trs_offset1 <= 20'd2192;
      trs_offset2 <= 20'd30720;
      trs_offset3 <= 20'd32912;
      p_trs <= 32'd1228800;
      p_ssb <= 32'd1228800;
      lead <= 16'd256;
      disc_shift <= 4'd0;
      dll_shift <= 5'd0;
      kp_c <= 5'd0;
      ki_c <= 5'd0;
      clamp_c <= 31'h7FFFFFFF;
      kp_d <= 5'd0;
      ki_d <= 5'd0;
      clamp_d <= 31'h7FFFFFFF;
      pll_entry <= 16'h0400;
      lock_min <= 16'd0;
      coast_limit <= 8'd8;
      beam_enable <= 16'd0;
      slot_reserve <= 16'd0;
      search_time <= 32'd0;
      pss_start_q <= 16'd0;
    end else if (local_write) begin
      case (word)
        6'h01: ctrl <= host_wdata[2:0];
        6'h02: req_shift_q <= host_wdata[2:0];
        6'h03: cp_len <= host_wdata[5:0];
        6'h04: trs_offset0 <= host_wdata[19:0];
        6'h05: trs_offset1 <= host_wdata[19:0];
        6'h06: trs_offset2 <= host_wdata[19:0];
        6'h07: trs_offset3 <= host_wdata[19:0];
        6'h08: p_trs <= host_wdata;
        6'h09: p_ssb <= host_wdata;
        6'h0A: lead <= host_wdata[15:0];
        6'h0B: disc_shift <= host_wdata[3:0];
        6'h0C: dll_shift <= host_wdata[4:0];
        6'h0D: kp_c <= host_wdata[4:0];
        6'h0E: ki_c <= host_wdata[4:0];
        6'h0F: clamp_c <= host_wdata[30:0];
        6'h10: kp_d <= host_wdata[4:0];
        6'h11: ki_d <= host_wdata[4:0];
        6'h12: clamp_d <= host_wdata[30:0];
        6'h13: pll_entry <= host_wdata[15:0];
        6'h14: lock_min <= host_wdata[15:0];
        6'h15: coast_limit <= host_wdata[7:0];
        6'h16: beam_enable <= host_wdata[15:0] & 16'((32'd1 << BEAMS) - 32'd1);
        6'h17: slot_reserve <= host_wdata[15:0];
        6'h19: search_time <= host_wdata;
        6'h1B: pss_start_q <= host_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign stream_enable = ctrl[0];
  assign lane_enable = ctrl[2:1];
  assign req_shift = (req_shift_q > 3'd4) ? 3'd4 : req_shift_q;
  assign pss_first = pss_start_q;
  assign host_window_t0 = search_time;

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pss_start <= 1'b0;
      pss_clear <= 1'b0;
      host_window <= 1'b0;
      pss_slot <= 4'd0;
      pss_passes <= 8'd0;
      host_window_slot <= 4'd0;
      host_window_mode <= 1'b0;
    end else begin
      pss_start <= local_write & (word == 6'h1A);
      pss_clear <= local_write & (word == 6'h1A);
      host_window <= local_write & (word == 6'h18);
      if (local_write & (word == 6'h1A)) begin
        pss_slot <= host_wdata[3:0];
        pss_passes <= host_wdata[15:8];
      end
      if (local_write & (word == 6'h18)) begin
        host_window_slot <= host_wdata[3:0];
        host_window_mode <= host_wdata[4];
      end
    end
  end

  // BEAM CONFIGURATION
  // Written only while the beam is disabled.
  for (genvar m = 0; m < BEAMS; m++) begin : g_beam
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beam_config[m] <= 5'd0;
      end else if ((state == DECODE) & host_write & region_beam & (host_addr[5:2] == 4'd0) & (beam == 4'(m))
                   & !beam_live[m]) begin
        beam_config[m] <= host_wdata[4:0];
      end
    end

    assign ref_antenna[m] = beam_config[m][0];
    assign comb_phase[2*m+1:2*m] = beam_config[m][2:1];
    assign ssb_enable[m] = beam_config[m][3];
    assign trs_enable[m] = beam_config[m][4];
  end

  for (genvar m = BEAMS; m < 16; m++) begin : g_absent_beam
    assign ref_antenna[m] = 1'b0;
    assign comb_phase[2*m+1:2*m] = 2'd0;
    assign ssb_enable[m] = 1'b0;
    assign trs_enable[m] = 1'b0;
  end

endmodule
