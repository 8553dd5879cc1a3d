// Hawkesbury-ERU: hub, trunk, bus stops, corner station and slices
module eru_top
  import eru_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hclk,
  // In test mode the core domain's view of hresetn is the pin itself
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                         cmd0_valid,
  input  logic [127:0]                 cmd0_data,
  output logic                         cmd0_ready,
  input  logic                         cmd1_valid,
  input  logic [127:0]                 cmd1_data,
  output logic                         cmd1_ready,
  input  logic                         cmd2_valid,
  input  logic [127:0]                 cmd2_data,
  output logic                         cmd2_ready,
  input  logic                         cmd3_valid,
  input  logic [127:0]                 cmd3_data,
  output logic                         cmd3_ready,

  output logic                         ret0_valid,
  output logic [71:0]                  ret0_data,
  output logic                         ret1_valid,
  output logic [71:0]                  ret1_data,
  output logic                         ret2_valid,
  output logic [71:0]                  ret2_data,
  output logic                         ret3_valid,
  output logic [71:0]                  ret3_data,

  output logic [SLICES-1:0]            nreq_valid,
  output logic [3*SLICES-1:0]          nreq_op,
  output logic [192*SLICES-1:0]        nreq_data,
  input  logic [SLICES-1:0]            nreq_credit,
  input  logic [SLICES-1:0]            nrsp_valid,
  input  logic [96*SLICES-1:0]         nrsp_data,
  output logic [SLICES-1:0]            nrsp_credit,

  input  logic                         ahb_hsel,
  input  logic [31:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hresp,

  output logic                         link_rst_n,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  // Slices 0 to 3 sit on the horizontal arm, the rest beyond the corner station
  localparam int NEAR = 4;
  localparam int FAR  = SLICES - NEAR;

  // Stations in the stops, one bit a slice. The far slices have one cycle to spare in the
  // latency bounds, so slices 4 and 5 spend it on their commands and slices 6 and 7 on their
  // returns, which stop 6 registers once both have inserted.
  localparam logic [7:0] COMMAND_STATIONS = 8'b0011_1111;
  localparam logic [7:0] RETURN_STATIONS  = 8'b0100_0000;

  // Hub side of the trunk
  logic [3:0]          cmd_ready;
  logic [3:0]          ret_valid;
  logic [3:0][71:0]    ret_data;
  logic [3:0][SLICES-1:0] lane_select;
  logic [3:0][127:0]   lane_data;
  logic [3:0]          hub_hold;
  logic [SLICES-1:0]   credit_line;
  logic [4*SLICES-1:0] error_line;
  logic                reset_clear_n;
  logic                reset_trunk_n;

  // Stop and slice connections, indexed by slice. The hold output of the last stop has no
  // reader, and the last scan output of each arm is stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][3:0]                   hold_out;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [TOP_SCAN_CHAINS-1:2*SLICE_SCAN_CHAINS] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0][3:0]                   hold_in;
  logic [SLICES-1:0][3:0]                   stop_select;
  logic [SLICES-1:0][3:0]                   return_valid_in;
  logic [SLICES-1:0][3:0][71:0]             return_word_in;
  logic [SLICES-1:0][3:0]                   return_valid_out;
  logic [SLICES-1:0][3:0][71:0]             return_word_out;
  logic [SLICES-1:0]                        slice_reset_n;
  logic [SLICES-1:0]                        cmd_valid;
  logic [SLICES-1:0][127:0]                 cmd_data;
  logic [SLICES-1:0]                        cmd_credit;
  logic [SLICES-1:0][3:0]                   slice_ret_valid;
  logic [SLICES-1:0][23:0]                  slice_ret_tag;
  logic [SLICES-1:0][1:0]                   slice_ret_status;
  logic [SLICES-1:0][63:0]                  slice_ret_data;
  logic [SLICES-1:0]                        slice_ret_credit;
  logic [SLICES-1:0][3:0]                   slice_error;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_in;

  // Hub
  eru_hub #(
    .SLICES (SLICES)
  ) u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .cmd_valid     ({cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid}),
    .cmd_data      ({cmd3_data, cmd2_data, cmd1_data, cmd0_data}),
    .cmd_ready     (cmd_ready),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .lane_select   (lane_select),
    .lane_data     (lane_data),
    .return_valid  (return_valid_out[0]),
    .return_word   (return_word_out[0]),
    .hold          (hub_hold),
    .credit_line   (credit_line),
    .error_line    (error_line),
    .reset_clear_n (reset_clear_n),
    .reset_trunk_n (reset_trunk_n),
    .link_rst_n    (link_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  assign cmd0_ready = cmd_ready[0];
  assign cmd1_ready = cmd_ready[1];
  assign cmd2_ready = cmd_ready[2];
  assign cmd3_ready = cmd_ready[3];
  assign ret0_valid = ret_valid[0];
  assign ret1_valid = ret_valid[1];
  assign ret2_valid = ret_valid[2];
  assign ret3_valid = ret_valid[3];
  assign ret0_data  = ret_data[0];
  assign ret1_data  = ret_data[1];
  assign ret2_data  = ret_data[2];
  assign ret3_data  = ret_data[3];

  // Corner station
  logic              corner_reset_n;
  logic [3:0][FAR-1:0] far_select_in;
  logic [3:0][FAR-1:0] far_lane_select;
  logic [3:0][127:0] far_lane_data;
  logic [3:0]        far_hold;
  logic [3:0]        corner_return_valid;
  logic [3:0][71:0]  corner_return_word;
  logic [FAR-1:0]    far_credit;
  logic [4*FAR-1:0]  far_error;

  eru_corner #(
    .SLICES (SLICES)
  ) u_corner (
    .clk              (clk),
    .reset_clear_n    (reset_clear_n),
    .reset_in_n       (reset_trunk_n),
    .reset_out_n      (corner_reset_n),
    .lane_select_in   (far_select_in),
    .lane_data_in     (lane_data),
    .lane_select_out  (far_lane_select),
    .lane_data_out    (far_lane_data),
    .hold_in          (hold_out[NEAR-1]),
    .hold_out         (far_hold),
    .return_valid_in  (return_valid_out[NEAR]),
    .return_word_in   (return_word_out[NEAR]),
    .return_valid_out (corner_return_valid),
    .return_word_out  (corner_return_word),
    .credit_in        (cmd_credit[SLICES-1:NEAR]),
    .credit_out       (far_credit),
    .error_in         (slice_error[SLICES-1:NEAR]),
    .error_out        (far_error)
  );

  for (genvar p = 0; p < 4; p++) begin : g_far_select
    assign far_select_in[p] = lane_select[p][SLICES-1:NEAR];
  end

  // Trunk lines back to the hub
  assign credit_line = {far_credit, cmd_credit[NEAR-1:0]};
  assign error_line  = {far_error, slice_error[NEAR-1:0]};

  // Hold runs outward, returns run inward
  for (genvar s = 0; s < SLICES; s++) begin : g_chain
    if (s == 0) begin : g_hub_end
      assign hold_in[s] = hub_hold;
    end else if (s == NEAR) begin : g_corner_out
      assign hold_in[s] = far_hold;
    end else begin : g_hold
      assign hold_in[s] = hold_out[s-1];
    end

    if (s == NEAR - 1) begin : g_corner_in
      assign return_valid_in[s] = corner_return_valid;
      assign return_word_in[s]  = corner_return_word;
    end else if (s == SLICES - 1) begin : g_far_end
      assign return_valid_in[s] = 4'd0;
      assign return_word_in[s]  = '0;
    end else begin : g_return
      assign return_valid_in[s] = return_valid_out[s+1];
      assign return_word_in[s]  = return_word_out[s+1];
    end
  end

  // Scan chains: inputs 0 to 23 run through the horizontal arm from slice 0 outward, inputs
  // 24 to 47 through the vertical arm from the corner outward, and 48 to 51 are kept for the
  // hub, stops and corner. The chains are stitched to scan_out after synthesis.
  for (genvar s = 0; s < SLICES; s++) begin : g_scan
    if (s == 0) begin : g_near_first
      assign slice_scan_in[s] = scan_in[SLICE_SCAN_CHAINS-1:0];
    end else if (s == NEAR) begin : g_far_first
      assign slice_scan_in[s] = scan_in[2*SLICE_SCAN_CHAINS-1:SLICE_SCAN_CHAINS];
    end else begin : g_next
      assign slice_scan_in[s] = slice_scan_out[s-1];
    end
  end

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:2*SLICE_SCAN_CHAINS];
  assign scan_out    = '0;

  // Each stop sees one select bit of every lane
  for (genvar s = 0; s < SLICES; s++) begin : g_select
    for (genvar p = 0; p < 4; p++) begin : g_lane
      if (s < NEAR) begin : g_near
        assign stop_select[s][p] = lane_select[p][s];
      end else begin : g_far
        assign stop_select[s][p] = far_lane_select[p][s-NEAR];
      end
    end
  end

  // Stops and slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    eru_stop #(
      .RESET_STAGES    ((s < NEAR) ? 2 : 1),
      .COMMAND_STATION (COMMAND_STATIONS[s]),
      .RETURN_STATION  (RETURN_STATIONS[s])
    ) u_stop (
      .clk              (clk),
      .reset_clear_n    (reset_clear_n),
      .reset_in_n       ((s < NEAR) ? reset_trunk_n : corner_reset_n),
      .slice_reset_n    (slice_reset_n[s]),
      .lane_select      (stop_select[s]),
      .lane_data        ((s < NEAR) ? lane_data : far_lane_data),
      .slice_cmd_valid  (cmd_valid[s]),
      .slice_cmd_data   (cmd_data[s]),
      .slice_ret_valid  (slice_ret_valid[s]),
      .slice_ret_tag    (slice_ret_tag[s]),
      .slice_ret_status (slice_ret_status[s]),
      .slice_ret_data   (slice_ret_data[s]),
      .slice_ret_credit (slice_ret_credit[s]),
      .return_valid_in  (return_valid_in[s]),
      .return_word_in   (return_word_in[s]),
      .return_valid_out (return_valid_out[s]),
      .return_word_out  (return_word_out[s]),
      .hold_in          (hold_in[s]),
      .hold_out         (hold_out[s])
    );

    eru_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_reset_n[s]),
      .cmd_valid   (cmd_valid[s]),
      .cmd_data    (cmd_data[s]),
      .cmd_credit  (cmd_credit[s]),
      .ret_valid   (slice_ret_valid[s]),
      .ret_tag     (slice_ret_tag[s]),
      .ret_status  (slice_ret_status[s]),
      .ret_data    (slice_ret_data[s]),
      .ret_credit  (slice_ret_credit[s]),
      .err_event   (slice_error[s]),
      .nreq_valid  (nreq_valid[s]),
      .nreq_op     (nreq_op[3*s +: 3]),
      .nreq_data   (nreq_data[192*s +: 192]),
      .nreq_credit (nreq_credit[s]),
      .nrsp_valid  (nrsp_valid[s]),
      .nrsp_data   (nrsp_data[96*s +: 96]),
      .nrsp_credit (nrsp_credit[s]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (slice_scan_in[s]),
      .scan_out    (slice_scan_out[s])
    );
  end

  // The far stops' reset stages get the clear's release three cycles in the timing
  // constraints. That holds while the corner's reset output, their input, is still low
  // at the first two edges after the release.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) $rose(reset_clear_n) |-> !corner_reset_n);
  assert property (@(posedge clk)
    (reset_clear_n && $past(reset_clear_n) && !$past(reset_clear_n, 2)) |-> !corner_reset_n);
  /* verilator lint_on SYNCASYNCNET */

endmodule
