// AHB-Lite register block in the fabric clock domain. It holds the master translation table and
// the epoch and answers reads with no wait state. Table writes and ERR_STATUS clears go to the
// core domain through a four-phase handshake and complete only when the core domain reports them
// done; the master entry is written at that point. While the core domain restarts, writes end
// with ERROR and change nothing. The core's copy request is granted only with no write pending,
// and while it is granted no write starts, so the table and the epoch stay still.
module eru_ahb_regs
  import eru_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic              hclk,
  input  logic              hresetn,

  input  logic              ahb_hsel,
  input  logic [31:0]       ahb_haddr,
  // HTRANS[0] tells SEQ from NONSEQ, which a slave of single words ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  input  logic              copy_request,
  input  logic              write_done,
  input  logic              restart,
  input  logic              ports_blocked,
  input  logic [31:0]       error_status,

  output logic              copy_grant,
  output logic              write_request,
  output logic              write_clear,
  output logic [4:0]        write_index,
  output logic [31:0]       write_data,
  output logic [31:0][27:0] table_entry,
  output logic              epoch
);

  localparam logic [31:0] ADDR_ERR_STATUS = 32'h080;
  localparam logic [31:0] ADDR_STATUS     = 32'h084;
  localparam logic [31:0] ADDR_CONFIG     = 32'h088;

  // Core domain levels
  logic request_seen;
  logic done_seen;
  logic restart_seen;
  logic blocked_seen;
  logic [31:0] error_seen;

  eru_sync u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (copy_request),
    .q     (request_seen)
  );

  eru_sync u_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (write_done),
    .q     (done_seen)
  );

  eru_sync u_restart_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (restart),
    .q     (restart_seen)
  );

  // The status levels are read through a fabric reset as the core domain holds them. The
  // error bits keep no clear, and the blocked bit starts high, since the ports stay closed
  // until the table has been copied after the reset.
  eru_sync #(
    .RESET_VALUE (1'b1)
  ) u_blocked_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ports_blocked),
    .q     (blocked_seen)
  );

  for (genvar i = 0; i < 32; i++) begin : g_error_sync
    eru_sync #(
      .CLEARED (1'b0)
    ) u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (error_status[i]),
      .q     (error_seen[i])
    );
  end

  // Address phase decode
  logic select;
  logic word;
  logic in_table;
  logic at_error;
  logic at_status;
  logic at_config;
  logic read_ok;
  logic write_ok;

  assign select    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word      = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign in_table  = (ahb_haddr[31:7] == 25'd0);
  assign at_error  = (ahb_haddr == ADDR_ERR_STATUS);
  assign at_status = (ahb_haddr == ADDR_STATUS);
  assign at_config = (ahb_haddr == ADDR_CONFIG);
  assign read_ok   = word & (in_table | at_error | at_status | at_config);
  assign write_ok  = word & (in_table | at_error);

  // Transfer state
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ERROR,
    BUS_DATA,
    BUS_PENDING
  } bus_state_t;

  bus_state_t state;
  logic       restart_last;
  logic       write_quiet;
  logic       commit;

  // A copy may be granted only while no write is waiting or in flight
  assign write_quiet = ((state == BUS_IDLE) | (state == BUS_ERROR)) & ~write_request & ~done_seen;
  assign commit      = (state == BUS_PENDING) & ~restart_seen & done_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_request <= 1'b0;
      copy_grant    <= 1'b0;
      restart_last  <= 1'b0;
      epoch         <= 1'b0;
    end else begin
      restart_last <= restart_seen;
      if (restart_seen & ~restart_last) begin
        epoch <= ~epoch;
      end

      copy_grant <= request_seen & (copy_grant | write_quiet);

      case (state)
        BUS_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (select) begin
            if (ahb_hwrite & write_ok & ~restart_seen) begin
              ahb_hreadyout <= 1'b0;
              state         <= BUS_DATA;
            end else if (ahb_hwrite | ~read_ok) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= BUS_ERROR;
            end
          end
        end
        BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= BUS_IDLE;
        end
        BUS_DATA: begin
          if (restart_seen) begin
            ahb_hresp <= 1'b1;
            state     <= BUS_ERROR;
          end else if (~copy_grant & ~done_seen) begin
            write_request <= 1'b1;
            state         <= BUS_PENDING;
          end
        end
        default: begin
          if (restart_seen) begin
            write_request <= 1'b0;
            ahb_hresp     <= 1'b1;
            state         <= BUS_ERROR;
          end else if (done_seen) begin
            write_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            state         <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Write address and data, held while the request is up
  // They have no clear: the core domain sees write_request fall only two clk edges after
  // a fabric reset, and may start the write until then.
  always_ff @(posedge hclk) begin
    if (hresetn & (state == BUS_IDLE) & select & ahb_hwrite & write_ok & ~restart_seen) begin
      write_clear <= at_error;
      write_index <= ahb_haddr[6:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == BUS_DATA) begin
      write_data <= ahb_hwdata;
    end
  end

  // Master table, cleared by the fabric reset. The clear is synchronous to hclk, which runs
  // through the bus reset, because scan flops have no asynchronous reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_entry <= '0;
    end else if (commit & ~write_clear) begin
      table_entry[write_index] <= write_data[27:0];
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (select & ~ahb_hwrite) begin
      if (in_table) begin
        ahb_hrdata <= {4'd0, table_entry[ahb_haddr[6:2]]};
      end else if (at_error) begin
        ahb_hrdata <= error_seen;
      end else if (at_status) begin
        ahb_hrdata <= {30'd0, blocked_seen, epoch};
      end else begin
        ahb_hrdata <= 32'(SLICES);
      end
    end
  end

  assert property (@(posedge hclk) disable iff (!hresetn) ~(copy_grant & write_request));

endmodule
