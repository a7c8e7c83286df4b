// Per-beam loop state registers with the beam select read port.
module loop_state #(
  parameter int BEAMS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  select_beam,
  output logic [31:0] select_theta0,
  output logic [31:0] select_frequency,
  output logic [31:0] select_carrier_integral,
  output logic [31:0] select_tau0,
  output logic [31:0] select_code_rate,
  output logic [31:0] select_code_integral,
  output logic [31:0] select_time0,
  output logic        select_locked,
  output logic        select_pll,
  output logic [7:0]  select_coast_count,
  output logic [7:0]  select_burst_count,
  output logic [63:0] select_prompt_0,
  output logic [63:0] select_prompt_1,

  input  logic        host_write,
  input  logic [3:0]  host_beam,
  input  logic [2:0]  host_word,
  input  logic [31:0] host_wdata,

  input  logic        update_write,
  input  logic [3:0]  update_beam,
  input  logic [31:0] update_theta0,
  input  logic [31:0] update_frequency,
  input  logic [31:0] update_carrier_integral,
  input  logic [31:0] update_tau0,
  input  logic [31:0] update_code_rate,
  input  logic [31:0] update_code_integral,
  input  logic [31:0] update_time0,
  input  logic        update_locked,
  input  logic        update_pll,
  input  logic [7:0]  update_coast_count,
  input  logic [7:0]  update_burst_count,

  input  logic        prompt_write,
  input  logic [3:0]  prompt_beam,
  input  logic        prompt_antenna,
  input  logic [63:0] prompt_word
);

  // Packed, because each beam's words load on a clock of their own, and
  // readers of the RTL map an unpacked array only with a single write clock.
  logic [BEAMS-1:0][31:0] theta0;
  logic [BEAMS-1:0][31:0] frequency;
  logic [BEAMS-1:0][31:0] carrier_integral;
  logic [BEAMS-1:0][31:0] tau0;
  logic [BEAMS-1:0][31:0] code_rate;
  logic [BEAMS-1:0][31:0] code_integral;
  logic [BEAMS-1:0][31:0] time0;
  logic [BEAMS-1:0]       locked;
  logic [BEAMS-1:0]       pll;
  logic [BEAMS-1:0][7:0]  coast_count;
  logic [BEAMS-1:0][7:0]  burst_count;
  logic [BEAMS-1:0][63:0] prompt_0;
  logic [BEAMS-1:0][63:0] prompt_1;

  // REGISTERS
  // The host writes a beam only while it is disabled and the update engine
  // only while it is enabled, so the two never write one beam together. A
  // word's gate opens for either, and the host keeps its priority in the data.

  for (genvar m = 0; m < BEAMS; m++) begin : g_beam
    logic       host_selected;
    logic       update_selected;
    logic [7:0] word_enable;
    logic [7:0] word_clock;
    logic [1:0] prompt_enable;
    logic [1:0] prompt_clock;

    assign host_selected = host_write && (host_beam == 4'(m));
    assign update_selected = update_write && (update_beam == 4'(m));

    // WORD GATES
    for (genvar k = 0; k < 8; k++) begin : g_word
      assign word_enable[k] = !rst_n || (host_selected && (host_word == 3'(k))) || update_selected;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_enable[k]),
        .test_enable (scan_en),
        .clk_gated   (word_clock[k])
      );
    end

    // LOOP WORDS
    always_ff @(posedge word_clock[0]) begin
      if (!rst_n) begin
        theta0[m] <= 32'h0;
      end else if (host_selected) begin
        theta0[m] <= host_wdata;
      end else begin
        theta0[m] <= update_theta0;
      end
    end

    always_ff @(posedge word_clock[1]) begin
      if (!rst_n) begin
        frequency[m] <= 32'h0;
      end else if (host_selected) begin
        frequency[m] <= host_wdata;
      end else begin
        frequency[m] <= update_frequency;
      end
    end

    always_ff @(posedge word_clock[2]) begin
      if (!rst_n) begin
        carrier_integral[m] <= 32'h0;
      end else if (host_selected) begin
        carrier_integral[m] <= host_wdata;
      end else begin
        carrier_integral[m] <= update_carrier_integral;
      end
    end

    always_ff @(posedge word_clock[3]) begin
      if (!rst_n) begin
        tau0[m] <= 32'h0;
      end else if (host_selected) begin
        tau0[m] <= host_wdata;
      end else begin
        tau0[m] <= update_tau0;
      end
    end

    always_ff @(posedge word_clock[4]) begin
      if (!rst_n) begin
        code_rate[m] <= 32'h0;
      end else if (host_selected) begin
        code_rate[m] <= host_wdata;
      end else begin
        code_rate[m] <= update_code_rate;
      end
    end

    always_ff @(posedge word_clock[5]) begin
      if (!rst_n) begin
        code_integral[m] <= 32'h0;
      end else if (host_selected) begin
        code_integral[m] <= host_wdata;
      end else begin
        code_integral[m] <= update_code_integral;
      end
    end

    always_ff @(posedge word_clock[6]) begin
      if (!rst_n) begin
        time0[m] <= 32'h0;
      end else if (host_selected) begin
        time0[m] <= host_wdata;
      end else begin
        time0[m] <= update_time0;
      end
    end

    // STATUS WORD
    always_ff @(posedge word_clock[7]) begin
      if (!rst_n) begin
        locked[m] <= 1'b0;
        pll[m] <= 1'b0;
        coast_count[m] <= 8'h0;
        burst_count[m] <= 8'h0;
      end else if (host_selected) begin
        locked[m] <= host_wdata[0];
        pll[m] <= host_wdata[1];
        coast_count[m] <= host_wdata[15:8];
        burst_count[m] <= host_wdata[23:16];
      end else begin
        locked[m] <= update_locked;
        pll[m] <= update_pll;
        coast_count[m] <= update_coast_count;
        burst_count[m] <= update_burst_count;
      end
    end

    // PROMPT COPIES
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      assign prompt_enable[a] = !rst_n || (prompt_write && (prompt_beam == 4'(m)) && (prompt_antenna == a[0]));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (prompt_enable[a]),
        .test_enable (scan_en),
        .clk_gated   (prompt_clock[a])
      );
    end

    always_ff @(posedge prompt_clock[0]) begin
      if (!rst_n) begin
        prompt_0[m] <= 64'h0;
      end else begin
        prompt_0[m] <= prompt_word;
      end
    end

    always_ff @(posedge prompt_clock[1]) begin
      if (!rst_n) begin
        prompt_1[m] <= 64'h0;
      end else begin
        prompt_1[m] <= prompt_word;
      end
    end
  end

  // BEAM SELECT

  always_comb begin
    select_theta0 = 32'h0;
    select_frequency = 32'h0;
    select_carrier_integral = 32'h0;
    select_tau0 = 32'h0;
    select_code_rate = 32'h0;
    select_code_integral = 32'h0;
    select_time0 = 32'h0;
    select_locked = 1'b0;
    select_pll = 1'b0;
    select_coast_count = 8'h0;
    select_burst_count = 8'h0;
    select_prompt_0 = 64'h0;
    select_prompt_1 = 64'h0;
    for (int m = 0; m < BEAMS; m++) begin
      if (select_beam == 4'(m)) begin
        select_theta0 = theta0[m];
        select_frequency = frequency[m];
        select_carrier_integral = carrier_integral[m];
        select_tau0 = tau0[m];
        select_code_rate = code_rate[m];
        select_code_integral = code_integral[m];
        select_time0 = time0[m];
        select_locked = locked[m];
        select_pll = pll[m];
        select_coast_count = coast_count[m];
        select_burst_count = burst_count[m];
        select_prompt_0 = prompt_0[m];
        select_prompt_1 = prompt_1[m];
      end
    end
  end

endmodule
