// Command dispatch. Each slice has a credit counter and a round-robin arbiter over the four
// port heads, and lane p carries port p's commands only, so each port keeps its order to each
// slice. A DESC goes to all slices at once: one pointer picks it, every slice then keeps back
// its last credit until all of them hold one, and the DESC is sent as the only lane of its
// cycle. Rejected commands leave their port here without a lane, and a table copy word takes
// lane 0 ahead of everything else. Each lane register carries a one-hot select per slice in
// place of a destination number, so that a stop taps its lane without decoding it.
module eru_hub_dispatch
  import eru_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [3:0]               head_valid,
  input  logic [3:0][127:0]        head_data,
  input  logic [3:0][2:0]          head_slice,
  input  logic [3:0]               head_desc,
  input  logic [3:0]               head_reject,
  input  logic [3:0]               head_load,
  output logic [3:0]               pop,

  input  logic [SLICES-1:0]        credit_line,

  input  logic                     copy_valid,
  input  logic                     copy_epoch,
  input  logic [4:0]               copy_index,
  input  logic [27:0]              copy_entry,

  input  logic [3:0]               reject_busy,
  output logic [3:0]               reject_push,
  output logic [3:0][5:0]          reject_tag,
  output logic [31:0]              reject_event,

  output logic [3:0][SLICES-1:0]   lane_select,
  output logic [3:0][127:0]        lane_data
);

  // Credit returns, registered at the hub end of the trunk
  logic [SLICES-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= credit_line;
    end
  end

  // DESC selection
  logic [3:0] desc_candidate;
  logic [3:0] desc_pick;
  logic       desc_active;
  logic [1:0] desc_port;
  logic       desc_send;
  logic [3:0] desc_go;
  logic [SLICES-1:0] credit_any;
  logic [SLICES-1:0] credit_spare;

  assign desc_candidate = head_valid & head_desc & {4{~desc_active}};

  eru_hub_arbiter u_desc_pointer (
    .clk     (clk),
    .reset_n (reset_n),
    .request (desc_candidate),
    .grant   (desc_pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_active <= 1'b0;
      desc_port   <= 2'd0;
    end else if (desc_pick != 4'd0) begin
      desc_active <= 1'b1;
      desc_port   <= {desc_pick[3] | desc_pick[2], desc_pick[3] | desc_pick[1]};
    end else if (desc_send) begin
      desc_active <= 1'b0;
    end
  end

  assign desc_send = desc_active & (&credit_any) & ~copy_valid;

  for (genvar p = 0; p < 4; p++) begin : g_desc_go
    assign desc_go[p] = desc_send & (desc_port == 2'(p));
  end

  // Per-slice arbitration
  logic              lanes_free;
  logic [SLICES-1:0] slice_open;
  logic [SLICES-1:0][3:0] request;
  logic [SLICES-1:0][3:0] grant;
  logic [SLICES-1:0] granted;
  logic [3:0]        lane_grant;

  assign lanes_free = ~copy_valid & ~desc_send;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_open[s] = lanes_free & (desc_active ? credit_spare[s] : credit_any[s]);

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[s][p] = head_valid[p] & ~head_desc[p] & ~head_reject[p]
                           & (head_slice[p] == 3'(s)) & slice_open[s];
    end

    eru_hub_arbiter u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (request[s]),
      .grant   (grant[s])
    );

    assign granted[s] = |grant[s];
  end

  always_comb begin
    lane_grant = 4'd0;
    for (int s = 0; s < SLICES; s++) begin
      lane_grant = lane_grant | grant[s];
    end
  end

  // Credit counters
  logic [SLICES-1:0][3:0] credit;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_next = credit[s] + {3'd0, credit_return[s]} - {3'd0, granted[s] | desc_send};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[s]       <= 4'd8;
        credit_any[s]   <= 1'b1;
        credit_spare[s] <= 1'b1;
      end else begin
        credit[s]       <= credit_next;
        credit_any[s]   <= (credit_next != 4'd0);
        credit_spare[s] <= (credit_next > 4'd1);
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n) credit[s] <= 4'd8);
    assert property (@(posedge clk) disable iff (!reset_n) (granted[s] | desc_send) |-> credit[s] != 4'd0);
  end

  // Rejected commands
  logic [3:0] reject_pop;

  for (genvar p = 0; p < 4; p++) begin : g_reject
    logic rejected;

    assign rejected       = head_valid[p] & head_reject[p];
    assign reject_pop[p]  = rejected & (~head_load[p] | ~reject_busy[p]);
    assign reject_push[p] = rejected & head_load[p] & ~reject_busy[p];
    assign reject_tag[p]  = head_data[p][CMD_TAG_LSB +: 6];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_event <= 32'd0;
    end else begin
      reject_event <= 32'd0;
      for (int p = 0; p < 4; p++) begin
        if (reject_pop[p]) begin
          reject_event[4 * head_slice[p] + FAULT_COMMAND] <= 1'b1;
        end
      end
    end
  end

  assign pop = lane_grant | desc_go | reject_pop;

  // Lane registers. The slice learns the issuing port from bits [97:96], which are reserved
  // at the ports; a DESC keeps them, because they hold bits 33:32 of its base, and a DESC
  // makes no return.
  logic [3:0][125:0] lane_word;
  logic [3:0][1:0]   lane_field;
  logic [125:0]      copy_bits;

  // Bits [97:96] of a copy word are zero, the port field of lane 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]      copy_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    copy_word                      = 128'd0;
    copy_word[CMD_OPCODE_LSB +: 4] = OP_TCOPY;
    copy_word[COPY_EPOCH_BIT]      = copy_epoch;
    copy_word[COPY_INDEX_LSB +: 5] = copy_index;
    copy_word[27:0]                = copy_entry;
  end

  assign copy_bits = {copy_word[127:CMD_PORT_LSB+2], copy_word[CMD_PORT_LSB-1:0]};

  // A DESC or a copy word goes to every slice
  logic [3:0] to_all;

  assign to_all = desc_go | {3'd0, copy_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_select <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < SLICES; s++) begin
          lane_select[p][s] <= grant[s][p] | to_all[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_word[0] <= copy_valid ? copy_bits : {head_data[0][127:CMD_PORT_LSB+2], head_data[0][CMD_PORT_LSB-1:0]};
    for (int p = 1; p < 4; p++) begin
      lane_word[p] <= {head_data[p][127:CMD_PORT_LSB+2], head_data[p][CMD_PORT_LSB-1:0]};
    end
    for (int p = 0; p < 4; p++) begin
      lane_field[p] <= desc_go[p] ? head_data[p][CMD_PORT_LSB +: 2] : 2'(p);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane_data
    assign lane_data[p] = {lane_word[p][125:CMD_PORT_LSB], lane_field[p], lane_word[p][CMD_PORT_LSB-1:0]};
  end

  // Checks
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    logic [3:0] to_slice;

    for (genvar p = 0; p < 4; p++) begin : g_lane
      assign to_slice[p] = lane_select[p][s];
    end

    assert property (@(posedge clk) disable iff (!reset_n) $onehot0(to_slice));
  end

  for (genvar p = 0; p < 4; p++) begin : g_alone
    logic [3:0] others;

    for (genvar q = 0; q < 4; q++) begin : g_other
      assign others[q] = (q != p) && (lane_select[q] != '0);
    end

    assert property (@(posedge clk) disable iff (!reset_n) (&lane_select[p]) |-> (others == 4'd0));
  end

endmodule
