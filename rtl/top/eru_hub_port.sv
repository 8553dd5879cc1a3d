// Command port: a two-entry buffer, so that cmd_ready comes from a flop. Each entry keeps,
// beside the command, the few fields that the dispatch needs, decoded on the way in.
module eru_hub_port
  import eru_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ready_clear_n,
  input  logic         open,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [2:0]   head_slice,
  output logic         head_desc,
  output logic         head_reject,
  output logic         head_load
);

  // Input decode
  logic [3:0] opcode;
  logic [2:0] slice;
  logic       desc;
  logic       outside;

  assign opcode = cmd_data[CMD_OPCODE_LSB +: 4];
  assign slice  = cmd_data[CMD_EREG_LSB + 3 +: 3];
  assign desc   = (opcode == OP_DESC);

  if (SLICES < 8) begin : g_partial
    assign outside = (slice >= 3'(SLICES));
  end else begin : g_full
    assign outside = 1'b0;
  end

  // Entries
  logic [1:0][127:0] entry_data;
  logic [1:0][2:0]   entry_slice;
  logic [1:0]        entry_desc;
  logic [1:0]        entry_reject;
  logic [1:0]        entry_load;
  logic              read_pointer;
  logic              write_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;

  assign push = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer]   <= cmd_data;
      entry_slice[write_pointer]  <= slice;
      entry_desc[write_pointer]   <= desc;
      entry_reject[write_pointer] <= (opcode == OP_TCOPY) | (outside & ~desc);
      entry_load[write_pointer]   <= (opcode == OP_LOAD);
    end
  end

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
    end
  end

  // Ready falls as soon as the core reset is asserted, not at the next edge, since a core
  // reset abandons every command in flight. A fabric reset closes the port through open.
  always_ff @(posedge clk or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= reset_n & open & (count_next != 2'd2);
    end
  end

  // Head
  assign head_valid  = (count != 2'd0);
  assign head_data   = entry_data[read_pointer];
  assign head_slice  = entry_slice[read_pointer];
  assign head_desc   = entry_desc[read_pointer];
  assign head_reject = entry_reject[read_pointer];
  assign head_load   = entry_load[read_pointer];

  // Checks
  assert property (@(posedge clk) disable iff (!reset_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!reset_n) count != 2'd3);

endmodule
