// Bus stop beside one slice. The command side hands the slice the lane whose registered select
// names this slice. The return side inserts the slice's returns into the free slots of the
// return lanes of their ports, straight from the slice while its two-entry buffer is empty and
// from the buffer otherwise. A return that has waited 8 cycles raises hold on the lanes it
// still needs, which keeps the stops farther out from inserting there. A command station
// registers what goes to the slice, and a return station registers the lanes after the insert.
module eru_stop
  import eru_pkg::*;
#(
  parameter int RESET_STAGES    = 1,
  parameter bit COMMAND_STATION = 1'b0,
  parameter bit RETURN_STATION  = 1'b0
) (
  input  logic             clk,
  input  logic             reset_clear_n,
  input  logic             reset_in_n,
  output logic             slice_reset_n,

  input  logic [3:0]       lane_select,
  input  logic [3:0][127:0] lane_data,

  output logic             slice_cmd_valid,
  output logic [127:0]     slice_cmd_data,
  input  logic [3:0]       slice_ret_valid,
  input  logic [23:0]      slice_ret_tag,
  input  logic [1:0]       slice_ret_status,
  input  logic [63:0]      slice_ret_data,
  output logic             slice_ret_credit,

  input  logic [3:0]       return_valid_in,
  input  logic [3:0][71:0] return_word_in,
  output logic [3:0]       return_valid_out,
  output logic [3:0][71:0] return_word_out,

  input  logic [3:0]       hold_in,
  output logic [3:0]       hold_out
);

  // Reset stages
  eru_reset_pipe #(
    .STAGES (RESET_STAGES)
  ) u_reset_pipe (
    .clk         (clk),
    .clear_n     (reset_clear_n),
    .reset_in_n  (reset_in_n),
    .reset_out_n (slice_reset_n)
  );

  // Lane tap
  logic         tap_valid;
  logic [127:0] tap_data;

  always_comb begin
    tap_data = 128'd0;
    for (int l = 0; l < 4; l++) begin
      tap_data = tap_data | ({128{lane_select[l]}} & lane_data[l]);
    end
  end

  assign tap_valid = |lane_select;

  // Command station
  if (COMMAND_STATION) begin : g_command_station
    always_ff @(posedge clk) begin
      if (!slice_reset_n) begin
        slice_cmd_valid <= 1'b0;
      end else begin
        slice_cmd_valid <= tap_valid;
      end
    end

    always_ff @(posedge clk) begin
      slice_cmd_data <= tap_data;
    end
  end else begin : g_command_tap
    assign slice_cmd_valid = tap_valid;
    assign slice_cmd_data  = tap_data;
  end

  // Return buffer. The masks of the head entry and the entry behind it are kept in their own
  // registers, so that what the stop wants to insert is ready early in the cycle; the words
  // stay in two slots, and read_pointer names the head's slot.
  logic [3:0]       head_mask_q;
  logic [3:0]       second_mask_q;
  logic [1:0][1:0]  slot_status;
  logic [1:0][23:0] slot_tag;
  logic [1:0][63:0] slot_data;
  logic             read_pointer;
  logic             write_pointer;
  logic             empty;
  logic             arrival;

  assign empty         = (head_mask_q == 4'd0);
  assign arrival       = (slice_ret_valid != 4'd0);
  assign write_pointer = empty ? read_pointer : ~read_pointer;

  always_ff @(posedge clk) begin
    if (arrival) begin
      slot_status[write_pointer] <= slice_ret_status;
      slot_tag[write_pointer]    <= slice_ret_tag;
      slot_data[write_pointer]   <= slice_ret_data;
    end
  end

  // Head, straight from the slice while the buffer is empty
  logic [3:0]  head_mask;
  logic [1:0]  head_status;
  logic [23:0] head_tag;
  logic [63:0] head_data;

  assign head_mask   = head_mask_q | ({4{empty}} & slice_ret_valid);
  assign head_status = empty ? slice_ret_status : slot_status[read_pointer];
  assign head_tag    = empty ? slice_ret_tag    : slot_tag[read_pointer];
  assign head_data   = empty ? slice_ret_data   : slot_data[read_pointer];

  // Insert. An empty lane slot carries zero data, so a lane's word passes through an OR and
  // only the stop's own word waits for the slot's valid bit.
  logic [3:0]       hold_seen;
  logic [3:0]       want;
  logic [3:0]       remaining;
  logic             leave;
  logic [3:0]       lane_valid;
  logic [3:0][71:0] lane_word;

  assign want = head_mask & ~hold_seen;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [71:0] own_word;

    assign own_word = {72{want[p]}} & {head_status, head_tag[6*p +: 6], head_data};

    assign lane_valid[p] = return_valid_in[p] | want[p];
    assign lane_word[p]  = return_word_in[p] | ({72{~return_valid_in[p]}} & own_word);
    assign remaining[p]  = head_mask[p] & (hold_seen[p] | return_valid_in[p]);
  end

  assign leave = (head_mask != 4'd0) & (remaining == 4'd0);

  // Return station. Only the valid bits are cleared. While this stop and the stops beyond it
  // are in reset nothing is inserted, so the station loads zero words every cycle of the
  // reset and an empty slot still leaves it with zero data.
  if (RETURN_STATION) begin : g_return_station
    always_ff @(posedge clk) begin
      if (!slice_reset_n) begin
        return_valid_out <= 4'd0;
      end else begin
        return_valid_out <= lane_valid;
      end
    end

    always_ff @(posedge clk) begin
      return_word_out <= lane_word;
    end
  end else begin : g_return_pass
    assign return_valid_out = lane_valid;
    assign return_word_out  = lane_word;
  end

  // Buffer state
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!slice_reset_n) begin
      head_mask_q      <= 4'd0;
      second_mask_q    <= 4'd0;
      read_pointer     <= 1'b0;
      slice_ret_credit <= 1'b0;
      hold_seen        <= 4'd0;
      wait_count       <= 4'd0;
    end else begin
      hold_seen        <= hold_in;
      slice_ret_credit <= leave;
      if (empty) begin
        head_mask_q <= remaining;
      end else if (leave) begin
        head_mask_q   <= second_mask_q | slice_ret_valid;
        second_mask_q <= 4'd0;
        read_pointer  <= ~read_pointer;
      end else begin
        head_mask_q   <= remaining;
        second_mask_q <= second_mask_q | slice_ret_valid;
      end
      if (empty | leave) begin
        wait_count <= 4'd0;
      end else if (wait_count != 4'd8) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // Hold toward the stops farther out
  assign hold_out = hold_seen | ({4{wait_count == 4'd8}} & head_mask_q);

  // Checks
  assert property (@(posedge clk) disable iff (!slice_reset_n) arrival |-> (second_mask_q == 4'd0));
  assert property (@(posedge clk) disable iff (!slice_reset_n) (empty & ~arrival) |-> (lane_word == return_word_in));
  assert property (@(posedge clk) disable iff (!slice_reset_n) $onehot0(lane_select));

endmodule
