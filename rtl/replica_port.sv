// Replica memory ports: lane TRS fetches in fixed turns, channel B DMRS reads, host reads and writes.
module replica_port #(
  parameter int TRS_LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             west_slot,

  // LANE FETCHES
  input  logic [TRS_LANES-1:0]   fetch_valid,
  input  logic [2*TRS_LANES-1:0] fetch_symbol,
  input  logic [4*TRS_LANES-1:0] fetch_word,
  input  logic [5*TRS_LANES-1:0] fetch_sample,
  input  logic [TRS_LANES-1:0]   fetch_parity,
  output logic [TRS_LANES-1:0]   replica_valid,
  output logic                   replica_parity,
  output logic [1:0]             replica_data,

  // CHANNEL B
  input  logic                   g_read,
  input  logic [1:0]             g_read_macro,
  input  logic [7:0]             g_read_address,
  output logic                   g_read_grant,
  output logic                   g_read_ready,
  output logic [63:0]            g_read_data,

  // HOST
  input  logic                   h_access,
  input  logic                   h_write,
  input  logic [2:0]             h_macro,         // 0 to 3 TRS, 4 to 6 DMRS
  input  logic [7:0]             h_address,
  input  logic [63:0]            h_wdata,
  output logic                   h_grant,
  output logic                   h_ready,
  output logic [63:0]            h_data,

  // MACRO PINS
  output logic [6:0]             macro_ce,
  output logic [6:0]             macro_we,
  output logic [55:0]            macro_address,
  output logic [63:0]            macro_wdata,
  input  logic [447:0]           macro_rdata
);

  localparam int FIRST_TURN = 3;

  // FETCH TURNS
  // Lane k reads in west slot k + 3, after its fetch register has settled in
  // either half. The last turn is slot 18, so every lane reads in every period.
  logic       turn_active;
  logic [4:0] turn;
  logic [3:0] turn_lane;
  logic       lane_hit;
  logic [1:0] lane_macro;
  logic [7:0] lane_address;

  assign turn         = west_slot - 5'(FIRST_TURN);
  assign turn_active  = west_slot >= 5'(FIRST_TURN) && west_slot < 5'(FIRST_TURN + TRS_LANES);
  assign turn_lane    = turn[3:0];
  assign lane_hit     = turn_active && fetch_valid[turn_lane];
  assign lane_macro   = fetch_symbol[2*turn_lane +: 2];
  assign lane_address = {turn_lane, fetch_word[4*turn_lane +: 4]};

  // GRANTS
  logic [6:0] owner_lane;
  logic [6:0] owner_g;
  logic [6:0] owner_h;

  for (genvar macro = 0; macro < 7; macro++) begin : g_owner
    if (macro < 4) begin : g_trs
      assign owner_lane[macro] = lane_hit && lane_macro == 2'(macro);
      assign owner_g[macro]    = 1'b0;
    end else begin : g_dmrs
      assign owner_lane[macro] = 1'b0;
      assign owner_g[macro]    = g_read && g_read_macro == 2'(macro - 4);
    end
    assign owner_h[macro] = h_access && h_macro == 3'(macro) && !owner_lane[macro] && !owner_g[macro];
  end

  assign g_read_grant = g_read;
  assign h_grant      = |owner_h;

  // MACRO INPUT REGISTERS
  logic [63:0] read_word_q [7];

  assign macro_wdata = h_wdata;

  for (genvar macro = 0; macro < 7; macro++) begin : g_macro
    always_ff @(posedge clk)
      if (!rst_n) begin
        macro_ce[macro] <= 1'b0;
        macro_we[macro] <= 1'b0;
      end else begin
        macro_ce[macro] <= owner_lane[macro] || owner_g[macro] || owner_h[macro];
        macro_we[macro] <= owner_h[macro] && h_write;
      end

    always_ff @(posedge clk) begin
      if (owner_lane[macro])
        macro_address[8*macro +: 8] <= lane_address;
      else if (owner_g[macro])
        macro_address[8*macro +: 8] <= g_read_address;
      else
        macro_address[8*macro +: 8] <= h_address;
      read_word_q[macro] <= macro_rdata[64*macro +: 64];
    end
  end

  // LANE RETURNS
  logic [2:0] fetch_valid_q;
  logic [3:0] fetch_lane_q   [3];
  logic [1:0] fetch_macro_q  [3];
  logic [4:0] fetch_sample_q [3];
  logic [2:0] fetch_parity_q;

  always_ff @(posedge clk)
    if (!rst_n)
      fetch_valid_q <= 3'd0;
    else
      fetch_valid_q <= {fetch_valid_q[1:0], lane_hit};

  always_ff @(posedge clk) begin
    fetch_lane_q[0]   <= turn_lane;
    fetch_macro_q[0]  <= lane_macro;
    fetch_sample_q[0] <= fetch_sample[5*turn_lane +: 5];
    fetch_parity_q    <= {fetch_parity_q[1:0], fetch_parity[turn_lane]};
    for (int stage = 1; stage < 3; stage++) begin
      fetch_lane_q[stage]   <= fetch_lane_q[stage-1];
      fetch_macro_q[stage]  <= fetch_macro_q[stage-1];
      fetch_sample_q[stage] <= fetch_sample_q[stage-1];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      replica_valid <= '0;
    else
      for (int lane = 0; lane < TRS_LANES; lane++)
        replica_valid[lane] <= fetch_valid_q[2] && fetch_lane_q[2] == 4'(lane);

  always_ff @(posedge clk) begin
    replica_parity <= fetch_parity_q[2];
    replica_data   <= read_word_q[3'(fetch_macro_q[2])][2*fetch_sample_q[2] +: 2];
  end

  // CHANNEL B AND HOST RETURNS
  logic [2:0] g_valid_q;
  logic [1:0] g_macro_q [3];
  logic [2:0] h_valid_q;
  logic [2:0] h_macro_q [3];

  always_ff @(posedge clk)
    if (!rst_n) begin
      g_valid_q <= 3'd0;
      h_valid_q <= 3'd0;
    end else begin
      g_valid_q <= {g_valid_q[1:0], g_read_grant};
      h_valid_q <= {h_valid_q[1:0], h_grant && !h_write};
    end

  always_ff @(posedge clk) begin
    g_macro_q[0] <= g_read_macro;
    h_macro_q[0] <= h_macro;
    for (int stage = 1; stage < 3; stage++) begin
      g_macro_q[stage] <= g_macro_q[stage-1];
      h_macro_q[stage] <= h_macro_q[stage-1];
    end
  end

  assign g_read_ready = g_valid_q[2];
  assign g_read_data  = g_macro_q[2][1] ? read_word_q[6] : g_macro_q[2][0] ? read_word_q[5] : read_word_q[4];
  assign h_ready      = h_valid_q[2];
  assign h_data       = read_word_q[h_macro_q[2] > 3'd5 ? 3'd6 : h_macro_q[2]];

endmodule
