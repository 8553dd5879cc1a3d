// Hub at the west end of the trunk: command ports, dispatch onto the lanes, return ports,
// error status, the table copier and the AHB-Lite block, and the reset synchronizers. The core
// reset leaves the hub after three registers, as it leaves every slice, and the command ports
// stay shut until the drain window has passed and the table has been copied.
module eru_hub
  import eru_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  test_mode,

  input  logic [3:0]            cmd_valid,
  input  logic [3:0][127:0]     cmd_data,
  output logic [3:0]            cmd_ready,
  output logic [3:0]            ret_valid,
  output logic [3:0][71:0]      ret_data,

  output logic [3:0][SLICES-1:0] lane_select,
  output logic [3:0][127:0]     lane_data,
  input  logic [3:0]            return_valid,
  input  logic [3:0][71:0]      return_word,
  output logic [3:0]            hold,
  input  logic [SLICES-1:0]     credit_line,
  input  logic [4*SLICES-1:0]   error_line,

  output logic                  reset_clear_n,
  output logic                  reset_trunk_n,
  output logic                  link_rst_n,

  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp
);

  // Core reset
  logic reset_n;
  logic fabric_up;

  eru_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_clear_n)
  );

  eru_reset_pipe #(
    .STAGES     (1),
    .INPUT_HIGH (1'b1)
  ) u_trunk_reset (
    .clk         (clk),
    .clear_n     (reset_clear_n),
    .reset_in_n  (1'b1),
    .reset_out_n (reset_trunk_n)
  );

  eru_reset_pipe #(
    .STAGES (2)
  ) u_hub_reset (
    .clk         (clk),
    .clear_n     (reset_clear_n),
    .reset_in_n  (reset_trunk_n),
    .reset_out_n (reset_n)
  );

  // The slices register their reset once more inside, so the router's copy takes one
  // more stage to leave reset in the same cycle as they do.
  eru_reset_pipe #(
    .STAGES (1)
  ) u_link_reset (
    .clk         (clk),
    .clear_n     (reset_clear_n),
    .reset_in_n  (reset_n),
    .reset_out_n (link_rst_n)
  );

  // Fabric reset seen from the core domain
  eru_reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_up)
  );

  // The synchronizer's output falls with hresetn, without regard to clk, so the logic
  // that samples it takes it through a second synchronizer. The command ports close on
  // that one at a clk edge, since the cores keep running through a fabric reset and must
  // see each command taken that the ports take.
  logic fabric_live;

  eru_sync u_fabric_live_sync (
    .clk   (clk),
    .rst_n (reset_clear_n),
    .d     (fabric_up),
    .q     (fabric_live)
  );

  // Drain window
  logic [9:0] drain_count;
  logic       drain_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= 10'd0;
      drain_done  <= 1'b0;
    end else if (!drain_done) begin
      drain_count <= drain_count + 10'd1;
      drain_done  <= (drain_count == 10'(DRAIN_CYCLES - 1));
    end
  end

  // Port gate
  logic need_copy;
  logic open;
  logic ports_blocked;

  assign open = fabric_live & drain_done & ~need_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ports_blocked <= 1'b1;
    end else begin
      ports_blocked <= ~open;
    end
  end

  // Command ports
  logic [3:0]        head_valid;
  logic [3:0][127:0] head_data;
  logic [3:0][2:0]   head_slice;
  logic [3:0]        head_desc;
  logic [3:0]        head_reject;
  logic [3:0]        head_load;
  logic [3:0]        pop;

  for (genvar p = 0; p < 4; p++) begin : g_port
    eru_hub_port #(
      .SLICES (SLICES)
    ) u_port (
      .clk           (clk),
      .reset_n       (reset_n),
      .ready_clear_n (reset_clear_n),
      .open          (open),
      .cmd_valid     (cmd_valid[p]),
      .cmd_data      (cmd_data[p]),
      .cmd_ready     (cmd_ready[p]),
      .pop           (pop[p]),
      .head_valid    (head_valid[p]),
      .head_data     (head_data[p]),
      .head_slice    (head_slice[p]),
      .head_desc     (head_desc[p]),
      .head_reject   (head_reject[p]),
      .head_load     (head_load[p])
    );
  end

  // Dispatch
  logic             copy_valid;
  logic             copy_epoch;
  logic [4:0]       copy_index;
  logic [27:0]      copy_entry;
  logic [3:0]       reject_busy;
  logic [3:0]       reject_push;
  logic [3:0][5:0]  reject_tag;
  logic [31:0]      reject_event;

  eru_hub_dispatch #(
    .SLICES (SLICES)
  ) u_dispatch (
    .clk          (clk),
    .reset_n      (reset_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_slice   (head_slice),
    .head_desc    (head_desc),
    .head_reject  (head_reject),
    .head_load    (head_load),
    .pop          (pop),
    .credit_line  (credit_line),
    .copy_valid   (copy_valid),
    .copy_epoch   (copy_epoch),
    .copy_index   (copy_index),
    .copy_entry   (copy_entry),
    .reject_busy  (reject_busy),
    .reject_push  (reject_push),
    .reject_tag   (reject_tag),
    .reject_event (reject_event),
    .lane_select  (lane_select),
    .lane_data    (lane_data)
  );

  // Return ports
  eru_hub_return u_return (
    .clk           (clk),
    .reset_n       (reset_n),
    .valid_clear_n (reset_clear_n),
    .lane_valid    (return_valid),
    .lane_word     (return_word),
    .reject_push   (reject_push),
    .reject_tag    (reject_tag),
    .reject_busy   (reject_busy),
    .hold          (hold),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data)
  );

  // Error status
  logic        clear_valid;
  logic [31:0] clear_mask;
  logic [31:0] sticky;

  eru_hub_errors #(
    .SLICES (SLICES)
  ) u_errors (
    .clk         (clk),
    .reset_n     (reset_n),
    .error_line  (error_line),
    .hub_event   (reject_event),
    .clear_valid (clear_valid),
    .clear_mask  (clear_mask),
    .sticky      (sticky)
  );

  // Clock crossing
  logic              copy_request;
  logic              copy_grant;
  logic              write_request;
  logic              write_done;
  logic              write_clear;
  logic [4:0]        write_index;
  logic [31:0]       write_data;
  logic [31:0][27:0] table_entry;
  logic              epoch;
  logic              restart;

  eru_hub_copier u_copier (
    .clk           (clk),
    .reset_n       (reset_n),
    .sync_reset_n  (reset_clear_n),
    .fabric_up     (fabric_live),
    .copy_grant    (copy_grant),
    .write_request (write_request),
    .table_entry   (table_entry),
    .epoch         (epoch),
    .write_clear   (write_clear),
    .write_index   (write_index),
    .write_data    (write_data),
    .copy_request  (copy_request),
    .write_done    (write_done),
    .restart       (restart),
    .need_copy     (need_copy),
    .copy_valid    (copy_valid),
    .copy_epoch    (copy_epoch),
    .copy_index    (copy_index),
    .copy_entry    (copy_entry),
    .clear_valid   (clear_valid),
    .clear_mask    (clear_mask)
  );

  eru_ahb_regs #(
    .SLICES (SLICES)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .copy_request  (copy_request),
    .write_done    (write_done),
    .restart       (restart),
    .ports_blocked (ports_blocked),
    .error_status  (sticky),
    .copy_grant    (copy_grant),
    .write_request (write_request),
    .write_clear   (write_clear),
    .write_index   (write_index),
    .write_data    (write_data),
    .table_entry   (table_entry),
    .epoch         (epoch)
  );

endmodule
