// Round-robin choice of one of four requests, starting after the last one granted
module eru_hub_arbiter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  // Ports still eligible in this round
  logic [3:0] eligible;
  logic [3:0] masked;

  assign masked = request & eligible;
  assign grant  = (masked != 4'd0) ? (masked & (~masked + 4'd1)) : (request & (~request + 4'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= 4'b1111;
    end else if (grant != 4'd0) begin
      eligible <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(grant));

endmodule
