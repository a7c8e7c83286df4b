// Measurement FIFO with its 64-bit valid/ready output and the host readout registers.
module meas_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_enable,

  input  logic        meas_push,
  input  logic        meas_first,
  input  logic [63:0] meas_word,

  output logic [63:0] strm_data,
  output logic        strm_valid,
  input  logic        strm_ready,

  input  logic        host_req,
  input  logic [15:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_done
);

  logic [15:0][63:0] entry;   // packed: a clock per entry
  logic [4:0]  write_ptr;
  logic [4:0]  stream_ptr;             // word held by the output register, or the next word when it is empty
  logic [4:0]  present_ptr;
  logic [4:0]  words_waiting;
  logic        word_available;
  logic        record_fits;
  logic        record_accept;
  logic        write_word;
  logic        output_load;
  logic        host_read;
  logic        host_pop;
  logic [63:0] head_word;
  logic [15:0] dropped_words;
  logic [31:0] holding_high;

  // OCCUPANCY
  // The word in the output register keeps its entry until it is taken.
  assign words_waiting = write_ptr - stream_ptr;
  assign present_ptr = stream_ptr + {4'd0, strm_valid};
  assign word_available = write_ptr != present_ptr;
  assign head_word = entry[present_ptr[3:0]];

  // RECORD WRITE
  // A record is kept only when all four of its words fit.
  assign record_fits = words_waiting <= 5'd12;
  assign write_word = meas_push & (meas_first ? record_fits : record_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_accept <= 1'b0;
      write_ptr <= 5'd0;
      dropped_words <= 16'd0;
    end else begin
      if (meas_push & meas_first) begin
        record_accept <= record_fits;
      end
      if (write_word) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (meas_push & !write_word & (dropped_words != 16'hFFFF)) begin
        dropped_words <= dropped_words + 16'd1;
      end
    end
  end

  // FIFO ENTRIES
  // An entry's gate opens on every push to it, and the entry still loads only
  // on write_word, because record_fits is a subtract and compare, too deep for
  // a gate enable.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = meas_push & (write_ptr[3:0] == 4'(e));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (write_word) begin
        entry[e] <= meas_word;
      end
    end
  end

  // OUTPUT REGISTER
  // strm_ready drives only this load enable. The register carries the FIFO read pointer, so the FIFO learns
  // of a transfer from the register itself. A host pop happens only while the register is empty, when it
  // loads on every cycle.
  assign output_load = !strm_valid | strm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strm_valid <= 1'b0;
      strm_data <= 64'd0;
      stream_ptr <= 5'd0;
    end else if (output_load) begin
      strm_valid <= stream_enable & word_available;
      strm_data <= head_word;
      stream_ptr <= present_ptr + {4'd0, host_pop};
    end
  end

  // HOST READOUT
  assign host_read = host_req & !host_write & (host_addr[15:8] == 8'h00);
  assign host_pop = host_read & (host_addr[7:2] == 6'h2A) & !stream_enable & !strm_valid & word_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      host_rdata <= 32'd0;
      holding_high <= 32'd0;
    end else begin
      host_done <= host_req;
      if (host_read) begin
        case (host_addr[7:2])
          6'h29: host_rdata <= {dropped_words, 11'd0, words_waiting};
          6'h2A: host_rdata <= host_pop ? head_word[31:0] : 32'd0;
          6'h2B: host_rdata <= holding_high;
          default: host_rdata <= 32'd0;
        endcase
      end else if (host_req) begin
        host_rdata <= 32'd0;
      end
      if (host_read & (host_addr[7:2] == 6'h2A)) begin
        holding_high <= host_pop ? head_word[63:32] : 32'd0;
      end
    end
  end

endmodule
