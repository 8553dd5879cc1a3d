// Reset delay stages, cleared at once and released one stage a cycle
module eru_reset_pipe #(
  parameter int STAGES     = 1,
  parameter bit INPUT_HIGH = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES:0] chain;

  assign chain[0] = reset_in_n;

  // A stage whose input is still low when the clear is released stays low, so of all
  // the stages in the unit only the hub's first needs its clear release timed.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        chain[i+1] <= 1'b0;
      end else begin
        chain[i+1] <= chain[i];
      end
    end
  end

  assign reset_out_n = chain[STAGES];

  // The SDC gives the clear's release two cycles into every stage but the hub's first
  // (INPUT_HIGH), which holds only while each such stage sees a low input at the first
  // edge after the release.
  for (genvar i = 0; i < STAGES; i++) begin : g_check
    if (i > 0 || !INPUT_HIGH) begin : g_low
      /* verilator lint_off SYNCASYNCNET */
      assert property (@(posedge clk) $rose(clear_n) |-> !chain[i]);
      /* verilator lint_on SYNCASYNCNET */
    end
  end

endmodule
