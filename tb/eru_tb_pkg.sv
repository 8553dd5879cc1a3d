`timescale 1ns/1ps
// Testbench formats, address centrifuge, random numbers and error reporting
package eru_tb_pkg;

  // Sizes
  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam int REGISTERS = 4096;
  localparam int ENTRIES = 128;
  localparam int ROUND_TRIP = 96;
  localparam int DRAIN_CYCLES = 1024;
  localparam int LOAD_BOUND = 10;
  localparam int FILL_BOUND = 7;
  localparam int REQUEST_CREDITS = 255;
  localparam int FABRIC_CLOSE_EDGES = 3;

  // Opcodes
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_GET = 4'd2;
  localparam logic [3:0] OP_PUT = 4'd3;
  localparam logic [3:0] OP_VGET = 4'd4;
  localparam logic [3:0] OP_VPUT = 4'd5;
  localparam logic [3:0] OP_FADD = 4'd6;
  localparam logic [3:0] OP_SWAP = 4'd7;
  localparam logic [3:0] OP_CAS = 4'd8;
  localparam logic [3:0] OP_DESC = 4'd9;

  // Request link operations
  localparam logic [2:0] NET_READ = 3'd0;
  localparam logic [2:0] NET_WRITE = 3'd1;
  localparam logic [2:0] NET_FADD = 3'd2;
  localparam logic [2:0] NET_SWAP = 3'd3;
  localparam logic [2:0] NET_CAS = 3'd4;

  // Fault classes in ERR_STATUS
  localparam int CLASS_TRANSLATION = 0;
  localparam int CLASS_RANGE = 1;
  localparam int CLASS_COMMAND = 2;
  localparam int CLASS_RESPONSE = 3;

  // AHB-Lite register map
  localparam logic [31:0] ADDR_TABLE = 32'h000;
  localparam logic [31:0] ADDR_ERR_STATUS = 32'h080;
  localparam logic [31:0] ADDR_STATUS = 32'h084;
  localparam logic [31:0] ADDR_CONFIG = 32'h088;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABANDONED, AHB_TIMEOUT} ahb_result_t;

  // Error reporting
  int error_count = 0;
  int error_limit = 20;
  string test_name = "";

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE  [%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // xorshift64* keeps the stimulus identical in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) random_state = 1;
    noise_state = random_state ^ 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic logic [63:0] xorshift(ref logic [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [63:0] random64();
    return xorshift(random_state);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value = xorshift(random_state);
    return int'(value[63:32] % limit);
  endfunction

  // Fill for fields that a command does not use, from a separate stream
  function automatic logic [63:0] noise64();
    return xorshift(noise_state);
  endfunction

  // Command words
  function automatic logic [127:0] command(logic [3:0] op, logic [2:0] desc, logic [11:0] ereg,
                                           logic [5:0] tag, logic [31:0] stride, logic [63:0] operand);
    logic [63:0] fill = noise64();
    return {op, desc, ereg, tag, fill[6:0], stride, operand};
  endfunction

  function automatic logic [127:0] load_command(int ereg, int tag);
    logic [63:0] fill = noise64();
    return command(OP_LOAD, fill[2:0], 12'(ereg), 6'(tag), fill[63:32], noise64());
  endfunction

  function automatic logic [127:0] store_command(int ereg, logic [63:0] value);
    logic [63:0] fill = noise64();
    return command(OP_STORE, fill[2:0], 12'(ereg), fill[10:5], fill[63:32], value);
  endfunction

  function automatic logic [127:0] remote_command(logic [3:0] op, int desc, int ereg, logic [63:0] index);
    logic [63:0] fill = noise64();
    return command(op, 3'(desc), 12'(ereg), fill[10:5], fill[63:32], index);
  endfunction

  function automatic logic [127:0] vector_command(logic [3:0] op, int desc, int ereg, logic [63:0] index,
                                                  logic [31:0] stride);
    logic [63:0] fill = noise64();
    return command(op, 3'(desc), 12'(ereg), fill[10:5], stride, index);
  endfunction

  function automatic logic [127:0] desc_command(int desc, logic [63:0] mask, logic [39:0] base);
    logic [63:0] fill = noise64();
    return {OP_DESC, 3'(desc), fill[11:0], fill[16:12], base, mask};
  endfunction

  // Register numbering: slice e[5:3], local index {e[11:6], e[2:0]}
  function automatic int slice_of(int ereg);
    return (ereg >> 3) & 7;
  endfunction

  function automatic int ereg_at(int slice, int local_index);
    return ((local_index >> 3) << 6) | (slice << 3) | (local_index & 7);
  endfunction

  // Centrifuge
  function automatic logic [63:0] gather(logic [63:0] value, logic [63:0] mask);
    logic [63:0] result = '0;
    int position = 0;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        result[position] = value[i];
        position++;
      end
    end
    return result;
  endfunction

  function automatic int ones(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) count += int'(value[i]);
    return count;
  endfunction

  // Table entry word: valid at bit 27, node_base [26:11], limit [10:0]
  function automatic logic [31:0] table_word(bit valid, logic [15:0] node_base, logic [10:0] limit);
    return {4'b0, valid, node_base, limit};
  endfunction

  // Home memory, keyed by {node, offset}
  function automatic logic [55:0] home_key(logic [15:0] node, logic [39:0] offset);
    return {node, offset};
  endfunction

  function automatic logic [63:0] home_initial(logic [55:0] key);
    return {key[47:0], key[55:40]} ^ 64'h9E37_79B9_7F4A_7C15;
  endfunction

endpackage
