// Sticky fault bits of ERR_STATUS
module eru_hub_errors #(
  parameter int SLICES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [4*SLICES-1:0]   error_line,
  input  logic [31:0]           hub_event,
  input  logic                  clear_valid,
  input  logic [31:0]           clear_mask,
  output logic [31:0]           sticky
);

  // Fault pulses, registered at the hub end of the trunk
  logic [4*SLICES-1:0] error_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_event <= '0;
      sticky      <= 32'd0;
    end else begin
      error_event <= error_line;
      sticky      <= (sticky & ~({32{clear_valid}} & clear_mask)) | 32'(error_event) | hub_event;
    end
  end

endmodule
