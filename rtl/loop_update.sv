// Discriminators, loop filters and measurement record at the end of a burst.
module loop_update (
  input  logic        clk,
  input  logic        rst_n,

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

  input  logic        request_valid,
  input  logic [3:0]  request_beam,
  input  logic [31:0] request_time,
  input  logic        burst_first,         // a record of a burst's first segment
  input  logic [3:0]  burst_first_beam,
  input  logic        host_state_write,
  input  logic [3:0]  host_state_beam,

  input  logic        state_slot_free,
  output logic        state_request,
  output logic [3:0]  state_beam,
  output logic        state_code,          // NCO request for tau, else theta
  output logic [31:0] state_time,
  input  logic [31:0] select_frequency,
  input  logic [31:0] select_carrier_integral,
  input  logic [31:0] select_code_rate,
  input  logic [31:0] select_code_integral,
  input  logic        select_locked,
  input  logic        select_pll,
  input  logic [7:0]  select_coast_count,
  input  logic [7:0]  select_burst_count,
  input  logic [63:0] select_prompt_0,
  input  logic [63:0] select_prompt_1,
  input  logic        nco_valid,
  input  logic        nco_code,
  input  logic [31:0] nco_value,

  input  logic        read_slot_free,
  output logic        read_issue,
  output logic [7:0]  read_address,
  output logic [2:0]  read_index,
  input  logic        read_valid,
  input  logic [2:0]  read_result_index,
  input  logic [31:0] read_i,
  input  logic [31:0] read_q,

  input  logic        vector_slot_free,
  output logic        vector_issue,
  output logic [19:0] vector_x,
  output logic [19:0] vector_y,
  output logic [2:0]  vector_index,
  input  logic        vector_valid,
  input  logic [2:0]  vector_result_index,
  input  logic [15:0] vector_magnitude,
  input  logic [15:0] vector_phase,

  output logic        update_write,
  output logic [3:0]  update_beam,
  output logic [31:0] update_theta0,
  output logic [31:0] update_frequency,
  output logic [31:0] update_carrier_integral,
  output logic [31:0] update_tau0,
  output logic [31:0] update_code_rate,
  output logic [31:0] update_code_integral,
  output logic [31:0] update_time0,
  output logic        update_locked,
  output logic        update_pll,
  output logic [7:0]  update_coast_count,
  output logic [7:0]  update_burst_count,

  output logic        timing_valid,
  output logic [3:0]  timing_beam,
  output logic [31:0] timing_correction,

  output logic        meas_push,
  output logic        meas_first,
  output logic [63:0] meas_word
);

  // Vector operations, in issue order: S(0,3), S(1,3), S(0,5), S(1,5),
  // S(e,4), S(other,4), P1(e), S(e,4) - P1(e).
  localparam logic [2:0] PROMPT_INDEX = 3'd6;
  localparam logic [2:0] HALF_INDEX = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    GATHER,
    COLLECT,
    DISCRIMINATE,
    SELECT,
    FILTER,
    COMMIT,
    WRITE,
    RECORD
  } state_t;

  state_t state;

  // REQUEST QUEUE
  // Sized for 16 beams closing two sample periods apart while TRS records
  // keep their priority on every shared slot.

  localparam int QUEUE_DEPTH = 8;

  logic [3:0]  queue_beam [QUEUE_DEPTH];
  logic [31:0] queue_time [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = request_valid && (queue_count != 4'(QUEUE_DEPTH));
  assign queue_pop = (state == IDLE) && (queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_beam[queue_tail] <= request_beam;
      queue_time[queue_tail] <= request_time;
    end
  end

  // HOST WRITES AND DISABLES SINCE THE BURST BEGAN
  // A burst that ended before its beam was disabled is still updated, unless
  // the host has written the beam's loop state since the burst's first
  // segment, so that the update never overwrites what the host wrote. A beam
  // disabled since then gives no timing correction, as it restarts from 0.
  logic [15:0] host_written;
  logic [15:0] beam_paused;
  logic        host_hit_request;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (!rst_n) begin
        host_written[m] <= 1'b0;
        beam_paused[m] <= 1'b0;
      end else begin
        if (host_state_write && (host_state_beam == 4'(m))) begin
          host_written[m] <= 1'b1;
        end else if (burst_first && (burst_first_beam == 4'(m))) begin
          host_written[m] <= 1'b0;
        end
        if (!beam_live[m]) begin
          beam_paused[m] <= 1'b1;
        end else if (burst_first && (burst_first_beam == 4'(m))) begin
          beam_paused[m] <= 1'b0;
        end
      end
    end
  end

  assign host_hit_request = host_written[request_beam] || (host_state_write && (host_state_beam == request_beam));

  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_quiet;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!rst_n) begin
        queue_live[i] <= 1'b0;
        queue_quiet[i] <= 1'b0;
      end else if (queue_push && (queue_tail == 3'(i))) begin
        queue_live[i] <= !host_hit_request;
        queue_quiet[i] <= beam_paused[request_beam] || !beam_live[request_beam];
      end else begin
        if (host_state_write && (host_state_beam == queue_beam[i])) begin
          queue_live[i] <= 1'b0;
        end
        if (!beam_live[queue_beam[i]]) begin
          queue_quiet[i] <= 1'b1;
        end
      end
    end
  end

  // WORKING STATE

  logic [3:0]  beam;
  logic        antenna;
  logic [31:0] time_end;
  logic [63:0] prompt;
  logic [31:0] theta0;
  logic [31:0] frequency;
  logic [31:0] carrier_integral;
  logic [31:0] tau0;
  logic [31:0] code_rate;
  logic [31:0] code_integral;
  logic        locked;
  logic        pll;
  logic [7:0]  coast_count;
  logic [7:0]  burst_count;
  logic        coasting;
  logic        captured;
  logic        cancelled;           // the host wrote the beam's loop state
  logic        quiet;               // the beam was disabled, so no timing correction
  logic        host_hit_beam;

  logic [3:0]  read_count;
  logic [3:0]  feed_count;
  logic [3:0]  vector_count;
  logic [2:0]  square_count;
  logic [1:0]  nco_count;
  logic [1:0]  nco_issued;
  logic [1:0]  record_count;

  logic [15:0] magnitude_prompt;
  logic [15:0] magnitude_other;
  logic [15:0] phase_error;
  logic [15:0] phase_prompt;
  logic [15:0] phase_half;
  logic [15:0] frequency_error;
  logic [15:0] delay_error;
  logic [15:0] carrier_error;
  logic        pll_candidate;
  logic        filter_start;

  logic        carrier_valid;
  logic [31:0] carrier_integral_next;
  logic [31:0] frequency_next;
  logic [31:0] code_integral_next;
  logic [31:0] code_rate_next;

  logic [33:0] power_difference;

  // The first request also captures the loop state, the second asks for tau.
  assign state_request = (state == GATHER) && (nco_issued != 2'd2);
  assign state_beam = beam;
  assign state_code = nco_issued[0];
  assign state_time = time_end;

  // BEAM-STATE READS
  // The reads run beside the loop-state capture, except the two that use P1.

  assign read_issue = (state == GATHER) && !read_count[3] && read_slot_free && (captured || (read_count < 4'd6));
  assign read_index = read_count[2:0];

  always_comb begin
    case (read_count[2:0])
      3'd0: read_address = {1'b0, beam, 3'd3};
      3'd1: read_address = {1'b1, beam, 3'd3};
      3'd2: read_address = {1'b0, beam, 3'd5};
      3'd3: read_address = {1'b1, beam, 3'd5};
      3'd5: read_address = {!antenna, beam, 3'd4};
      default: read_address = {antenna, beam, 3'd4};
    endcase
  end

  // DISCRIMINATOR INPUTS

  logic        half_valid;
  logic [2:0]  half_index;
  logic [31:0] half_i;
  logic [31:0] half_q;
  logic [31:0] minuend_i;
  logic [31:0] minuend_q;
  logic [31:0] subtrahend_i;
  logic [31:0] subtrahend_q;

  always_comb begin
    if (read_result_index == PROMPT_INDEX) begin
      minuend_i = prompt[63:32];
      minuend_q = prompt[31:0];
    end else begin
      minuend_i = read_i;
      minuend_q = read_q;
    end
    if (read_result_index == HALF_INDEX) begin
      subtrahend_i = prompt[63:32];
      subtrahend_q = prompt[31:0];
    end else begin
      subtrahend_i = 32'h0;
      subtrahend_q = 32'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_index <= read_result_index;
    half_i <= minuend_i - subtrahend_i;
    half_q <= minuend_q - subtrahend_q;
  end

  function automatic logic [19:0] limit(input logic [31:0] value, input logic [3:0] shift);
    logic signed [31:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 32'sh7FFFF) begin
      return 20'h7FFFF;
    end else if (shifted < -32'sh80000) begin
      return 20'h80000;
    end else begin
      return shifted[19:0];
    end
  endfunction

  logic [19:0] vector_buffer_x [8];
  logic [19:0] vector_buffer_y [8];
  logic [7:0]  vector_buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_buffer_valid <= 8'h0;
    end else if (queue_pop) begin
      vector_buffer_valid <= 8'h0;
    end else if (half_valid) begin
      vector_buffer_valid[half_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      vector_buffer_x[half_index] <= limit(half_i, disc_shift);
      vector_buffer_y[half_index] <= limit(half_q, disc_shift);
    end
  end

  assign vector_index = feed_count[2:0];
  assign vector_issue = !feed_count[3] && vector_buffer_valid[vector_index] && vector_slot_free;
  assign vector_x = vector_buffer_x[vector_index];
  assign vector_y = vector_buffer_y[vector_index];

  // LATE-MINUS-EARLY POWER
  // Each 16-bit magnitude is squared as three 8-bit products, summed in the next cycle.

  logic        magnitude_valid;
  logic        magnitude_subtract;
  logic [15:0] magnitude;
  logic        square_valid;
  logic        square_subtract;
  logic [15:0] square_high;
  logic [15:0] square_cross;
  logic [15:0] square_low;
  logic        power_valid;
  logic        power_subtract;
  logic [31:0] power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      magnitude_valid <= vector_valid && !vector_result_index[2];
      square_valid <= magnitude_valid;
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_subtract <= !vector_result_index[1];
    magnitude <= vector_magnitude;
    square_subtract <= magnitude_subtract;
    square_high <= magnitude[15:8] * magnitude[15:8];
    square_cross <= magnitude[15:8] * magnitude[7:0];
    square_low <= magnitude[7:0] * magnitude[7:0];
    power_subtract <= square_subtract;
    power <= {square_high, 16'h0} + {7'h0, square_cross, 9'h0} + {16'h0, square_low};
  end

  // DELAY AND PHASE ERRORS

  logic [33:0] delay_shifted;
  logic [15:0] frequency_error_magnitude;

  assign delay_shifted = $signed(power_difference) >>> dll_shift;
  assign frequency_error_magnitude = frequency_error[15] ? -frequency_error : frequency_error;

  // Unsigned, so that the magnitude of -32768 compares as 32768
  logic frequency_error_small;
  assign frequency_error_small = frequency_error_magnitude < pll_entry;

  // LOOP FILTERS

  logic [7:0] coast_next;

  assign coast_next = (coast_count == 8'hFF) ? 8'hFF : coast_count + 8'd1;

  pi_filter u_carrier_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (filter_start),
    .in_error           (carrier_error),
    .in_integral        (carrier_integral),
    .integral_shift     (ki_c),
    .proportional_shift (kp_c),
    .clamp              (clamp_c),
    .out_valid          (carrier_valid),
    .out_integral       (carrier_integral_next),
    .out_output         (frequency_next)
  );

  pi_filter u_code_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (filter_start),
    .in_error           (delay_error),
    .in_integral        (code_integral),
    .integral_shift     (ki_d),
    .proportional_shift (kp_d),
    .clamp              (clamp_d),
    .out_valid          (),
    .out_integral       (code_integral_next),
    .out_output         (code_rate_next)
  );

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_count <= 4'd0;
      feed_count <= 4'd0;
      vector_count <= 4'd0;
      square_count <= 3'd0;
      nco_count <= 2'd0;
      record_count <= 2'd0;
      filter_start <= 1'b0;
      nco_issued <= 2'd0;
      captured <= 1'b0;
    end else begin
      filter_start <= 1'b0;
      if (read_issue) begin
        read_count <= read_count + 4'd1;
      end
      if (vector_issue) begin
        feed_count <= feed_count + 4'd1;
      end
      if (vector_valid) begin
        vector_count <= vector_count + 4'd1;
      end
      if (power_valid) begin
        square_count <= square_count + 3'd1;
      end
      if (nco_valid) begin
        nco_count <= nco_count + 2'd1;
      end
      case (state)
        IDLE: begin
          if (queue_pop) begin
            read_count <= 4'd0;
            feed_count <= 4'd0;
            vector_count <= 4'd0;
            square_count <= 3'd0;
            nco_count <= 2'd0;
            nco_issued <= 2'd0;
            captured <= 1'b0;
            state <= GATHER;
          end
        end
        GATHER: begin
          if (state_request && state_slot_free) begin
            nco_issued <= nco_issued + 2'd1;
            captured <= 1'b1;
          end
          if (read_count[3] && (nco_issued == 2'd2)) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if ((vector_count == 4'd8) && (square_count == 3'd4) && (nco_count == 2'd2)) begin
            state <= DISCRIMINATE;
          end
        end
        DISCRIMINATE: begin
          state <= SELECT;
        end
        SELECT: begin
          filter_start <= 1'b1;
          state <= FILTER;
        end
        FILTER: begin
          if (carrier_valid) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          if (cancelled || host_hit_beam) begin
            state <= IDLE;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          record_count <= 2'd0;
          state <= RECORD;
        end
        default: begin
          record_count <= record_count + 2'd1;
          if (record_count == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // WORKING REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam <= 4'h0;
      antenna <= 1'b0;
      cancelled <= 1'b0;
      quiet <= 1'b0;
    end else if (queue_pop) begin
      beam <= queue_beam[queue_head];
      antenna <= ref_antenna[queue_beam[queue_head]];
      cancelled <= !queue_live[queue_head] || (host_state_write && (host_state_beam == queue_beam[queue_head]));
      quiet <= queue_quiet[queue_head] || !beam_live[queue_beam[queue_head]];
    end else begin
      if (host_hit_beam) begin
        cancelled <= 1'b1;
      end
      if (!beam_live[beam]) begin
        quiet <= 1'b1;
      end
    end
  end

  assign host_hit_beam = host_state_write && (host_state_beam == beam);

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      time_end <= queue_time[queue_head];
      power_difference <= 34'h0;
    end

    if (state_request && state_slot_free && !captured) begin
      frequency <= select_frequency;
      carrier_integral <= select_carrier_integral;
      code_rate <= select_code_rate;
      code_integral <= select_code_integral;
      locked <= select_locked;
      pll <= select_pll;
      coast_count <= select_coast_count;
      burst_count <= select_burst_count;
      prompt <= antenna ? select_prompt_1 : select_prompt_0;
    end

    if (nco_valid) begin
      if (nco_code) begin
        tau0 <= nco_value;
      end else begin
        theta0 <= nco_value;
      end
    end

    if (vector_valid) begin
      case (vector_result_index)
        3'd4: begin
          magnitude_prompt <= vector_magnitude;
          phase_error <= vector_phase;
        end
        3'd5: magnitude_other <= vector_magnitude;
        3'd6: phase_prompt <= vector_phase;
        3'd7: phase_half <= vector_phase;
        default: begin
        end
      endcase
    end

    if (power_valid) begin
      if (power_subtract) begin
        power_difference <= power_difference - {2'b00, power};
      end else begin
        power_difference <= power_difference + {2'b00, power};
      end
    end

    if (state == DISCRIMINATE) begin
      frequency_error <= phase_half - phase_prompt;
      coasting <= magnitude_prompt < lock_min;
      if ($signed(delay_shifted) > 34'sh7FFF) begin
        delay_error <= 16'h7FFF;
      end else if ($signed(delay_shifted) < -34'sh8000) begin
        delay_error <= 16'h8000;
      end else begin
        delay_error <= delay_shifted[15:0];
      end
    end

    if (state == SELECT) begin
      pll_candidate <= frequency_error_small;
      carrier_error <= frequency_error_small ? phase_error : frequency_error;
    end

    if (state == COMMIT) begin
      burst_count <= burst_count + 8'd1;
      if (coasting) begin
        coast_count <= coast_next;
        if (coast_next > coast_limit) begin
          locked <= 1'b0;
        end
      end else begin
        carrier_integral <= carrier_integral_next;
        frequency <= frequency_next;
        code_integral <= code_integral_next;
        code_rate <= code_rate_next;
        pll <= pll_candidate;
        coast_count <= 8'd0;
        locked <= 1'b1;
      end
    end
  end

  // WRITE-BACK

  assign update_write = (state == WRITE);
  assign update_beam = beam;
  assign update_theta0 = theta0;
  assign update_frequency = frequency;
  assign update_carrier_integral = carrier_integral;
  assign update_tau0 = tau0;
  assign update_code_rate = code_rate;
  assign update_code_integral = code_integral;
  assign update_time0 = time_end;
  assign update_locked = locked;
  assign update_pll = pll;
  assign update_coast_count = coast_count;
  assign update_burst_count = burst_count;

  // TIMING CORRECTION AND RECORD

  logic [15:0] timing_whole;

  assign timing_whole = tau0[31:16] + {15'h0, tau0[15]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      timing_beam <= 4'h0;
      timing_correction <= 32'h0;
      meas_push <= 1'b0;
      meas_first <= 1'b0;
      meas_word <= 64'h0;
    end else begin
      timing_valid <= update_write && !quiet;
      if (update_write) begin
        timing_beam <= beam;
        timing_correction <= {{16{timing_whole[15]}}, timing_whole};
      end
      meas_push <= (state == RECORD);
      meas_first <= (state == RECORD) && (record_count == 2'd0);
      if (state == RECORD) begin
        case (record_count)
          2'd0: meas_word <= {beam, locked, pll, coasting, 1'b0, burst_count, magnitude_prompt, time_end};
          2'd1: meas_word <= {tau0, code_rate};
          2'd2: meas_word <= {theta0, frequency};
          default: meas_word <= {phase_error, frequency_error, delay_error, magnitude_other};
        endcase
      end
    end
  end

endmodule
