// Four halfband decimation stages for both antennas, time-shared on one datapath.
module decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_strobe,
  input  logic [31:0] sample_time,
  input  logic [31:0] sample,
  output logic        output_valid,
  output logic        output_search,
  output logic        output_antenna,
  output logic [7:0]  output_i,
  output logic [7:0]  output_q,
  output logic [31:0] output_time
);

  // Component c is antenna c[1], I for c[0] = 0 and Q for c[0] = 1. Line {k, c}
  // holds the last six inputs of stage k + 1 for component c, newest first.

  // INPUT PHASES
  logic [2:0]  feed_q;
  logic        feed;
  logic [1:0]  feed_component;
  logic [7:0]  feed_value;
  logic [31:0] label_q;

  assign feed = sample_strobe || (|feed_q);

  always_comb begin
    feed_component = 2'd0;
    if (feed_q[0]) begin
      feed_component = 2'd1;
    end else if (feed_q[1]) begin
      feed_component = 2'd2;
    end else if (feed_q[2]) begin
      feed_component = 2'd3;
    end
  end

  always_comb begin
    case (feed_component)
      2'd0: feed_value = sample[31:24];
      2'd1: feed_value = sample[23:16];
      2'd2: feed_value = sample[15:8];
      default: feed_value = sample[7:0];
    endcase
  end

  // In a 19-cycle period the last stage 4 result falls in the next strobe
  // cycle, so the label is loaded only at the end of the strobe cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q <= '0;
      label_q <= '0;
    end else begin
      feed_q <= {feed_q[1:0], sample_strobe};
      if (sample_strobe) begin
        label_q <= sample_time;
      end
    end
  end

  // SHIFT AND ISSUE
  logic       result_valid;
  logic [1:0] result_stage;
  logic [1:0] result_component;
  logic [7:0] result;
  logic       chain;
  logic       shift;
  logic [1:0] shift_stage;
  logic [1:0] shift_component;
  logic [7:0] shift_value;
  logic       issue;
  logic       stage_due;

  // A result of stages 1 to 3 enters the next stage line
  assign chain = result_valid && (result_stage != 2'd3);

  always_comb begin
    stage_due = 1'b0;
    case (result_stage)
      2'd0: stage_due = &label_q[1:0];
      2'd1: stage_due = &label_q[2:0];
      default: stage_due = &label_q[3:0];
    endcase
  end

  always_comb begin
    if (feed) begin
      shift = 1'b1;
      shift_stage = 2'd0;
      shift_component = feed_component;
      shift_value = feed_value;
      issue = sample_time[0];
    end else begin
      shift = chain;
      shift_stage = result_stage + 2'd1;
      shift_component = result_component;
      shift_value = result;
      issue = chain && stage_due;
    end
  end

  // DELAY LINES
  logic [7:0] line_q [16][6];
  logic [3:0] line_select;

  assign line_select = {shift_stage, shift_component};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        for (int e = 0; e < 6; e++) begin
          line_q[l][e] <= '0;
        end
      end
    end else if (shift) begin
      line_q[line_select][0] <= shift_value;
      for (int e = 1; e < 6; e++) begin
        line_q[line_select][e] <= line_q[line_select][e-1];
      end
    end
  end

  // DATAPATH
  halfband u_halfband (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (issue),
    .issue_stage      (shift_stage),
    .issue_component  (shift_component),
    .tap0             (shift_value),
    .tap2             (line_q[line_select][1]),
    .tap3             (line_q[line_select][2]),
    .tap4             (line_q[line_select][3]),
    .tap6             (line_q[line_select][5]),
    .result_valid     (result_valid),
    .result_stage     (result_stage),
    .result_component (result_component),
    .result           (result)
  );

  // OUTPUT PAIRS
  logic       pair_last;
  logic [7:0] held_i_q;
  logic       valid_q;
  logic       search_q;
  logic       antenna_q;
  logic [7:0] i_q;
  logic [7:0] q_q;
  logic [31:0] time_q;

  // Stages 3 and 4 give the 7.68 and 3.84 Msps streams, Q one cycle after I
  assign pair_last = result_valid && result_stage[1] && result_component[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      held_i_q <= '0;
      search_q <= 1'b0;
      antenna_q <= 1'b0;
      i_q <= '0;
      q_q <= '0;
      time_q <= '0;
    end else begin
      valid_q <= pair_last;
      if (result_valid && result_stage[1] && !result_component[0]) begin
        held_i_q <= result;
      end
      if (pair_last) begin
        search_q <= result_stage[0];
        antenna_q <= result_component[1];
        i_q <= held_i_q;
        q_q <= result;
        time_q <= label_q;
      end
    end
  end

  assign output_valid = valid_q;
  assign output_search = search_q;
  assign output_antenna = antenna_q;
  assign output_i = i_q;
  assign output_q = q_q;
  assign output_time = time_q;

endmodule
