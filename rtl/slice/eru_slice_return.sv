// Return queue, return credits and return output register
//
// While the slice holds a credit it sends the queue head, else a hit from X,
// else a release from F, and queues whatever it does not send. Every choice of
// slot and source rests on registered state, so the late F release decides
// only the valid bits. D and F check the queue count so that it never
// overflows.
module eru_slice_return
  import eru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // release from F
  input  logic        fill_valid,
  input  logic [3:0]  fill_mask,
  input  logic [23:0] fill_tags,
  input  logic        fill_error,
  input  logic [63:0] fill_data,

  // hit from X
  input  logic        load_valid,
  input  logic [1:0]  load_port,
  input  logic [5:0]  load_tag,
  input  logic        load_error,
  input  logic [63:0] load_data,

  output logic [2:0]  count,

  output logic [3:0]  ret_valid,
  output logic [23:0] ret_tag,
  output logic [1:0]  ret_status,
  output logic [63:0] ret_data,
  input  logic        ret_credit
);

  typedef struct packed {
    logic [3:0]  mask;
    logic [23:0] tags;
    logic        error;
    logic [63:0] data;
  } return_t;

  return_t fill_entry;
  return_t load_entry;

  assign fill_entry = '{mask: fill_mask, tags: fill_tags, error: fill_error, data: fill_data};
  assign load_entry = '{mask: 4'd1 << load_port, tags: {4{load_tag}}, error: load_error, data: load_data};

  // Two credits after reset
  logic       credit_in_q;
  logic [1:0] credits_q;

  wire can_send = credits_q != 2'd0;

  // Queue
  return_t    queue_q [4];
  logic [1:0] head_q;
  logic [1:0] tail_q;

  wire queued = count != 3'd0;

  // Sources
  wire send_head  = can_send & queued;
  wire send_load  = can_send & ~queued & load_valid;
  wire send_fill  = can_send & ~queued & ~load_valid & fill_valid;
  wire queue_load = load_valid & ~send_load;
  wire queue_fill = fill_valid & ~send_fill;
  wire send       = send_head | send_load | send_fill;

  wire [1:0] load_slot = tail_q;
  wire [1:0] fill_slot = tail_q + {1'b0, queue_load};

  // F writes its slot whenever it may release (room), valid or not
  wire fill_room = ({1'b0, count} + {3'd0, load_valid}) <= 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      tail_q      <= '0;
      count       <= '0;
      credit_in_q <= 1'b0;
      credits_q   <= 2'd2;
    end else begin
      if (send_head) begin
        head_q <= head_q + 2'd1;
      end
      tail_q      <= tail_q + {1'b0, queue_load} + {1'b0, queue_fill};
      count       <= count + {2'd0, queue_load} + {2'd0, queue_fill} - {2'd0, send_head};
      credit_in_q <= ret_credit;
      credits_q   <= credits_q + {1'b0, credit_in_q} - {1'b0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_q[load_slot] <= load_entry;
    end
    if (fill_room) begin
      queue_q[fill_slot] <= fill_entry;
    end
  end

  // Output register, in the order of the sources above
  return_t out_entry;

  always_comb begin
    if (queued) begin
      out_entry = queue_q[head_q];
    end else if (load_valid) begin
      out_entry = load_entry;
    end else begin
      out_entry = fill_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= can_send ? out_entry.mask : 4'd0;
    end
  end

  logic error_q;

  always_ff @(posedge clk) begin
    if (can_send) begin
      ret_tag  <= out_entry.tags;
      error_q  <= out_entry.error;
      ret_data <= out_entry.data;
    end
  end

  // Status 2 (rejected by the hub) never comes from a slice
  assign ret_status = error_q ? RET_ERROR : RET_OK;

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ({1'b0, count} + {3'd0, queue_load} + {3'd0, queue_fill}) <= 4'd4);

  a_fill_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_fill |-> fill_room);

  a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(credit_in_q && !send && credits_q == 2'd2));

endmodule
