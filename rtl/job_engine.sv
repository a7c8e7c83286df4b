// Job engine with channel P for PSS search passes and the self-paced channel B for beam jobs.
module job_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,            // western broadcast strobe
  input  logic [4:0]  west_slot,

  // PSS SEARCH
  input  logic        pss_start,
  input  logic [3:0]  pss_slot,
  input  logic [7:0]  pss_passes,
  input  logic [15:0] pss_first,
  output logic        pss_busy,
  output logic [6:0]  pss_index,
  input  logic [3:0]  pss_code,
  output logic [15:0] pss_dump_base,
  output logic        pss_dump_antenna,

  // BEAM JOB
  input  logic        beam_job_start,
  input  logic [3:0]  beam_job_beam,
  input  logic [3:0]  beam_job_slot,
  output logic        beam_job_busy,
  output logic        beam_job_done,

  // BURST-BUFFER READS
  output logic        p_read,
  output logic [2:0]  p_read_macro,
  output logic [7:0]  p_read_address,
  output logic [1:0]  p_read_quarter,
  input  logic        p_read_grant,
  input  logic        p_read_ready,
  input  logic [31:0] p_read_data,
  output logic        b_read,
  output logic [2:0]  b_read_macro,
  output logic [7:0]  b_read_address,
  output logic [1:0]  b_read_quarter,
  input  logic        b_read_grant,
  input  logic        b_read_ready,
  input  logic [31:0] b_read_data,

  // DMRS REPLICA READS
  output logic        g_read,
  output logic [1:0]  g_read_macro,
  output logic [7:0]  g_read_address,
  input  logic        g_read_grant,
  input  logic        g_read_ready,
  input  logic [63:0] g_read_data,

  // TO THE LANES
  output logic [15:0] pss_sample,
  output logic [5:0]  chain_in,
  output logic        beam_valid,
  output logic [3:0]  beam_index,
  output logic [15:0] beam_sample,
  output logic [3:0]  beam_code,
  output logic        beam_first,
  output logic        beam_last,
  output logic [1:0]  beam_symbol,
  input  logic        beam_taken
);

  localparam logic [1:0] TAG_NONE   = 2'd0;
  localparam logic [1:0] TAG_MIDDLE = 2'd1;
  localparam logic [1:0] TAG_FIRST  = 2'd2;
  localparam logic [1:0] TAG_LAST   = 2'd3;
  localparam logic [7:0] PASS_LAST  = 8'd174;

  // CHANNEL P STATE
  logic        search_run_q;
  logic [1:0]  drain_q;
  logic [3:0]  search_slot_q;
  logic [15:0] pass_base_q;       // h0 of the next step
  logic [7:0]  pass_step_q;       // t of the next step
  logic [7:0]  passes_left_q;
  logic [15:0] step_base_q;       // h0 of the step in the lanes
  logic        armed_q;
  logic        step_begin;

  assign step_begin = strobe && armed_q;
  assign pss_busy   = search_run_q || drain_q != 2'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      search_run_q <= 1'b0;
      drain_q      <= 2'd0;
    end else if (pss_start && !pss_busy) begin
      search_run_q <= pss_passes != 8'd0;
    end else if (step_begin && pass_step_q == PASS_LAST && passes_left_q == 8'd1) begin
      search_run_q <= 1'b0;
      drain_q      <= 2'd2;
    end else if (strobe && drain_q != 2'd0) begin
      drain_q <= drain_q - 2'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      search_slot_q <= 4'd0;
      pass_base_q   <= 16'd0;
      pass_step_q   <= 8'd0;
      passes_left_q <= 8'd0;
    end else if (pss_start && !pss_busy) begin
      search_slot_q <= pss_slot;
      pass_base_q   <= pss_first;
      pass_step_q   <= 8'd0;
      passes_left_q <= pss_passes;
    end else if (step_begin) begin
      if (pass_step_q == PASS_LAST) begin
        pass_step_q   <= 8'd0;
        pass_base_q   <= pass_base_q + 16'd48;
        passes_left_q <= passes_left_q - 8'd1;
      end else begin
        pass_step_q <= pass_step_q + 8'd1;
      end
    end

  // P SAMPLE PREFETCH
  logic [16:0] p_index;
  logic        p_index_inside;
  logic        p_next_ready_q;
  logic        p_wait_q;
  logic [15:0] p_next_sample_q;

  assign p_index        = {1'b0, pass_base_q} + {9'd0, pass_step_q};
  assign p_index_inside = p_index[16:10] == 7'd0;
  assign p_read         = search_run_q && !p_next_ready_q && !p_wait_q && p_index_inside;
  assign p_read_macro   = search_slot_q[3:1];
  assign p_read_address = {search_slot_q[0], p_index[9:3]};
  assign p_read_quarter = p_index[2:1];

  always_ff @(posedge clk)
    if (!rst_n) begin
      p_next_ready_q <= 1'b0;
      p_wait_q       <= 1'b0;
    end else if (step_begin || (pss_start && !pss_busy)) begin
      p_next_ready_q <= 1'b0;
      p_wait_q       <= 1'b0;
    end else if (search_run_q && !p_next_ready_q) begin
      if (p_read_ready) begin
        p_next_ready_q <= 1'b1;
        p_wait_q       <= 1'b0;
      end else if (!p_index_inside) begin
        p_next_ready_q <= 1'b1;
      end else if (p_read_grant) begin
        p_wait_q <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (p_read_ready)
      p_next_sample_q <= p_index[0] ? p_read_data[31:16] : p_read_data[15:0];
    else if (!p_index_inside)
      p_next_sample_q <= 16'd0;

  // CHAIN INPUT AND STEP
  // The lanes shift chain_in in at every strobe. It is armed one cycle after
  // the sample is in, so chain_in and the step advance always agree.
  logic [1:0] step_tag;

  assign pss_index = pass_step_q[6:0];

  always_comb
    if (pass_step_q[7])
      step_tag = TAG_NONE;
    else if (pass_step_q == 8'd0)
      step_tag = TAG_FIRST;
    else if (pass_step_q == 8'd127)
      step_tag = TAG_LAST;
    else
      step_tag = TAG_MIDDLE;

  always_ff @(posedge clk)
    if (!rst_n) begin
      armed_q  <= 1'b0;
      chain_in <= {TAG_NONE, 4'd0};
    end else begin
      armed_q  <= search_run_q && p_next_ready_q && !step_begin;
      chain_in <= (search_run_q && p_next_ready_q && !step_begin) ? {step_tag, pss_code} : {TAG_NONE, 4'd0};
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      pss_sample    <= 16'd0;
      step_base_q   <= 16'd0;
      pss_dump_base <= 16'd0;
    end else begin
      if (step_begin) begin
        pss_sample  <= p_next_sample_q;
        step_base_q <= pass_base_q;
      end
      if (west_slot == 5'd8)
        pss_dump_base <= step_base_q;
    end

  assign pss_dump_antenna = search_slot_q[3];

  // CHANNEL B STATE
  logic       beam_busy_q;
  logic [3:0] beam_slot_q;
  logic [1:0] fetch_symbol_q;     // SSB symbol 1 to 3 being fetched
  logic [7:0] fetch_index_q;
  logic       fetch_done_q;
  logic       x_have_q;
  logic       x_wait_q;
  logic       g_have_q;
  logic       g_wait_q;
  logic       move;
  logic       step_free;
  logic       job_end;

  assign beam_job_busy = beam_busy_q;
  assign step_free     = !beam_valid || beam_taken;
  assign move          = beam_busy_q && !fetch_done_q && x_have_q && g_have_q && step_free;
  assign job_end       = beam_taken && beam_last && beam_symbol == 2'd3;

  always_ff @(posedge clk)
    if (!rst_n) begin
      beam_busy_q    <= 1'b0;
      beam_job_done  <= 1'b0;
      beam_index     <= 4'd0;
      beam_slot_q    <= 4'd0;
      fetch_symbol_q <= 2'd1;
      fetch_index_q  <= 8'd0;
      fetch_done_q   <= 1'b0;
    end else begin
      beam_job_done <= job_end;
      if (beam_job_start && !beam_busy_q) begin
        beam_busy_q    <= 1'b1;
        beam_index     <= beam_job_beam;
        beam_slot_q    <= beam_job_slot;
        fetch_symbol_q <= 2'd1;
        fetch_index_q  <= 8'd0;
        fetch_done_q   <= 1'b0;
      end else begin
        if (job_end)
          beam_busy_q <= 1'b0;
        if (move) begin
          fetch_index_q <= fetch_index_q + 8'd1;
          if (fetch_index_q == 8'd255) begin
            fetch_symbol_q <= fetch_symbol_q + 2'd1;
            if (fetch_symbol_q == 2'd3)
              fetch_done_q <= 1'b1;
          end
        end
      end
    end

  // B SAMPLE AND REPLICA FETCH
  logic [9:0]  x_index;
  logic [15:0] x_next_q;
  logic [3:0]  g_next_q;
  logic        fetching;

  assign x_index        = {fetch_symbol_q, fetch_index_q};
  assign fetching       = beam_busy_q && !fetch_done_q;
  assign b_read         = fetching && !x_have_q && !x_wait_q;
  assign b_read_macro   = beam_slot_q[3:1];
  assign b_read_address = {beam_slot_q[0], x_index[9:3]};
  assign b_read_quarter = x_index[2:1];
  assign g_read         = fetching && !g_have_q && !g_wait_q;
  assign g_read_macro   = fetch_symbol_q - 2'd1;
  assign g_read_address = {beam_index, fetch_index_q[7:4]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      x_have_q <= 1'b0;
      x_wait_q <= 1'b0;
      g_have_q <= 1'b0;
      g_wait_q <= 1'b0;
    end else if (move || (beam_job_start && !beam_busy_q)) begin
      x_have_q <= 1'b0;
      x_wait_q <= 1'b0;
      g_have_q <= 1'b0;
      g_wait_q <= 1'b0;
    end else begin
      if (b_read_ready) begin
        x_have_q <= 1'b1;
        x_wait_q <= 1'b0;
      end else if (b_read_grant) begin
        x_wait_q <= 1'b1;
      end
      if (g_read_ready) begin
        g_have_q <= 1'b1;
        g_wait_q <= 1'b0;
      end else if (g_read_grant) begin
        g_wait_q <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (b_read_ready)
      x_next_q <= x_index[0] ? b_read_data[31:16] : b_read_data[15:0];
    if (g_read_ready)
      g_next_q <= g_read_data[4*fetch_index_q[3:0] +: 4];
  end

  // PRESENTED STEP
  always_ff @(posedge clk)
    if (!rst_n)
      beam_valid <= 1'b0;
    else if (move)
      beam_valid <= 1'b1;
    else if (beam_taken)
      beam_valid <= 1'b0;

  always_ff @(posedge clk)
    if (move) begin
      beam_sample <= x_next_q;
      beam_code   <= g_next_q;
      beam_first  <= fetch_index_q == 8'd0;
      beam_last   <= fetch_index_q == 8'd255;
      beam_symbol <= fetch_symbol_q;
    end

endmodule
