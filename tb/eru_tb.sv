`timescale 1ns/1ps
// Hawkesbury-ERU top-level testbench
module eru_tb;
  import eru_tb_pkg::*;
  import eru_model_pkg::*;

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.690;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock is 1.667 ns with a phase that never lines up with clk
  realtime hclk_toggled = 0;

  initial begin
    #0.2371;
    forever begin
      hclk = 1'b1;
      hclk_toggled = $realtime;
      #0.833;
      hclk = 1'b0;
      hclk_toggled = $realtime;
      #0.834;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Resets. Code in the bench class only requests a change, and this
  // process makes it: Verilator does not settle the logic behind a signal
  // that a class method writes directly.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic link_rst_n;
  logic rst_n_value = 1'b1;
  logic hresetn_value = 1'b1;
  event reset_change;

  always @(reset_change) begin
    rst_n = rst_n_value;
    hresetn = hresetn_value;
  end

  task automatic drive_rst_n(logic value);
    rst_n_value = value;
    -> reset_change;
  endtask

  task automatic drive_hresetn(logic value);
    hresetn_value = value;
    -> reset_change;
  endtask

  // Core ports
  logic cmd_valid [PORTS] = '{default: 1'b0};
  logic [127:0] cmd_data [PORTS];
  logic cmd_ready [PORTS];
  logic ret_valid [PORTS];
  logic [71:0] ret_data [PORTS];

  // Network links
  logic [SLICES-1:0] nreq_valid;
  logic [3*SLICES-1:0] nreq_op;
  logic [192*SLICES-1:0] nreq_data;
  logic [SLICES-1:0] nreq_credit;
  logic [SLICES-1:0] nrsp_valid;
  logic [96*SLICES-1:0] nrsp_data;
  logic [SLICES-1:0] nrsp_credit;

  // AHB-Lite
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [51:0] scan_in = '0;
  logic [51:0] scan_out;

  eru_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .link_rst_n(link_rst_n),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_ready(cmd_ready[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_ready(cmd_ready[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_ready(cmd_ready[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_ready(cmd_ready[3]),
    .ret0_valid(ret_valid[0]),
    .ret0_data(ret_data[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_data(ret_data[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_data(ret_data[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_data(ret_data[3]),
    .nreq_valid(nreq_valid),
    .nreq_op(nreq_op),
    .nreq_data(nreq_data),
    .nreq_credit(nreq_credit),
    .nrsp_valid(nrsp_valid),
    .nrsp_data(nrsp_data),
    .nrsp_credit(nrsp_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Router and home memory
  for (genvar s = 0; s < SLICES; s++) begin : g_router
    eru_router #(.SLICE(s)) u_router (
      .clk(clk),
      .link_rst_n(link_rst_n),
      .cycle(cycle),
      .nreq_valid(nreq_valid[s]),
      .nreq_op(nreq_op[3*s +: 3]),
      .nreq_data(nreq_data[192*s +: 192]),
      .nreq_credit(nreq_credit[s]),
      .nrsp_valid(nrsp_valid[s]),
      .nrsp_data(nrsp_data[96*s +: 96]),
      .nrsp_credit(nrsp_credit[s])
    );
  end

  eru_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // Command queues, one a port
  typedef struct {
    logic [127:0] word;
    longint not_before;
  } queued_t;

  queued_t port_queue [PORTS][$];
  bit tag_busy [PORTS][64] = '{default: '{default: 1'b0}};
  longint vget_takes [$];
  longint last_take [PORTS] = '{default: -1};
  realtime take_time [PORTS] = '{default: -1.0};
  int fabric_takes = 0;

  function automatic void send(int port, logic [127:0] word, longint not_before = 0);
    queued_t item;
    item.word = word;
    item.not_before = not_before;
    port_queue[port].push_back(item);
  endfunction

  function automatic int queued_commands();
    int count = 0;
    for (int p = 0; p < PORTS; p++) count += port_queue[p].size();
    return count;
  endfunction

  // Commands go out between clock edges and are held until taken
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() != 0 && port_queue[p][0].not_before <= cycle) begin
        cmd_valid[p] <= 1'b1;
        cmd_data[p] <= port_queue[p][0].word;
      end else begin
        cmd_valid[p] <= 1'b0;
        cmd_data[p] <= {noise64(), noise64()};
      end
    end
  end

  // Commands taken and returns seen at the clock edge
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (cmd_valid[p] === 1'b1 && cmd_ready[p] === 1'b1) begin
        if (port_queue[p].size() == 0 || port_queue[p][0].word !== cmd_data[p]) begin
          bench_error($sformatf("port %0d took a command that the bench no longer presents", p));
        end else begin
          model_take(p, cmd_data[p], cycle);
          last_take[p] = cycle;
          take_time[p] = $realtime;
          if (hresetn === 1'b0) fabric_takes++;
          if (cmd_data[p][127:124] == OP_VGET) vget_takes.push_back(cycle);
          void'(port_queue[p].pop_front());
        end
      end
      if (ret_valid[p] === 1'b1) begin
        if ($isunknown(ret_data[p])) bench_error($sformatf("port %0d return data %h has unknown bits", p, ret_data[p]));
        model_return(p, ret_data[p], cycle);
        tag_busy[p][ret_data[p][69:64]] = 1'b0;
      end
    end
  end

  // Throughput window
  longint window_start = -1;
  longint window_end = -1;
  longint window_vgets = 0;
  longint window_requests = 0;
  longint window_responses = 0;

  always @(posedge clk) begin
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      window_requests += $countones(nreq_valid & {SLICES{link_rst_n}});
      window_responses += $countones(nrsp_valid);
      for (int p = 0; p < PORTS; p++)
        if (cmd_valid[p] === 1'b1 && cmd_ready[p] === 1'b1 && cmd_data[p][127:124] == OP_VGET) window_vgets++;
    end
  end

  // Reset edges seen, and the cycles at which the links and ports came back
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int hresetn_low_edges = 0;
  logic link_seen = 1'b0;
  longint link_rise_cycle = -1;
  longint ready_rise_cycle = -1;
  bit ready_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_edges <= core_reset_edges + 1;
    if (link_rst_n === 1'b1 && link_seen !== 1'b1) begin
      link_rise_cycle = cycle;
      ready_seen = 1'b0;
    end
    link_seen <= link_rst_n;
    if (link_rst_n === 1'b1 && !ready_seen && (cmd_ready[0] === 1'b1 || cmd_ready[1] === 1'b1 ||
                                                cmd_ready[2] === 1'b1 || cmd_ready[3] === 1'b1)) begin
      ready_seen = 1'b1;
      ready_rise_cycle = cycle;
    end
  end

  always @(posedge hclk) if (hresetn === 1'b0) fabric_reset_edges <= fabric_reset_edges + 1;

  // Control outputs are known once reset has acted, and quiet while in reset.
  // Reset has acted once rst_n has been low at 8 clock edges; from then on
  // every edge is checked, the first edge of a later reset included.
  always @(posedge clk) begin
    logic [2*PORTS-1:0] port_controls;
    port_controls = {cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3],
                     ret_valid[0], ret_valid[1], ret_valid[2], ret_valid[3]};
    if (core_reset_edges >= 8 && $isunknown({port_controls, nreq_valid, nrsp_credit, link_rst_n}))
      bench_error($sformatf("unknown control output: ready %b%b%b%b return %b%b%b%b nreq_valid %b nrsp_credit %b link_rst_n %b",
                            cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3], ret_valid[0], ret_valid[1],
                            ret_valid[2], ret_valid[3], nreq_valid, nrsp_credit, link_rst_n));
    if (core_reset_edges >= 8 && rst_n === 1'b0 && link_rst_n !== 1'b0)
      bench_error($sformatf("link_rst_n is %b while rst_n is low", link_rst_n));
    if (core_reset_edges >= 8 && (rst_n === 1'b0 || link_rst_n === 1'b0)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (cmd_ready[p] === 1'b1) bench_error($sformatf("port %0d ready during the core reset", p));
        if (ret_valid[p] === 1'b1) bench_error($sformatf("port %0d return valid during the core reset", p));
      end
      if ((|nreq_valid) === 1'b1)
        bench_error($sformatf("nreq_valid %b during the core reset", nreq_valid));
      if ((|nrsp_credit) === 1'b1) bench_error($sformatf("nrsp_credit %b during the core reset", nrsp_credit));
    end
    hresetn_low_edges = hresetn === 1'b0 ? hresetn_low_edges + 1 : 0;
    if (core_reset_edges >= 8 && hresetn_low_edges > FABRIC_CLOSE_EDGES) begin
      for (int p = 0; p < PORTS; p++)
        if (cmd_ready[p] === 1'b1)
          bench_error($sformatf("port %0d ready at clk edge %0d after hresetn fell", p, hresetn_low_edges));
    end
  end

  // The ports' control outputs change only at a rising clk edge, except that
  // rst_n clears them at once. A change between edges can reach the core's
  // flop and the port's own logic on different sides of an edge.
  realtime clk_rise_time = -1.0;
  int closing_takes = 0;
  int close_edge [PORTS] = '{default: 0};
  wire [2*PORTS-1:0] port_controls_now = {ret_valid[3], ret_valid[2], ret_valid[1], ret_valid[0],
                                          cmd_ready[3], cmd_ready[2], cmd_ready[1], cmd_ready[0]};
  logic [2*PORTS-1:0] port_controls_before = '0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(port_controls_now) begin
    for (int i = 0; i < 2 * PORTS; i++) begin
      int p;
      string name;
      p = i % PORTS;
      name = i < PORTS ? $sformatf("cmd%0d_ready", p) : $sformatf("ret%0d_valid", p);
      if (port_controls_now[i] === port_controls_before[i]) continue;
      if (core_reset_edges >= 8 && rst_n === 1'b1 && $realtime != clk_rise_time)
        bench_error($sformatf("%s changed from %b to %b %0.3f ns after a rising clk edge, with rst_n high and hresetn %b",
                              name, port_controls_before[i], port_controls_now[i], $realtime - clk_rise_time, hresetn));
      if (i < PORTS && port_controls_before[i] === 1'b1 && port_controls_now[i] === 1'b0 && hresetn === 1'b0 &&
          rst_n === 1'b1 && $realtime == clk_rise_time) begin
        close_edge[p] = hresetn_low_edges;
        if (take_time[p] == $realtime) closing_takes++;
      end
    end
    port_controls_before = port_controls_now;
  end

  always @(posedge hclk) begin
    if (fabric_reset_edges >= 2 && $isunknown({ahb_hreadyout, ahb_hresp}))
      bench_error($sformatf("unknown AHB output: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
  end

  // Watchdog, and the end of a run
  longint watchdog_cycles = 40000;
  bit ending = 1'b0;

  task automatic end_bench();
    if (ending) return;
    ending = 1'b1;
    $display("SUMMARY %s: %0d cycles, %0d commands, %0d LOADs returned, %0d requests, %0d errors", test_name,
             cycle, commands_taken[0] + commands_taken[1] + commands_taken[2] + commands_taken[3],
             loads_returned, requests_seen.sum(), error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      bench_error($sformatf("watchdog: the run did not end in %0d cycles", watchdog_cycles));
      end_bench();
    end
    if (error_count >= error_limit) begin
      $display("NOTE  stopping after %0d errors", error_count);
      end_bench();
    end
  end

  // Helpers and runs are static methods, which simulators keep as separate
  // routines instead of expanding them at every call
  class bench;

    // Waiting
    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_ready(int limit = DRAIN_CYCLES + 600);
      int waited = 0;
      do begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("the ports were not ready %0d cycles after the reset", limit));
          return;
        end
      end while (!(cmd_ready[0] === 1'b1 && cmd_ready[1] === 1'b1 && cmd_ready[2] === 1'b1 && cmd_ready[3] === 1'b1));
    endtask

    static task wait_sent(int limit = 4000);
      int waited = 0;
      while (queued_commands() != 0) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("%0d commands not taken after %0d cycles", queued_commands(), limit));
          return;
        end
      end
    endtask

    static function int responses_waiting();
      int count = 0;
      for (int s = 0; s < SLICES; s++) count += router_waiting[s];
      return count;
    endfunction

    // Every command taken, every request answered and every LOAD returned
    static task wait_quiet(int limit = 6000);
      int waited = 0;
      while (queued_commands() != 0 || requests_expected() != 0 || loads_pending() != 0 || responses_waiting() != 0) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("not quiet after %0d cycles: %0d commands queued, %0d requests expected, %0d LOADs pending, %0d responses waiting",
                                limit, queued_commands(), requests_expected(), loads_pending(), responses_waiting()));
          for (int s = 0; s < SLICES; s++)
            if (requests_expected() != 0) bench_note($sformatf("slice %0d expects:%s", s, expected_heads(s)));
          for (int p = 0; p < PORTS; p++)
            if (pending_loads[p].size() != 0)
              bench_note($sformatf("port %0d first pending LOAD r%0d tag %0d taken in cycle %0d", p,
                                   pending_loads[p][0].ereg, pending_loads[p][0].tag, pending_loads[p][0].take_cycle));
          return;
        end
      end
      wait_cycles(12);
    endtask

    static task wait_request(int ereg, longint after, int limit = 600);
      int waited = 0;
      while (request_cycle[ereg] <= after) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("no request for r%0d in %0d cycles", ereg, limit));
          return;
        end
      end
    endtask

    static function bit find_return(int port, int tag, longint since, output return_t found);
      foreach (returns_seen[i]) begin
        if (returns_seen[i].port == port && returns_seen[i].tag == 6'(tag) && returns_seen[i].return_cycle >= since) begin
          found = returns_seen[i];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static task wait_return(int port, int tag, longint since, output return_t found, input int limit = 600);
      int waited = 0;
      found.return_cycle = -1;
      while (!find_return(port, tag, since, found)) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("port %0d: no return with tag %0d in %0d cycles", port, tag, limit));
          found.return_cycle = -1;
          return;
        end
      end
    endtask

    // Asynchronous inputs change at least 0.05 ns away from every clock edge,
    // so that no check samples them in the same time step as the logic
    static task async_moment();
      @(posedge clk);
      #(period_ns * 0.2);
      while ($realtime - hclk_toggled < 0.06 || hclk_toggled + 0.833 - $realtime < 0.06) #0.04;
    endtask

    // Resets
    static task core_reset_assert();
      drive_rst_n(1'b0);
      model_core_reset();
      epoch_either = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
        for (int t = 0; t < 64; t++) tag_busy[p][t] = 1'b0;
      end
    endtask

    // rst_n falls between clock edges and rises a little before a falling edge
    static task core_reset(int low_cycles = 12, bit wait_for_ports = 1'b1);
      async_moment();
      core_reset_assert();
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.2);
      drive_rst_n(1'b1);
      if (wait_for_ports) wait_ready();
    endtask

    static task fabric_reset_assert();
      drive_hresetn(1'b0);
      model_fabric_reset();
      epoch_either = 1'b1;
    endtask

    // hresetn falls between edges and rises just after a rising edge of hclk
    static task fabric_reset(int low_cycles = 6);
      async_moment();
      fabric_reset_assert();
      repeat (low_cycles) @(posedge hclk);
      #0.05;
      drive_hresetn(1'b1);
    endtask

    // AHB-Lite access
    static task ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output ahb_result_t result, input logic [2:0] size = 3'd2,
                              input bit now = 1'b0);
      u_ahb.transfer(write, address, size, wdata, rdata, result, now);
      if (result == AHB_OKAY && write && size == 3'd2) begin
        if (address < 32'h080 && address[1:0] == 0) model_table_write(int'(address[6:2]), wdata);
        if (address == ADDR_ERR_STATUS) err_expected &= ~wdata;
      end
    endtask

    static task expect_write(logic [31:0] address, logic [31:0] wdata, ahb_result_t expected = AHB_OKAY,
                                logic [2:0] size = 3'd2, bit now = 1'b0);
      logic [31:0] rdata;
      ahb_result_t result;
      ahb_access(1'b1, address, wdata, rdata, result, size, now);
      if (result != expected)
        bench_error($sformatf("AHB write of %h to %h ended %s, expected %s", wdata, address, result.name(),
                              expected.name()));
    endtask

    static task expect_read(logic [31:0] address, logic [31:0] expected_data, logic [31:0] mask = '1,
                               ahb_result_t expected = AHB_OKAY, logic [2:0] size = 3'd2, bit now = 1'b0);
      logic [31:0] rdata;
      ahb_result_t result;
      ahb_access(1'b0, address, '0, rdata, result, size, now);
      if (result != expected)
        bench_error($sformatf("AHB read of %h ended %s, expected %s", address, result.name(), expected.name()));
      else if (result == AHB_OKAY && (rdata & mask) != (expected_data & mask))
        bench_error($sformatf("AHB read of %h gave %h, expected %h (mask %h)", address, rdata, expected_data, mask));
    endtask

    static task read_register(logic [31:0] address, output logic [31:0] rdata);
      ahb_result_t result;
      ahb_access(1'b0, address, '0, rdata, result);
      if (result != AHB_OKAY) bench_error($sformatf("AHB read of %h ended %s", address, result.name()));
    endtask

    static task table_write(int index, logic [31:0] word);
      expect_write(ADDR_TABLE + 32'(4 * index), word);
    endtask

    // A fault reaches ERR_STATUS within 8 clk and 4 hclk cycles of its cause
    static task check_err_status();
      wait_cycles(24);
      repeat (6) @(posedge hclk);
      expect_read(ADDR_ERR_STATUS, err_expected);
    endtask

    // The clear completes once the bits are clear, so a read at once shows them
    static task clear_err_status(logic [31:0] bits = '1);
      expect_write(ADDR_ERR_STATUS, bits);
      expect_read(ADDR_ERR_STATUS, err_expected, bits);
    endtask

    // A clear with the read of ERR_STATUS in its data phase: the bits are
    // clear when the write completes, so the read already shows them clear
    static task clear_then_read(logic [31:0] bits);
      ahb_result_t result;
      ahb_result_t read_result;
      logic [31:0] rdata;
      u_ahb.write_then_read(ADDR_ERR_STATUS, bits, ADDR_ERR_STATUS, result, rdata, read_result);
      if (result != AHB_OKAY) bench_error($sformatf("ERR_STATUS clear of %h ended %s", bits, result.name()));
      else err_expected &= ~bits;
      if (read_result != AHB_OKAY) bench_error($sformatf("the read after the ERR_STATUS clear ended %s", read_result.name()));
      else if ((rdata & bits) != (err_expected & bits))
        bench_error($sformatf("ERR_STATUS read %h right after the clear of %h", rdata, bits));
    endtask

    // Power-up with both resets
    static task power_up();
      model_init();
      #0.1;
      drive_rst_n(1'b0);
      drive_hresetn(1'b0);
      repeat (10) @(posedge hclk);
      #0.05;
      drive_hresetn(1'b1);
      repeat (4) @(posedge clk);
      #(period_ns * 0.2);
      drive_rst_n(1'b1);
      wait_ready();
      learn_epoch();
    endtask

    static task learn_epoch();
      logic [31:0] status;
      read_register(ADDR_STATUS, status);
      if (status[1]) bench_error($sformatf("STATUS %h shows the ports held while they are ready", status));
      epoch = status[0];
      epoch_either = 1'b0;
    endtask

    static task expect_epoch(bit value);
      logic [31:0] status;
      read_register(ADDR_STATUS, status);
      if (status[0] !== value) bench_error($sformatf("STATUS %h: epoch %0d, expected %0d", status, status[0], value));
      epoch = status[0];
    endtask

    // Translation set-up shared by most runs: descriptor 0 is zero after
    // reset, so an index below 2^40 goes to entry 0 at its own offset.
    // Descriptor 1 takes vnode from index bits 27 to 12.
    localparam logic [63:0] MASK_WIDE = 64'h0000_0000_0FFF_F000;
    localparam logic [39:0] BASE_WIDE = 40'h00_2000_0000;

    static function logic [63:0] wide_index(int entry, int vnode_low, logic [63:0] word);
      return (64'(entry) << 23) | (64'(vnode_low & 12'h7FF) << 12) | (word & 64'hFFF) | ((word >> 12) << 28);
    endfunction

    static task setup_translation();
      table_write(0, table_word(1'b1, 16'h0040, 11'h7FF));
      table_write(1, table_word(1'b1, 16'h0800, 11'h0FF));
      table_write(2, table_word(1'b1, 16'h1000, 11'h7FF));
      table_write(3, table_word(1'b1, 16'h2000, 11'h003));
      write_descriptor(0, 1, MASK_WIDE, BASE_WIDE);
    endtask

    // The order of a DESC against other ports is free. A LOAD to every slice
    // behind it on the same port returns only after the DESC took effect
    // there, so every port may use the descriptor once they are back.
    static task write_descriptor(int port, int desc, logic [63:0] mask, logic [39:0] base);
      logic [63:0] fill = noise64();
      send(port, desc_command(desc, mask, base));
      for (int s = 0; s < SLICES; s++) send(port, load_command(ereg_at(s, int'(fill[8:0]) & 9'h1F8), 63 - s));
      wait_quiet();
    endtask

    `include "eru_tests.svh"

  endclass

  // Run selection
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed)) random_seed(seed);
    bench::power_up();
    case (name)
      "workload": bench::test_workload();
      "latency": bench::test_latency();
      "core_reset": bench::test_core_reset();
      "fabric_reset": bench::test_fabric_reset();
      "errors": bench::test_errors();
      "ordering": bench::test_ordering();
      "desc_table": bench::test_desc_table();
      "tags": bench::test_tags();
      "random": bench::test_random();
      "reset_epoch": bench::test_reset_epoch();
      "pressure": bench::test_pressure();
      default: bench_error($sformatf("no run named %s", name));
    endcase
    bench::wait_quiet();
    bench::check_err_status();
    compare_home();
    for (int p = 0; p < PORTS; p++)
      if (pending_loads[p].size() != 0) bench_error($sformatf("port %0d has %0d LOADs that never returned", p, pending_loads[p].size()));
    end_bench();
  end

endmodule
