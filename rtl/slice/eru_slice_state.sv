// Full and error bits of the 512 E-registers
//
// D clears full bits (remote operations) and error bits (STORE), and a fill
// sets full and loads error. D's change wins where both touch one bit,
// because D holds the later command. The block of the command in D is copied
// into a register a cycle ahead and kept up to date with the same changes, so
// that D does not wait for a 64-way read.
module eru_slice_state (
  input  logic       clk,
  input  logic       rst_n,

  // block of the command in D, and of the one that enters next
  input  logic       read_valid,
  input  logic [5:0] read_block,
  input  logic       next_load,
  input  logic [5:0] next_block,
  output logic [7:0] block_full,
  output logic [7:0] block_error,

  // dispatch updates
  input  logic       empty_en,
  input  logic [5:0] empty_block,
  input  logic [7:0] empty_mask,
  input  logic       store_en,
  input  logic [8:0] store_reg,

  // fill event
  input  logic       fill_en,
  input  logic [8:0] fill_reg,
  input  logic       fill_error
);

  logic [511:0] full_q;
  logic [511:0] error_q;

  // One block after this cycle's changes
  function automatic logic [15:0] update(input logic [5:0] block,
                                         input logic [7:0] full,
                                         input logic [7:0] error,
                                         input logic       empty_en_f,
                                         input logic [5:0] empty_block_f,
                                         input logic [7:0] empty_mask_f,
                                         input logic       store_en_f,
                                         input logic [8:0] store_reg_f,
                                         input logic       fill_en_f,
                                         input logic [8:0] fill_reg_f,
                                         input logic       fill_error_f);
    logic [7:0] new_full;
    logic [7:0] new_error;
    for (int k = 0; k < 8; k++) begin
      logic emptied;
      logic stored;
      logic filled;
      emptied = empty_en_f & (empty_block_f == block) & empty_mask_f[k];
      stored  = store_en_f & (store_reg_f == {block, k[2:0]});
      filled  = fill_en_f & (fill_reg_f == {block, k[2:0]});
      new_full[k]  = emptied ? 1'b0 : (filled ? 1'b1 : full[k]);
      new_error[k] = stored ? 1'b0 : (filled ? fill_error_f : error[k]);
    end
    return {new_full, new_error};
  endfunction

  logic [7:0] block_full_q;
  logic [7:0] block_error_q;

  wire [15:0] next_state = update(next_block, full_q[8*next_block +: 8], error_q[8*next_block +: 8],
                                  empty_en, empty_block, empty_mask, store_en, store_reg,
                                  fill_en, fill_reg, fill_error);
  wire [15:0] held_state = update(read_block, block_full_q, block_error_q,
                                  empty_en, empty_block, empty_mask, store_en, store_reg,
                                  fill_en, fill_reg, fill_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_full_q  <= '1;
      block_error_q <= '0;
    end else if (next_load) begin
      {block_full_q, block_error_q} <= next_state;
    end else begin
      {block_full_q, block_error_q} <= held_state;
    end
  end

  assign block_full  = block_full_q;
  assign block_error = block_error_q;

  // Decoded writes
  logic [511:0] empty_hit;
  logic [511:0] store_hit;
  logic [511:0] fill_hit;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      empty_hit[i] = empty_en & (empty_block == i[8:3]) & empty_mask[i % 8];
      store_hit[i] = store_en & (store_reg == i[8:0]);
      fill_hit[i]  = fill_en & (fill_reg == i[8:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q  <= '1;
      error_q <= '0;
    end else begin
      for (int i = 0; i < 512; i++) begin
        if (empty_hit[i]) begin
          full_q[i] <= 1'b0;
        end else if (fill_hit[i]) begin
          full_q[i] <= 1'b1;
        end
        if (store_hit[i]) begin
          error_q[i] <= 1'b0;
        end else if (fill_hit[i]) begin
          error_q[i] <= fill_error;
        end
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

  a_block_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_valid |-> (block_full_q == full_q[8*read_block +: 8]) && (block_error_q == error_q[8*read_block +: 8]));

  a_fill_of_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fill_en |-> !full_q[fill_reg]);

endmodule
