// Outbound request queue, link credits and request link register
module eru_slice_request (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [2:0]   push_op,
  input  logic [191:0] push_data,
  output logic [3:0]   count,

  output logic         nreq_valid,
  output logic [2:0]   nreq_op,
  output logic [191:0] nreq_data,
  input  logic         nreq_credit
);

  // The count saturates, so that a router may offer any number of buffers. A credit that
  // would carry it past its maximum is dropped, and that buffer is never used.
  localparam int CREDIT_BITS = 8;

  logic [194:0] queue_q [8];
  logic [2:0]   head_q;
  logic [2:0]   tail_q;

  logic                   credit_in_q;
  logic [CREDIT_BITS-1:0] credits_q;

  wire send = (count != 4'd0) & (credits_q != '0);
  wire credit_kept = credit_in_q & ((credits_q != '1) | send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      tail_q      <= '0;
      count       <= '0;
      credit_in_q <= 1'b0;
      credits_q   <= '0;
    end else begin
      if (send) begin
        head_q <= head_q + 3'd1;
      end
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      count       <= count + {3'd0, push} - {3'd0, send};
      credit_in_q <= nreq_credit;
      credits_q   <= credits_q + CREDIT_BITS'(credit_kept) - CREDIT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[tail_q] <= {push_op, push_data};
    end
  end

  // Link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nreq_valid <= 1'b0;
    end else begin
      nreq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {nreq_op, nreq_data} <= queue_q[head_q];
    end
  end

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> (count != 4'd8 || send));

endmodule
