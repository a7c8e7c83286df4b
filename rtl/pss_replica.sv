// PSS replica table of 128 two-bit I and Q codes held in flops.
module pss_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_word,
  output logic [31:0] read_data,
  input  logic [6:0]  index,
  output logic [3:0]  code
);

  logic [31:0] table_q [16];

  always_ff @(posedge clk)
    if (!rst_n) begin
      for (int word = 0; word < 16; word++)
        table_q[word] <= 32'd0;
    end else if (write) begin
      table_q[write_word] <= write_data;
    end

  assign read_data = table_q[read_word];
  assign code      = table_q[index[6:3]][4*index[2:0] +: 4];

endmodule
