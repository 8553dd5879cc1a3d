// E-register slice: 512 E-registers, their command pipeline and one network link
module eru_slice
  import eru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_credit,

  output logic [3:0]   ret_valid,
  output logic [23:0]  ret_tag,
  output logic [1:0]   ret_status,
  output logic [63:0]  ret_data,
  input  logic         ret_credit,

  output logic [3:0]   err_event,

  output logic         nreq_valid,
  output logic [2:0]   nreq_op,
  output logic [191:0] nreq_data,
  input  logic         nreq_credit,

  input  logic         nrsp_valid,
  input  logic [95:0]  nrsp_data,
  output logic         nrsp_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Reset from the stop, registered here so that its tree inside the slice has
  // a whole cycle. The slice therefore leaves reset a cycle after rst_n rises.
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Macro clear after reset, one row of every bank a cycle
  logic       clear_active_q;
  logic [6:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      clear_active_q <= 1'b1;
      clear_row_q    <= '0;
    end else if (clear_active_q) begin
      clear_row_q    <= clear_row_q + 7'd1;
      clear_active_q <= clear_row_q != 7'd127;
    end
  end

  // Command input, FIFO and D register
  logic         copy_valid;
  logic         copy_epoch;
  logic [4:0]   copy_index;
  logic [27:0]  copy_entry;
  logic         d_done;
  logic         d_load;
  logic [5:0]   d_next_block;
  logic         d_valid;
  logic [3:0]   d_opcode;
  logic [2:0]   d_desc;
  logic [8:0]   d_reg;
  logic [5:0]   d_tag;
  logic [1:0]   d_port;
  logic [31:0]  d_stride;
  logic [39:0]  d_base;
  logic [63:0]  d_operand;

  eru_slice_command u_command (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_credit   (cmd_credit),
    .copy_valid   (copy_valid),
    .copy_epoch   (copy_epoch),
    .copy_index   (copy_index),
    .copy_entry   (copy_entry),
    .d_done       (d_done),
    .d_load       (d_load),
    .d_next_block (d_next_block),
    .d_valid      (d_valid),
    .d_opcode     (d_opcode),
    .d_desc       (d_desc),
    .d_reg        (d_reg),
    .d_tag        (d_tag),
    .d_port       (d_port),
    .d_stride     (d_stride),
    .d_base       (d_base),
    .d_operand    (d_operand)
  );

  // Translation table
  logic        epoch;
  logic [4:0]  table_index;
  logic        table_valid;
  logic [15:0] table_node_base;
  logic [10:0] table_limit;

  eru_slice_translation u_translation (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .copy_valid     (copy_valid),
    .copy_epoch     (copy_epoch),
    .copy_index     (copy_index),
    .copy_entry     (copy_entry),
    .epoch          (epoch),
    .read_index     (table_index),
    .read_valid     (table_valid),
    .read_node_base (table_node_base),
    .read_limit     (table_limit)
  );

  // Full and error bits
  logic [7:0] block_full;
  logic [7:0] block_error;
  logic       empty_en;
  logic [7:0] empty_mask;
  logic       store_en;
  logic       fill_event;
  logic [8:0] fill_reg;
  logic       fill_error;

  eru_slice_state u_state (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .read_valid  (d_valid),
    .read_block  (d_reg[8:3]),
    .next_load   (d_load),
    .next_block  (d_next_block),
    .block_full  (block_full),
    .block_error (block_error),
    .empty_en    (empty_en),
    .empty_block (d_reg[8:3]),
    .empty_mask  (empty_mask),
    .store_en    (store_en),
    .store_reg   (d_reg),
    .fill_en     (fill_event),
    .fill_reg    (fill_reg),
    .fill_error  (fill_error)
  );

  // Macros
  logic             operand_read_en;
  logic             operand_read_pair;
  logic [8:0]       operand_read_reg;
  logic             ack_read_en;
  logic             ack_read_grant;
  logic             load_read_en;
  logic             load_read_grant;
  logic             fill_write;
  logic [63:0]      fill_data;
  logic             store_bank_free;
  logic [3:0][63:0] read_data;

  eru_slice_banks u_banks (
    .clk               (clk),
    .operand_read_en   (operand_read_en),
    .operand_read_pair (operand_read_pair),
    .operand_read_reg  (operand_read_reg),
    .ack_read_en       (ack_read_en),
    .ack_read_reg      (fill_reg),
    .ack_read_grant    (ack_read_grant),
    .load_read_en      (load_read_en),
    .load_read_reg     (d_reg),
    .load_read_grant   (load_read_grant),
    .fill_write_en     (fill_write),
    .fill_write_reg    (fill_reg),
    .fill_write_data   (fill_data),
    .store_reg         (d_reg),
    .store_bank_free   (store_bank_free),
    .store_write_en    (store_en),
    .store_write_data  (d_operand),
    .clear_en          (clear_active_q),
    .clear_row         (clear_row_q),
    .read_data         (read_data)
  );

  // Bank checks. They hold in reset too, while the clear runs, so they wait only
  // for reset_n_q to have been low once. That register has no reset, and until
  // then the state that drives the banks may hold any value.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n_q) reset_seen <= 1'b1;
  end

  a_store_lost: assert property (@(posedge clk) disable iff (!reset_seen)
    store_en |-> store_bank_free);

  a_clear_alone: assert property (@(posedge clk) disable iff (!reset_seen)
    clear_active_q |-> !(fill_write || store_en));

  // Waiting readers
  logic             x_hit;
  logic             x_miss;
  logic [8:0]       x_reg;
  logic [1:0]       x_port;
  logic [5:0]       x_tag;
  logic             x_error;
  logic [63:0]      x_data;
  logic             x_merge;
  logic [15:0]      waiter_alloc_entry;
  logic             waiters_free_one;
  logic             waiters_free_two;
  logic [8:0]       waiter_match_reg;
  logic [15:0]      waiter_match;
  logic [15:0]      waiter_valid;
  logic [15:0]      waiter_release;
  logic [15:0][1:0] waiter_port;
  logic [15:0][5:0] waiter_tag;

  eru_slice_waiters u_waiters (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .alloc_en        (x_miss & ~x_merge),
    .alloc_reg       (x_reg),
    .alloc_port      (x_port),
    .alloc_tag       (x_tag),
    .alloc_entry     (waiter_alloc_entry),
    .free_one        (waiters_free_one),
    .free_two        (waiters_free_two),
    .match_reg       (waiter_match_reg),
    .match           (waiter_match),
    .valid           (waiter_valid),
    .release_entries (waiter_release),
    .entry_port      (waiter_port),
    .entry_tag       (waiter_tag)
  );

  // Dispatch and load stages
  logic [2:0] return_count;
  logic       issue_room;
  logic       issue_empty;
  logic       vector_cas_hazard;
  logic       centrifuge_cas_hazard;
  logic       issue_push;
  logic       issue_write;
  logic [2:0] issue_op;
  logic       issue_vector;
  logic       desc_write;
  logic       bad_command;

  eru_slice_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .clear_active     (clear_active_q),
    .d_valid          (d_valid),
    .d_opcode         (d_opcode),
    .d_reg            (d_reg),
    .d_tag            (d_tag),
    .d_port           (d_port),
    .d_operand        (d_operand),
    .d_done           (d_done),
    .block_full       (block_full),
    .block_error      (block_error),
    .empty_en         (empty_en),
    .empty_mask       (empty_mask),
    .store_en         (store_en),
    .fill_event       (fill_event),
    .fill_reg         (fill_reg),
    .fill_error       (fill_error),
    .fill_write       (fill_write),
    .fill_data        (fill_data),
    .ack_hazard       (ack_read_en & (fill_reg == d_reg)),
    .load_read_en     (load_read_en),
    .load_read_grant  (load_read_grant),
    .store_bank_free  (store_bank_free),
    .read_data        (read_data),
    .waiters_free_one (waiters_free_one),
    .waiters_free_two (waiters_free_two),
    .return_count     (return_count),
    .issue_room       (issue_room),
    .issue_empty      (issue_empty),
    .cas_hazard       (vector_cas_hazard | centrifuge_cas_hazard),
    .issue_push       (issue_push),
    .issue_write      (issue_write),
    .issue_op         (issue_op),
    .issue_vector     (issue_vector),
    .desc_write       (desc_write),
    .bad_command      (bad_command),
    .x_hit            (x_hit),
    .x_miss           (x_miss),
    .x_reg            (x_reg),
    .x_port           (x_port),
    .x_tag            (x_tag),
    .x_error          (x_error),
    .x_data           (x_data)
  );

  // Descriptors
  logic [2:0]  desc_index;
  logic [63:0] desc_mask;
  logic [39:0] desc_base;

  eru_slice_descriptors u_descriptors (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .write_en    (desc_write),
    .write_index (d_desc),
    .write_mask  (d_operand),
    .write_base  (d_base),
    .read_index  (desc_index),
    .read_mask   (desc_mask),
    .read_base   (desc_base)
  );

  // Issue queue and vector generator
  logic        launch;
  logic        element_valid;
  logic [2:0]  element_op;
  logic [8:0]  element_reg;
  logic [63:0] element_index;
  logic [63:0] element_mask;
  logic [39:0] element_base;

  eru_slice_vector u_vector (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .push          (issue_push),
    .push_write    (issue_write),
    .push_op       (issue_op),
    .push_vector   (issue_vector),
    .push_reg      (d_reg),
    .push_desc     (d_desc),
    .push_index    (d_operand),
    .push_stride   (d_stride),
    .room          (issue_room),
    .empty         (issue_empty),
    .desc_index    (desc_index),
    .desc_mask     (desc_mask),
    .desc_base     (desc_base),
    .launch        (launch),
    .element_valid (element_valid),
    .element_op    (element_op),
    .element_reg   (element_reg),
    .element_index (element_index),
    .element_mask  (element_mask),
    .element_base  (element_base),
    .store_reg     (d_reg),
    .cas_hazard    (vector_cas_hazard)
  );

  // Centrifuge and translation
  logic        c1_valid;
  logic        c2_valid;
  logic        c3_valid;
  logic [2:0]  c3_op;
  logic [8:0]  c3_reg;
  logic [15:0] c3_node;
  logic [39:0] c3_offset;
  logic        c3_range_fault;
  logic        c3_translation_fault;

  eru_slice_centrifuge u_centrifuge (
    .clk                  (clk),
    .rst_n                (reset_n_q),
    .launch               (element_valid & launch),
    .launch_op            (element_op),
    .launch_reg           (element_reg),
    .launch_index         (element_index),
    .launch_mask          (element_mask),
    .launch_base          (element_base),
    .table_index          (table_index),
    .table_valid          (table_valid),
    .table_node_base      (table_node_base),
    .table_limit          (table_limit),
    .operand_read_en      (operand_read_en),
    .operand_read_pair    (operand_read_pair),
    .operand_read_reg     (operand_read_reg),
    .c1_valid             (c1_valid),
    .c2_valid             (c2_valid),
    .c3_valid             (c3_valid),
    .c3_op                (c3_op),
    .c3_reg               (c3_reg),
    .c3_node              (c3_node),
    .c3_offset            (c3_offset),
    .c3_range_fault       (c3_range_fault),
    .c3_translation_fault (c3_translation_fault),
    .store_reg            (d_reg),
    .cas_hazard           (centrifuge_cas_hazard)
  );

  // Launch only with room after C3 for every element in flight
  logic [3:0] request_count;
  logic [3:0] fault_count;
  logic [7:0] outstanding_used;

  wire [1:0] in_flight = {1'b0, c1_valid} + {1'b0, c2_valid} + {1'b0, c3_valid};

  assign launch = ({1'b0, request_count} + {1'b0, fault_count} + {3'd0, in_flight} <= 5'd7)
                & ({1'b0, outstanding_used} + {7'd0, in_flight} <= 9'd127);

  // Issue stage (C3)
  wire c3_fault = c3_valid & (c3_range_fault | c3_translation_fault);
  wire c3_issue = c3_valid & ~c3_fault;

  logic [6:0] alloc_entry;

  wire [63:0] operand0 = (c3_op != NET_READ) ? read_data[c3_reg[1:0]] : 64'd0;
  wire [63:0] operand1 = (c3_op == NET_CAS) ? read_data[c3_reg[1:0] ^ 2'd1] : 64'd0;

  logic [191:0] request_data;

  always_comb begin
    request_data = '0;
    request_data[REQ_NODE_LSB +: 16]     = c3_node;
    request_data[REQ_OFFSET_LSB +: 40]   = c3_offset;
    request_data[REQ_OPERAND0_LSB +: 64] = operand0;
    request_data[REQ_OPERAND1_LSB +: 64] = operand1;
    request_data[REQ_TAG_LSB +: 8]       = {epoch, alloc_entry};
  end

  eru_slice_request u_request (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .push        (c3_issue),
    .push_op     (c3_op),
    .push_data   (request_data),
    .count       (request_count),
    .nreq_valid  (nreq_valid),
    .nreq_op     (nreq_op),
    .nreq_data   (nreq_data),
    .nreq_credit (nreq_credit)
  );

  // Outstanding table
  logic [6:0] lookup_entry;
  logic       lookup_valid;
  logic       lookup_epoch;
  logic [8:0] lookup_reg;
  logic       lookup_ack;
  logic       retire;
  logic [6:0] retire_entry;

  eru_slice_outstanding u_outstanding (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .alloc_en     (c3_issue),
    .alloc_epoch  (epoch),
    .alloc_reg    (c3_reg),
    .alloc_ack    (c3_op == NET_WRITE),
    .alloc_entry  (alloc_entry),
    .used         (outstanding_used),
    .lookup_entry (lookup_entry),
    .lookup_valid (lookup_valid),
    .lookup_epoch (lookup_epoch),
    .lookup_reg   (lookup_reg),
    .lookup_ack   (lookup_ack),
    .retire       (retire),
    .retire_entry (retire_entry)
  );

  // Response link and lookup stage
  logic        response_valid;
  logic [8:0]  response_reg;
  logic [63:0] response_data;
  logic        response_error;
  logic        response_ack;
  logic        response_take;
  logic        response_fault;

  eru_slice_response u_response (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .nrsp_valid     (nrsp_valid),
    .nrsp_data      (nrsp_data),
    .nrsp_credit    (nrsp_credit),
    .lookup_entry   (lookup_entry),
    .lookup_valid   (lookup_valid),
    .lookup_epoch   (lookup_epoch),
    .lookup_reg     (lookup_reg),
    .lookup_ack     (lookup_ack),
    .retire         (retire),
    .retire_entry   (retire_entry),
    .response_valid (response_valid),
    .response_reg   (response_reg),
    .response_data  (response_data),
    .response_error (response_error),
    .response_ack   (response_ack),
    .response_take  (response_take),
    .response_fault (response_fault)
  );

  // Fill stage
  logic        fill_return_valid;
  logic [3:0]  fill_return_mask;
  logic [23:0] fill_return_tags;
  logic        fill_return_error;
  logic [63:0] fill_return_data;

  eru_slice_fill u_fill (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .fault_push         (c3_fault),
    .fault_reg          (c3_reg),
    .fault_count        (fault_count),
    .response_valid     (response_valid),
    .response_reg       (response_reg),
    .response_data      (response_data),
    .response_error     (response_error),
    .response_ack       (response_ack),
    .response_take      (response_take),
    .waiter_match_reg   (waiter_match_reg),
    .waiter_match       (waiter_match),
    .waiter_valid       (waiter_valid),
    .waiter_port        (waiter_port),
    .waiter_tag         (waiter_tag),
    .waiter_alloc_entry (waiter_alloc_entry),
    .waiter_release     (waiter_release),
    .x_hit              (x_hit),
    .x_miss             (x_miss),
    .x_reg              (x_reg),
    .x_port             (x_port),
    .x_tag              (x_tag),
    .x_merge            (x_merge),
    .fill_event         (fill_event),
    .fill_reg           (fill_reg),
    .fill_error         (fill_error),
    .fill_write         (fill_write),
    .fill_data          (fill_data),
    .ack_read_en        (ack_read_en),
    .ack_read_grant     (ack_read_grant),
    .read_data          (read_data),
    .return_count       (return_count),
    .return_valid       (fill_return_valid),
    .return_mask        (fill_return_mask),
    .return_tags        (fill_return_tags),
    .return_error       (fill_return_error),
    .return_data        (fill_return_data)
  );

  // Returns
  eru_slice_return u_return (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .fill_valid  (fill_return_valid),
    .fill_mask   (fill_return_mask),
    .fill_tags   (fill_return_tags),
    .fill_error  (fill_return_error),
    .fill_data   (fill_return_data),
    .load_valid  (x_hit),
    .load_port   (x_port),
    .load_tag    (x_tag),
    .load_error  (x_error),
    .load_data   (x_data),
    .count       (return_count),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_status  (ret_status),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit)
  );

  // Fault events
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      err_event <= '0;
    end else begin
      err_event[FAULT_TRANSLATION] <= c3_valid & ~c3_range_fault & c3_translation_fault;
      err_event[FAULT_RANGE]       <= c3_valid & c3_range_fault;
      err_event[FAULT_COMMAND]     <= bad_command;
      err_event[FAULT_RESPONSE]    <= response_fault;
    end
  end

  // Scan is inserted in the layout
  assign scan_out = '0;

  logic unused;
  assign unused = ^{scan_en, test_mode, scan_in};

endmodule
