// Channel P read path for the mutant proof: the job engine and the burst-buffer ports, every other pin at the top.
module p_read_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          strobe,
  input  logic [4:0]    west_slot,
  input  logic          pss_start,
  input  logic [3:0]    pss_slot,
  input  logic [7:0]    pss_passes,
  input  logic [15:0]   pss_first,
  input  logic [3:0]    pss_code,
  output logic          pss_busy,
  output logic [6:0]    pss_index,
  output logic [15:0]   pss_dump_base,
  output logic          pss_dump_antenna,
  input  logic          beam_job_start,
  input  logic [3:0]    beam_job_beam,
  input  logic [3:0]    beam_job_slot,
  output logic          beam_job_busy,
  output logic          beam_job_done,
  output logic          g_read,
  output logic [1:0]    g_read_macro,
  output logic [7:0]    g_read_address,
  input  logic          g_read_grant,
  input  logic          g_read_ready,
  input  logic [63:0]   g_read_data,
  output logic [15:0]   pss_sample,
  output logic [5:0]    chain_in,
  output logic          beam_valid,
  output logic [3:0]    beam_index,
  output logic [15:0]   beam_sample,
  output logic [3:0]    beam_code,
  output logic          beam_first,
  output logic          beam_last,
  output logic [1:0]    beam_symbol,
  input  logic          beam_taken,
  input  logic          write,
  input  logic [2:0]    write_macro,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,
  input  logic          h_read,
  input  logic [2:0]    h_read_macro,
  input  logic [7:0]    h_read_address,
  input  logic [1:0]    h_read_quarter,
  output logic          h_read_grant,
  output logic          h_read_ready,
  output logic [31:0]   h_read_data,
  output logic [7:0]    macro_ce,
  output logic [7:0]    macro_we,
  output logic [63:0]   macro_address,
  output logic [127:0]  macro_wdata,
  input  logic [1023:0] macro_rdata
);

  logic        p_read;
  logic [2:0]  p_read_macro;
  logic [7:0]  p_read_address;
  logic [1:0]  p_read_quarter;
  logic        p_read_grant;
  logic        p_read_ready;
  logic [31:0] p_read_data;
  logic        b_read;
  logic [2:0]  b_read_macro;
  logic [7:0]  b_read_address;
  logic [1:0]  b_read_quarter;
  logic        b_read_grant;
  logic        b_read_ready;
  logic [31:0] b_read_data;

  job_engine u_job_engine (.*);
  burst_buffer_port u_burst_buffer_port (.*);

endmodule
