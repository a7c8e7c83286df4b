// Correlator lane with one complex multiply-accumulate per slot into a 20-entry accumulator file.
module corr_lane #(
  parameter int LANE       = 0,
  parameter int CORR_LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_force,      // reset in progress or just released
  input  logic        gate_wake,       // an open, a search or a beam job for this lane

  // BROADCAST OF THIS HALF
  input  logic        strobe,
  input  logic [21:0] sample_time,
  input  logic [31:0] sample,

  // TRS BURSTS
  input  logic        beam_on,         // enable of the period in sample_time
  input  logic        trs_open,
  input  logic [21:0] trs_start,       // low bits of W + TRS_OFFSET_0
  input  logic [65:0] trs_step,        // W_q+1 - W_q for q = 0, 1, 2
  input  logic [1:0]  comb_phase,

  output logic        fetch_valid,
  output logic [1:0]  fetch_symbol,
  output logic [3:0]  fetch_word,
  output logic [4:0]  fetch_sample,
  output logic        fetch_parity,
  input  logic        replica_valid,
  input  logic        replica_parity,
  input  logic [1:0]  replica_data,

  // CHANNEL P
  input  logic [15:0] pss_sample,
  input  logic [5:0]  chain_in,
  output logic [5:0]  chain_out,

  // CHANNEL B
  input  logic        beam_valid,
  input  logic [3:0]  beam_index,
  input  logic [15:0] beam_sample,
  input  logic [3:0]  beam_code,
  input  logic        beam_first,
  input  logic        beam_last,
  input  logic [1:0]  beam_symbol,
  output logic        beam_taken,

  // FINAL SUMS
  output logic        result_valid,
  output logic [4:0]  result_slot,
  output logic [19:0] result_i,
  output logic [19:0] result_q,
  output logic [1:0]  result_symbol,
  output logic        result_first,
  output logic        result_symbol_end
);

  localparam bit         TRACKS_BEAM  = LANE < 16;
  localparam logic [5:0] CLOSE_PHASE  = 6'((64 * LANE) / CORR_LANES);
  localparam logic [3:0] BEAM         = 4'(LANE % 16);
  localparam logic [1:0] TAG_NONE     = 2'd0;
  localparam logic [1:0] TAG_FIRST    = 2'd2;
  localparam logic [1:0] TAG_LAST     = 2'd3;
  localparam logic [4:0] SLOT_IDLE    = 5'd20;

  // CLOCK GATE
  logic clk_lane;
  logic lane_active;
  logic gate_enable;

  assign gate_enable = gate_force | gate_wake | lane_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_lane)
  );

  // SLOT COUNTER
  logic [4:0] slot_q;
  logic [4:0] slot;

  assign slot = strobe ? 5'd0 : slot_q;

  always_ff @(posedge clk_lane)
    if (!rst_n)
      slot_q <= SLOT_IDLE;
    else if (slot != SLOT_IDLE)
      slot_q <= slot + 5'd1;

  logic trs_slot;
  logic pss_slot;
  logic beam_slot;
  logic last_trs_slot;

  assign trs_slot      = !slot[4];
  assign pss_slot      = slot == 5'd16 || slot == 5'd17 || slot == 5'd18;
  assign beam_slot     = slot == 5'd19;
  assign last_trs_slot = slot == 5'd15;

  // TRS BURST STATE
  logic        burst_open_q;
  logic [1:0]  symbol_q;
  logic [21:0] symbol_start_q;   // W_q, low bits
  logic [11:0] offset_low;
  logic [10:0] offset_low_q;
  logic        offset_borrow_q;
  logic [10:0] offset_high_q;
  logic [21:0] offset_q;         // T - W_q, two cycles behind
  logic        burst_dumped_q;
  logic        segment_active_q;
  logic [15:0] restart_q;

  // T - W_q in two halves over two cycles
  assign offset_low = {1'b0, sample_time[10:0]} - {1'b0, symbol_start_q[10:0]};

  always_ff @(posedge clk_lane) begin
    offset_low_q    <= offset_low[10:0];
    offset_borrow_q <= offset_low[11];
    offset_high_q   <= sample_time[21:11] - symbol_start_q[21:11];
    offset_q        <= {offset_high_q - 11'(offset_borrow_q), offset_low_q};
  end

  logic close_period;
  logic symbol_over_q;
  logic any_tap;
  logic dump_segment;
  logic advance;

  // The symbol ends with the segment that holds n0 = 2054, the last input of
  // tap 7. The flag lags the broadcast time by three cycles, so a record takes
  // it at the lane output, where slot 0 already sees its own period.
  always_ff @(posedge clk_lane)
    symbol_over_q <= $signed(offset_q) >= 22'sd2054;

  assign close_period = sample_time[5:0] == CLOSE_PHASE;
  assign dump_segment = close_period && (segment_active_q || any_tap);
  assign advance      = burst_open_q && last_trs_slot && close_period && symbol_over_q;

  logic [21:0] symbol_step;

  always_comb
    case (symbol_q)
      2'd0:    symbol_step = trs_step[21:0];
      2'd1:    symbol_step = trs_step[43:22];
      default: symbol_step = trs_step[65:44];
    endcase

  // The next symbol's start is added in two halves, the upper one a cycle
  // later, together with the symbol count.
  logic        advance_q;
  logic        start_carry_q;
  logic [11:0] start_low_sum;

  assign start_low_sum = {1'b0, symbol_start_q[10:0]} + {1'b0, symbol_step[10:0]};

  // A burst ends at the first period whose enable was 0. That period's slot 0
  // still sees the burst open, so its operands are also masked by beam_on.
  always_ff @(posedge clk_lane)
    if (!rst_n) begin
      burst_open_q     <= 1'b0;
      symbol_q         <= 2'd0;
      burst_dumped_q   <= 1'b0;
      segment_active_q <= 1'b0;
      advance_q        <= 1'b0;
    end else if (trs_open && TRACKS_BEAM) begin
      burst_open_q     <= 1'b1;
      symbol_q         <= 2'd0;
      burst_dumped_q   <= 1'b0;
      segment_active_q <= 1'b0;
      advance_q        <= 1'b0;
    end else begin
      advance_q <= advance;
      if (burst_open_q && last_trs_slot) begin
        segment_active_q <= !close_period && (segment_active_q || any_tap);
        if (dump_segment)
          burst_dumped_q <= 1'b1;
      end
      if (advance_q) begin
        symbol_q <= symbol_q + 2'd1;
        if (symbol_q == 2'd3)
          burst_open_q <= 1'b0;
      end
      if (!beam_on)
        burst_open_q <= 1'b0;
    end

  always_ff @(posedge clk_lane) begin
    if (trs_open)
      symbol_start_q[10:0] <= trs_start[10:0];
    else if (advance)
      symbol_start_q[10:0] <= start_low_sum[10:0];
    if (trs_open)
      symbol_start_q[21:11] <= trs_start[21:11];
    else if (advance_q)
      symbol_start_q[21:11] <= symbol_start_q[21:11] + symbol_step[21:11] + 11'(start_carry_q);
    if (advance)
      start_carry_q <= start_low_sum[11];
  end

  // REPLICA FETCH, TWO PERIODS AHEAD
  // The array reads the fetch in the lane's turn, three or more cycles after
  // the lane's strobe, when index and parity belong to one period.
  logic [21:0] fetch_index;

  assign fetch_index = offset_q + 22'd2;

  always_ff @(posedge clk_lane)
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= burst_open_q && fetch_index[21:11] == 11'd0;

  always_ff @(posedge clk_lane) begin
    fetch_symbol <= symbol_q;
    fetch_word   <= fetch_index[8:5];
    fetch_sample <= fetch_index[4:0];
    fetch_parity <= sample_time[0];
  end

  // REPLICA BUFFERS BY PERIOD PARITY
  logic [1:0] buffer_valid_q;
  logic [3:0] buffer_code_q;
  logic       use_parity;

  assign use_parity = !sample_time[0];

  always_ff @(posedge clk_lane)
    if (!rst_n)
      buffer_valid_q <= 2'b00;
    else if (trs_open)
      buffer_valid_q <= 2'b00;
    else begin
      if (burst_open_q && last_trs_slot)
        buffer_valid_q[use_parity] <= 1'b0;
      if (replica_valid)
        buffer_valid_q[replica_parity] <= 1'b1;
    end

  // Each half is written by its own select, not by a part-select with a
  // variable base, which some tools read wrongly once it is written back out
  always_ff @(posedge clk_lane)
    if (replica_valid && replica_parity)
      buffer_code_q[3:2] <= replica_data;
    else if (replica_valid)
      buffer_code_q[1:0] <= replica_data;

  // TAP WINDOW
  // Tap d holds c_q(n0 - d). The new sample enters after slot 15 for the
  // next period, with the comb phase power of its 512-sample period.
  logic [7:0]  tap_valid_q;
  logic [15:0] tap_code_q;
  logic [21:0] next_index;
  logic [1:0]  comb_power;
  logic [1:0]  raw_code;
  logic [1:0]  rotated_code;

  assign next_index = offset_q + 22'd1;
  assign any_tap    = |tap_valid_q;
  assign raw_code   = buffer_code_q[2*use_parity +: 2];
  assign comb_power = 2'(comb_phase * next_index[10:9]);

  // Bit value 1 is -1, so a sign change is an inversion
  always_comb
    case (comb_power)
      2'd0:    rotated_code = raw_code;
      2'd1:    rotated_code = {!raw_code[0], raw_code[1]};
      2'd2:    rotated_code = ~raw_code;
      default: rotated_code = {raw_code[0], !raw_code[1]};
    endcase

  always_ff @(posedge clk_lane)
    if (!rst_n)
      tap_valid_q <= 8'd0;
    else if (trs_open)
      tap_valid_q <= 8'd0;
    else if (burst_open_q && last_trs_slot)
      tap_valid_q <= {tap_valid_q[6:0], buffer_valid_q[use_parity] && next_index[21:11] == 11'd0};

  always_ff @(posedge clk_lane)
    if (burst_open_q && last_trs_slot)
      tap_code_q <= {tap_code_q[13:0], rotated_code};

  // PSS DELAY CHAIN, THREE STAGES
  logic [3:0] chain_code_q [3];
  logic [1:0] chain_tag_q  [3];

  always_ff @(posedge clk_lane)
    if (!rst_n) begin
      chain_tag_q[0] <= TAG_NONE;
      chain_tag_q[1] <= TAG_NONE;
      chain_tag_q[2] <= TAG_NONE;
    end else if (strobe) begin
      chain_tag_q[0] <= chain_in[5:4];
      chain_tag_q[1] <= chain_tag_q[0];
      chain_tag_q[2] <= chain_tag_q[1];
    end

  always_ff @(posedge clk_lane)
    if (strobe) begin
      chain_code_q[0] <= chain_in[3:0];
      chain_code_q[1] <= chain_code_q[0];
      chain_code_q[2] <= chain_code_q[1];
    end

  assign chain_out = {chain_tag_q[2], chain_code_q[2]};

  // OPERAND SELECT
  logic        beam_mine;
  logic        operand_enable;
  logic [15:0] operand_sample;
  logic [3:0]  operand_code;       // {sign I, three I, sign Q, three Q}
  logic        operand_zero;
  logic        operand_restart;
  logic        operand_final;
  logic [1:0]  operand_symbol;
  logic        operand_first;
  logic [1:0]  pss_tag;
  logic [3:0]  pss_code;

  assign beam_mine = TRACKS_BEAM && beam_valid && beam_index == BEAM;
  assign pss_tag   = slot[1] ? chain_tag_q[2] : slot[0] ? chain_tag_q[1] : chain_tag_q[0];
  assign pss_code  = slot[1] ? chain_code_q[2] : slot[0] ? chain_code_q[1] : chain_code_q[0];

  // Code v stands for 2v - 3, so bit 1 clear is negative and equal bits are magnitude 3
  function automatic logic [1:0] job_factor(input logic [1:0] code);
    job_factor = {!code[1], code[1] ~^ code[0]};
  endfunction

  always_comb begin
    operand_enable  = 1'b0;
    operand_sample  = pss_sample;
    operand_code    = {job_factor(pss_code[3:2]), job_factor(pss_code[1:0])};
    operand_zero    = 1'b0;
    operand_restart = 1'b0;
    operand_final   = 1'b0;
    operand_symbol  = 2'd0;
    operand_first   = 1'b0;
    if (trs_slot) begin
      operand_enable  = burst_open_q && beam_on;
      operand_sample  = slot[3] ? sample[15:0] : sample[31:16];
      operand_code    = {tap_code_q[2*slot[2:0]+1], 1'b0, tap_code_q[2*slot[2:0]], 1'b0};
      operand_zero    = !tap_valid_q[slot[2:0]];
      operand_restart = restart_q[slot[3:0]];
      operand_final   = dump_segment;
      operand_symbol  = symbol_q;
      operand_first   = !burst_dumped_q;
    end else if (pss_slot) begin
      operand_enable  = pss_tag != TAG_NONE;
      operand_restart = pss_tag == TAG_FIRST;
      operand_final   = pss_tag == TAG_LAST;
    end else if (beam_slot) begin
      operand_enable  = beam_mine;
      operand_sample  = beam_sample;
      operand_code    = {job_factor(beam_code[3:2]), job_factor(beam_code[1:0])};
      operand_restart = beam_first;
      operand_final   = beam_last;
      operand_symbol  = beam_symbol;
    end
  end

  always_ff @(posedge clk_lane)
    if (!rst_n)
      restart_q <= 16'hFFFF;
    else if (trs_open)
      restart_q <= 16'hFFFF;
    else if (trs_slot && burst_open_q)
      restart_q[slot[3:0]] <= close_period;

  always_ff @(posedge clk_lane)
    if (!rst_n)
      beam_taken <= 1'b0;
    else
      beam_taken <= beam_slot && beam_mine;

  // STAGE 1 REGISTERS
  logic        mac_valid_q;
  logic [4:0]  mac_slot_q;
  logic [15:0] mac_sample_q;
  logic [3:0]  mac_code_q;
  logic        mac_zero_q;
  logic        mac_restart_q;
  logic        mac_final_q;
  logic [1:0]  mac_symbol_q;
  logic        mac_first_q;

  always_ff @(posedge clk_lane)
    if (!rst_n)
      mac_valid_q <= 1'b0;
    else
      mac_valid_q <= operand_enable;

  always_ff @(posedge clk_lane) begin
    mac_slot_q    <= slot;
    mac_sample_q  <= operand_sample;
    mac_code_q    <= operand_code;
    mac_zero_q    <= operand_zero;
    mac_restart_q <= operand_restart;
    mac_final_q   <= operand_final;
    mac_symbol_q  <= operand_symbol;
    mac_first_q   <= operand_first;
  end

  // PRODUCT
  logic signed [9:0]  x_i;
  logic signed [9:0]  x_q;
  logic signed [9:0]  x_i_triple;
  logic signed [9:0]  x_q_triple;
  logic signed [9:0]  term_ii;
  logic signed [9:0]  term_qq;
  logic signed [9:0]  term_iq;
  logic signed [9:0]  term_qi;
  logic signed [10:0] product_i;
  logic signed [10:0] product_q;

  assign x_i        = 10'(signed'(mac_sample_q[15:8]));
  assign x_q        = 10'(signed'(mac_sample_q[7:0]));
  assign x_i_triple = x_i + (x_i <<< 1);
  assign x_q_triple = x_q + (x_q <<< 1);
  assign term_ii    = mac_code_q[2] ? x_i_triple : x_i;
  assign term_qq    = mac_code_q[0] ? x_q_triple : x_q;
  assign term_iq    = mac_code_q[2] ? x_q_triple : x_q;
  assign term_qi    = mac_code_q[0] ? x_i_triple : x_i;

  // (c_i + j c_q)(x_i + j x_q)
  always_comb begin
    product_i = (mac_code_q[3] ? -11'(term_ii) : 11'(term_ii)) + (mac_code_q[1] ? 11'(term_qq) : -11'(term_qq));
    product_q = (mac_code_q[3] ? -11'(term_iq) : 11'(term_iq)) + (mac_code_q[1] ? -11'(term_qi) : 11'(term_qi));
    if (mac_zero_q) begin
      product_i = 11'sd0;
      product_q = 11'sd0;
    end
  end

  // ACCUMULATOR FILE
  // Packed, because each entry loads on a clock of their own; the entries
  // are signed and read through $signed.
  logic [15:0][15:0]  trs_i_q;
  logic [15:0][15:0]  trs_q_q;
  logic [3:0][19:0]   job_i_q;
  logic [3:0][19:0]   job_q_q;
  logic signed [19:0] read_i;
  logic signed [19:0] read_q;

  always_comb begin
    if (mac_slot_q[4]) begin
      read_i = job_i_q[mac_slot_q[1:0]];
      read_q = job_q_q[mac_slot_q[1:0]];
    end else begin
      read_i = 20'($signed(trs_i_q[mac_slot_q[3:0]]));
      read_q = 20'($signed(trs_q_q[mac_slot_q[3:0]]));
    end
    if (mac_restart_q) begin
      read_i = 20'sd0;
      read_q = 20'sd0;
    end
  end

  // STAGE 2 REGISTERS
  logic               add_valid_q;
  logic [4:0]         add_slot_q;
  logic signed [19:0] add_base_i_q;
  logic signed [19:0] add_base_q_q;
  logic signed [10:0] add_product_i_q;
  logic signed [10:0] add_product_q_q;
  logic               add_final_q;
  logic [1:0]         add_symbol_q;
  logic               add_first_q;

  always_ff @(posedge clk_lane)
    if (!rst_n)
      add_valid_q <= 1'b0;
    else
      add_valid_q <= mac_valid_q;

  always_ff @(posedge clk_lane) begin
    add_slot_q      <= mac_slot_q;
    add_base_i_q    <= read_i;
    add_base_q_q    <= read_q;
    add_product_i_q <= product_i;
    add_product_q_q <= product_q;
    add_final_q     <= mac_final_q;
    add_symbol_q    <= mac_symbol_q;
    add_first_q     <= mac_first_q;
  end

  // ACCUMULATE AND WRITE BACK
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign sum_i = add_base_i_q + 20'(add_product_i_q);
  assign sum_q = add_base_q_q + 20'(add_product_q_q);

  // Each entry has its own gate on the core clock, not on clk_lane, so that no
  // flop sits behind two gates. An entry loads only with add_valid_q, which
  // also holds the lane gate open, so it sees exactly the edges it saw before.
  logic [15:0] trs_entry_enable;
  logic [15:0] trs_entry_clock;
  logic [3:0]  job_entry_enable;
  logic [3:0]  job_entry_clock;

  for (genvar s = 0; s < 16; s++) begin : g_trs_entry
    assign trs_entry_enable[s] = add_valid_q && !add_slot_q[4] && add_slot_q[3:0] == 4'(s);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (trs_entry_enable[s]),
      .test_enable (scan_en),
      .clk_gated   (trs_entry_clock[s])
    );

    always_ff @(posedge trs_entry_clock[s]) begin
      trs_i_q[s] <= sum_i[15:0];
      trs_q_q[s] <= sum_q[15:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_job_entry
    assign job_entry_enable[j] = add_valid_q && add_slot_q[4] && add_slot_q[1:0] == 2'(j);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (job_entry_enable[j]),
      .test_enable (scan_en),
      .clk_gated   (job_entry_clock[j])
    );

    always_ff @(posedge job_entry_clock[j]) begin
      job_i_q[j] <= sum_i;
      job_q_q[j] <= sum_q;
    end
  end

  // ENTRY GATE CHECK
  always_ff @(posedge clk)
    if (rst_n)
      assert (gate_enable || (trs_entry_enable == 16'd0 && job_entry_enable == 4'd0))
        else $error("corr_lane %0d: accumulator entry gate open while the lane gate is closed", LANE);

  // RESULT REGISTER
  always_ff @(posedge clk_lane)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= add_valid_q && add_final_q;

  // TRS sums are wrapped to their 16-bit entries and sign-extended
  always_ff @(posedge clk_lane) begin
    result_slot       <= add_slot_q;
    result_i          <= add_slot_q[4] ? sum_i : 20'(signed'(sum_i[15:0]));
    result_q          <= add_slot_q[4] ? sum_q : 20'(signed'(sum_q[15:0]));
    result_symbol     <= add_symbol_q;
    result_first      <= add_first_q;
  end

  assign result_symbol_end = !result_slot[4] && symbol_over_q;

  assign lane_active = slot_q != SLOT_IDLE || burst_open_q || mac_valid_q || add_valid_q
                     || result_valid || beam_taken;

endmodule
