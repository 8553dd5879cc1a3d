// Waiting-reader table: 16 LOADs that found their register empty
module eru_slice_waiters (
  input  logic             clk,
  input  logic             rst_n,

  // allocation from X, lowest free entry
  input  logic             alloc_en,
  input  logic [8:0]       alloc_reg,
  input  logic [1:0]       alloc_port,
  input  logic [5:0]       alloc_tag,
  output logic [15:0]      alloc_entry,
  output logic             free_one,
  output logic             free_two,

  // fill compare and release
  input  logic [8:0]       match_reg,
  output logic [15:0]      match,
  output logic [15:0]      valid,
  input  logic [15:0]      release_entries,

  output logic [15:0][1:0] entry_port,
  output logic [15:0][5:0] entry_tag
);

  logic [15:0]      valid_q;
  logic [15:0][8:0] reg_q;

  // Lowest free entry
  always_comb begin
    alloc_entry = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!valid_q[i]) begin
        alloc_entry    = '0;
        alloc_entry[i] = 1'b1;
      end
    end
  end

  // At least one and at least two free entries
  always_comb begin
    logic seen;
    seen     = 1'b0;
    free_two = 1'b0;
    for (int i = 0; i < 16; i++) begin
      free_two = free_two | (seen & ~valid_q[i]);
      seen     = seen | ~valid_q[i];
    end
    free_one = seen;
  end

  assign valid = valid_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i] = valid_q[i] & (reg_q[i] == match_reg);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~release_entries) | (alloc_en ? alloc_entry : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (alloc_en && alloc_entry[i]) begin
        reg_q[i]      <= alloc_reg;
        entry_port[i] <= alloc_port;
        entry_tag[i]  <= alloc_tag;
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

  a_alloc_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    alloc_en |-> free_one);

  a_release_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (release_entries & ~valid_q) == 16'd0);

endmodule
