// Transceiver lane model: forwarded DDR clock, three data bits and frame strobe, with its own phase and rate.
`timescale 1ns / 1ps
module lane_source #(
  parameter int LANE = 0
) (
  output logic       rx_clk,
  output logic [2:0] rx_data,
  output logic       rx_frame,
  output logic       rx_rst_n
);
  import ranging_tb_pkg::*;

  localparam real UNIT_INTERVAL_NS = 2.0345;

  real ppm = 0.0;                  // rate offset, positive is fast
  real start_ns = 20.0;            // time of the first rising edge
  real grid_ns = 0.0;              // nonzero: edges on this grid, five steps a unit interval, no rate offset
  real phase_step_ns = 0.0;        // delay added once at the next sample
  int release_unit = 2;            // unit interval (0, 2, 4 or 6) whose rising edge the reset release follows
  longint sample_index = 0;        // ADC instant being sent
  bit release_due = 0;
  bit running = 0;

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // reset asserted at once
  task automatic assert_reset();
    rx_rst_n = 1'b0;
  endtask

  // Release just after the rising edge of release_unit. The reset synchronizer takes two edges and the
  // deserializer needs one low frame pair before a frame start, so sample index + 1 is the first one counted
  // after units 0 and 2, and sample index + 2 after units 4 and 6.
  task automatic release_reset();
    release_due = 1;
    wait (release_due == 0);
  endtask

  // SERIALIZER
  initial begin
    real edge_ns;
    real unit_ns;
    logic [23:0] word;
    bit sync;
    rx_clk = 1'b0;
    rx_data = 3'b000;
    rx_frame = 1'b0;
    rx_rst_n = 1'b0;
    wait (stim != null);
    edge_ns = start_ns;
    if (grid_ns > 0.0) begin
      edge_ns = real'($rtoi(start_ns / grid_ns + 0.5)) * grid_ns;
    end
    running = 1;
    forever begin
      stim.lane_sample(LANE, sample_index, word, sync);
      edge_ns += phase_step_ns;
      phase_step_ns = 0.0;
      for (int u = 0; u < 8; u++) begin
        unit_ns = UNIT_INTERVAL_NS / (1.0 + ppm * 1.0e-6);
        if (grid_ns > 0.0) begin
          unit_ns = 5.0 * grid_ns;
        end

        // centre aligned: data moves half a unit interval before its edge, on the grid three steps before
        if (grid_ns > 0.0) begin
          wait_until(edge_ns - 3.0 * grid_ns);
        end else begin
          wait_until(edge_ns - unit_ns / 2.0);
        end
        rx_data = word[23 - 3 * u -: 3];
        rx_frame = (u < 2) || sync;

        wait_until(edge_ns);
        rx_clk = (u % 2 == 0);

        if (u == release_unit && release_due) begin
          #0.3;
          rx_rst_n = 1'b1;
          stim.k_first[LANE] = sample_index + (u < 4 ? 1 : 2);
          release_due = 0;
        end
        edge_ns += unit_ns;
      end
      sample_index++;
    end
  end

endmodule
