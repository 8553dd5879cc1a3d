// Core side of the clock crossing. The copy machine asks the fabric domain for its table after
// either reset and sends all 32 entries on lane 0; the write machine applies one table write or
// one ERR_STATUS clear for the fabric domain and reports it done. Table, epoch and write data
// stay still in the fabric domain while the grant or the write request is up, so they are read
// here directly. A copy counts as applied once its last word has had time to reach the input
// register of the farthest slice.
module eru_hub_copier
  import eru_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             sync_reset_n,
  input  logic             fabric_up,

  input  logic             copy_grant,
  input  logic             write_request,
  input  logic [31:0][27:0] table_entry,
  input  logic             epoch,
  input  logic             write_clear,
  input  logic [4:0]       write_index,
  input  logic [31:0]      write_data,

  output logic             copy_request,
  output logic             write_done,
  output logic             restart,
  output logic             need_copy,

  output logic             copy_valid,
  output logic             copy_epoch,
  output logic [4:0]       copy_index,
  output logic [27:0]      copy_entry,
  output logic             clear_valid,
  output logic [31:0]      clear_mask
);

  // Lane 0 register, corner station, command station, input register of slices 4 and 5
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_REQUEST,
    COPY_SEND,
    COPY_SETTLE,
    COPY_RELEASE
  } copy_state_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CLEAR,
    WRITE_SETTLE,
    WRITE_DONE
  } write_state_t;

  // Handshake inputs
  logic grant_seen;
  logic request_seen;

  eru_sync u_grant_sync (
    .clk   (clk),
    .rst_n (sync_reset_n),
    .d     (copy_grant),
    .q     (grant_seen)
  );

  eru_sync u_request_sync (
    .clk   (clk),
    .rst_n (sync_reset_n),
    .d     (write_request),
    .q     (request_seen)
  );

  // Machines
  copy_state_t  copy_state;
  write_state_t write_state;
  logic [4:0]   send_index;
  logic [1:0]   settle_count;
  logic         copy_quiet;
  logic         write_start;

  assign copy_quiet  = (copy_state == COPY_IDLE) | ((copy_state == COPY_REQUEST) & ~grant_seen);
  assign write_start = request_seen & (write_state == WRITE_IDLE) & copy_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_state   <= COPY_IDLE;
      write_state  <= WRITE_IDLE;
      send_index   <= 5'd0;
      settle_count <= 2'd0;
      need_copy    <= 1'b1;
      restart      <= 1'b1;
      copy_request <= 1'b0;
      write_done   <= 1'b0;
      copy_valid   <= 1'b0;
      clear_valid  <= 1'b0;
    end else if (!fabric_up) begin
      copy_state   <= COPY_IDLE;
      write_state  <= WRITE_IDLE;
      need_copy    <= 1'b1;
      copy_request <= 1'b0;
      write_done   <= 1'b0;
      copy_valid   <= 1'b0;
      clear_valid  <= 1'b0;
    end else begin
      copy_valid  <= (copy_state == COPY_SEND) | (write_start & ~write_clear);
      clear_valid <= write_start & write_clear;

      // Full copy
      case (copy_state)
        COPY_IDLE: begin
          if (need_copy & ~grant_seen) begin
            copy_request <= 1'b1;
            copy_state   <= COPY_REQUEST;
          end
        end
        COPY_REQUEST: begin
          if (grant_seen & (write_state == WRITE_IDLE)) begin
            send_index <= 5'd0;
            copy_state <= COPY_SEND;
          end
        end
        COPY_SEND: begin
          send_index <= send_index + 5'd1;
          if (send_index == 5'd31) begin
            settle_count <= 2'd0;
            copy_state   <= COPY_SETTLE;
          end
        end
        COPY_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_LAST) begin
            need_copy    <= 1'b0;
            restart      <= 1'b0;
            copy_request <= 1'b0;
            copy_state   <= COPY_RELEASE;
          end
        end
        default: begin
          if (~grant_seen) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase

      // Single write
      case (write_state)
        WRITE_IDLE: begin
          if (write_start & write_clear) begin
            write_state <= WRITE_CLEAR;
          end else if (write_start) begin
            settle_count <= 2'd0;
            write_state  <= WRITE_SETTLE;
          end
        end
        WRITE_CLEAR: begin
          write_done  <= 1'b1;
          write_state <= WRITE_DONE;
        end
        WRITE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_LAST) begin
            write_done  <= 1'b1;
            write_state <= WRITE_DONE;
          end
        end
        default: begin
          if (~request_seen) begin
            write_done  <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // Copy entry, read from the held table
  always_ff @(posedge clk) begin
    if (copy_state == COPY_SEND) begin
      copy_epoch <= epoch;
      copy_index <= send_index;
      copy_entry <= table_entry[send_index];
    end else if (write_start) begin
      copy_epoch <= epoch;
      copy_index <= write_index;
      copy_entry <= write_data[27:0];
    end
    if (write_start) begin
      clear_mask <= write_data;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n)
                   ~((copy_state == COPY_SEND) & (write_state != WRITE_IDLE)));

endmodule
