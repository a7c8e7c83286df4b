// Single-cycle beam-state accumulate with a bypass over the regfile write.
module beam_accumulate #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_write,      // 0 reads the word without writing it
  input  logic                 in_first,      // write the value instead of adding it
  input  logic [7:0]           in_address,    // antenna, beam, tap
  input  logic [21:0]          in_i,
  input  logic [21:0]          in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 read_enable_0,
  output logic                 read_enable_1,
  output logic [6:0]           read_address,
  input  logic [63:0]          read_data_0,
  input  logic [63:0]          read_data_1,
  output logic                 write_enable_0,
  output logic                 write_enable_1,
  output logic [6:0]           write_address,
  output logic [63:0]          write_data,

  output logic                 out_valid,
  output logic [7:0]           out_address,
  output logic [31:0]          out_i,
  output logic [31:0]          out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Stage names: A drives the regfile read, M captures its data into the read
  // register, B adds, W is the write register that also feeds the bypass.

  logic                 a_valid;
  logic                 a_write;
  logic                 a_first;
  logic [7:0]           a_address;
  logic [21:0]          a_i;
  logic [21:0]          a_q;
  logic [TAG_WIDTH-1:0] a_tag;

  logic                 m_valid;
  logic                 m_write;
  logic                 m_first;
  logic [7:0]           m_address;
  logic [21:0]          m_i;
  logic [21:0]          m_q;
  logic [TAG_WIDTH-1:0] m_tag;
  logic                 m_bypass_write;     // word is being written from W while M captures
  logic                 m_bypass_written;   // word was written from W at the read edge

  logic                 b_valid;
  logic                 b_write;
  logic [7:0]           b_address;
  logic [21:0]          b_i;
  logic [21:0]          b_q;
  logic [TAG_WIDTH-1:0] b_tag;
  logic                 b_bypass;           // word is still in W
  logic [31:0]          read_i;
  logic [31:0]          read_q;

  logic                 w_valid;
  logic [7:0]           w_address;
  logic [31:0]          w_i;
  logic [31:0]          w_q;
  logic [TAG_WIDTH-1:0] w_tag;
  logic [31:0]          written_i;
  logic [31:0]          written_q;

  // STAGE A

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      read_enable_0 <= 1'b0;
      read_enable_1 <= 1'b0;
    end else begin
      a_valid <= in_valid;
      read_enable_0 <= in_valid && !in_first && !in_address[7];
      read_enable_1 <= in_valid && !in_first && in_address[7];
    end
  end

  always_ff @(posedge clk) begin
    a_write <= in_write;
    a_first <= in_first;
    a_address <= in_address;
    a_i <= in_i;
    a_q <= in_q;
    a_tag <= in_tag;
  end

  assign read_address = a_address[6:0];

  // STAGE M
  // The regfile returns the old word when it is read and written on one edge,
  // so the two words still on their way into it are taken from W and its copy.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_bypass_write <= 1'b0;
      m_bypass_written <= 1'b0;
    end else begin
      m_valid <= a_valid;
      m_bypass_write <= a_valid && b_valid && (a_address == b_address);
      m_bypass_written <= a_valid && w_valid && (a_address == w_address);
    end
  end

  always_ff @(posedge clk) begin
    m_write <= a_write;
    m_first <= a_first;
    m_address <= a_address;
    m_i <= a_i;
    m_q <= a_q;
    m_tag <= a_tag;
  end

  // STAGE B

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_bypass <= 1'b0;
    end else begin
      b_valid <= m_valid;
      b_bypass <= m_valid && !m_first && b_valid && (m_address == b_address);
    end
  end

  always_ff @(posedge clk) begin
    b_write <= m_write;
    b_address <= m_address;
    b_i <= m_i;
    b_q <= m_q;
    b_tag <= m_tag;
    if (m_first) begin
      read_i <= 32'h0;
      read_q <= 32'h0;
    end else if (m_bypass_write) begin
      read_i <= w_i;
      read_q <= w_q;
    end else if (m_bypass_written) begin
      read_i <= written_i;
      read_q <= written_q;
    end else if (m_address[7]) begin
      read_i <= read_data_1[63:32];
      read_q <= read_data_1[31:0];
    end else begin
      read_i <= read_data_0[63:32];
      read_q <= read_data_0[31:0];
    end
  end

  // ACCUMULATE

  logic [31:0] base_i;
  logic [31:0] base_q;

  assign base_i = b_bypass ? w_i : read_i;
  assign base_q = b_bypass ? w_q : read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      write_enable_0 <= 1'b0;
      write_enable_1 <= 1'b0;
    end else begin
      w_valid <= b_valid;
      write_enable_0 <= b_valid && b_write && !b_address[7];
      write_enable_1 <= b_valid && b_write && b_address[7];
    end
  end

  always_ff @(posedge clk) begin
    w_address <= b_address;
    w_tag <= b_tag;
    w_i <= base_i + {{10{b_i[21]}}, b_i};
    w_q <= base_q + {{10{b_q[21]}}, b_q};
    written_i <= w_i;
    written_q <= w_q;
  end

  assign write_address = w_address[6:0];
  assign write_data = {w_i, w_q};

  assign out_valid = w_valid;
  assign out_address = w_address;
  assign out_i = w_i;
  assign out_q = w_q;
  assign out_tag = w_tag;

endmodule
