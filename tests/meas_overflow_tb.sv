// Measurement FIFO overflow: sixteen records at once into a stalled stream, then records at 12 and 13 words waiting.
`timescale 1ns / 1ps
module meas_overflow_tb;

  localparam real CORE_NS = 0.8138;
  localparam int  DEPTH = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        meas_push = 1'b0;
  logic        meas_first = 1'b0;
  logic [63:0] meas_word = '0;
  logic [63:0] strm_data;
  logic        strm_valid;
  logic        strm_ready = 1'b0;
  logic        host_req = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_rdata;
  logic        host_done;

  meas_stream dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stream_enable (1'b1),
    .meas_push     (meas_push),
    .meas_first    (meas_first),
    .meas_word     (meas_word),
    .strm_data     (strm_data),
    .strm_valid    (strm_valid),
    .strm_ready    (strm_ready),
    .host_req      (host_req),
    .host_addr     (host_addr),
    .host_write    (1'b0),
    .host_wdata    (32'd0),
    .host_rdata    (host_rdata),
    .host_done     (host_done)
  );

  initial forever #(CORE_NS / 2.0) clk = ~clk;

  int failures = 0;

  task automatic fail(string text);
    if (failures < 10) begin
      $display("FAIL: %s at %.3f ns", text, $realtime);
    end
    failures++;
  endtask

  // REFERENCE
  // A record is kept when its four words fit beside the words not yet taken from the port, and dropped whole
  // otherwise. Words leave in order, each once.
  logic [63:0] expected [$];
  int accepted = 0;
  int transferred = 0;
  int dropped_words = 0;

  always @(posedge clk) begin
    if (rst_n && meas_push && meas_first) begin
      if (accepted - transferred + 4 <= DEPTH) begin
        accepted += 4;
        for (int word = 0; word < 4; word++) begin
          expected.push_back({meas_word[63:2], 2'(word)});
        end
      end else begin
        dropped_words += 4;
      end
    end
    if (rst_n && strm_valid && strm_ready) begin
      transferred++;
      if (expected.size() == 0) begin
        fail($sformatf("word %h sent with none expected", strm_data));
      end else begin
        if (strm_data !== expected[0]) begin
          fail($sformatf("word %h sent, %h expected", strm_data, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
  end

  // STIMULUS
  task automatic push_record(int record);
    for (int word = 0; word < 4; word++) begin
      @(posedge clk);
      #0.1;
      meas_push = 1'b1;
      meas_first = word == 0;
      meas_word = {16'(record), 46'h0, 2'(word)};
    end
    @(posedge clk);
    #0.1;
    meas_push = 1'b0;
    meas_first = 1'b0;
  endtask

  // exactly count transfers, then ready low again
  task automatic take(int count);
    int goal;
    goal = transferred + count;
    @(posedge clk);
    #0.1;
    strm_ready = 1'b1;
    do begin
      @(posedge clk);
      #0.1;
    end while (transferred < goal);
    strm_ready = 1'b0;
  endtask

  task automatic read_count(output logic [31:0] data);
    @(posedge clk);
    #0.1;
    host_req = 1'b1;
    host_addr = 16'h00A4;
    @(posedge clk);
    #0.1;
    host_req = 1'b0;
    wait (host_done === 1'b1);
    data = host_rdata;
    @(posedge clk);
  endtask

  task automatic check_count(string label);
    logic [31:0] data;
    read_count(data);
    if (data[4:0] !== 5'(accepted - transferred) || data[31:16] !== 16'(dropped_words)) begin
      fail($sformatf("%s: MEAS_COUNT %0d waiting, %0d dropped; expected %0d and %0d", label, data[4:0],
                     data[31:16], accepted - transferred, dropped_words));
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // sixteen beams' records back to back into a stalled stream
    for (int record = 0; record < 16; record++) begin
      push_record(record);
    end
    repeat (4) @(posedge clk);
    check_count("after 16 records with strm_ready low");
    if (dropped_words != 48) begin
      fail($sformatf("reference dropped %0d words of 16 records, 48 expected", dropped_words));
    end

    // 13 words waiting: the record does not fit and is dropped whole
    take(3);
    push_record(16);
    check_count("record at 13 words waiting");

    // 12 words waiting: it fits
    take(1);
    push_record(17);
    check_count("record at 12 words waiting");

    // a record while the stream drains at random
    fork
      begin
        repeat (300) begin
          @(posedge clk);
          #0.1;
          strm_ready = $urandom_range(0, 1);
        end
        strm_ready = 1'b1;
      end
      begin
        repeat (30) @(posedge clk);
        push_record(18);
        push_record(19);
      end
    join
    repeat (40) @(posedge clk);
    check_count("after the drain");

    $display("records kept %0d, words dropped %0d, words sent %0d, words still expected %0d", accepted / 4,
             dropped_words, transferred, expected.size());
    if (failures != 0 || expected.size() != 0 || accepted != transferred || dropped_words != 52) begin
      $display("MEAS OVERFLOW FAIL");
      $fatal(1, "measurement FIFO overflow check failed");
    end
    $display("MEAS OVERFLOW PASS");
    $finish;
  end

endmodule
