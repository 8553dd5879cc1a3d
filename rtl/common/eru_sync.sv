// Two-stage synchronizer for one level signal
module eru_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   CLEARED     = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Without CLEARED the clear is tied off, and synthesis keeps plain flops
  logic clear_n;
  logic meta;

  assign clear_n = CLEARED ? rst_n : 1'b1;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
