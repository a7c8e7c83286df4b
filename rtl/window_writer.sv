// Burst-buffer window writer with four write channels.
module window_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_open,
  input  logic [3:0]   win_slot,
  input  logic         win_mode,
  input  logic [31:0]  win_t0,
  input  logic [5:0]   cp_len,
  output logic         win_result,
  output logic         win_accepted,
  output logic         win_done,
  output logic [3:0]   win_done_slot,
  input  logic         stream_valid,
  input  logic         stream_search,
  input  logic         stream_antenna,
  input  logic [7:0]   stream_i,
  input  logic [7:0]   stream_q,
  input  logic [31:0]  stream_time,
  output logic         bb_write,
  output logic [2:0]   bb_write_macro,
  output logic [7:0]   bb_write_addr,
  output logic [127:0] bb_write_data,
  output logic [3:0]   channels_busy
);

  // CHANNEL ALLOCATION
  logic [3:0] busy;
  logic [3:0] open;
  logic       result_q;
  logic       accepted_q;

  // Lowest free channel
  always_comb begin
    open = '0;
    if (!busy[0]) begin
      open[0] = win_open;
    end else if (!busy[1]) begin
      open[1] = win_open;
    end else if (!busy[2]) begin
      open[2] = win_open;
    end else if (!busy[3]) begin
      open[3] = win_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      result_q <= win_open;
      accepted_q <= |open;
    end
  end

  // EVENT STAGE
  logic        event_valid_q;
  logic        event_search_q;
  logic        event_antenna_q;
  logic [15:0] event_sample_q;

  // Channels compare the label with T0 while the event waits here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      event_search_q <= 1'b0;
      event_antenna_q <= 1'b0;
      event_sample_q <= '0;
    end else begin
      event_valid_q <= stream_valid;
      if (stream_valid) begin
        event_search_q <= stream_search;
        event_antenna_q <= stream_antenna;
        event_sample_q <= {stream_i, stream_q};
      end
    end
  end

  // CHANNELS
  logic [3:0]   pending;
  logic [3:0]   grant;
  logic [3:0]   slot [4];
  logic [6:0]   word_index [4];
  logic [127:0] word [4];
  logic [3:0]   last;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    window_channel u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .open          (open[c]),
      .open_slot     (win_slot),
      .open_mode     (win_mode),
      .open_t0       (win_t0),
      .cp_len        (cp_len),
      .check_valid   (stream_valid),
      .check_time    (stream_time),
      .event_valid   (event_valid_q),
      .event_search  (event_search_q),
      .event_antenna (event_antenna_q),
      .event_sample  (event_sample_q),
      .grant         (grant[c]),
      .busy          (busy[c]),
      .slot          (slot[c]),
      .pending       (pending[c]),
      .word_index    (word_index[c]),
      .word          (word[c]),
      .last          (last[c])
    );
  end

  // WRITE PORT
  logic [1:0]   granted;
  logic         write_q;
  logic [2:0]   macro_q;
  logic [7:0]   addr_q;
  logic [127:0] data_q;
  logic         done_q;
  logic [3:0]   done_slot_q;

  // Lowest pending channel
  always_comb begin
    grant = '0;
    granted = 2'd0;
    if (pending[0]) begin
      grant[0] = 1'b1;
    end else if (pending[1]) begin
      grant[1] = 1'b1;
      granted = 2'd1;
    end else if (pending[2]) begin
      grant[2] = 1'b1;
      granted = 2'd2;
    end else if (pending[3]) begin
      grant[3] = 1'b1;
      granted = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      macro_q <= '0;
      addr_q <= '0;
      done_q <= 1'b0;
      done_slot_q <= '0;
    end else begin
      write_q <= |pending;
      done_q <= (|pending) && last[granted];
      if (|pending) begin
        macro_q <= slot[granted][3:1];
        addr_q <= {slot[granted][0], word_index[granted]};
        done_slot_q <= slot[granted];
      end
    end
  end

  // Write data is qualified by the write strobe
  always_ff @(posedge clk) begin
    if (|pending) begin
      data_q <= word[granted];
    end
  end

  assign win_result = result_q;
  assign win_accepted = accepted_q;
  assign win_done = done_q;
  assign win_done_slot = done_slot_q;
  assign bb_write = write_q;
  assign bb_write_macro = macro_q;
  assign bb_write_addr = addr_q;
  assign bb_write_data = data_q;
  assign channels_busy = busy;

endmodule
