// Translation table copy and current epoch, written by table copies
module eru_slice_translation (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        copy_valid,
  input  logic        copy_epoch,
  input  logic [4:0]  copy_index,
  input  logic [27:0] copy_entry,

  output logic        epoch,

  input  logic [4:0]  read_index,
  output logic        read_valid,
  output logic [15:0] read_node_base,
  output logic [10:0] read_limit
);

  logic [31:0][27:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      epoch   <= 1'b0;
    end else if (copy_valid) begin
      entry_q[copy_index] <= copy_entry;
      epoch               <= copy_epoch;
    end
  end

  assign read_valid     = entry_q[read_index][27];
  assign read_node_base = entry_q[read_index][26:11];
  assign read_limit     = entry_q[read_index][10:0];

endmodule
