// AHB-Lite master for single word transfers, driven and sampled on the falling edge of hclk.
`timescale 1ns / 1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import ranging_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  int accesses = 0;                // completed non-idle transfers since the last count reset
  int wait_cycles_max = 0;
  int protocol_errors = 0;         // ERROR responses not of two cycles
  int held_data_errors = 0;        // OKAY writes that did not leave hrdata at the last read data
  string held_data_first;

  // last read data, which hrdata holds outside the completion of a read
  logic [31:0] last_read_data = '0;
  bit          last_read_known = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // request from the bench, served by one process
  logic [15:0] request_address;
  bit          request_write;
  logic [31:0] request_data;
  logic [1:0]  request_trans;
  logic [2:0]  request_size;
  bit          request_now;
  bit          request_valid = 0;
  logic [31:0] reply_data;
  outcome_e    reply_outcome;

  // one transfer; address phase in the next cycle unless now is set, when it is driven at once
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          input logic [1:0] trans, input logic [2:0] size, input bit now,
                          output logic [31:0] rdata, output outcome_e outcome);
    request_address = address;
    request_write = write;
    request_data = data;
    request_trans = trans;
    request_size = size;
    request_now = now;
    request_valid = 1;
    wait (request_valid == 0);
    rdata = reply_data;
    outcome = reply_outcome;
  endtask

  initial begin
    int waits;
    bit first_error_cycle;
    forever begin
      wait (request_valid == 1);
      reply_data = '0;
      if (!request_now) begin
        @(negedge hclk);
      end
      while (!hready && hresetn) begin
        @(negedge hclk);
      end
      hsel = 1'b1;
      haddr = request_address;
      htrans = request_trans;
      hwrite = request_write;
      hsize = request_size;

      // data phase
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = request_data;
      waits = 0;
      first_error_cycle = 0;
      while (!hready && hresetn && waits < WAIT_LIMIT) begin
        first_error_cycle = hresp;
        @(negedge hclk);
        waits++;
      end
      if (waits > wait_cycles_max) begin
        wait_cycles_max = waits;
      end
      if (!hresetn) begin
        reply_outcome = AHB_ABORTED;
      end else if (waits >= WAIT_LIMIT) begin
        reply_outcome = AHB_HUNG;
      end else begin
        reply_data = hrdata;
        reply_outcome = hresp ? AHB_ERROR : AHB_OKAY;
        // An ERROR can come from a core reset in the middle of an access, so it leaves the held data unchecked.
        if (hresp) begin
          last_read_known = 0;
        end else if (!request_write) begin
          last_read_data = hrdata;
          last_read_known = 1;
        end else if (last_read_known && request_trans[1] && hrdata !== last_read_data) begin
          if (held_data_errors == 0) begin
            held_data_first = $sformatf("hrdata 0x%08h after a write to 0x%04h, last read data 0x%08h", hrdata,
                                        request_address, last_read_data);
          end
          held_data_errors++;
        end
        if (hresp && !first_error_cycle) begin
          protocol_errors++;
        end
        if (request_trans[1]) begin
          accesses++;
        end
      end
      request_valid = 0;
    end
  end

  // master side of the bus reset
  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = 2'b00;
    last_read_data = '0;
    last_read_known = 1;
  end

endmodule
