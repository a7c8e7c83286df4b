// Loop processor: derotation, beam-state accumulation, job results and tracking loops.
module loop_proc #(
  parameter int CORR_LANES = 16,
  parameter int BEAMS = (CORR_LANES < 16) ? CORR_LANES : 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dump_valid,
  input  logic [1:0]  dump_kind,
  input  logic [4:0]  dump_beam,
  input  logic        dump_antenna,
  input  logic [2:0]  dump_tap,
  input  logic [1:0]  dump_symbol,
  input  logic [31:0] dump_time,
  input  logic        dump_first,
  input  logic        dump_symbol_end,
  input  logic [15:0] dump_hypothesis,
  input  logic [19:0] dump_i,
  input  logic [19:0] dump_q,

  input  logic [15:0] beam_live,
  input  logic [15:0] ref_antenna,
  input  logic [3:0]  disc_shift,
  input  logic [4:0]  dll_shift,
  input  logic [4:0]  kp_c,
  input  logic [4:0]  ki_c,
  input  logic [4:0]  kp_d,
  input  logic [4:0]  ki_d,
  input  logic [30:0] clamp_c,
  input  logic [30:0] clamp_d,
  input  logic [15:0] pll_entry,
  input  logic [15:0] lock_min,
  input  logic [7:0]  coast_limit,

  input  logic        pss_clear,

  input  logic        host_req,
  input  logic [15:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_done,

  output logic        timing_valid,
  output logic [3:0]  timing_beam,
  output logic [31:0] timing_correction,

  output logic        meas_push,
  output logic        meas_first,
  output logic [63:0] meas_word
);

  localparam logic [1:0] KIND_TRS = 2'd0;
  localparam logic [1:0] KIND_PSS = 2'd1;
  localparam logic [1:0] KIND_BEAM = 2'd2;
  localparam logic [1:0] KIND_UPDATE = 2'd3;   // an update engine operation

  localparam logic [1:0] SOURCE_TRS = 2'd0;
  localparam logic [1:0] SOURCE_UPDATE = 2'd1;
  localparam logic [1:0] SOURCE_HOST = 2'd2;

  localparam int TAG_WIDTH = 19;               // kind, then 17 bits of operation detail
  localparam int SIDE_WIDTH = TAG_WIDTH + 40;  // tag, I, Q
  localparam int ACCUMULATE_TAG_WIDTH = 5;     // source, then 3 bits of detail

  // DUMP REGISTER

  logic        record_valid;
  logic [1:0]  record_kind;
  logic [31:0] record_time;
  logic [16:0] record_detail;
  logic [19:0] record_i;
  logic [19:0] record_q;
  logic        dump_trigger;
  logic        dump_prompt_copy;
  logic        dump_accepted;
  logic [31:0] trigger_time;

  // The last record of a burst is slot 15 of the last segment of symbol 3.
  assign dump_trigger = (dump_kind == KIND_TRS) && (dump_symbol == 2'd3) && dump_symbol_end && dump_antenna && (dump_tap == 3'd7);
  assign dump_prompt_copy = (dump_kind == KIND_TRS) && (dump_symbol == 2'd1) && dump_symbol_end && (dump_tap == 3'd4);

  always_comb begin
    case (dump_kind)
      KIND_UPDATE: dump_accepted = 1'b0;
      default: dump_accepted = dump_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= dump_accepted;
    end
  end

  always_ff @(posedge clk) begin
    record_kind <= dump_kind;
    record_time <= dump_time;
    record_i <= dump_i;
    record_q <= dump_q;
    case (dump_kind)
      KIND_TRS: record_detail <= {6'h0, dump_trigger, dump_prompt_copy, dump_first, dump_antenna, dump_beam[3:0], dump_tap};
      KIND_PSS: record_detail <= {dump_antenna, dump_hypothesis};
      default: record_detail <= {11'h0, dump_symbol, dump_beam[3:0]};
    endcase
    if (dump_accepted && dump_trigger) begin
      trigger_time <= dump_time;
    end
  end

  // LOOP STATE

  logic        update_state_request;
  logic        update_state_grant;
  logic [3:0]  update_state_beam;
  logic        update_state_code;
  logic [31:0] update_state_time;
  logic        host_state_grant;
  logic [3:0]  host_beam;
  logic [3:0]  select_beam;

  logic [31:0] select_theta0;
  logic [31:0] select_frequency;
  logic [31:0] select_carrier_integral;
  logic [31:0] select_tau0;
  logic [31:0] select_code_rate;
  logic [31:0] select_code_integral;
  logic [31:0] select_time0;
  logic        select_locked;
  logic        select_pll;
  logic [7:0]  select_coast_count;
  logic [7:0]  select_burst_count;
  logic [63:0] select_prompt_0;
  logic [63:0] select_prompt_1;

  logic        host_state_write;
  logic        update_write;
  logic [3:0]  update_beam;
  logic [31:0] update_theta0;
  logic [31:0] update_frequency;
  logic [31:0] update_carrier_integral;
  logic [31:0] update_tau0;
  logic [31:0] update_code_rate;
  logic [31:0] update_code_integral;
  logic [31:0] update_time0;
  logic        update_locked;
  logic        update_pll;
  logic [7:0]  update_coast_count;
  logic [7:0]  update_burst_count;
  logic        prompt_write;

  // A TRS record takes the beam select for its NCO, the update engine
  // takes the select and the NCO slot when no record does, the host takes what is left.
  // The select is registered one cycle ahead to keep the grant off the wide mux.
  logic select_record;
  logic select_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_record <= 1'b0;
      select_update <= 1'b0;
      select_beam <= 4'h0;
    end else begin
      select_record <= dump_accepted && (dump_kind == KIND_TRS);
      select_update <= !dump_accepted && update_state_request;
      if (dump_accepted && (dump_kind == KIND_TRS)) begin
        select_beam <= dump_beam[3:0];
      end else if (!dump_accepted && update_state_request) begin
        select_beam <= update_state_beam;
      end else begin
        select_beam <= host_beam;
      end
    end
  end

  assign update_state_grant = update_state_request && select_update;
  assign host_state_grant = !select_record && !select_update;

  logic [31:0] accumulate_out_i;
  logic [31:0] accumulate_out_q;
  logic [7:0]  accumulate_out_address;

  loop_state #(
    .BEAMS (BEAMS)
  ) u_loop_state (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .select_beam             (select_beam),
    .select_theta0           (select_theta0),
    .select_frequency        (select_frequency),
    .select_carrier_integral (select_carrier_integral),
    .select_tau0             (select_tau0),
    .select_code_rate        (select_code_rate),
    .select_code_integral    (select_code_integral),
    .select_time0            (select_time0),
    .select_locked           (select_locked),
    .select_pll              (select_pll),
    .select_coast_count      (select_coast_count),
    .select_burst_count      (select_burst_count),
    .select_prompt_0         (select_prompt_0),
    .select_prompt_1         (select_prompt_1),
    .host_write              (host_state_write),
    .host_beam               (host_beam),
    .host_word               (host_addr[4:2]),
    .host_wdata              (host_wdata),
    .update_write            (update_write),
    .update_beam             (update_beam),
    .update_theta0           (update_theta0),
    .update_frequency        (update_frequency),
    .update_carrier_integral (update_carrier_integral),
    .update_tau0             (update_tau0),
    .update_code_rate        (update_code_rate),
    .update_code_integral    (update_code_integral),
    .update_time0            (update_time0),
    .update_locked           (update_locked),
    .update_pll              (update_pll),
    .update_coast_count      (update_coast_count),
    .update_burst_count      (update_burst_count),
    .prompt_write            (prompt_write),
    .prompt_beam             (accumulate_out_address[6:3]),
    .prompt_antenna          (accumulate_out_address[7]),
    .prompt_word             ({accumulate_out_i, accumulate_out_q})
  );

  // NCO

  logic                  nco_in_valid;
  logic                  nco_in_code;
  logic [SIDE_WIDTH-1:0] nco_in_side;
  logic                  nco_out_valid;
  logic [31:0]           nco_out_value;
  logic [SIDE_WIDTH-1:0] nco_out_side;

  assign nco_in_valid = record_valid || update_state_grant;
  assign nco_in_code = !record_valid && update_state_code;
  assign nco_in_side = record_valid ? {record_kind, record_detail, record_i, record_q} : {KIND_UPDATE, 16'h0, update_state_code, 40'h0};

  nco_phase #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_nco_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (nco_in_valid),
    .in_code   (nco_in_code),
    .in_base   (nco_in_code ? select_tau0 : select_theta0),
    .in_rate   (nco_in_code ? select_code_rate : select_frequency),
    .in_time   (record_valid ? record_time : update_state_time),
    .in_start  (select_time0),
    .in_side   (nco_in_side),
    .out_valid (nco_out_valid),
    .out_value (nco_out_value),
    .out_side  (nco_out_side)
  );

  logic [1:0]  nco_out_kind;
  logic        nco_out_record;
  logic        nco_update_valid;
  logic        nco_update_code;

  assign nco_out_kind = nco_out_side[SIDE_WIDTH-1 -: 2];
  assign nco_out_record = nco_out_valid && (nco_out_kind != KIND_UPDATE);
  assign nco_update_valid = nco_out_valid && (nco_out_kind == KIND_UPDATE);

  // The code flag of an update engine request rides in the side band.
  assign nco_update_code = nco_out_side[40];

  // CORDIC

  logic                 update_vector_issue;
  logic [19:0]          update_vector_x;
  logic [19:0]          update_vector_y;
  logic [2:0]           update_vector_index;
  logic                 cordic_in_valid;
  logic                 cordic_in_vector;
  logic [19:0]          cordic_in_x;
  logic [19:0]          cordic_in_y;
  logic [TAG_WIDTH-1:0] cordic_in_tag;
  logic                 cordic_out_valid;
  logic                 cordic_out_vector;
  logic [21:0]          cordic_out_x;
  logic [21:0]          cordic_out_y;
  logic [15:0]          cordic_out_angle;
  logic [TAG_WIDTH-1:0] cordic_out_tag;

  assign cordic_in_valid = nco_out_record || update_vector_issue;
  assign cordic_in_vector = nco_out_record ? (nco_out_kind != KIND_TRS) : 1'b1;
  assign cordic_in_x = nco_out_record ? nco_out_side[39:20] : update_vector_x;
  assign cordic_in_y = nco_out_record ? nco_out_side[19:0] : update_vector_y;
  assign cordic_in_tag = nco_out_record ? nco_out_side[SIDE_WIDTH-1:40] : {KIND_UPDATE, 14'h0, update_vector_index};

  cordic #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (cordic_in_valid),
    .in_vector  (cordic_in_vector),
    .in_x       (cordic_in_x),
    .in_y       (cordic_in_y),
    .in_angle   (nco_out_value[31:16]),
    .in_tag     (cordic_in_tag),
    .out_valid  (cordic_out_valid),
    .out_vector (cordic_out_vector),
    .out_x      (cordic_out_x),
    .out_y      (cordic_out_y),
    .out_angle  (cordic_out_angle),
    .out_tag    (cordic_out_tag)
  );

  logic [1:0]  cordic_out_kind;
  logic [16:0] cordic_out_detail;
  logic        rotation_valid;

  assign cordic_out_kind = cordic_out_tag[TAG_WIDTH-1 -: 2];
  assign cordic_out_detail = cordic_out_tag[16:0];
  assign rotation_valid = cordic_out_valid && !cordic_out_vector;

  // JOB RESULTS

  logic [31:0] job_read_data;
  logic [31:0] peak_0;
  logic [31:0] peak_1;

  job_results #(
    .BEAMS (BEAMS)
  ) u_job_results (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pss_clear         (pss_clear),
    .result_valid      (cordic_out_valid && ((cordic_out_kind == KIND_PSS) || (cordic_out_kind == KIND_BEAM))),
    .result_pss        (cordic_out_kind == KIND_PSS),
    .result_antenna    (cordic_out_detail[16]),
    .result_hypothesis (cordic_out_detail[15:0]),
    .result_beam       (cordic_out_detail[3:0]),
    .result_symbol     (cordic_out_detail[5:4]),
    .result_magnitude  (cordic_out_x[21:6]),
    .result_phase      (cordic_out_angle),
    .read_beam         (host_addr[7:4]),
    .read_index        (host_addr[3:2]),
    .read_data         (job_read_data),
    .peak_0            (peak_0),
    .peak_1            (peak_1)
  );

  // BEAM-STATE ACCUMULATE

  logic                            update_read_issue;
  logic [7:0]                      update_read_address;
  logic [2:0]                      update_read_index;
  logic                            host_read_issue;
  logic                            accumulate_in_valid;
  logic                            accumulate_in_write;
  logic                            accumulate_in_first;
  logic [7:0]                      accumulate_in_address;
  logic [ACCUMULATE_TAG_WIDTH-1:0] accumulate_in_tag;
  logic                            accumulate_out_valid;
  logic [ACCUMULATE_TAG_WIDTH-1:0] accumulate_out_tag;
  logic                            read_enable_0;
  logic                            read_enable_1;
  logic [6:0]                      read_address;
  logic [63:0]                     read_data_0;
  logic [63:0]                     read_data_1;
  logic                            write_enable_0;
  logic                            write_enable_1;
  logic [6:0]                      write_address;
  logic [63:0]                     write_data;

  always_comb begin
    accumulate_in_valid = 1'b1;
    accumulate_in_write = 1'b0;
    accumulate_in_first = 1'b0;
    if (rotation_valid) begin
      accumulate_in_write = 1'b1;
      accumulate_in_first = cordic_out_detail[8];
      accumulate_in_address = cordic_out_detail[7:0];
      accumulate_in_tag = {SOURCE_TRS, 1'b0, cordic_out_detail[10:9]};
    end else if (update_read_issue) begin
      accumulate_in_address = update_read_address;
      accumulate_in_tag = {SOURCE_UPDATE, update_read_index};
    end else begin
      accumulate_in_valid = host_read_issue;
      accumulate_in_address = host_addr[10:3];
      accumulate_in_tag = {SOURCE_HOST, 3'h0};
    end
  end

  beam_accumulate #(
    .TAG_WIDTH (ACCUMULATE_TAG_WIDTH)
  ) u_beam_accumulate (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (accumulate_in_valid),
    .in_write       (accumulate_in_write),
    .in_first       (accumulate_in_first),
    .in_address     (accumulate_in_address),
    .in_i           (rotation_valid ? cordic_out_x : 22'h0),
    .in_q           (rotation_valid ? cordic_out_y : 22'h0),
    .in_tag         (accumulate_in_tag),
    .read_enable_0  (read_enable_0),
    .read_enable_1  (read_enable_1),
    .read_address   (read_address),
    .read_data_0    (read_data_0),
    .read_data_1    (read_data_1),
    .write_enable_0 (write_enable_0),
    .write_enable_1 (write_enable_1),
    .write_address  (write_address),
    .write_data     (write_data),
    .out_valid      (accumulate_out_valid),
    .out_address    (accumulate_out_address),
    .out_i          (accumulate_out_i),
    .out_q          (accumulate_out_q),
    .out_tag        (accumulate_out_tag)
  );

  regfile_128x64 u_beam_state_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable_0),
    .read_addr    (read_address),
    .read_data    (read_data_0),
    .write_enable (write_enable_0),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  regfile_128x64 u_beam_state_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable_1),
    .read_addr    (read_address),
    .read_data    (read_data_1),
    .write_enable (write_enable_1),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  logic [1:0] accumulate_out_source;
  logic       update_request;
  logic       update_read_valid;

  assign accumulate_out_source = accumulate_out_tag[ACCUMULATE_TAG_WIDTH-1 -: 2];
  assign prompt_write = accumulate_out_valid && (accumulate_out_source == SOURCE_TRS) && accumulate_out_tag[0];
  assign update_request = accumulate_out_valid && (accumulate_out_source == SOURCE_TRS) && accumulate_out_tag[1];
  assign update_read_valid = accumulate_out_valid && (accumulate_out_source == SOURCE_UPDATE);

  // LOOP UPDATE

  loop_update u_loop_update (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .beam_live               (beam_live),
    .ref_antenna             (ref_antenna),
    .disc_shift              (disc_shift),
    .dll_shift               (dll_shift),
    .kp_c                    (kp_c),
    .ki_c                    (ki_c),
    .kp_d                    (kp_d),
    .ki_d                    (ki_d),
    .clamp_c                 (clamp_c),
    .clamp_d                 (clamp_d),
    .pll_entry               (pll_entry),
    .lock_min                (lock_min),
    .coast_limit             (coast_limit),
    .request_valid           (update_request),
    .request_beam            (accumulate_out_address[6:3]),
    .request_time            (trigger_time),
    .burst_first             (rotation_valid && cordic_out_detail[8]),
    .burst_first_beam        (cordic_out_detail[6:3]),
    .host_state_write        (host_state_write),
    .host_state_beam         (host_beam),
    .state_slot_free         (select_update),
    .state_request           (update_state_request),
    .state_beam              (update_state_beam),
    .state_code              (update_state_code),
    .state_time              (update_state_time),
    .select_frequency        (select_frequency),
    .select_carrier_integral (select_carrier_integral),
    .select_code_rate        (select_code_rate),
    .select_code_integral    (select_code_integral),
    .select_locked           (select_locked),
    .select_pll              (select_pll),
    .select_coast_count      (select_coast_count),
    .select_burst_count      (select_burst_count),
    .select_prompt_0         (select_prompt_0),
    .select_prompt_1         (select_prompt_1),
    .nco_valid               (nco_update_valid),
    .nco_code                (nco_update_code),
    .nco_value               (nco_out_value),
    .read_slot_free          (!rotation_valid),
    .read_issue              (update_read_issue),
    .read_address            (update_read_address),
    .read_index              (update_read_index),
    .read_valid              (update_read_valid),
    .read_result_index       (accumulate_out_tag[2:0]),
    .read_i                  (accumulate_out_i),
    .read_q                  (accumulate_out_q),
    .vector_slot_free        (!nco_out_record),
    .vector_issue            (update_vector_issue),
    .vector_x                (update_vector_x),
    .vector_y                (update_vector_y),
    .vector_index            (update_vector_index),
    .vector_valid            (cordic_out_valid && (cordic_out_kind == KIND_UPDATE)),
    .vector_result_index     (cordic_out_detail[2:0]),
    .vector_magnitude        (cordic_out_x[21:6]),
    .vector_phase            (cordic_out_angle),
    .update_write            (update_write),
    .update_beam             (update_beam),
    .update_theta0           (update_theta0),
    .update_frequency        (update_frequency),
    .update_carrier_integral (update_carrier_integral),
    .update_tau0             (update_tau0),
    .update_code_rate        (update_code_rate),
    .update_code_integral    (update_code_integral),
    .update_time0            (update_time0),
    .update_locked           (update_locked),
    .update_pll              (update_pll),
    .update_coast_count      (update_coast_count),
    .update_burst_count      (update_burst_count),
    .timing_valid            (timing_valid),
    .timing_beam             (timing_beam),
    .timing_correction       (timing_correction),
    .meas_push               (meas_push),
    .meas_first              (meas_first),
    .meas_word               (meas_word)
  );

  // HOST PORT

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_ACCESS,
    HOST_WAIT
  } host_state_t;

  host_state_t host_state;

  logic        host_loop_state;
  logic        host_job_results;
  logic        host_beam_state;
  logic        host_peak;
  logic [3:0]  host_word;
  logic [31:0] host_state_word;
  logic        host_beam_present;

  assign host_loop_state = (host_addr[15:10] == 6'b001000);
  assign host_job_results = (host_addr[15:8] == 8'h28);
  assign host_beam_state = (host_addr[15:11] == 5'b00110);
  assign host_peak = (host_addr[15:3] == 13'h0016);
  assign host_beam = host_addr[9:6];
  assign host_word = host_addr[5:2];
  assign host_beam_present = (32'(host_beam) < BEAMS);

  assign host_state_write = (host_state == HOST_ACCESS) && host_loop_state && host_write && host_beam_present &&
                            !beam_live[host_beam] && !host_word[3];
  assign host_read_issue = (host_state == HOST_ACCESS) && host_beam_state && !host_write && !rotation_valid && !update_read_issue;

  always_comb begin
    case (host_word)
      4'd0: host_state_word = select_theta0;
      4'd1: host_state_word = select_frequency;
      4'd2: host_state_word = select_carrier_integral;
      4'd3: host_state_word = select_tau0;
      4'd4: host_state_word = select_code_rate;
      4'd5: host_state_word = select_code_integral;
      4'd6: host_state_word = select_time0;
      4'd7: host_state_word = {8'h0, select_burst_count, select_coast_count, 6'h0, select_pll, select_locked};
      4'd8: host_state_word = select_prompt_0[63:32];
      4'd9: host_state_word = select_prompt_0[31:0];
      4'd10: host_state_word = select_prompt_1[63:32];
      4'd11: host_state_word = select_prompt_1[31:0];
      default: host_state_word = 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_done <= 1'b0;
      host_rdata <= 32'h0;
    end else begin
      host_done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_req) begin
            host_state <= HOST_ACCESS;
          end
        end
        HOST_ACCESS: begin
          if (host_beam_state && !host_write) begin
            if (host_read_issue) begin
              host_state <= HOST_WAIT;
            end
          end else if (host_loop_state && !host_write) begin
            if (host_state_grant) begin
              host_rdata <= host_state_word;
              host_done <= 1'b1;
              host_state <= HOST_IDLE;
            end
          end else begin
            if (host_write) begin
              host_rdata <= 32'h0;
            end else if (host_job_results) begin
              host_rdata <= job_read_data;
            end else if (host_peak) begin
              host_rdata <= host_addr[2] ? peak_1 : peak_0;
            end else begin
              host_rdata <= 32'h0;
            end
            host_done <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          if (accumulate_out_valid && (accumulate_out_source == SOURCE_HOST)) begin
            host_rdata <= host_addr[2] ? accumulate_out_i : accumulate_out_q;
            host_done <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
