// AHB-Lite slave that carries each word access into the core clock through a four-phase handshake.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_rst_in_hclk_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        hs_req,
  output logic [15:0] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  // STATES
  // Bit 0 is hreadyout, bit 1 is hresp and bit 2 is hs_req, so the outputs come straight from flops.
  localparam logic [2:0] IDLE        = 3'b001;
  localparam logic [2:0] CAPTURE     = 3'b000;
  localparam logic [2:0] REQUEST     = 3'b100;
  localparam logic [2:0] ERROR_FIRST = 3'b010;
  localparam logic [2:0] ERROR_LAST  = 3'b011;

  logic [2:0] state;
  logic       handshake_rst_n;
  logic       ack_sync;
  logic       transfer;
  logic       malformed;
  logic       core_ready;

  assign hreadyout = state[0];
  assign hresp = state[1];
  assign hs_req = state[2];

  // ACKNOWLEDGE SYNCHRONIZER
  assign handshake_rst_n = hrst_n & core_rst_in_hclk_n;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (hs_ack),
    .q     (ack_sync)
  );

  // ADDRESS PHASE
  assign transfer = hsel & hready & htrans[1];
  assign malformed = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign core_ready = core_rst_in_hclk_n;

  // CONTROL
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      // An address phase taken while this side is still in reset is answered with ERROR, never with OKAY.
      if (state[0] & transfer) begin
        state <= ERROR_FIRST;
      end else if (state == ERROR_FIRST) begin
        state <= ERROR_LAST;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        CAPTURE: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (!ack_sync) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (ack_sync) begin
            state <= IDLE;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end

        default: begin
          if (transfer) begin
            if (malformed | !core_ready) begin
              state <= ERROR_FIRST;
            end else begin
              state <= CAPTURE;
            end
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Address and data are held while hs_req is high, so the core samples them after its synchronizer.
  always_ff @(posedge hclk) begin
    if (state[0] & transfer) begin
      hs_addr <= haddr;
      hs_write <= hwrite;
    end

    if (state == CAPTURE) begin
      hs_wdata <= hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hrdata <= 32'd0;
    end else if ((state == REQUEST) & ack_sync & !hs_write) begin
      hrdata <= hs_rdata;
    end
  end

endmodule
