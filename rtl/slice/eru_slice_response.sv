// Response link input, response buffer and lookup stage (N)
//
// N works on the oldest response, which is the buffer head, or the link input
// register when the buffer is empty. A response to a free outstanding entry
// or of another epoch is dropped at once, and a good one frees its entry when
// F takes it. A credit is returned for each response that leaves N.
module eru_slice_response
  import eru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        nrsp_valid,
  input  logic [95:0] nrsp_data,
  output logic        nrsp_credit,

  // outstanding table
  output logic [6:0]  lookup_entry,
  input  logic        lookup_valid,
  input  logic        lookup_epoch,
  input  logic [8:0]  lookup_reg,
  input  logic        lookup_ack,
  output logic        retire,
  output logic [6:0]  retire_entry,

  // to F
  output logic        response_valid,
  output logic [8:0]  response_reg,
  output logic [63:0] response_data,
  output logic        response_error,
  output logic        response_ack,
  input  logic        response_take,

  output logic        response_fault
);

  // Link input register: data, tag and status
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_tag_q;
  logic [7:0]  in_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= nrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q   <= nrsp_data[RSP_DATA_LSB +: 64];
    in_tag_q    <= nrsp_data[RSP_TAG_LSB +: 8];
    in_status_q <= nrsp_data[RSP_STATUS_LSB +: 8];
  end

  // The lookup is made as a response arrives, and kept with it in the
  // buffer. Only its own response frees an entry, so the result still holds
  // when the response reaches the head.
  assign lookup_entry = in_tag_q[6:0];

  typedef struct packed {
    logic [63:0] data;
    logic        error;
    logic        good;
    logic [8:0]  ereg;
    logic        ack;
    logic [6:0]  entry;
  } response_t;

  response_t in_entry;

  assign in_entry = '{data:  in_data_q,
                      error: in_status_q != 8'd0,
                      good:  lookup_valid & (lookup_epoch == in_tag_q[7]),
                      ereg:  lookup_reg,
                      ack:   lookup_ack,
                      entry: in_tag_q[6:0]};

  // Buffer
  response_t  buffer_q [8];
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] count_q;

  wire       buffered   = count_q != 4'd0;
  response_t head;
  wire       head_valid = buffered | in_valid_q;

  assign head = buffered ? buffer_q[head_q] : in_entry;

  wire drop = head_valid & ~head.good;
  wire pop  = drop | response_take;
  wire push = in_valid_q & (buffered | ~pop);

  assign response_valid = head_valid & head.good;
  assign response_reg   = head.ereg;
  assign response_data  = head.data;
  assign response_error = head.error;
  assign response_ack   = head.ack;
  assign retire         = response_take;
  assign retire_entry   = head.entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (pop && buffered) begin
        head_q <= head_q + 3'd1;
      end
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop & buffered};
    end
  end

  // The tail is free whenever a response arrives (credits)
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      buffer_q[tail_q] <= in_entry;
    end
  end

  // Eight credits after reset, then one per response leaving N
  logic [3:0] owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q      <= 4'd8;
      nrsp_credit <= 1'b0;
    end else begin
      owed_q      <= owed_q + {3'd0, pop} - {3'd0, owed_q != 4'd0};
      nrsp_credit <= owed_q != 4'd0;
    end
  end

  // Drain window after reset
  logic [9:0] drain_q;
  logic       drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q   <= '0;
      drained_q <= 1'b0;
    end else if (!drained_q) begin
      drain_q   <= drain_q + 10'd1;
      drained_q <= drain_q == 10'(DRAIN_CYCLES - 1);
    end
  end

  assign response_fault = drop & drained_q;

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> (count_q != 4'd8 || (pop && buffered)));

  logic unused;
  assign unused = ^nrsp_data[RSP_SOURCE_LSB +: 16];

endmodule
