`timescale 1ns/1ps
// Four-state reset check of eru_top (SLICES = 8), for the RTL or the layout netlist with
// the slice netlist and cell models.
//
// Every register and register file starts unknown. Power-up as the specification and
// the bench (tb/eru_tb.sv) do it: clk at 0.690 ns, hclk at 1.667 ns with its own phase,
// rst_n and hresetn low together, hresetn released just after the 10th rising edge of
// hclk (it must stay low at least four hclk cycles), rst_n four clk edges later, between
// two edges. The inputs stay idle: no command, no link credit or response, no AHB
// transfer (HSEL low, HTRANS IDLE, HREADY high), scan_en and test_mode low. The run goes
// on for +cycles=N clk edges after rst_n rises (default 1300), past the 1,024-cycle
// drain window and the table copy, so that the ports open within it.
//
// Control outputs are those that a receiver acts on in every cycle without a qualifier.
// Those of clk are sampled at every falling edge of clk once rst_n is high, those of hclk
// at every falling edge of hclk once hresetn is high, and each must be 0 or 1:
//   cmd0..3_ready     command handshake of each core port
//   ret0..3_valid     return to each core port; qualifies ret*_data
//   nreq_valid[7:0]   requests to the router; qualify nreq_op and nreq_data
//   nrsp_credit[7:0]  each pulse frees a response buffer entry in the router's count
//   link_rst_n        reset of the router's link interfaces
//   ahb_hreadyout     AHB-Lite transfer completion
//   ahb_hresp         AHB-Lite ERROR response
// The data outputs (ret*_data, nreq_op, nreq_data, ahb_hrdata) are read only under their
// valid or a completed read, and scan_out only in shift, so their unknown bits are
// counted and reported but do not fail the check. This is the set of control outputs the
// bench checks for unknowns too.
module xcheck_top_tb;
  localparam real PERIOD = 0.690;
  localparam int SLICES = 8;
  localparam int CHAINS = 52;
  localparam int CONTROLS = 27;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic hclk = 1'b0;
  initial begin
    #0.2371;
    forever begin
      hclk = 1'b1;
      #0.833;
      hclk = 1'b0;
      #0.834;
    end
  end

  logic                  rst_n = 1'b1;
  logic                  hresetn = 1'b1;
  logic [3:0]            cmd_valid = '0;
  logic [3:0][127:0]     cmd_data = '0;
  wire  [3:0]            cmd_ready;
  wire  [3:0]            ret_valid;
  wire  [3:0][71:0]      ret_data;
  wire  [SLICES-1:0]     nreq_valid;
  wire  [3*SLICES-1:0]   nreq_op;
  wire  [192*SLICES-1:0] nreq_data;
  logic [SLICES-1:0]     nreq_credit = '0;
  logic [SLICES-1:0]     nrsp_valid = '0;
  logic [96*SLICES-1:0]  nrsp_data = '0;
  wire  [SLICES-1:0]     nrsp_credit;
  logic                  ahb_hsel = 1'b0;
  logic [31:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  logic                  ahb_hready = 1'b1;
  wire                   ahb_hreadyout;
  wire  [31:0]           ahb_hrdata;
  wire                   ahb_hresp;
  wire                   link_rst_n;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;

  eru_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd0_valid    (cmd_valid[0]),
    .cmd0_data     (cmd_data[0]),
    .cmd0_ready    (cmd_ready[0]),
    .cmd1_valid    (cmd_valid[1]),
    .cmd1_data     (cmd_data[1]),
    .cmd1_ready    (cmd_ready[1]),
    .cmd2_valid    (cmd_valid[2]),
    .cmd2_data     (cmd_data[2]),
    .cmd2_ready    (cmd_ready[2]),
    .cmd3_valid    (cmd_valid[3]),
    .cmd3_data     (cmd_data[3]),
    .cmd3_ready    (cmd_ready[3]),
    .ret0_valid    (ret_valid[0]),
    .ret0_data     (ret_data[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_data     (ret_data[1]),
    .ret2_valid    (ret_valid[2]),
    .ret2_data     (ret_data[2]),
    .ret3_valid    (ret_valid[3]),
    .ret3_data     (ret_data[3]),
    .nreq_valid    (nreq_valid),
    .nreq_op       (nreq_op),
    .nreq_data     (nreq_data),
    .nreq_credit   (nreq_credit),
    .nrsp_valid    (nrsp_valid),
    .nrsp_data     (nrsp_data),
    .nrsp_credit   (nrsp_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .link_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs, one bit each: bits 0 to 24 on clk, 25 and 26 on hclk
  wire [CONTROLS-1:0] controls = {ahb_hresp, ahb_hreadyout, link_rst_n, nrsp_credit, nreq_valid, ret_valid,
                                  cmd_ready};
  localparam logic [CONTROLS-1:0] CORE = {2'b00, {25{1'b1}}};
  wire [1931:0] data = {ret_data, nreq_op, nreq_data, ahb_hrdata, scan_out};

  function automatic string control_name(int i);
    if (i < 4) return $sformatf("cmd%0d_ready", i);
    if (i < 8) return $sformatf("ret%0d_valid", i - 4);
    if (i < 16) return $sformatf("nreq_valid[%0d]", i - 8);
    if (i < 24) return $sformatf("nrsp_credit[%0d]", i - 16);
    if (i == 24) return "link_rst_n";
    if (i == 25) return "ahb_hreadyout";
    return "ahb_hresp";
  endfunction

  `include "xcheck_report.svh"

  always @(negedge clk) sample(controls, CORE, rst_n === 1'b1);
  always @(negedge hclk) sample(controls, ~CORE, hresetn === 1'b1);
  always @(posedge clk) edges <= edges + 1;

  // The first clk edge at which a port is ready, for the log
  int ready_edge = -1;
  int release_edge = -1;
  always @(posedge clk) if (ready_edge < 0 && cmd_ready !== 4'b0000 && !$isunknown(cmd_ready)) ready_edge = edges;

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1300;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD * 0.2);
    rst_n = 1'b1;
    release_edge = edges;
    $display("XCHECK hresetn and rst_n released, rst_n at clk edge %0d", edges);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    if (ready_edge < 0) $display("XCHECK the ports did not open in the run");
    else $display("XCHECK the ports opened %0d clk edges after rst_n rose", ready_edge - release_edge);
    report("eru_top", unknown_bits(data, $bits(data)), $bits(data));
    $finish;
  end
endmodule
