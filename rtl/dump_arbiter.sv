// Dump port: one lane record per cycle, formatted for the loop processor.
module dump_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // ALIGNED LANE RECORD
  input  logic        record_valid,
  input  logic [4:0]  record_lane,
  input  logic [4:0]  record_slot,
  input  logic [19:0] record_i,
  input  logic [19:0] record_q,
  input  logic [1:0]  record_symbol,
  input  logic        record_first,
  input  logic        record_symbol_end,
  input  logic [31:0] east_time,
  input  logic [15:0] pss_base,
  input  logic        pss_antenna,

  output logic        dump_valid,
  output logic [1:0]  dump_kind,
  output logic [4:0]  dump_beam,
  output logic        dump_antenna,
  output logic [2:0]  dump_tap,
  output logic [1:0]  dump_symbol,
  output logic [31:0] dump_time,
  output logic        dump_first,
  output logic        dump_symbol_end,
  output logic [15:0] dump_hypothesis,
  output logic [19:0] dump_i,
  output logic [19:0] dump_q
);

  localparam logic [1:0] KIND_TRS  = 2'd0;
  localparam logic [1:0] KIND_PSS  = 2'd1;
  localparam logic [1:0] KIND_BEAM = 2'd2;

  // Slots are aligned across the array, so at most one lane has a record in
  // any cycle and the segment of the closing lane never meets a job record.

  // RECORD REGISTER
  logic        valid_q;
  logic [4:0]  lane_q;
  logic [4:0]  slot_q;
  logic [19:0] i_q;
  logic [19:0] q_q;
  logic [1:0]  symbol_q;
  logic        first_q;
  logic        end_q;
  logic [31:0] close_time_q;

  always_ff @(posedge clk)
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= record_valid;

  always_ff @(posedge clk) begin
    lane_q   <= record_lane;
    slot_q   <= record_slot;
    i_q      <= record_i;
    q_q      <= record_q;
    symbol_q <= record_symbol;
    first_q  <= record_first;
    end_q    <= record_symbol_end;
  end

  // Slot 0 of a segment is sent three cycles after the eastern strobe, while
  // the eastern time is still the closing period's
  always_ff @(posedge clk)
    if (!rst_n)
      close_time_q <= 32'd0;
    else if (record_valid && record_slot == 5'd0)
      close_time_q <= east_time;

  // FORMAT
  logic       is_trs;
  logic       is_pss;
  logic [5:0] hypothesis_offset;

  assign is_trs            = !slot_q[4];
  assign is_pss            = slot_q[4] && slot_q != 5'd19;
  assign hypothesis_offset = 6'(3 * lane_q) + 6'(slot_q[1:0]);

  always_ff @(posedge clk)
    if (!rst_n) begin
      dump_valid      <= 1'b0;
      dump_kind       <= KIND_TRS;
      dump_beam       <= 5'd0;
      dump_antenna    <= 1'b0;
      dump_tap        <= 3'd0;
      dump_symbol     <= 2'd0;
      dump_time       <= 32'd0;
      dump_first      <= 1'b0;
      dump_symbol_end <= 1'b0;
      dump_hypothesis <= 16'd0;
    end else begin
      dump_valid      <= valid_q;
      dump_kind       <= is_trs ? KIND_TRS : is_pss ? KIND_PSS : KIND_BEAM;
      dump_beam       <= lane_q;
      dump_antenna    <= is_trs ? slot_q[3] : is_pss && pss_antenna;
      dump_tap        <= is_trs ? slot_q[2:0] : 3'd0;
      dump_symbol     <= is_pss ? 2'd0 : symbol_q;
      dump_time       <= is_trs ? close_time_q : 32'd0;
      dump_first      <= is_trs && first_q;
      dump_symbol_end <= is_trs && end_q;
      dump_hypothesis <= is_pss ? pss_base + 16'(hypothesis_offset) : 16'd0;
    end

  always_ff @(posedge clk) begin
    dump_i <= i_q;
    dump_q <= q_q;
  end

endmodule
