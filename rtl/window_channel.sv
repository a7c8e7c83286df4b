// One window write channel: sample selection and 128-bit word assembly.
module window_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,
  input  logic [3:0]   open_slot,
  input  logic         open_mode,
  input  logic [31:0]  open_t0,
  input  logic [5:0]   cp_len,
  input  logic         check_valid,
  input  logic [31:0]  check_time,
  input  logic         event_valid,
  input  logic         event_search,
  input  logic         event_antenna,
  input  logic [15:0]  event_sample,
  input  logic         grant,
  output logic         busy,
  output logic [3:0]   slot,
  output logic         pending,
  output logic [6:0]   word_index,
  output logic [127:0] word,
  output logic         last
);

  // WINDOW STATE
  logic               busy_q;
  logic [3:0]         slot_q;
  logic               mode_q;
  logic [31:0]        t0_q;
  logic [5:0]         cp_len_q;
  logic               started_q;
  logic               reached_q;
  logic [5:0]         skip_q;
  logic [9:0]         count_q;
  logic               stored_all_q;
  logic               take;
  logic               store;
  logic signed [31:0] since_t0;
  logic [127:0]       word_q;
  logic               pending_q;
  logic [6:0]         word_index_q;
  logic               last_q;

  // Outputs labelled at or after T0 open the window
  assign since_t0 = check_time - t0_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reached_q <= 1'b0;
    end else if (check_valid) begin
      reached_q <= busy_q && (since_t0 >= 0);
    end
  end

  assign take = event_valid && busy_q && !stored_all_q
             && (event_search == mode_q) && (event_antenna == slot_q[3])
             && (started_q || reached_q);
  assign store = take && (skip_q == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      slot_q <= '0;
      mode_q <= 1'b0;
      t0_q <= '0;
      cp_len_q <= '0;
      started_q <= 1'b0;
      skip_q <= '0;
      count_q <= '0;
      stored_all_q <= 1'b0;
    end else if (open) begin
      busy_q <= 1'b1;
      slot_q <= open_slot;
      mode_q <= open_mode;
      t0_q <= open_t0;
      cp_len_q <= cp_len;
      started_q <= 1'b0;
      skip_q <= open_mode ? 6'd0 : cp_len;
      count_q <= '0;
      stored_all_q <= 1'b0;
    end else begin
      if (grant && last_q) begin
        busy_q <= 1'b0;
      end
      if (take) begin
        started_q <= 1'b1;
      end
      if (take && !store) begin
        skip_q <= skip_q - 6'd1;
      end else if (store && !mode_q && (count_q[7:0] == 8'hFF)) begin
        skip_q <= cp_len_q;
      end
      if (store) begin
        count_q <= count_q + 10'd1;
      end
      if (store && (count_q == 10'h3FF)) begin
        stored_all_q <= 1'b1;
      end
    end
  end

  // WORD ASSEMBLY
  // One compare per slot, as in the correlator lane's replica buffer, in place
  // of a part-select with a variable base
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (store && count_q[2:0] == 3'(slot)) begin
        word_q[16*slot +: 16] <= event_sample;
      end
    end
  end

  // A full word waits at most four cycles for the write port, and the next
  // sample of the channel comes at least eight sample periods later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      word_index_q <= '0;
      last_q <= 1'b0;
    end else if (store && (count_q[2:0] == 3'd7)) begin
      pending_q <= 1'b1;
      word_index_q <= count_q[9:3];
      last_q <= count_q == 10'h3FF;
    end else if (grant) begin
      pending_q <= 1'b0;
      last_q <= 1'b0;
    end
  end

  assign busy = busy_q;
  assign slot = slot_q;
  assign pending = pending_q;
  assign word_index = word_index_q;
  assign word = word_q;
  assign last = last_q;

endmodule
