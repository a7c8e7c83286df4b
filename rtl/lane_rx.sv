// Lane receiver: DDR capture, deserializer, sample count and FIFO write side.
module lane_rx (
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  input  logic             core_rst_in_rx_n,
  input  logic [2:0]       data_in,
  input  logic             frame_in,
  input  logic             lane_enable,
  input  logic             reset_request,
  output logic             reset_ack,
  output logic [3:0]       wptr_gray,
  input  logic [3:0]       rptr_gray,
  output logic [8*57-1:0]  fifo_words
);

  // CAPTURE
  logic [2:0] rise_data_q;
  logic       rise_frame_q;
  logic [2:0] fall_data_q;
  logic       fall_frame_q;

  // The capture flops take no reset, so nothing but the wire sits between pin and flop
  always_ff @(posedge rx_clk) begin
    rise_data_q <= data_in;
    rise_frame_q <= frame_in;
  end

  always_ff @(negedge rx_clk) begin
    fall_data_q <= data_in;
    fall_frame_q <= frame_in;
  end

  // DESERIALIZER
  logic [1:0]  pair_frame;
  logic [1:0]  previous_frame_q;
  logic        frame_start;
  logic [1:0]  pair_count_q;
  logic [1:0]  pair_index;
  logic        framed_q;
  logic        frame_high_q;
  logic        frame_high;
  logic [23:0] shift_q;
  logic        sample_done_q;
  logic        sample_sync_q;

  assign pair_frame = {rise_frame_q, fall_frame_q};
  assign frame_start = (pair_frame == 2'b11) && (previous_frame_q == 2'b00);
  assign pair_index = frame_start ? 2'd0 : pair_count_q + 2'd1;

  // All frame bits of the sample so far
  assign frame_high = (&pair_frame) && ((pair_index == 2'd0) || frame_high_q);

  // Samples count only after the first frame start since reset
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      previous_frame_q <= 2'b11;
      pair_count_q <= 2'd3;
      framed_q <= 1'b0;
      frame_high_q <= 1'b0;
      sample_done_q <= 1'b0;
      sample_sync_q <= 1'b0;
    end else begin
      previous_frame_q <= pair_frame;
      pair_count_q <= pair_index;
      framed_q <= framed_q || frame_start;
      frame_high_q <= frame_high;
      sample_done_q <= (framed_q || frame_start) && (pair_index == 2'd3);
      sample_sync_q <= frame_high;
    end
  end

  always_ff @(posedge rx_clk) begin
    shift_q <= {shift_q[17:0], rise_data_q, fall_data_q};
  end

  // SAMPLE COUNT
  logic [31:0] sample_count_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      sample_count_q <= '0;
    end else if (sample_done_q) begin
      sample_count_q <= sample_count_q + 32'd1;
    end
  end

  // FIFO RESET
  logic fifo_rst_n;
  logic request_sync;
  logic reset_ack_q;

  // The core's request holds the write side in reset, and the acknowledge rises at the edge that clears the write
  // pointer. The lane's own reset clears the acknowledge at once, without a clock edge, so a lane whose clock has
  // not run since its reset never acknowledges.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_reset_request (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (reset_request),
    .q     (request_sync)
  );

  assign fifo_rst_n = rx_rst_n && core_rst_in_rx_n && !request_sync;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      reset_ack_q <= 1'b0;
    end else begin
      reset_ack_q <= request_sync;
    end
  end

  assign reset_ack = reset_ack_q && rx_rst_n;

  // FIFO WRITE SIDE
  logic       enable_sync;
  logic [3:0] rptr_sync;
  logic [3:0] wptr_bin_q;
  logic [3:0] wptr_next;
  logic [3:0] wptr_gray_q;
  logic       full;
  logic       write;
  logic [56:0] entry_q [8];

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_enable (
    .clk   (rx_clk),
    .rst_n (fifo_rst_n),
    .d     (lane_enable),
    .q     (enable_sync)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_rptr (
    .clk   (rx_clk),
    .rst_n (fifo_rst_n),
    .d     (rptr_gray),
    .q     (rptr_sync)
  );

  assign full = wptr_gray_q == {~rptr_sync[3:2], rptr_sync[1:0]};
  assign write = sample_done_q && enable_sync && !full;
  assign wptr_next = wptr_bin_q + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (!fifo_rst_n) begin
      wptr_bin_q <= '0;
      wptr_gray_q <= '0;
    end else if (write) begin
      wptr_bin_q <= wptr_next;
      wptr_gray_q <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // Entries are qualified by the pointers, so they take no reset
  always_ff @(posedge rx_clk) begin
    if (write) begin
      entry_q[wptr_bin_q[2:0]] <= {sample_sync_q, sample_count_q, shift_q};
    end
  end

  assign wptr_gray = wptr_gray_q;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      fifo_words[57*e +: 57] = entry_q[e];
    end
  end

endmodule
