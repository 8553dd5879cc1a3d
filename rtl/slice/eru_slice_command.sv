// Command input register, table copy decode, command FIFO and dispatch register
//
// Every command word is registered at the slice boundary. A table copy is
// handed to the translation table from that register and goes no further.
// Other commands go into the dispatch register (D) directly when the FIFO is
// empty, or queue in the 8-entry FIFO. A credit is returned for each command
// that enters D.
module eru_slice_command
  import eru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_credit,

  // table copy
  output logic         copy_valid,
  output logic         copy_epoch,
  output logic [4:0]   copy_index,
  output logic [27:0]  copy_entry,

  // dispatch register, and the block of the command that enters it next
  input  logic         d_done,
  output logic         d_load,
  output logic [5:0]   d_next_block,
  output logic         d_valid,
  output logic [3:0]   d_opcode,
  output logic [2:0]   d_desc,
  output logic [8:0]   d_reg,
  output logic [5:0]   d_tag,
  output logic [1:0]   d_port,
  output logic [31:0]  d_stride,
  output logic [39:0]  d_base,
  output logic [63:0]  d_operand
);

  // FIFO entry layout, with bits [108:0] as in the command word
  localparam int ENTRY_BITS       = 125;
  localparam int ENTRY_OPCODE_LSB = 121;
  localparam int ENTRY_DESC_LSB   = 118;
  localparam int ENTRY_REG_LSB    = 109;

  logic unused;
  assign unused = ^cmd_data[CMD_EREG_LSB + 3 +: 3];

  // Input register, in the layout of a FIFO entry: opcode, desc, local
  // register, bits [108:64], operand. The slice field e[5:3] is not kept.
  logic                  in_valid_q;
  logic [ENTRY_BITS-1:0] in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= {cmd_data[CMD_OPCODE_LSB +: 4],
                 cmd_data[CMD_DESC_LSB +: 3],
                 cmd_data[CMD_EREG_LSB + 6 +: 6],
                 cmd_data[CMD_EREG_LSB +: 3],
                 cmd_data[108:64],
                 cmd_data[CMD_OPERAND_LSB +: 64]};
  end

  wire in_is_copy = in_entry[ENTRY_OPCODE_LSB +: 4] == OP_TCOPY;
  wire in_command = in_valid_q & ~in_is_copy;

  assign copy_valid = in_valid_q & in_is_copy;
  assign copy_epoch = in_entry[ENTRY_DESC_LSB + COPY_EPOCH_BIT - CMD_DESC_LSB];
  assign copy_index = in_entry[COPY_INDEX_LSB +: 5];
  assign copy_entry = in_entry[27:0];

  // FIFO
  logic [ENTRY_BITS-1:0] fifo_q [8];
  logic [2:0]            fifo_head_q;
  logic [2:0]            fifo_tail_q;
  logic [3:0]            fifo_count_q;

  wire fifo_nonempty = fifo_count_q != 4'd0;
  wire d_take        = ~d_valid | d_done;
  wire fifo_pop      = d_take & fifo_nonempty;
  wire fifo_push     = in_command & (fifo_nonempty | ~d_take);
  assign d_load      = d_take & (fifo_nonempty | in_command);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q + 3'd1;
      end
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // The tail entry is free whenever a command arrives (credits), so it is
  // written whether or not the command goes straight to D.
  always_ff @(posedge clk) begin
    if (in_command) begin
      fifo_q[fifo_tail_q] <= in_entry;
    end
  end

  // Dispatch register
  logic [ENTRY_BITS-1:0] d_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_take) begin
      d_valid <= fifo_nonempty | in_command;
    end
  end

  wire [ENTRY_BITS-1:0] next_entry = fifo_nonempty ? fifo_q[fifo_head_q] : in_entry;

  // Block of the FIFO head, kept in a register of its own for the state
  // read ahead of D
  logic [5:0] head_block_q;

  wire [2:0] fifo_second = fifo_head_q + 3'd1;

  always_ff @(posedge clk) begin
    if (fifo_pop && fifo_count_q > 4'd1) begin
      head_block_q <= fifo_q[fifo_second][ENTRY_REG_LSB + 3 +: 6];
    end else if (fifo_push && (fifo_count_q == {3'd0, fifo_pop})) begin
      head_block_q <= in_entry[ENTRY_REG_LSB + 3 +: 6];
    end
  end

  assign d_next_block = fifo_nonempty ? head_block_q : in_entry[ENTRY_REG_LSB + 3 +: 6];

  always_ff @(posedge clk) begin
    if (d_load) begin
      d_entry_q <= next_entry;
    end
  end

  assign d_opcode  = d_entry_q[ENTRY_OPCODE_LSB +: 4];
  assign d_desc    = d_entry_q[ENTRY_DESC_LSB +: 3];
  assign d_reg     = d_entry_q[ENTRY_REG_LSB +: 9];
  assign d_tag     = d_entry_q[CMD_TAG_LSB +: 6];
  assign d_port    = d_entry_q[CMD_PORT_LSB +: 2];
  assign d_stride  = d_entry_q[CMD_STRIDE_LSB +: 32];
  assign d_base    = d_entry_q[CMD_BASE_LSB +: 40];
  assign d_operand = d_entry_q[CMD_OPERAND_LSB +: 64];

  // Credit, one per command entering D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= d_load;
    end
  end

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_head_block: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fifo_nonempty |-> head_block_q == fifo_q[fifo_head_q][ENTRY_REG_LSB + 3 +: 6]);

  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fifo_push |-> (fifo_count_q != 4'd8 || fifo_pop));

endmodule
