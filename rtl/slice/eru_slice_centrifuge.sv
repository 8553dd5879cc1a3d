// Centrifuge and translation pipeline (C1, C2, up to the C3 register)
//
// In the launch cycle we count the mask's ones in the bytes below each byte.
// C1 adds the ones below each bit within its byte and gathers the index, so
// that a bit with s ones below it moves down by s into the offset where the
// mask is 0, and goes to vnode[s] where the mask is 1. C2 checks the range
// and the translation entry, and C3 forms the address and the node. Nothing
// here stalls, because V launches only what the queues after C3 can take.
module eru_slice_centrifuge
  import eru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // element from V
  input  logic        launch,
  input  logic [2:0]  launch_op,
  input  logic [8:0]  launch_reg,
  input  logic [63:0] launch_index,
  input  logic [63:0] launch_mask,
  input  logic [39:0] launch_base,

  // translation table
  output logic [4:0]  table_index,
  input  logic        table_valid,
  input  logic [15:0] table_node_base,
  input  logic [10:0] table_limit,

  // operand read in C2
  output logic        operand_read_en,
  output logic        operand_read_pair,
  output logic [8:0]  operand_read_reg,

  // C3
  output logic        c1_valid,
  output logic        c2_valid,
  output logic        c3_valid,
  output logic [2:0]  c3_op,
  output logic [8:0]  c3_reg,
  output logic [15:0] c3_node,
  output logic [39:0] c3_offset,
  output logic        c3_range_fault,
  output logic        c3_translation_fault,

  // STORE against a CAS pair not read yet
  input  logic [8:0]  store_reg,
  output logic        cas_hazard
);

  // Ones in each byte of the mask, for the counts of the bytes below
  logic [6:0][3:0] byte_ones;
  logic [7:2][4:0] bytes_below;

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      byte_ones[g] = '0;
      for (int j = 0; j < 8; j++) begin
        byte_ones[g] = byte_ones[g] + {3'd0, launch_mask[8*g+j]};
      end
    end
  end

  // Masks have at most 16 ones (DESC check), so five bits hold every count
  logic [4:0] ones_01;
  logic [4:0] ones_23;
  logic [4:0] ones_45;
  logic [4:0] ones_0123;

  always_comb begin
    ones_01        = {1'b0, byte_ones[0]} + {1'b0, byte_ones[1]};
    ones_23        = {1'b0, byte_ones[2]} + {1'b0, byte_ones[3]};
    ones_45        = {1'b0, byte_ones[4]} + {1'b0, byte_ones[5]};
    ones_0123      = ones_01 + ones_23;
    bytes_below[2] = ones_01;
    bytes_below[3] = ones_01 + {1'b0, byte_ones[2]};
    bytes_below[4] = ones_0123;
    bytes_below[5] = ones_0123 + {1'b0, byte_ones[4]};
    bytes_below[6] = ones_0123 + ones_45;
    bytes_below[7] = ones_0123 + (ones_45 + {1'b0, byte_ones[6]});
  end

  // C1 register
  logic [2:0]       c1_op_q;
  logic [8:0]       c1_reg_q;
  logic [63:0]      c1_index_q;
  logic [63:0]      c1_mask_q;
  logic [39:0]      c1_base_q;
  logic [3:0]       c1_byte0_ones_q;
  logic [7:2][4:0]  c1_bytes_below_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      c1_op_q          <= launch_op;
      c1_reg_q         <= launch_reg;
      c1_index_q       <= launch_index;
      c1_mask_q        <= launch_mask;
      c1_base_q        <= launch_base;
      c1_byte0_ones_q  <= byte_ones[0];
      c1_bytes_below_q <= bytes_below[7:2];
    end
  end

  // Ones below each bit, from the bytes below and the bits below in its byte
  logic [63:0][16:0] at_count;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [2:0] in_byte;
      logic [4:0] below;
      in_byte = '0;
      for (int j = 0; j < 8; j++) begin
        if (g == 0) begin
          below = {2'd0, in_byte};
        end else if (g == 1) begin
          below = {1'b0, c1_byte0_ones_q} + {2'd0, in_byte};
        end else begin
          below = c1_bytes_below_q[g] + {2'd0, in_byte};
        end
        for (int s = 0; s < 17; s++) begin
          at_count[8*g+j][s] = below == s[4:0];
        end
        in_byte = in_byte + {2'd0, c1_mask_q[8*g+j]};
      end
    end
  end

  logic [63:0] offset;
  logic [15:0] vnode;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      offset[i] = 1'b0;
      for (int s = 0; s < 17; s++) begin
        if (i + s < 64) begin
          offset[i] = offset[i] | (c1_index_q[i+s] & ~c1_mask_q[i+s] & at_count[i+s][s]);
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      vnode[j] = 1'b0;
      for (int p = j; p < 64; p++) begin
        vnode[j] = vnode[j] | (c1_index_q[p] & c1_mask_q[p] & at_count[p][j]);
      end
    end
  end

  // C2 register
  logic [2:0]  c2_op_q;
  logic [8:0]  c2_reg_q;
  logic [63:0] c2_offset_q;
  logic [15:0] c2_vnode_q;
  logic [39:0] c2_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_op_q     <= c1_op_q;
      c2_reg_q    <= c1_reg_q;
      c2_offset_q <= offset;
      c2_vnode_q  <= vnode;
      c2_base_q   <= c1_base_q;
    end
  end

  // Range and translation checks. The address carries out of 40 bits
  // exactly when the offset exceeds the base's complement, so C2 adds only
  // the low half of the address and leaves the high half and the node to C3.
  wire range_fault = (|c2_offset_q[63:40]) | (c2_offset_q[39:0] > ~c2_base_q);

  wire [20:0] address_low = {1'b0, c2_offset_q[19:0]} + {1'b0, c2_base_q[19:0]};

  assign table_index = c2_vnode_q[15:11];

  wire translation_fault = ~table_valid | (c2_vnode_q[10:0] > table_limit);

  assign operand_read_en   = c2_valid & (c2_op_q != NET_READ);
  assign operand_read_pair = c2_op_q == NET_CAS;
  assign operand_read_reg  = c2_reg_q;

  // C3 register
  logic [20:0] c3_address_low_q;
  logic [19:0] c3_offset_high_q;
  logic [19:0] c3_base_high_q;
  logic [15:0] c3_node_base_q;
  logic [10:0] c3_vnode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_op                <= c2_op_q;
      c3_reg               <= c2_reg_q;
      c3_address_low_q     <= address_low;
      c3_offset_high_q     <= c2_offset_q[39:20];
      c3_base_high_q       <= c2_base_q[39:20];
      c3_node_base_q       <= table_node_base;
      c3_vnode_q           <= c2_vnode_q[10:0];
      c3_range_fault       <= range_fault;
      c3_translation_fault <= translation_fault;
    end
  end

  // Address and node
  wire [19:0] address_high = c3_offset_high_q + c3_base_high_q + {19'd0, c3_address_low_q[20]};

  assign c3_offset = {address_high, c3_address_low_q[19:0]};
  assign c3_node   = c3_node_base_q + {5'd0, c3_vnode_q};

  assign cas_hazard = c1_valid & (c1_op_q == NET_CAS) & (c1_reg_q == (store_reg ^ 9'd1));

endmodule
