// Return ports. Each return lane from the trunk is registered onto its port, and a LOAD that the
// hub rejected is returned in a cycle where its lane brings nothing. An empty lane slot carries
// zero data, so the rejected return is merged with an OR on its status and tag bits only.
module eru_hub_return
  import eru_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            valid_clear_n,

  input  logic [3:0]      lane_valid,
  input  logic [3:0][71:0] lane_word,

  input  logic [3:0]      reject_push,
  input  logic [3:0][5:0] reject_tag,
  output logic [3:0]      reject_busy,
  output logic [3:0]      hold,

  output logic [3:0]      ret_valid,
  output logic [3:0][71:0] ret_data
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       pending;
    logic [5:0] tag;
    logic [3:0] wait_count;
    logic       fire;

    assign fire = pending & ~lane_valid[p];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending    <= 1'b0;
        wait_count <= 4'd0;
        hold[p]    <= 1'b0;
      end else begin
        pending    <= (pending & ~fire) | reject_push[p];
        if (~pending | fire) begin
          wait_count <= 4'd0;
        end else if (wait_count != 4'd8) begin
          wait_count <= wait_count + 4'd1;
        end
        hold[p] <= pending & ~fire & (wait_count == 4'd8);
      end
    end

    // The return port goes quiet as soon as the core reset is asserted
    always_ff @(posedge clk or negedge valid_clear_n) begin
      if (!valid_clear_n) begin
        ret_valid[p] <= 1'b0;
      end else begin
        ret_valid[p] <= reset_n & (lane_valid[p] | pending);
      end
    end

    always_ff @(posedge clk) begin
      if (reject_push[p]) begin
        tag <= reject_tag[p];
      end
      ret_data[p][71:64] <= lane_word[p][71:64] | ({8{fire}} & {RET_REJECTED, tag});
      ret_data[p][63:0]  <= lane_word[p][63:0];
    end

    assign reject_busy[p] = pending;

    assert property (@(posedge clk) disable iff (!reset_n) reject_push[p] |-> ~pending);
    assert property (@(posedge clk) disable iff (!reset_n) ~lane_valid[p] |-> (lane_word[p] == 72'd0));
  end

endmodule
