// Burst-buffer ports: window-writer writes first, then channel P, channel B and host reads.
module burst_buffer_port (
  input  logic          clk,
  input  logic          rst_n,

  // WINDOW WRITER
  input  logic          write,
  input  logic [2:0]    write_macro,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,

  // READERS IN PRIORITY ORDER
  input  logic          p_read,
  input  logic [2:0]    p_read_macro,
  input  logic [7:0]    p_read_address,
  input  logic [1:0]    p_read_quarter,
  output logic          p_read_grant,
  output logic          p_read_ready,
  output logic [31:0]   p_read_data,
  input  logic          b_read,
  input  logic [2:0]    b_read_macro,
  input  logic [7:0]    b_read_address,
  input  logic [1:0]    b_read_quarter,
  output logic          b_read_grant,
  output logic          b_read_ready,
  output logic [31:0]   b_read_data,
  input  logic          h_read,
  input  logic [2:0]    h_read_macro,
  input  logic [7:0]    h_read_address,
  input  logic [1:0]    h_read_quarter,
  output logic          h_read_grant,
  output logic          h_read_ready,
  output logic [31:0]   h_read_data,

  // MACRO PINS
  output logic [7:0]    macro_ce,
  output logic [7:0]    macro_we,
  output logic [63:0]   macro_address,
  output logic [127:0]  macro_wdata,
  input  logic [1023:0] macro_rdata
);

  // GRANTS
  assign p_read_grant = p_read && !(write && write_macro == p_read_macro);
  assign b_read_grant = b_read && !(write && write_macro == b_read_macro)
                      && !(p_read_grant && p_read_macro == b_read_macro);
  assign h_read_grant = h_read && !(write && write_macro == h_read_macro)
                      && !(p_read_grant && p_read_macro == h_read_macro)
                      && !(b_read_grant && b_read_macro == h_read_macro);

  // MACRO INPUT REGISTERS
  logic [1:0]  quarter_q       [8];
  logic [1:0]  quarter_late_q  [8];
  logic [31:0] read_quarter_q  [8];

  always_ff @(posedge clk)
    macro_wdata <= write_data;

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic write_hit;
    logic p_hit;
    logic b_hit;
    logic h_hit;

    assign write_hit = write && write_macro == 3'(macro);
    assign p_hit     = p_read_grant && p_read_macro == 3'(macro);
    assign b_hit     = b_read_grant && b_read_macro == 3'(macro);
    assign h_hit     = h_read_grant && h_read_macro == 3'(macro);

    always_ff @(posedge clk)
      if (!rst_n) begin
        macro_ce[macro] <= 1'b0;
        macro_we[macro] <= 1'b0;
      end else begin
        macro_ce[macro] <= write_hit || p_hit || b_hit || h_hit;
        macro_we[macro] <= write_hit;
      end

    always_ff @(posedge clk) begin
      if (write_hit)
        macro_address[8*macro +: 8] <= write_address;
      else if (p_hit)
        macro_address[8*macro +: 8] <= p_read_address;
      else if (b_hit)
        macro_address[8*macro +: 8] <= b_read_address;
      else
        macro_address[8*macro +: 8] <= h_read_address;
      if (p_hit)
        quarter_q[macro] <= p_read_quarter;
      else if (b_hit)
        quarter_q[macro] <= b_read_quarter;
      else
        quarter_q[macro] <= h_read_quarter;
      quarter_late_q[macro] <= quarter_q[macro];
      read_quarter_q[macro] <= macro_rdata[128*macro + 32*quarter_late_q[macro] +: 32];
    end
  end

  // READ RETURNS, THREE CYCLES AFTER THE GRANT
  logic [2:0] p_valid_q;
  logic [2:0] b_valid_q;
  logic [2:0] h_valid_q;
  logic [2:0] p_macro_q [3];
  logic [2:0] b_macro_q [3];
  logic [2:0] h_macro_q [3];

  always_ff @(posedge clk)
    if (!rst_n) begin
      p_valid_q <= 3'd0;
      b_valid_q <= 3'd0;
      h_valid_q <= 3'd0;
    end else begin
      p_valid_q <= {p_valid_q[1:0], p_read_grant};
      b_valid_q <= {b_valid_q[1:0], b_read_grant};
      h_valid_q <= {h_valid_q[1:0], h_read_grant};
    end

  always_ff @(posedge clk) begin
    p_macro_q[0] <= p_read_macro;
    b_macro_q[0] <= b_read_macro;
    h_macro_q[0] <= h_read_macro;
    for (int stage = 1; stage < 3; stage++) begin
      p_macro_q[stage] <= p_macro_q[stage-1];
      b_macro_q[stage] <= b_macro_q[stage-1];
      h_macro_q[stage] <= h_macro_q[stage-1];
    end
  end

  assign p_read_ready = p_valid_q[2];
  assign b_read_ready = b_valid_q[2];
  assign h_read_ready = h_valid_q[2];
  assign p_read_data  = read_quarter_q[p_macro_q[2]];
  assign b_read_data  = read_quarter_q[b_macro_q[2]];
  assign h_read_data  = read_quarter_q[h_macro_q[2]];

endmodule
