// Corner station: every trunk line is registered once where the trunk turns north. Only the
// far slices' lane selects go on.
module eru_corner #(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        reset_clear_n,
  input  logic                        reset_in_n,
  output logic                        reset_out_n,

  input  logic [3:0][SLICES-5:0]      lane_select_in,
  input  logic [3:0][127:0]           lane_data_in,
  output logic [3:0][SLICES-5:0]      lane_select_out,
  output logic [3:0][127:0]           lane_data_out,

  input  logic [3:0]                  hold_in,
  output logic [3:0]                  hold_out,

  input  logic [3:0]                  return_valid_in,
  input  logic [3:0][71:0]            return_word_in,
  output logic [3:0]                  return_valid_out,
  output logic [3:0][71:0]            return_word_out,

  input  logic [SLICES-5:0]           credit_in,
  output logic [SLICES-5:0]           credit_out,
  input  logic [4*(SLICES-4)-1:0]     error_in,
  output logic [4*(SLICES-4)-1:0]     error_out
);

  eru_reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk         (clk),
    .clear_n     (reset_clear_n),
    .reset_in_n  (reset_in_n),
    .reset_out_n (reset_out_n)
  );

  // The selects and valid bits need no reset: every source of this station is held in reset
  // for longer than the one cycle it takes to flush.
  always_ff @(posedge clk) begin
    lane_select_out  <= lane_select_in;
    lane_data_out    <= lane_data_in;
    hold_out         <= hold_in;
    return_valid_out <= return_valid_in;
    return_word_out  <= return_word_in;
    credit_out       <= credit_in;
    error_out        <= error_in;
  end

endmodule
