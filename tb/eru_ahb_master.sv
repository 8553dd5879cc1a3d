`timescale 1ns/1ps
// AHB-Lite master with single transfers, and a check of the slave's responses
module eru_ahb_master
  import eru_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int timeout_cycles = 4000;
  bit busy = 1'b0;
  bit in_data_phase = 1'b0;
  int wait_states = 0;
  longint hclk_count = 0;

  assign hready = hreadyout !== 1'b0;

  initial begin
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk) hclk_count <= hclk_count + 1;

  // Drives an address phase now, so that the next rising edge samples it
  task automatic address_phase(logic write, logic [31:0] address, logic [2:0] size);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  task automatic go_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = 32'(noise64());
    hwrite = 1'b0;
  endtask

  // Requests from the bench. The bus is driven by the process below and
  // never from the caller's own code, which in Verilator may be a class
  // method whose writes do not settle the logic behind them.
  logic request_write;
  logic [31:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  bit request_now;
  bit request_pair = 1'b0;
  logic [31:0] request_read_address;
  logic [31:0] reply_rdata;
  ahb_result_t reply_result;
  logic [31:0] pair_rdata;
  ahb_result_t pair_result;
  event start;
  event done;

  // A single transfer. With now set, the caller has just passed a rising
  // edge and the address phase is driven at once.
  task automatic transfer(input logic write, input logic [31:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output ahb_result_t result,
                          input bit now = 1'b0);
    while (busy) @(posedge hclk);
    busy = 1'b1;
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_now = now;
    -> start;
    @(done);
    rdata = reply_rdata;
    result = reply_result;
    busy = 1'b0;
  endtask

  // A write and then a read of read_address, with the read's address phase
  // in the write's data phase, as a pipelined master drives them
  task automatic write_then_read(input logic [31:0] address, input logic [31:0] wdata,
                                 input logic [31:0] read_address, output ahb_result_t result,
                                 output logic [31:0] rdata, output ahb_result_t read_result);
    logic [31:0] unused;
    while (busy) @(posedge hclk);
    request_pair = 1'b1;
    request_read_address = read_address;
    transfer(1'b1, address, 3'd2, wdata, unused, result);
    request_pair = 1'b0;
    rdata = pair_rdata;
    read_result = pair_result;
  endtask

  // Two reads, the second's address phase in the first's data phase
  task automatic read_then_read(input logic [31:0] address, input logic [31:0] second_address, input bit now,
                                output logic [31:0] rdata, output ahb_result_t result,
                                output logic [31:0] second_rdata, output ahb_result_t second_result);
    while (busy) @(posedge hclk);
    request_pair = 1'b1;
    request_read_address = second_address;
    transfer(1'b0, address, 3'd2, '0, rdata, result, now);
    request_pair = 1'b0;
    second_rdata = pair_rdata;
    second_result = pair_result;
  endtask

  initial begin
    forever begin
      @(start);
      run_transfer();
      -> done;
    end
  end

  task automatic run_transfer();
    int waited = 0;
    bit first_error = 1'b0;
    logic write = request_write;
    logic [31:0] address = request_address;
    // A reset released in the caller's time step settles first
    if (request_now) begin
      #0.01;
    end else begin
      @(posedge hclk);
      #0.05;
    end
    while (hresetn !== 1'b1 || hreadyout !== 1'b1) begin
      @(posedge hclk);
      #0.05;
    end
    address_phase(write, address, request_size);
    @(posedge hclk);
    #0.05;
    if (request_pair) address_phase(1'b0, request_read_address, 3'd2);
    else go_idle();
    hwdata = write ? request_wdata : 32'(noise64());
    in_data_phase = 1'b1;
    wait_states = 0;
    reply_result = AHB_TIMEOUT;
    reply_rdata = 'x;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        reply_result = AHB_ABANDONED;
        break;
      end
      if (first_error) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          bench_error($sformatf("AHB error response to %h is not two cycles: HREADYOUT %b HRESP %b in its second cycle",
                                address, hreadyout, hresp));
        reply_result = AHB_ERROR;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          bench_error($sformatf("AHB error response to %h ends without its first cycle", address));
          reply_result = AHB_ERROR;
        end else begin
          if (hresp !== 1'b0) bench_error($sformatf("AHB HRESP is %b at the end of the transfer to %h", hresp, address));
          reply_result = AHB_OKAY;
          reply_rdata = hrdata;
          if (!write && $isunknown(hrdata)) bench_error($sformatf("AHB read of %h returned %h", address, hrdata));
        end
        break;
      end
      if (hreadyout !== 1'b0) bench_error($sformatf("AHB HREADYOUT is %b in a data phase", hreadyout));
      if (hresp === 1'b1) first_error = 1'b1;
      else if (hresp !== 1'b0) bench_error($sformatf("AHB HRESP is %b in a wait state", hresp));
      wait_states++;
      if (++waited > timeout_cycles) begin
        bench_error($sformatf("AHB transfer to %h did not complete in %0d cycles", address, timeout_cycles));
        break;
      end
    end
    #0.05;
    hwdata = 32'(noise64());
    in_data_phase = 1'b0;
    if (request_pair) begin
      // The read's address was taken at the edge that ended the first transfer
      go_idle();
      pair_result = AHB_TIMEOUT;
      pair_rdata = 'x;
      if (reply_result == AHB_OKAY) begin
        waited = 0;
        forever begin
          @(posedge hclk);
          if (hreadyout === 1'b1) begin
            pair_result = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
            pair_rdata = hrdata;
            break;
          end
          if (++waited > timeout_cycles) break;
        end
        #0.05;
      end
    end
  endtask

  // The slave must keep HREADYOUT high and HRESP low outside a data phase and in reset
  always @(posedge hclk) begin
    if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      bench_error($sformatf("AHB HREADYOUT %b HRESP %b during the fabric reset", hreadyout, hresp));
  end

endmodule
