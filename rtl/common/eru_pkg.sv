// Command, link and return formats
package eru_pkg;

  // Opcodes
  localparam logic [3:0] OP_LOAD  = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_GET   = 4'd2;
  localparam logic [3:0] OP_PUT   = 4'd3;
  localparam logic [3:0] OP_VGET  = 4'd4;
  localparam logic [3:0] OP_VPUT  = 4'd5;
  localparam logic [3:0] OP_FADD  = 4'd6;
  localparam logic [3:0] OP_SWAP  = 4'd7;
  localparam logic [3:0] OP_CAS   = 4'd8;
  localparam logic [3:0] OP_DESC  = 4'd9;
  localparam logic [3:0] OP_TCOPY = 4'd15;

  // Command word fields
  localparam int CMD_OPCODE_LSB  = 124;
  localparam int CMD_DESC_LSB    = 121;
  localparam int CMD_EREG_LSB    = 109;
  localparam int CMD_TAG_LSB     = 103;
  localparam int CMD_STRIDE_LSB  = 64;
  localparam int CMD_OPERAND_LSB = 0;
  localparam int CMD_BASE_LSB    = 64;
  localparam int CMD_PORT_LSB    = 96;

  // Table copy word fields
  localparam int COPY_EPOCH_BIT = 123;
  localparam int COPY_INDEX_LSB = 32;

  // Request link operations
  localparam logic [2:0] NET_READ  = 3'd0;
  localparam logic [2:0] NET_WRITE = 3'd1;
  localparam logic [2:0] NET_FADD  = 3'd2;
  localparam logic [2:0] NET_SWAP  = 3'd3;
  localparam logic [2:0] NET_CAS   = 3'd4;

  // Request word fields
  localparam int REQ_NODE_LSB     = 176;
  localparam int REQ_OFFSET_LSB   = 136;
  localparam int REQ_OPERAND0_LSB = 72;
  localparam int REQ_OPERAND1_LSB = 8;
  localparam int REQ_TAG_LSB      = 0;

  // Response word fields
  localparam int RSP_DATA_LSB   = 32;
  localparam int RSP_TAG_LSB    = 24;
  localparam int RSP_STATUS_LSB = 16;
  localparam int RSP_SOURCE_LSB = 0;

  // Return status
  localparam logic [1:0] RET_OK       = 2'd0;
  localparam logic [1:0] RET_ERROR    = 2'd1;
  localparam logic [1:0] RET_REJECTED = 2'd2;

  // Fault classes, the bit of err_event
  localparam int FAULT_TRANSLATION = 0;
  localparam int FAULT_RANGE       = 1;
  localparam int FAULT_COMMAND     = 2;
  localparam int FAULT_RESPONSE    = 3;

  // Sizes
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS   = 52;
  localparam int DRAIN_CYCLES      = 1024;

endpackage
