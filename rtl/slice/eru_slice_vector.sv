// Issue queue and vector generator (V)
//
// D pushes remote operations into a 2-entry issue queue, so that it can go on
// with later commands while V streams a vector. V takes the queue head with a
// copy of its descriptor and launches one element a cycle when allowed: a
// single operation once, a vector eight times with the index stepped by the
// sign-extended stride. The next operation enters V in the cycle that the last
// element leaves.
module eru_slice_vector
  import eru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // push from D
  input  logic        push,
  input  logic        push_write,
  input  logic [2:0]  push_op,
  input  logic        push_vector,
  input  logic [8:0]  push_reg,
  input  logic [2:0]  push_desc,
  input  logic [63:0] push_index,
  input  logic [31:0] push_stride,
  output logic        room,
  output logic        empty,

  // descriptor of the queue head
  output logic [2:0]  desc_index,
  input  logic [63:0] desc_mask,
  input  logic [39:0] desc_base,

  // element
  input  logic        launch,
  output logic        element_valid,
  output logic [2:0]  element_op,
  output logic [8:0]  element_reg,
  output logic [63:0] element_index,
  output logic [63:0] element_mask,
  output logic [39:0] element_base,

  // STORE against a CAS pair not read yet
  input  logic [8:0]  store_reg,
  output logic        cas_hazard
);

  // Issue queue
  typedef struct packed {
    logic [2:0]  op;
    logic        vector;
    logic [8:0]  ereg;
    logic [2:0]  desc;
    logic [63:0] index;
    logic [31:0] stride;
  } operation_t;

  operation_t queue_q [2];
  logic [1:0] valid_q;
  logic       head_q;

  operation_t head;

  assign head  = queue_q[head_q];
  assign room  = ~&valid_q;
  assign empty = ~|valid_q;

  logic pop;

  wire tail = head_q ^ valid_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q  <= 1'b0;
    end else begin
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q          <= ~head_q;
      end
      if (push) begin
        valid_q[tail] <= 1'b1;
      end
    end
  end

  // Written whenever D has an operation and the tail is free, so that the
  // data enables do not wait for D's completion.
  always_ff @(posedge clk) begin
    if (push_write) begin
      queue_q[tail] <= '{op:     push_op,
                         vector: push_vector,
                         ereg:   push_reg,
                         desc:   push_desc,
                         index:  push_index,
                         stride: push_stride};
    end
  end

  assign desc_index = head.desc;

  // Vector generator
  logic        v_valid_q;
  logic [2:0]  v_op_q;
  logic        v_vector_q;
  logic [8:0]  v_reg_q;
  logic [2:0]  v_count_q;
  logic [63:0] v_index_q;
  logic [31:0] v_stride_q;
  logic [63:0] v_mask_q;
  logic [39:0] v_base_q;

  // Index step: the high half takes the low carry and the stride's sign
  // from an incremented and a decremented copy.
  wire [32:0] next_low    = {1'b0, v_index_q[31:0]} + {1'b0, v_stride_q};
  wire [31:0] high_up     = v_index_q[63:32] + 32'd1;
  wire [31:0] high_down   = v_index_q[63:32] - 32'd1;
  wire        stride_sign = v_stride_q[31];

  logic [31:0] next_high;

  always_comb begin
    if (next_low[32] == stride_sign) begin
      next_high = v_index_q[63:32];
    end else if (next_low[32]) begin
      next_high = high_up;
    end else begin
      next_high = high_down;
    end
  end

  wire fire    = v_valid_q & launch;
  wire last    = ~v_vector_q | (v_count_q == 3'd7);
  wire v_free  = ~v_valid_q | (fire & last);

  assign pop = v_free & valid_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid_q <= 1'b0;
    end else if (v_free) begin
      v_valid_q <= valid_q[head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      v_op_q     <= head.op;
      v_vector_q <= head.vector;
      v_reg_q    <= head.ereg;
      v_count_q  <= '0;
      v_index_q  <= head.index;
      v_stride_q <= head.stride;
      v_mask_q   <= desc_mask;
      v_base_q   <= desc_base;
    end else if (fire) begin
      v_count_q <= v_count_q + 3'd1;
      v_index_q <= {next_high, next_low[31:0]};
    end
  end

  assign element_valid = v_valid_q;
  assign element_op    = v_op_q;
  assign element_reg   = v_vector_q ? {v_reg_q[8:3], v_count_q} : v_reg_q;
  assign element_index = v_index_q;
  assign element_mask  = v_mask_q;
  assign element_base  = v_base_q;

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_issue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> room);

  // CAS operands are read in C2, so a STORE to the pair waits until then
  wire [8:0] pair = store_reg ^ 9'd1;

  assign cas_hazard = (valid_q[0] & (queue_q[0].op == NET_CAS) & (queue_q[0].ereg == pair))
                    | (valid_q[1] & (queue_q[1].op == NET_CAS) & (queue_q[1].ereg == pair))
                    | (v_valid_q & (v_op_q == NET_CAS) & (v_reg_q == pair));

endmodule
