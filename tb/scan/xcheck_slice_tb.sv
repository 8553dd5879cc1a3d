`timescale 1ns/1ps
// Four-state reset check of eru_slice, for the RTL or a layout netlist with cell models.
//
// Every register and the register file start unknown. rst_n is low for RESET_CYCLES
// edges of clk (a synchronous reset from the stop, doc/specification.rst), then rises
// between two edges, and the slice runs with idle inputs: no command, no return or link
// credit, no response, scan_en and test_mode low. From the release of rst_n on, each
// control output is sampled at every falling edge of clk and must be 0 or 1.
//
// Control outputs are those that a receiver acts on in every cycle without a qualifier:
//   cmd_credit    each pulse returns a command FIFO entry to the hub's credit counter
//   ret_valid     port mask of a return; qualifies ret_tag, ret_status and ret_data
//   err_event     each pulse counts a fault in the hub's error status
//   nreq_valid    request to the router; qualifies nreq_op and nreq_data
//   nrsp_credit   each pulse frees a response buffer entry in the router's count
// The data outputs (ret_tag, ret_status, ret_data, nreq_op, nreq_data) are read only
// under their valid, and scan_out only in shift, so their unknown bits are counted and
// reported but do not fail the check.
//
// Plusargs: +cycles=N cycles after the release (default 400).
module xcheck_slice_tb;
  localparam real PERIOD = 0.690;
  localparam int RESET_CYCLES = 16;
  localparam int CONTROLS = 11;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         ret_credit = 1'b0;
  logic         nreq_credit = 1'b0;
  logic         nrsp_valid = 1'b0;
  logic [95:0]  nrsp_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          cmd_credit;
  wire  [3:0]   ret_valid;
  wire  [23:0]  ret_tag;
  wire  [1:0]   ret_status;
  wire  [63:0]  ret_data;
  wire  [3:0]   err_event;
  wire          nreq_valid;
  wire  [2:0]   nreq_op;
  wire  [191:0] nreq_data;
  wire          nrsp_credit;
  wire  [23:0]  scan_out;

  eru_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_credit  (cmd_credit),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_status  (ret_status),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .err_event   (err_event),
    .nreq_valid  (nreq_valid),
    .nreq_op     (nreq_op),
    .nreq_data   (nreq_data),
    .nreq_credit (nreq_credit),
    .nrsp_valid  (nrsp_valid),
    .nrsp_data   (nrsp_data),
    .nrsp_credit (nrsp_credit),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Control outputs, one bit each, and their names
  wire [CONTROLS-1:0] controls = {nrsp_credit, nreq_valid, err_event, ret_valid, cmd_credit};
  wire [309:0] data = {ret_tag, ret_status, ret_data, nreq_op, nreq_data, scan_out};

  function automatic string control_name(int i);
    case (i)
      0: return "cmd_credit";
      1, 2, 3, 4: return $sformatf("ret_valid[%0d]", i - 1);
      5, 6, 7, 8: return $sformatf("err_event[%0d]", i - 5);
      9: return "nreq_valid";
      default: return "nrsp_credit";
    endcase
  endfunction

  `include "xcheck_report.svh"

  always @(negedge clk) sample(controls, {CONTROLS{1'b1}}, rst_n === 1'b1);

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD * 0.2);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at clk edge %0d", edges);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    report("eru_slice", unknown_bits(data, $bits(data)), $bits(data));
    $finish;
  end

  always @(posedge clk) edges <= edges + 1;
endmodule
