// Host access to the PSS replica table, the replica memories and the burst buffers.
module host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_req,
  input  logic [15:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_done,

  // PSS REPLICA TABLE
  output logic        pss_write,
  output logic [3:0]  pss_word,
  input  logic [31:0] pss_rdata,

  // BURST BUFFERS
  output logic        bb_read,
  output logic [2:0]  bb_macro,
  output logic [7:0]  bb_address,
  output logic [1:0]  bb_quarter,
  input  logic        bb_grant,
  input  logic        bb_ready,
  input  logic [31:0] bb_data,

  // REPLICA MEMORIES
  output logic        rep_access,
  output logic        rep_write,
  output logic [2:0]  rep_macro,
  output logic [7:0]  rep_address,
  output logic [63:0] rep_wdata,
  input  logic        rep_grant,
  input  logic        rep_ready,
  input  logic [63:0] rep_data
);

  typedef enum logic [2:0] {
    IDLE,
    BB_REQUEST,
    BB_WAIT,
    REP_REQUEST,
    REP_WAIT,
    REP_WRITE
  } state_t;

  state_t state_q;

  // ADDRESS DECODE
  logic in_pss;
  logic in_bb;
  logic in_trs;
  logic in_dmrs;

  assign in_pss  = host_addr[15:6] == 10'b0000_0010_00;
  assign in_bb   = host_addr[15];
  assign in_trs  = host_addr[15:13] == 3'b010;
  assign in_dmrs = host_addr[15:13] == 3'b011 && host_addr[12:11] != 2'b11;

  assign pss_word    = host_addr[5:2];
  assign pss_write   = state_q == IDLE && host_req && in_pss && host_write;
  assign bb_macro    = host_addr[14:12];
  assign bb_address  = host_addr[11:4];
  assign bb_quarter  = host_addr[3:2];
  assign bb_read     = state_q == BB_REQUEST;
  assign rep_macro   = {host_addr[13], 2'd0} + {1'b0, host_addr[12:11]};
  assign rep_address = host_addr[10:3];
  assign rep_access  = state_q == REP_REQUEST || state_q == REP_WRITE;
  assign rep_write   = state_q == REP_WRITE;

  // ACCESS SEQUENCE
  // A replica word is 64 bits and the host writes 32, so a write reads the
  // word, merges the new half and writes it back.
  always_ff @(posedge clk)
    if (!rst_n) begin
      state_q    <= IDLE;
      host_done  <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_done <= 1'b0;
      case (state_q)
        IDLE:
          if (host_req) begin
            if (in_pss) begin
              host_rdata <= host_write ? 32'd0 : pss_rdata;
              host_done  <= 1'b1;
            end else if (in_bb && !host_write) begin
              state_q <= BB_REQUEST;
            end else if (in_trs || in_dmrs) begin
              state_q <= REP_REQUEST;
            end else begin
              host_rdata <= 32'd0;
              host_done  <= 1'b1;
            end
          end
        BB_REQUEST:
          if (bb_grant)
            state_q <= BB_WAIT;
        BB_WAIT:
          if (bb_ready) begin
            host_rdata <= bb_data;
            host_done  <= 1'b1;
            state_q    <= IDLE;
          end
        REP_REQUEST:
          if (rep_grant)
            state_q <= REP_WAIT;
        REP_WAIT:
          if (rep_ready) begin
            if (host_write) begin
              state_q <= REP_WRITE;
            end else begin
              host_rdata <= host_addr[2] ? rep_data[63:32] : rep_data[31:0];
              host_done  <= 1'b1;
              state_q    <= IDLE;
            end
          end
        REP_WRITE:
          if (rep_grant) begin
            host_rdata <= 32'd0;
            host_done  <= 1'b1;
            state_q    <= IDLE;
          end
        default:
          state_q <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state_q == REP_WAIT && rep_ready)
      rep_wdata <= host_addr[2] ? {host_wdata, rep_data[31:0]} : {rep_data[63:32], host_wdata};

endmodule
