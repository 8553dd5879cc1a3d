// Copy of the eight centrifuge descriptors
module eru_slice_descriptors (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_en,
  input  logic [2:0]  write_index,
  input  logic [63:0] write_mask,
  input  logic [39:0] write_base,

  input  logic [2:0]  read_index,
  output logic [63:0] read_mask,
  output logic [39:0] read_base
);

  logic [7:0][63:0] mask_q;
  logic [7:0][39:0] base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      base_q <= '0;
    end else if (write_en) begin
      mask_q[write_index] <= write_mask;
      base_q[write_index] <= write_base;
    end
  end

  assign read_mask = mask_q[read_index];
  assign read_base = base_q[read_index];

endmodule
