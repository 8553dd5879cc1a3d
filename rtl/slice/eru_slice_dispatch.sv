// Dispatch stage (D) and load stage (X) of the E-register pipeline
//
// D completes one command a cycle, in order, or holds it and with it every
// later command. It sees a fill event of its own cycle as done, writes STOREs
// into the macros, empties the registers of remote operations and passes
// LOADs to X. X returns a hit from the macro read, or from the fill data that
// D caught when a fill wrote the row in the cycle of the read.
module eru_slice_dispatch
  import eru_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             clear_active,

  // command in D
  input  logic             d_valid,
  input  logic [3:0]       d_opcode,
  input  logic [8:0]       d_reg,
  input  logic [5:0]       d_tag,
  input  logic [1:0]       d_port,
  input  logic [63:0]      d_operand,
  output logic             d_done,

  // state of the block
  input  logic [7:0]       block_full,
  input  logic [7:0]       block_error,
  output logic             empty_en,
  output logic [7:0]       empty_mask,
  output logic             store_en,

  // fill event in F
  input  logic             fill_event,
  input  logic [8:0]       fill_reg,
  input  logic             fill_error,
  input  logic             fill_write,
  input  logic [63:0]      fill_data,
  input  logic             ack_hazard,

  // macro ports
  output logic             load_read_en,
  input  logic             load_read_grant,
  input  logic             store_bank_free,
  input  logic [3:0][63:0] read_data,

  // resources
  input  logic             waiters_free_one,
  input  logic             waiters_free_two,
  input  logic [2:0]       return_count,
  input  logic             issue_room,
  input  logic             issue_empty,
  input  logic             cas_hazard,

  // issue queue push
  output logic             issue_push,
  output logic             issue_write,
  output logic [2:0]       issue_op,
  output logic             issue_vector,

  // descriptor write
  output logic             desc_write,

  output logic             bad_command,

  // load stage
  output logic             x_hit,
  output logic             x_miss,
  output logic [8:0]       x_reg,
  output logic [1:0]       x_port,
  output logic [5:0]       x_tag,
  output logic             x_error,
  output logic [63:0]      x_data
);

  // Opcode decode
  wire is_load   = d_opcode == OP_LOAD;
  wire is_store  = d_opcode == OP_STORE;
  wire is_single = (d_opcode == OP_GET) | (d_opcode == OP_PUT)
                 | (d_opcode == OP_FADD) | (d_opcode == OP_SWAP);
  wire is_cas    = d_opcode == OP_CAS;
  wire is_vector = (d_opcode == OP_VGET) | (d_opcode == OP_VPUT);
  wire is_desc   = d_opcode == OP_DESC;

  wire [2:0] index = d_reg[2:0];

  wire bad_form = (d_opcode > OP_DESC) | (is_vector & (index != 3'd0));

  // DESC mask weight, counted over two cycles while the DESC waits in D
  logic [7:0][3:0] byte_ones_q;
  logic            heavy_q;
  logic [1:0]      desc_age_q;
  logic [7:0][3:0] byte_ones_d;

  always_comb begin
    logic [7:0][3:0] ones;
    for (int g = 0; g < 8; g++) begin
      ones[g] = '0;
      for (int i = 0; i < 8; i++) begin
        ones[g] = ones[g] + {3'd0, d_operand[8*g+i]};
      end
    end
    byte_ones_d = ones;
  end

  wire [6:0] mask_ones = (({3'd0, byte_ones_q[0]} + {3'd0, byte_ones_q[1]})
                        + ({3'd0, byte_ones_q[2]} + {3'd0, byte_ones_q[3]}))
                       + (({3'd0, byte_ones_q[4]} + {3'd0, byte_ones_q[5]})
                        + ({3'd0, byte_ones_q[6]} + {3'd0, byte_ones_q[7]}));

  always_ff @(posedge clk) begin
    byte_ones_q <= byte_ones_d;
    heavy_q     <= mask_ones > 7'd16;
  end

  wire desc_counted = desc_age_q == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_age_q <= '0;
    end else if (d_valid && is_desc && !d_done) begin
      desc_age_q <= desc_counted ? desc_age_q : desc_age_q + 2'd1;
    end else begin
      desc_age_q <= '0;
    end
  end

  wire bad = bad_form | (is_desc & desc_counted & heavy_q);

  // State read, with a fill event of this cycle taken as done
  wire       fill_in_block = fill_event & (fill_reg[8:3] == d_reg[8:3]);
  wire [7:0] fill_bit      = 8'd1 << fill_reg[2:0];

  logic [7:0] full;
  logic [7:0] error;

  always_comb begin
    full  = block_full;
    error = block_error;
    if (fill_in_block) begin
      full  = full | fill_bit;
      error = (error & ~fill_bit) | (fill_error ? fill_bit : 8'd0);
    end
  end

  wire reg_full  = full[index];
  wire pair_full = full[index ^ 3'd1];
  wire all_full  = &full;
  wire reg_error = error[index];

  // Completion
  wire waiter_room = x_miss ? waiters_free_two : waiters_free_one;
  wire return_room = return_count <= 3'd1;
  wire load_ok     = load_read_grant & return_room & (reg_full | waiter_room);
  wire store_ok    = reg_full & store_bank_free & ~cas_hazard & ~ack_hazard;

  logic ready;

  always_comb begin
    if (bad) begin
      ready = 1'b1;
    end else if (is_load) begin
      ready = load_ok;
    end else if (is_store) begin
      ready = store_ok;
    end else if (is_single) begin
      ready = reg_full & issue_room;
    end else if (is_cas) begin
      ready = reg_full & pair_full & issue_room;
    end else if (is_vector) begin
      ready = all_full & issue_room;
    end else begin
      ready = desc_counted & issue_empty;
    end
  end

  wire d_active = d_valid & ~clear_active;

  assign d_done = d_active & ready;

  // Effects
  assign load_read_en = d_active & is_load;
  assign store_en     = d_active & is_store & store_ok;
  assign empty_en     = d_done & ~bad & (is_single | is_cas | is_vector);
  assign empty_mask   = is_vector ? 8'hff : (8'd1 << index);
  assign issue_push   = empty_en;
  assign issue_write  = d_valid & (is_single | is_cas | is_vector) & issue_room;
  assign issue_vector = is_vector;
  assign desc_write   = d_active & is_desc & desc_counted & ~heavy_q & issue_empty;
  assign bad_command  = d_done & bad;

  always_comb begin
    case (d_opcode)
      OP_PUT, OP_VPUT: issue_op = NET_WRITE;
      OP_FADD:         issue_op = NET_FADD;
      OP_SWAP:         issue_op = NET_SWAP;
      OP_CAS:          issue_op = NET_CAS;
      default:         issue_op = NET_READ;
    endcase
  end

  // Load stage
  logic        x_valid_q;
  logic        x_full_q;
  logic        x_error_q;
  logic        x_bypass_q;
  logic [63:0] x_bypass_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
    end else begin
      x_valid_q <= d_done & is_load;
    end
  end

  // Loaded whenever D holds a LOAD, as X never needs them a second cycle
  always_ff @(posedge clk) begin
    if (load_read_en) begin
      x_full_q        <= reg_full;
      x_error_q       <= reg_error;
      x_bypass_q      <= fill_write & (fill_reg == d_reg);
      x_bypass_data_q <= fill_data;
      x_reg           <= d_reg;
      x_port          <= d_port;
      x_tag           <= d_tag;
    end
  end

  assign x_hit    = x_valid_q & x_full_q;
  assign x_miss   = x_valid_q & ~x_full_q;
  assign x_error  = x_error_q;

  always_comb begin
    if (x_error_q) begin
      x_data = '0;
    end else if (x_bypass_q) begin
      x_data = x_bypass_data_q;
    end else begin
      x_data = read_data[x_reg[1:0]];
    end
  end

endmodule
