// Outstanding table: 128 operations in flight, each with register, kind and epoch
//
// C3 takes the entry that was found free in the cycle before, so the search
// for the next one has a whole cycle. An entry freed by N becomes visible to
// the search a cycle later. The launch check in V counts entries, so C3 never
// finds the table without a free entry.
module eru_slice_outstanding (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       alloc_en,
  input  logic       alloc_epoch,
  input  logic [8:0] alloc_reg,
  input  logic       alloc_ack,
  output logic [6:0] alloc_entry,
  output logic [7:0] used,

  input  logic [6:0] lookup_entry,
  output logic       lookup_valid,
  output logic       lookup_epoch,
  output logic [8:0] lookup_reg,
  output logic       lookup_ack,

  input  logic       retire,
  input  logic [6:0] retire_entry
);

  logic [127:0]      valid_q;
  logic [127:0]      epoch_q;
  logic [127:0]      ack_q;
  logic [127:0][8:0] reg_q;

  assign lookup_valid = valid_q[lookup_entry];
  assign lookup_epoch = epoch_q[lookup_entry];
  assign lookup_ack   = ack_q[lookup_entry];
  assign lookup_reg   = reg_q[lookup_entry];

  // Next free entry, leaving out the one taken now. The lowest and the
  // second lowest free entries are found in parallel, so that the late
  // allocation only picks between them.
  logic [6:0] next_q;
  logic       next_valid_q;

  wire [127:0] taken = alloc_en ? (128'd1 << next_q) : 128'd0;
  wire [127:0] free  = ~valid_q;

  // Lowest set bit, as a tree of pairs
  function automatic logic [7:0] lowest(input logic [127:0] bits);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    for (int i = 0; i < 128; i++) begin
      found[i] = bits[i];
      index[i] = i[6:0];
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        index[j] = found[2*j] ? index[2*j] : index[2*j+1];
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [127:0] free_upto;

  always_comb begin
    free_upto = free;
    for (int span = 1; span < 128; span = span * 2) begin
      free_upto = free_upto | (free_upto << span);
    end
  end

  wire [7:0] first  = lowest(free);
  wire [7:0] second = lowest(free & (free_upto << 1));

  wire       skip_first = alloc_en & (next_q == first[6:0]);
  wire [6:0] next       = skip_first ? second[6:0] : first[6:0];
  wire       next_valid = skip_first ? second[7] : first[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q       <= '0;
      next_valid_q <= 1'b0;
    end else begin
      next_q       <= next;
      next_valid_q <= next_valid;
    end
  end

  assign alloc_entry = next_q;

  wire [127:0] retired = retire ? (128'd1 << retire_entry) : 128'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      used    <= '0;
    end else begin
      valid_q <= (valid_q & ~retired) | taken;
      used    <= used + {7'd0, alloc_en} - {7'd0, retire};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (taken[i]) begin
        epoch_q[i] <= alloc_epoch;
        ack_q[i]   <= alloc_ack;
        reg_q[i]   <= alloc_reg;
      end
    end
  end

  // Checks wait for the first reset. rst_n comes from the slice's reset register,
  // which has no reset itself, so until rst_n has been low the state here may
  // hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    alloc_en |-> (next_valid_q && !valid_q[next_q]));

  a_retire_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    retire |-> valid_q[retire_entry]);

endmodule
