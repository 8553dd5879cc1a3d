// Fill stage (F) and fault queue
//
// F takes one fill at a time, a fault first, else a good response from N, and
// with it the waiting readers of its register as candidates. In its first
// cycle (the fill event) the fill updates the state and writes or reads the
// macro row. It releases one candidate per port per cycle, with a LOAD miss
// from X merged in when it names the same register in the event cycle, and
// leaves when none is left, letting the next fill in in the same cycle.
module eru_slice_fill
  import eru_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // faults from C3
  input  logic             fault_push,
  input  logic [8:0]       fault_reg,
  output logic [3:0]       fault_count,

  // good response from N
  input  logic             response_valid,
  input  logic [8:0]       response_reg,
  input  logic [63:0]      response_data,
  input  logic             response_error,
  input  logic             response_ack,
  output logic             response_take,

  // waiting readers
  output logic [8:0]       waiter_match_reg,
  input  logic [15:0]      waiter_match,
  input  logic [15:0]      waiter_valid,
  input  logic [15:0][1:0] waiter_port,
  input  logic [15:0][5:0] waiter_tag,
  input  logic [15:0]      waiter_alloc_entry,
  output logic [15:0]      waiter_release,

  // load stage
  input  logic             x_hit,
  input  logic             x_miss,
  input  logic [8:0]       x_reg,
  input  logic [1:0]       x_port,
  input  logic [5:0]       x_tag,
  output logic             x_merge,

  // state and macros
  output logic             fill_event,
  output logic [8:0]       fill_reg,
  output logic             fill_error,
  output logic             fill_write,
  output logic [63:0]      fill_data,
  output logic             ack_read_en,
  input  logic             ack_read_grant,
  input  logic [3:0][63:0] read_data,

  // return
  input  logic [2:0]       return_count,
  output logic             return_valid,
  output logic [3:0]       return_mask,
  output logic [23:0]      return_tags,
  output logic             return_error,
  output logic [63:0]      return_data
);

  // Fault queue
  logic [8:0] fault_q [8];
  logic [2:0] fault_head_q;
  logic [2:0] fault_tail_q;

  wire fault_waiting = fault_count != 4'd0;

  logic take;
  logic take_fault;

  assign take_fault    = take & fault_waiting;
  assign response_take = take & ~fault_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_head_q <= '0;
      fault_tail_q <= '0;
      fault_count  <= '0;
    end else begin
      if (take_fault) begin
        fault_head_q <= fault_head_q + 3'd1;
      end
      if (fault_push) begin
        fault_tail_q <= fault_tail_q + 3'd1;
      end
      fault_count <= fault_count + {3'd0, fault_push} - {3'd0, take_fault};
    end
  end

  always_ff @(posedge clk) begin
    if (fault_push) begin
      fault_q[fault_tail_q] <= fault_reg;
    end
  end

  // Fill register
  logic        valid_q;
  logic        first_q;
  logic        error_q;
  logic        ack_q;
  logic [63:0] data_q;
  logic [15:0] pending_q;
  logic        read_issued_q;
  logic        read_returned_q;
  logic        data_held_q;
  logic [8:0]  fill_reg_q;

  assign fill_reg   = fill_reg_q;
  assign fill_error = error_q;
  assign fill_data  = data_q;

  wire ack_data = ack_q & ~error_q;

  assign fill_event  = valid_q & first_q;
  assign fill_write  = fill_event & ~ack_q & ~error_q;
  assign ack_read_en = valid_q & ack_data & ~read_issued_q;

  // Data of this cycle
  wire        data_ready = ~ack_data | read_returned_q | data_held_q;
  wire [63:0] data_now   = (ack_data & read_returned_q) ? read_data[fill_reg_q[1:0]] : data_q;

  // Candidates are found as the fill is taken, from the readers of its
  // register in the table and a LOAD miss of it that X enters in the same
  // cycle. Entries that leave the table meanwhile drop out by their valid bit.
  wire [8:0] incoming_reg = fault_waiting ? fault_q[fault_head_q] : response_reg;

  assign waiter_match_reg = incoming_reg;

  wire [15:0] incoming_candidates = waiter_match
                                  | ((x_miss & (x_reg == incoming_reg)) ? waiter_alloc_entry : 16'd0);

  // Release, lowest candidate of each port
  wire [15:0] candidates = pending_q & waiter_valid;
  wire        room       = ({1'b0, return_count} + {3'd0, x_hit}) <= 4'd3;
  wire        release_ok = valid_q & data_ready & room;

  logic [3:0]       port_has;
  logic [3:0][15:0] port_pick;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_has[p]  = 1'b0;
      port_pick[p] = '0;
      for (int i = 0; i < 16; i++) begin
        if (candidates[i] && waiter_port[i] == p[1:0] && !port_has[p]) begin
          port_has[p]     = 1'b1;
          port_pick[p][i] = 1'b1;
        end
      end
    end
  end

  assign waiter_release = release_ok ? (port_pick[0] | port_pick[1] | port_pick[2] | port_pick[3])
                                     : 16'd0;

  // LOAD miss meeting the fill event
  wire x_match = fill_event & x_miss & (x_reg == fill_reg_q);
  wire x_join;

  assign x_merge = x_match & release_ok & ~port_has[x_port];
  assign x_join  = x_match & ~x_merge;

  wire [15:0] pending_next = (candidates & ~waiter_release) | (x_join ? waiter_alloc_entry : 16'd0);

  // Leaves when every candidate goes now, with at most one per port
  logic [3:0] port_many;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic seen;
      seen         = 1'b0;
      port_many[p] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (candidates[i] && waiter_port[i] == p[1:0]) begin
          port_many[p] = port_many[p] | seen;
          seen         = 1'b1;
        end
      end
    end
  end

  wire done = valid_q & ~x_join & ((candidates == 16'd0) | (release_ok & (port_many == 4'd0)));

  assign take = (~valid_q | done) & (fault_waiting | response_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (take) begin
      valid_q <= 1'b1;
    end else if (done) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      first_q         <= 1'b1;
      pending_q       <= incoming_candidates;
      read_issued_q   <= 1'b0;
      read_returned_q <= 1'b0;
      data_held_q     <= 1'b0;
      fill_reg_q      <= incoming_reg;
      if (fault_waiting) begin
        error_q    <= 1'b1;
        ack_q      <= 1'b0;
      end else begin
        data_q     <= response_data;
        error_q    <= response_error;
        ack_q      <= response_ack;
      end
    end else begin
      first_q         <= 1'b0;
      pending_q       <= pending_next;
      read_issued_q   <= read_issued_q | ack_read_grant;
      read_returned_q <= ack_read_grant;
      if (read_returned_q) begin
        data_q      <= read_data[fill_reg_q[1:0]];
        data_held_q <= 1'b1;
      end
    end
  end

  // Return
  logic [23:0] tags;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tags[6*p +: 6] = x_tag;
      for (int i = 0; i < 16; i++) begin
        if (port_pick[p][i]) begin
          tags[6*p +: 6] = waiter_tag[i];
        end
      end
    end
  end

  always_comb begin
    return_mask = release_ok ? port_has : 4'd0;
    if (x_merge) begin
      return_mask[x_port] = 1'b1;
    end
  end

  assign return_valid  = return_mask != 4'd0;
  assign return_tags   = tags;
  assign return_error  = error_q;
  assign return_data   = error_q ? 64'd0 : data_now;

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_fault_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fault_push |-> (fault_count != 4'd8 || take_fault));

  a_done_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    done |-> pending_next == 16'd0);

  a_join_has_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    x_join |-> waiter_alloc_entry != 16'd0);

endmodule
