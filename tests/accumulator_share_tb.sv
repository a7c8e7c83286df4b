// TRS taps and burst jobs in one correlator lane: each kind of sum must come out as if the other were absent.
`timescale 1ns / 1ps
module accumulator_share_tb;

  localparam real CORE_NS = 0.8138;
  localparam int  PERIOD = 20;
  localparam int  TRS_SPACING = 2120;
  localparam int  BURST_REFERENCE = 296;          // 40 mod 64, so every symbol ends with a short segment
  localparam int  OPEN_TIME = 200;                // the beam job is at step 100 of its first symbol then
  localparam int  JOB_START = 100;
  localparam int  LAST_TIME = BURST_REFERENCE + 3 * TRS_SPACING + 2200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(CORE_NS / 2.0) clk = ~clk;

  // BROADCAST AND CHANNELS
  logic        strobe = 1'b0;
  logic [21:0] sample_time = '0;
  logic [31:0] sample = '0;
  logic        trs_open = 1'b0;
  logic [15:0] pss_sample = '0;
  logic [5:0]  chain_in = '0;
  logic        beam_valid = 1'b0;
  logic [15:0] beam_sample = '0;
  logic [3:0]  beam_code = '0;
  logic        beam_first = 1'b0;
  logic        beam_last = 1'b0;
  logic [1:0]  beam_symbol = '0;

  // Lane 0 takes TRS and jobs, lane 1 TRS alone and lane 2 jobs alone, all as lane 0 of 16.
  localparam int LANES = 3;
  logic [LANES-1:0] lane_trs = 3'b011;
  logic [LANES-1:0] lane_jobs = 3'b101;

  logic        fetch_valid [LANES];
  logic [1:0]  fetch_symbol [LANES];
  logic [3:0]  fetch_word [LANES];
  logic [4:0]  fetch_sample [LANES];
  logic        fetch_parity [LANES];
  logic        replica_valid [LANES];
  logic        replica_parity [LANES];
  logic [1:0]  replica_data [LANES];
  logic        beam_taken [LANES];
  logic        result_valid [LANES];
  logic [4:0]  result_slot [LANES];
  logic [19:0] result_i [LANES];
  logic [19:0] result_q [LANES];
  logic [1:0]  result_symbol [LANES];
  logic        result_first [LANES];
  logic        result_symbol_end [LANES];
  logic [5:0]  chain_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    corr_lane #(.LANE(0), .CORR_LANES(16)) u_corr_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .gate_force        (1'b1),
      .gate_wake         (1'b1),
      .strobe            (strobe),
      .sample_time       (sample_time),
      .sample            (sample),
      .beam_on           (1'b1),
      .trs_open          (trs_open && lane_trs[lane]),
      .trs_start         (22'(BURST_REFERENCE)),
      .trs_step          ({22'(TRS_SPACING), 22'(TRS_SPACING), 22'(TRS_SPACING)}),
      .comb_phase        (2'd1),
      .fetch_valid       (fetch_valid[lane]),
      .fetch_symbol      (fetch_symbol[lane]),
      .fetch_word        (fetch_word[lane]),
      .fetch_sample      (fetch_sample[lane]),
      .fetch_parity      (fetch_parity[lane]),
      .replica_valid     (replica_valid[lane]),
      .replica_parity    (replica_parity[lane]),
      .replica_data      (replica_data[lane]),
      .pss_sample        (pss_sample),
      .chain_in          (lane_jobs[lane] ? chain_in : 6'd0),
      .chain_out         (chain_out[lane]),
      .beam_valid        (beam_valid && lane_jobs[lane]),
      .beam_index        (4'd0),
      .beam_sample       (beam_sample),
      .beam_code         (beam_code),
      .beam_first        (beam_first),
      .beam_last         (beam_last),
      .beam_symbol       (beam_symbol),
      .beam_taken        (beam_taken[lane]),
      .result_valid      (result_valid[lane]),
      .result_slot       (result_slot[lane]),
      .result_i          (result_i[lane]),
      .result_q          (result_q[lane]),
      .result_symbol     (result_symbol[lane]),
      .result_first      (result_first[lane]),
      .result_symbol_end (result_symbol_end[lane])
    );
  end

  // SAMPLE PERIODS
  // Fixed 20-cycle periods; the TRS burst opens in the period with time OPEN_TIME.
  int cycle = 0;
  int step_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      #0.1;
      cycle = (cycle == PERIOD - 1) ? 0 : cycle + 1;
      strobe = cycle == 0;
      if (cycle == 0) begin
        sample_time = sample_time + 22'd1;
        sample = $urandom();
        pss_sample = $urandom();
      end
      trs_open = cycle == 10 && sample_time == 22'(OPEN_TIME);
    end
  end

  // REPLICA READS
  // Each lane is read in slot 3 and answered in slot 6, as in the array's turn for lane 0.
  function automatic logic [1:0] replica_code(logic [1:0] symbol, logic [3:0] word, logic [4:0] index);
    logic [31:0] mixed;
    mixed = {symbol, word, index} * 32'h9E37_79B9;
    return mixed[17:16];
  endfunction

  logic       read_valid [LANES];
  logic [1:0] read_code [LANES];
  logic       read_parity [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : replicas
    always @(posedge clk) begin
      #0.1;
      replica_valid[lane] = 1'b0;
      if (cycle == 3) begin
        read_valid[lane] = fetch_valid[lane];
        read_code[lane] = replica_code(fetch_symbol[lane], fetch_word[lane], fetch_sample[lane]);
        read_parity[lane] = fetch_parity[lane];
      end
      if (cycle == 6) begin
        replica_valid[lane] = read_valid[lane];
        replica_parity[lane] = read_parity[lane];
        replica_data[lane] = read_code[lane];
      end
    end
  end

  // CHANNEL P
  // Back-to-back passes of 175 steps, the replica tagged first, middle and last over its 128 samples.
  int pss_step = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      #0.2;
      if (cycle == PERIOD - 1) begin
        chain_in[3:0] = $urandom();
        chain_in[5:4] = pss_step == 0 ? 2'd2 : pss_step < 127 ? 2'd1 : pss_step == 127 ? 2'd3 : 2'd0;
        pss_step = (pss_step == 174) ? 0 : pss_step + 1;
      end
    end
  end

  // CHANNEL B
  // Beam jobs back to back from JOB_START, one step a period, each against its own sums.
  logic signed [19:0] job_i [1:3];
  logic signed [19:0] job_q [1:3];
  logic signed [19:0] expected_i [$];
  logic signed [19:0] expected_q [$];
  logic [1:0]         expected_symbol [$];
  int                 jobs_done = 0;

  function automatic int code_value(logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  initial begin
    int x_i;
    int x_q;
    int c_i;
    int c_q;
    wait (rst_n === 1'b1);
    wait (sample_time == 22'(JOB_START));
    forever begin
      for (int q = 1; q <= 3; q++) begin
        job_i[q] = 0;
        job_q[q] = 0;
        for (int step = 0; step < 256; step++) begin
          @(posedge clk);
          #0.3;
          beam_valid = 1'b1;
          beam_sample = $urandom();
          beam_code = $urandom();
          beam_first = step == 0;
          beam_last = step == 255;
          beam_symbol = 2'(q);
          x_i = int'($signed(beam_sample[15:8]));
          x_q = int'($signed(beam_sample[7:0]));
          c_i = code_value(beam_code[3:2]);
          c_q = code_value(beam_code[1:0]);
          job_i[q] += 20'(c_i * x_i - c_q * x_q);
          job_q[q] += 20'(c_i * x_q + c_q * x_i);
          do @(posedge clk); while (beam_taken[0] !== 1'b1);
          #0.3;
          beam_valid = 1'b0;
        end
        expected_i.push_back(job_i[q]);
        expected_q.push_back(job_q[q]);
        expected_symbol.push_back(2'(q));
      end
    end
  end

  // COMPARISON
  // Lane 0's TRS records must match lane 1's cycle for cycle, and its job records lane 2's and the bench's sums.
  int failures = 0;
  int trs_records = 0;
  int symbol_ends [4] = '{0, 0, 0, 0};
  int pss_records = 0;
  int job_records = 0;

  task automatic fail(string text);
    if (failures < 10) begin
      $display("FAIL: %s at time %0d, %.3f ns", text, sample_time, $realtime);
    end
    failures++;
  endtask

  function automatic logic [47:0] record_of(int lane);
    return {result_slot[lane], result_i[lane], result_q[lane], result_symbol[lane], result_first[lane],
            result_symbol_end[lane] && !result_slot[lane][4]};
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        int other;
        logic mine;
        logic theirs;
        other = pair + 1;
        mine = result_valid[0] === 1'b1 && (result_slot[0] < 16) == (pair == 0);
        theirs = result_valid[other] === 1'b1;
        if (mine != theirs) begin
          fail($sformatf("%s record in lane 0 %b, in lane %0d %b", pair == 0 ? "TRS" : "job", mine, other, theirs));
        end else if (mine && record_of(0) !== record_of(other)) begin
          fail($sformatf("%s record of slot %0d: %h in lane 0, %h in lane %0d", pair == 0 ? "TRS" : "job",
                         result_slot[0], record_of(0), record_of(other), other));
        end
      end
      if (result_valid[0] === 1'b1 && result_slot[0] < 16) begin
        trs_records++;
        if (result_symbol_end[0]) begin
          symbol_ends[result_symbol[0]]++;
        end
      end
      if (result_valid[0] === 1'b1 && result_slot[0] inside {[16:18]}) begin
        pss_records++;
      end
      if (result_valid[0] === 1'b1 && result_slot[0] == 19) begin
        job_records++;
        if (expected_i.size() == 0) begin
          fail("beam job record before its last step");
        end else begin
          if (result_i[0] !== expected_i[0] || result_q[0] !== expected_q[0] || result_symbol[0] !== expected_symbol[0]) begin
            fail($sformatf("beam job symbol %0d sum %0d %0d, expected symbol %0d sum %0d %0d", result_symbol[0],
                           $signed(result_i[0]), $signed(result_q[0]), expected_symbol[0], expected_i[0],
                           expected_q[0]));
          end
          void'(expected_i.pop_front());
          void'(expected_q.pop_front());
          void'(expected_symbol.pop_front());
        end
      end
    end
  end

  // RUN
  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (sample_time == 22'(LAST_TIME));
    repeat (2 * PERIOD) @(posedge clk);

    $display("TRS records %0d, symbol ends %0d %0d %0d %0d; PSS records %0d; beam job records %0d",
             trs_records, symbol_ends[0], symbol_ends[1], symbol_ends[2], symbol_ends[3], pss_records, job_records);
    if (lanes[0].u_corr_lane.burst_open_q !== 1'b0) begin
      fail("the TRS burst is still open");
    end
    foreach (symbol_ends[q]) begin
      if (symbol_ends[q] != 16) begin
        fail($sformatf("symbol %0d ended with %0d records", q, symbol_ends[q]));
      end
    end
    if (job_records < 3 * 10 || pss_records < 3 * 40) begin
      fail("too few job records");
    end
    if (failures != 0) begin
      $display("ACCUMULATOR SHARE FAIL");
      $fatal(1, "accumulator sharing check failed");
    end
    $display("ACCUMULATOR SHARE PASS");
    $finish;
  end

endmodule
