`timescale 1ns/1ps
// Reference model of the E-registers, descriptors, translation table and home memory
package eru_model_pkg;
  import eru_tb_pkg::*;

  localparam logic ERROR_CLEAR = 1'b0;
  localparam logic ERROR_SET = 1'b1;

  typedef struct {
    logic [2:0] op;
    logic [15:0] node;
    logic [39:0] offset;
    logic [63:0] operand0;
    logic [63:0] operand1;
    logic [63:0] result;
    logic [7:0] status;
    int ereg;
    int port;
    int group;
    longint take_cycle;
  } request_t;

  typedef struct {
    int ereg;
    logic [5:0] tag;
    logic [1:0] status;
    logic [63:0] data;
    longint take_cycle;
  } load_t;

  typedef struct {
    int port;
    int ereg;
    logic [5:0] tag;
    logic [1:0] status;
    logic [63:0] data;
    longint take_cycle;
    longint return_cycle;
  } return_t;

  // E-registers
  logic [63:0] register_data [REGISTERS];
  logic register_error [REGISTERS];

  // Descriptors and translation table
  logic [63:0] desc_mask [8];
  logic [39:0] desc_base [8];
  logic [31:0] table_entry [32];
  bit epoch = 1'b0;
  bit epoch_either = 1'b1;
  logic [31:0] err_expected;

  // Home memory as the router holds it, and as the model predicts it
  logic [63:0] home [logic [55:0]];
  logic [63:0] model_home [logic [55:0]];
  logic [7:0] fail_status [logic [55:0]];
  bit fail_pattern = 1'b0;

  // Outstanding work
  request_t expected_requests [SLICES * PORTS][$];
  load_t pending_loads [PORTS][$];
  return_t returns_seen [$];
  int group_count = 0;

  // Router controls and state, one element a slice
  localparam int HOLD_NONE = 0;
  localparam int HOLD_ALL = 1;
  localparam int HOLD_STALE = 2;
  localparam int HOLD_PICK = 3;
  int router_hold [SLICES] = '{default: 0};
  bit router_pick [SLICES][ENTRIES] = '{default: '{default: 1'b0}};
  int router_credit_delay [SLICES] = '{default: 0};
  bit router_credit_stall [SLICES] = '{default: 0};
  int router_buffers [SLICES] = '{default: 8};
  int router_buffer_credits [SLICES] = '{default: 0};
  bit router_watch_stalls [SLICES] = '{default: 0};
  int router_stalls [SLICES] = '{default: 0};
  longint router_first_stall [SLICES] = '{default: -1};
  int router_stall_credits [SLICES] = '{default: 0};
  logic [95:0] router_injected [SLICES][$];
  longint router_release_cycle [SLICES] = '{default: 0};
  longint router_first_credit [SLICES] = '{default: 0};
  int router_credits_after_reset [SLICES] = '{default: 0};
  int router_in_flight [SLICES] = '{default: 0};
  int router_most_in_flight [SLICES] = '{default: 0};
  int router_waiting [SLICES] = '{default: 0};
  int router_stale [SLICES] = '{default: 0};
  int router_balance [SLICES] = '{default: 0};

  // Activity, for the tests
  logic [7:0] request_tag [REGISTERS];
  longint request_cycle [REGISTERS];
  longint response_cycle [REGISTERS];
  longint requests_seen [SLICES] = '{default: 0};
  longint responses_sent [SLICES] = '{default: 0};
  longint commands_taken [PORTS] = '{default: 0};
  longint vgets_taken = 0;
  longint loads_returned = 0;
  longint loads_lost = 0;
  longint faults_predicted = 0;

  // Static methods are kept as single routines by the simulators
  class model;

    static function void model_clear_registers();
      for (int e = 0; e < REGISTERS; e++) begin
        register_data[e] = '0;
        register_error[e] = ERROR_CLEAR;
      end
      for (int d = 0; d < 8; d++) begin
        desc_mask[d] = '0;
        desc_base[d] = '0;
      end
    endfunction

    static function void model_init();
      model_clear_registers();
      for (int i = 0; i < 32; i++) table_entry[i] = '0;
      for (int e = 0; e < REGISTERS; e++) begin
        request_cycle[e] = -1;
        response_cycle[e] = -1;
      end
      err_expected = '0;
      epoch = 1'b0;
      epoch_either = 1'b1;
    endfunction

    // Home memory
    static function logic [63:0] home_read(logic [55:0] key);
      return home.exists(key) ? home[key] : home_initial(key);
    endfunction

    static function logic [63:0] model_home_read(logic [55:0] key);
      return model_home.exists(key) ? model_home[key] : home_initial(key);
    endfunction

    // The random run also fails every word whose offset ends in 0x55
    static function logic [7:0] failure_of(logic [55:0] key);
      if (fail_pattern && key[6:0] == 7'h55) return 8'h3C;
      return fail_status.exists(key) ? fail_status[key] : 8'd0;
    endfunction

    // Executes one request on a memory and gives the response data
    static function logic [63:0] execute(ref logic [63:0] memory [logic [55:0]], input logic [2:0] op,
                                            input logic [55:0] key, input logic [63:0] operand0,
                                            input logic [63:0] operand1);
      logic [63:0] word = memory.exists(key) ? memory[key] : home_initial(key);
      case (op)
        NET_READ: return word;
        NET_WRITE: begin
          memory[key] = operand0;
          return '0;
        end
        NET_FADD: memory[key] = word + operand0;
        NET_SWAP: memory[key] = operand0;
        NET_CAS: if (word == operand0) memory[key] = operand1;
        default: ;
      endcase
      return word;
    endfunction

    // Centrifuge and translation; returns -1 or the fault class
    static function int translate(logic [63:0] index, int desc, output logic [15:0] node,
                                     output logic [39:0] offset);
      logic [63:0] vnode = gather(index, desc_mask[desc]);
      logic [63:0] rest = gather(index, ~desc_mask[desc]);
      logic [64:0] address = {1'b0, rest} + {25'b0, desc_base[desc]};
      logic [31:0] entry = table_entry[vnode[15:11]];
      node = '0;
      offset = address[39:0];
      if (address[64:40] != 0) return CLASS_RANGE;
      if (!entry[27] || vnode[10:0] > entry[10:0]) return CLASS_TRANSLATION;
      node = entry[26:11] + 16'(vnode[10:0]);
      return -1;
    endfunction

    static function void expect_fault(int slice, int fault_class);
      err_expected[4 * slice + fault_class] = 1'b1;
      faults_predicted++;
    endfunction

    // One remote operation on register ereg
    static function void remote(int port, int ereg, logic [63:0] index, int desc, logic [3:0] opcode,
                                   longint cycle);
      request_t request;
      logic [15:0] node;
      logic [39:0] offset;
      logic [55:0] key;
      int fault = translate(index, desc, node, offset);
      int slice = slice_of(ereg);
      if (fault >= 0) begin
        register_error[ereg] = ERROR_SET;
        expect_fault(slice, fault);
        return;
      end
      request.node = node;
      request.offset = offset;
      request.operand0 = '0;
      request.operand1 = '0;
      case (opcode)
        OP_GET, OP_VGET: request.op = NET_READ;
        OP_PUT, OP_VPUT: request.op = NET_WRITE;
        OP_FADD: request.op = NET_FADD;
        OP_SWAP: request.op = NET_SWAP;
        default: request.op = NET_CAS;
      endcase
      if (request.op != NET_READ) request.operand0 = register_data[ereg];
      if (request.op == NET_CAS) request.operand1 = register_data[ereg ^ 1];
      key = home_key(node, offset);
      request.status = failure_of(key);
      if (request.status == 0)
        request.result = execute(model_home, request.op, key, request.operand0, request.operand1);
      else
        request.result = '0;
      request.ereg = ereg;
      request.port = port;
      request.group = group_count;
      request.take_cycle = cycle;
      expected_requests[slice * PORTS + port].push_back(request);

      // Fill
      if (request.status != 0) begin
        register_error[ereg] = ERROR_SET;
      end else begin
        if (request.op != NET_WRITE) register_data[ereg] = request.result;
        register_error[ereg] = ERROR_CLEAR;
      end
    endfunction

    // A command taken on a port
    static function void model_take(int port, logic [127:0] word, longint cycle);
      logic [3:0] opcode = word[127:124];
      int desc = int'(word[123:121]);
      int ereg = int'(word[120:109]);
      logic [5:0] tag = word[108:103];
      logic [63:0] stride = {{32{word[95]}}, word[95:64]};
      logic [63:0] operand = word[63:0];
      int slice = slice_of(ereg);
      load_t load;
      commands_taken[port]++;
      group_count++;
      case (opcode)
        OP_LOAD: begin
          load.ereg = ereg;
          load.tag = tag;
          load.status = register_error[ereg] == ERROR_SET ? 2'd1 : 2'd0;
          load.data = register_error[ereg] == ERROR_SET ? 64'd0 : register_data[ereg];
          load.take_cycle = cycle;
          pending_loads[port].push_back(load);
        end
        OP_STORE: begin
          register_data[ereg] = operand;
          register_error[ereg] = ERROR_CLEAR;
        end
        OP_GET, OP_PUT, OP_FADD, OP_SWAP, OP_CAS: remote(port, ereg, operand, desc, opcode, cycle);
        OP_VGET, OP_VPUT: begin
          if (opcode == OP_VGET) vgets_taken++;
          if (ereg[2:0] != 0) begin
            expect_fault(slice, CLASS_COMMAND);
          end else begin
            for (int k = 0; k < 8; k++) remote(port, ereg + k, operand + 64'(k) * stride, desc, opcode, cycle);
          end
        end
        OP_DESC: begin
          if (ones(operand) > 16) begin
            for (int s = 0; s < SLICES; s++) expect_fault(s, CLASS_COMMAND);
          end else begin
            desc_mask[desc] = operand;
            desc_base[desc] = word[103:64];
          end
        end
        default: expect_fault(slice, CLASS_COMMAND);
      endcase
    endfunction

    // A return seen on a port
    static function void model_return(int port, logic [71:0] word, longint cycle);
      logic [1:0] status = word[71:70];
      logic [5:0] tag = word[69:64];
      logic [63:0] data = word[63:0];
      return_t seen;
      int index = -1;
      for (int i = 0; i < pending_loads[port].size(); i++) begin
        if (pending_loads[port][i].tag == tag) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        bench_error($sformatf("port %0d returned tag %0d status %0d data %h with no LOAD outstanding",
                              port, tag, status, data));
        return;
      end
      seen.port = port;
      seen.ereg = pending_loads[port][index].ereg;
      seen.tag = tag;
      seen.status = status;
      seen.data = data;
      seen.take_cycle = pending_loads[port][index].take_cycle;
      seen.return_cycle = cycle;
      returns_seen.push_back(seen);
      loads_returned++;
      if (status != pending_loads[port][index].status || data != pending_loads[port][index].data)
        bench_error($sformatf("port %0d LOAD r%0d tag %0d taken in cycle %0d returned status %0d data %h, expected status %0d data %h",
                              port, seen.ereg, tag, seen.take_cycle, status, data,
                              pending_loads[port][index].status, pending_loads[port][index].data));
      pending_loads[port].delete(index);
    endfunction

    // A request seen on the link of a slice: find it among the heads of the ports' streams
    static function bit match_request(int slice, logic [2:0] op, logic [15:0] node, logic [39:0] offset,
                                         logic [63:0] operand0, logic [63:0] operand1, output request_t found);
      for (int port = 0; port < PORTS; port++) begin
        int stream = slice * PORTS + port;
        if (expected_requests[stream].size() != 0) begin
          int group = expected_requests[stream][0].group;
          for (int i = 0; i < expected_requests[stream].size(); i++) begin
            request_t candidate = expected_requests[stream][i];
            if (candidate.group != group) break;
            if (candidate.op == op && candidate.node == node && candidate.offset == offset &&
                candidate.operand0 == operand0 && candidate.operand1 == operand1) begin
              found = candidate;
              expected_requests[stream].delete(i);
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    static function string expected_heads(int slice);
      string text = "";
      for (int port = 0; port < PORTS; port++) begin
        int stream = slice * PORTS + port;
        if (expected_requests[stream].size() != 0)
          text = {text, $sformatf(" port %0d: op %0d node %h offset %h operands %h %h (r%0d);", port,
                                  expected_requests[stream][0].op, expected_requests[stream][0].node,
                                  expected_requests[stream][0].offset, expected_requests[stream][0].operand0,
                                  expected_requests[stream][0].operand1, expected_requests[stream][0].ereg)};
      end
      return text == "" ? " none" : text;
    endfunction

    static function int requests_expected();
      int count = 0;
      for (int i = 0; i < SLICES * PORTS; i++) count += expected_requests[i].size();
      return count;
    endfunction

    static function int loads_pending();
      int count = 0;
      for (int p = 0; p < PORTS; p++) count += pending_loads[p].size();
      return count;
    endfunction

    // Resets
    static function void model_core_reset();
      for (int p = 0; p < PORTS; p++) begin
        loads_lost += pending_loads[p].size();
        pending_loads[p].delete();
      end
      for (int i = 0; i < SLICES * PORTS; i++) expected_requests[i].delete();
      model_clear_registers();
      err_expected = '0;
      epoch = !epoch;
      // Requests that reached the home memory before the reset have acted there
      model_home = home;
    endfunction

    static function void model_fabric_reset();
      for (int i = 0; i < 32; i++) table_entry[i] = '0;
      epoch = 1'b0;
    endfunction

    static function void model_table_write(int index, logic [31:0] word);
      table_entry[index] = {4'b0, word[27:0]};
    endfunction

    // Home memories agree once every request has been answered
    static function void compare_home();
      logic [55:0] key;
      int mismatches = 0;
      if (home.first(key)) begin
        do begin
          if (home[key] != model_home_read(key)) mismatches++;
        end while (home.next(key));
      end
      if (model_home.first(key)) begin
        do begin
          if (model_home[key] != home_read(key)) mismatches++;
        end while (model_home.next(key));
      end
      if (mismatches != 0) bench_error($sformatf("home memory differs from the model in %0d places", mismatches));
    endfunction

  endclass

  // Entry points
  function automatic void model_init();
    model::model_init();
  endfunction

  function automatic logic [63:0] home_read(logic [55:0] key);
    return model::home_read(key);
  endfunction

  function automatic logic [63:0] model_home_read(logic [55:0] key);
    return model::model_home_read(key);
  endfunction

  function automatic logic [7:0] failure_of(logic [55:0] key);
    return model::failure_of(key);
  endfunction

  function automatic void expect_fault(int slice, int fault_class);
    model::expect_fault(slice, fault_class);
  endfunction

  function automatic void model_take(int port, logic [127:0] word, longint cycle);
    model::model_take(port, word, cycle);
  endfunction

  function automatic void model_return(int port, logic [71:0] word, longint cycle);
    model::model_return(port, word, cycle);
  endfunction

  function automatic bit match_request(int slice, logic [2:0] op, logic [15:0] node, logic [39:0] offset, logic [63:0] operand0, logic [63:0] operand1, output request_t found);
    return model::match_request(slice, op, node, offset, operand0, operand1, found);
  endfunction

  function automatic string expected_heads(int slice);
    return model::expected_heads(slice);
  endfunction

  function automatic int requests_expected();
    return model::requests_expected();
  endfunction

  function automatic int loads_pending();
    return model::loads_pending();
  endfunction

  function automatic void model_core_reset();
    model::model_core_reset();
  endfunction

  function automatic void model_fabric_reset();
    model::model_fabric_reset();
  endfunction

  function automatic void model_table_write(int index, logic [31:0] word);
    model::model_table_write(index, word);
  endfunction

  function automatic void compare_home();
    model::compare_home();
  endfunction

endpackage
