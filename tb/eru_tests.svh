// Runs of the top-level testbench, included in the bench class of eru_tb

  static int next_tag [PORTS] = '{default: 0};

  // A LOAD with the port's next tag, once that tag has returned
  static task issue_load(int port, int ereg, longint not_before = 0);
    int tag = next_tag[port];
    while (tag_busy[port][tag]) @(posedge clk);
    tag_busy[port][tag] = 1'b1;
    next_tag[port] = (tag + 1) % 64;
    send(port, load_command(ereg, tag), not_before);
  endtask

  static task load_registers(int registers [$]);
    foreach (registers[i]) issue_load(i % PORTS, registers[i]);
    wait_quiet();
  endtask

  static task load_all_registers();
    for (int e = 0; e < REGISTERS; e++) issue_load(e % PORTS, e);
    wait_quiet();
  endtask

  // Random traffic. Port p owns the registers with e[11:10] = p and writes
  // only descriptors 2p and 2p+1. Index bits 11:7 carry the port and the
  // slice and land unchanged in the home address, so no two ports and no
  // two slices touch one home word, and every home word sees its requests
  // in the order of one port's commands to one slice.

  static function logic [63:0] random_mask(bit too_many = 1'b0);
    logic [63:0] mask = '0;
    int count = too_many ? 17 : int'(random_below(17));
    int span = too_many || random_below(4) == 0 ? 24 : 16;
    while (ones(mask) < count) mask[12 + random_below(span)] = 1'b1;
    return mask;
  endfunction

  static function logic [39:0] random_base();
    logic [63:0] value = random64();
    if (random_below(8) == 0) return {12'hFFF, value[27:12], 12'h000};
    return {2'b00, value[37:12], 12'h000};
  endfunction

  static function logic [63:0] random_index(int port, int ereg);
    logic [63:0] index = random64();
    if (random_below(12) != 0) index[63:36] = '0;
    index[11:7] = {2'(port), 3'(slice_of(ereg))};
    index[6:0] = random_below(10) == 0 ? 7'h55 : 7'(16 + random_below(96));
    return index;
  endfunction

  static function int random_register(int port);
    int local_index = random_below(4) != 0 ? int'(random_below(64)) : int'(random_below(1024));
    return (port << 10) | local_index;
  endfunction

  static function logic [31:0] random_stride(bit allow_zero);
    case (random_below(allow_zero ? 8 : 7))
      0: return 32'd1;
      1: return 32'd2;
      2: return -32'sd1;
      3: return -32'sd2;
      4: return 32'h0000_1000;
      5: return 32'h0000_2000;
      6: return 32'd3;
      default: return 32'd0;
    endcase
  endfunction

  // Scripts are made before they run, so the stimulus is the same in every simulator
  static logic [127:0] script [PORTS][$];

  static function logic [127:0] random_command(int port);
    int pick = random_below(100);
    int ereg = random_register(port);
    int desc = 2 * port + int'(random_below(2));
    logic [63:0] index = random_index(port, ereg);
    if (pick < 26) return command(OP_LOAD, 3'(random64()), 12'(ereg), 6'(0), 32'(random64()), random64());
    if (pick < 36) return store_command(ereg, random64());
    if (pick < 50) return remote_command(OP_GET, desc, ereg, index);
    if (pick < 58) return remote_command(OP_PUT, desc, ereg, index);
    if (pick < 66) return vector_command(OP_VGET, desc, ereg & ~7, index, random_stride(1'b1));
    if (pick < 71) return vector_command(OP_VPUT, desc, ereg & ~7, index, random_stride(1'b0));
    if (pick < 79) return remote_command(OP_FADD, desc, ereg, index);
    if (pick < 85) return remote_command(OP_SWAP, desc, ereg, index);
    if (pick < 92) return remote_command(OP_CAS, desc, ereg, index);
    if (pick < 95) return desc_command(desc, random_mask(random_below(6) == 0), random_base());
    if (pick < 98) return command(4'(10 + random_below(6)), 3'(random64()), 12'(ereg), 6'(random64()),
                                  32'(random64()), random64());
    return vector_command(random_below(2) == 0 ? OP_VGET : OP_VPUT, desc, (ereg & ~7) | int'(1 + random_below(7)),
                          index, random_stride(1'b0));
  endfunction

  static task random_setup();
    int order [32];
    for (int i = 0; i < 32; i++) order[i] = i;
    for (int i = 0; i < 32; i++) begin
      int pick = int'(random_below(32));
      int swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    // Node ranges of the entries never overlap, so distinct indices reach distinct words
    for (int i = 0; i < 32; i++) begin
      bit valid = random_below(5) != 0;
      logic [10:0] limit = random_below(3) == 0 ? 11'(random_below(2048)) : 11'h7FF;
      table_write(i, table_word(valid, 16'(order[i] << 11), limit));
    end
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 2; k++) send(p, desc_command(2 * p + k, random_mask(), random_base()));
    wait_quiet();
  endtask

  // Feeds a port from its script; a LOAD takes the port's next tag once it is free
  static task feed_port(int port);
    while (script[port].size() != 0) begin
      logic [127:0] word = script[port].pop_front();
      while (port_queue[port].size() >= 2) @(posedge clk);
      if (word[127:124] == OP_LOAD) begin
        int tag = next_tag[port];
        while (tag_busy[port][tag]) @(posedge clk);
        tag_busy[port][tag] = 1'b1;
        next_tag[port] = (tag + 1) % 64;
        word[108:103] = 6'(tag);
      end
      send(port, word);
    end
  endtask

  static task run_scripts();
    fork
      feed_port(0);
      feed_port(1);
      feed_port(2);
      feed_port(3);
    join
    wait_quiet();
  endtask

  static task random_traffic(int count);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < count; i++) script[p].push_back(random_command(p));
    run_scripts();
  endtask

  // Workload -------------------------------------------------------------

  // Streams stay inside the entries' limits, so no element faults
  static function logic [63:0] stream_index(int block);
    return wide_index(block % 3, block % 200, 64'(16 * block + 8));
  endfunction

  static function logic [31:0] stream_stride(int block);
    case (block % 4)
      0: return 32'd1;
      1: return 32'd8;
      2: return 32'h0000_1000;
      default: return -32'sd1;
    endcase
  endfunction

  static task test_workload();
    real rate;
    real per_slice;
    longint requests_before;
    setup_translation();

    // One port over every block
    vget_takes.delete();
    for (int b = 0; b < 512; b++) send(0, vector_command(OP_VGET, 1, 8 * b, stream_index(b), stream_stride(b)));
    wait_sent();
    rate = real'(448 - 64) / real'(vget_takes[448] - vget_takes[64]);
    $display("FIGURE single_port_vector_gets_per_cycle %0.3f", rate);
    if (rate < 1.0) bench_error($sformatf("one port streamed %0.3f VGETs a cycle, below 1.0", rate));
    wait_quiet();

    // Four ports, each over the consecutive blocks of two slices
    window_vgets = 0;
    window_requests = 0;
    window_responses = 0;
    // A slice takes a VGET every 8 cycles, so the window is a multiple of 8
    // and the FIFOs are at the same phase at both ends
    window_start = cycle + 200;
    window_end = window_start + 704;
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < 64; j++)
        for (int h = 0; h < 2; h++)
          for (int p = 0; p < PORTS; p++) begin
            int block = 8 * j + 2 * p + h;
            send(p, vector_command(OP_VGET, 1, 8 * block, stream_index(block + 512 * pass),
                                   stream_stride(block + pass)));
          end
    wait_sent();
    if (cycle < window_end) bench_error("the four-port stream ended inside its measuring window");
    rate = real'(window_vgets) / real'(window_end - window_start);
    $display("FIGURE vector_gets_per_cycle %0.3f", rate);
    if (rate < 1.0) bench_error($sformatf("four ports streamed %0.3f VGETs a cycle, below 1.0", rate));
    per_slice = real'(window_requests) / real'(SLICES * (window_end - window_start));
    $display("FIGURE requests_per_slice_cycle %0.3f", per_slice);
    if (per_slice < 1.0) bench_error($sformatf("%0.3f requests a slice a cycle, below 1.0", per_slice));
    per_slice = real'(window_responses) / real'(SLICES * (window_end - window_start));
    $display("FIGURE responses_per_slice_cycle %0.3f", per_slice);
    if (per_slice < 1.0) bench_error($sformatf("%0.3f responses a slice a cycle, below 1.0", per_slice));
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
    wait_quiet();

    // Read back every register, then a short mix of every command
    load_all_registers();
    random_setup();
    random_traffic(150);
  endtask

  // Latency --------------------------------------------------------------

  static task test_latency();
    return_t seen;
    int worst_load = 0;
    int worst_fill = 0;
    int slice_load [SLICES];
    int slice_fill [SLICES];
    int latency;
    int tag = 0;
    int ereg;
    longint since;
    setup_translation();

    // LOAD of a full register, alone, from every port to every slice
    for (int s = 0; s < SLICES; s++) begin
      slice_load[s] = 0;
      slice_fill[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        ereg = ereg_at(s, 8 * p + 2);
        send(p, store_command(ereg, 64'h1111_0000_0000_0000 | 64'(s << 8) | 64'(p)));
        wait_quiet();
        since = cycle;
        send(p, load_command(ereg, tag));
        wait_return(p, tag, since, seen);
        latency = int'(seen.return_cycle - seen.take_cycle);
        if (latency > slice_load[s]) slice_load[s] = latency;
        tag = (tag + 1) % 64;
      end
    end

    // A GET's response to one waiting LOAD
    for (int s = 0; s < SLICES; s++) begin
      int p = s % PORTS;
      ereg = ereg_at(s, 40 + p);
      since = cycle;
      send(p, remote_command(OP_GET, 0, ereg, 64'h0000_1000 + 64'(64 * s)));
      wait_request(ereg, since);
      send(p, load_command(ereg, tag));
      wait_return(p, tag, since, seen);
      record_fill(seen, slice_fill[s]);
      tag = (tag + 1) % 64;
      wait_quiet();
    end

    // A PUT's acknowledgement to a waiting LOAD
    for (int s = 0; s < SLICES; s++) begin
      int p = (s + 1) % PORTS;
      ereg = ereg_at(s, 50 + p);
      send(p, store_command(ereg, 64'hABCD_0000_0000_0000 | 64'(s)));
      wait_quiet();
      since = cycle;
      send(p, remote_command(OP_PUT, 0, ereg, 64'h0000_2000 + 64'(64 * s)));
      send(p, load_command(ereg, tag));
      wait_return(p, tag, since, seen);
      record_fill(seen, slice_fill[s]);
      tag = (tag + 1) % 64;
      wait_quiet();
    end

    // Four ports waiting on one register
    for (int s = 0; s < SLICES; s++) begin
      longint start;
      ereg = ereg_at(s, 60);
      since = cycle;
      send(0, remote_command(OP_GET, 0, ereg, 64'h0000_3000 + 64'(64 * s)));
      wait_request(ereg, since);
      start = cycle + 2;
      for (int p = 0; p < PORTS; p++) send(p, load_command(ereg, tag), start);
      for (int p = 0; p < PORTS; p++) begin
        wait_return(p, tag, since, seen);
        record_fill(seen, slice_fill[s]);
      end
      tag = (tag + 1) % 64;
      wait_quiet();
    end

    for (int s = 0; s < SLICES; s++) begin
      $display("NOTE  slice %0d: LOAD %0d cycles, fill %0d cycles", s, slice_load[s], slice_fill[s]);
      if (slice_load[s] > worst_load) worst_load = slice_load[s];
      if (slice_fill[s] > worst_fill) worst_fill = slice_fill[s];
    end
    $display("FIGURE load_latency_cycles %0d", worst_load);
    $display("FIGURE fill_latency_cycles %0d", worst_fill);
    if (worst_load > LOAD_BOUND) bench_error($sformatf("LOAD latency %0d cycles, above %0d", worst_load, LOAD_BOUND));
    if (worst_fill > FILL_BOUND) bench_error($sformatf("fill latency %0d cycles, above %0d", worst_fill, FILL_BOUND));

    // Two readers of one port are served one a cycle; reported, not bounded
    ereg = ereg_at(7, 70);
    since = cycle;
    send(3, remote_command(OP_GET, 0, ereg, 64'h0000_4000));
    wait_request(ereg, since);
    send(3, load_command(ereg, 10));
    send(3, load_command(ereg, 11));
    wait_return(3, 11, since, seen);
    $display("NOTE  second reader of one port returned %0d cycles after the response",
             seen.return_cycle - response_cycle[ereg]);
  endtask

  static task record_fill(return_t seen, inout int worst);
    int latency;
    if (seen.return_cycle < 0) return;
    if (response_cycle[seen.ereg] <= seen.take_cycle) begin
      bench_error($sformatf("r%0d: the LOAD taken in cycle %0d did not wait for the response", seen.ereg, seen.take_cycle));
      return;
    end
    latency = int'(seen.return_cycle - response_cycle[seen.ereg]);
    if (latency > worst) worst = latency;
  endtask

  // Core reset -------------------------------------------------------------

  // Routers that offer more request buffers than a slice uses. A slice holds
  // far more than eight credits, so a VGET goes out on eight consecutive cycles.
  // The routers read the new counts when the links leave the core reset below.
  static task request_credits();
    int buffers [SLICES] = '{256, 257, 300, 511, 512, 1023, 1024, 1100};
    int waited = 0;
    bit pulsing;
    longint since;
    bench_note("phase: request credits");
    for (int s = 0; s < SLICES; s++) begin
      router_buffers[s] = buffers[s];
      router_credit_delay[s] = 0;
    end
    core_reset();

    // One pulse a cycle for each buffer, from the release of link_rst_n
    do begin
      @(posedge clk);
      pulsing = 1'b0;
      for (int s = 0; s < SLICES; s++) if (router_buffer_credits[s] < buffers[s]) pulsing = 1'b1;
      waited++;
    end while (pulsing && waited < 2000);
    wait_cycles(100);
    for (int s = 0; s < SLICES; s++)
      if (router_buffer_credits[s] != buffers[s])
        bench_error($sformatf("the router of slice %0d gave %0d request credits for %0d buffers", s,
                              router_buffer_credits[s], buffers[s]));

    // One VGET of eight elements a slice, every element to node 0x45
    table_write(0, table_word(1'b1, 16'h0045, 11'h7FF));
    for (int s = 0; s < SLICES; s++) begin
      router_watch_stalls[s] = 1'b1;
      router_stalls[s] = 0;
      router_first_stall[s] = -1;
    end
    since = cycle;
    for (int s = 0; s < SLICES; s++) send(s % PORTS, vector_command(OP_VGET, 0, ereg_at(s, 0), 64'h0, 32'd1));
    waited = 0;
    while ((queued_commands() != 0 || requests_expected() != 0) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++) router_watch_stalls[s] = 1'b0;

    for (int s = 0; s < SLICES; s++) begin
      int sent = 0;
      longint first = -1;
      longint last = -1;
      for (int k = 0; k < 8; k++) begin
        longint when = request_cycle[ereg_at(s, k)];
        if (when <= since) continue;
        sent++;
        if (first < 0 || when < first) first = when;
        if (when > last) last = when;
      end
      if (sent != 8)
        bench_error($sformatf("slice %0d (%0d request buffers) sent %0d of its 8 requests in %0d cycles", s,
                              buffers[s], sent, cycle - since));
      else if (last - first != 7)
        bench_error($sformatf("slice %0d (%0d request buffers) sent its 8 requests over %0d cycles", s,
                              buffers[s], last - first + 1));
      if (router_stalls[s] != 0)
        bench_error($sformatf("slice %0d (%0d request buffers) sent nothing in %0d cycles while it held requests and at least %0d credits, first in cycle %0d",
                              s, buffers[s], router_stalls[s], router_stall_credits[s], router_first_stall[s]));
    end
  endtask

  static task test_core_reset();
    logic [31:0] entry1_before;
    logic [31:0] entry2_before;
    logic [31:0] rdata;
    ahb_result_t result;
    int outstanding [$];
    longint first_cycle;
    longint stale_sent;
    int first_register;
    int second_register;
    setup_translation();
    entry1_before = table_entry[1];
    entry2_before = table_entry[2];
    for (int s = 0; s < SLICES; s++) router_credit_delay[s] = s % 3;

    // GETs and FADDs in flight, LOADs waiting behind them
    for (int i = 0; i < 48; i++) begin
      int p = i % PORTS;
      int ereg = ereg_at(i % SLICES, 100 + i / SLICES);
      if (i % 3 == 2) begin
        send(p, store_command(ereg, 64'(i + 1)));
        send(p, remote_command(OP_FADD, 1, ereg, wide_index(i % 3, i, 64'(16 * i))));
      end else begin
        send(p, remote_command(OP_GET, 1, ereg, wide_index(i % 3, i, 64'(16 * i))));
      end
      send(p, load_command(ereg, i / PORTS));
      outstanding.push_back(ereg);
    end
    wait_sent();
    wait_cycles(10);
    if (requests_seen.sum() == 0) bench_error("no request went out before the reset");

    // A table write is pending when rst_n falls
    fork
      ahb_access(1'b1, ADDR_TABLE + 4, table_word(1'b1, 16'h0ABC, 11'h0FF), rdata, result);
      begin
        wait (u_ahb.in_data_phase);
        @(posedge hclk);
        if (ahb_hreadyout === 1'b1)
          bench_error("the table write completed in its first data cycle, before it could reach the slices");
        async_moment();
        core_reset_assert();
      end
    join
    if (result != AHB_ERROR) bench_error($sformatf("the table write pending at the core reset ended %s, expected ERROR", result.name()));

    // Writes that arrive during the reset end with ERROR; reads still work
    repeat (4) @(posedge hclk);
    expect_write(ADDR_TABLE + 8, table_word(1'b1, 16'h0DEF, 11'h0FF), AHB_ERROR);
    expect_write(ADDR_ERR_STATUS, 32'hFFFF_FFFF, AHB_ERROR);
    expect_read(ADDR_TABLE + 4, entry1_before);
    expect_read(ADDR_TABLE + 8, entry2_before);
    expect_read(ADDR_STATUS, 32'h2, 32'h2);

    // Commands presented in the first cycle after the reset wait for ready
    @(posedge clk);
    #(period_ns * 0.2);
    drive_rst_n(1'b1);
    first_cycle = cycle;
    first_register = ereg_at(3, 7);
    second_register = ereg_at(6, 9);
    send(0, store_command(first_register, 64'hC0DE_0000_0000_0001), first_cycle);
    issue_load(0, first_register);
    send(1, remote_command(OP_GET, 1, second_register, wide_index(1, 5, 64'h123)), first_cycle);
    issue_load(1, second_register);

    // Links leave reset with the slices; late responses arrive in the drain
    while (link_rst_n !== 1'b1) @(posedge clk);
    stale_sent = responses_sent.sum();
    if (router_stale.sum() == 0) bench_error("no response was left in the network at the core reset");
    wait_cycles(300);
    expect_read(ADDR_STATUS, {31'b0, epoch} | 32'h2, 32'h3);
    wait_ready();
    wait_cycles(2);
    $display("NOTE  drain window %0d cycles from link_rst_n to ready", ready_rise_cycle - link_rise_cycle);
    if (ready_rise_cycle - link_rise_cycle < DRAIN_CYCLES)
      bench_error($sformatf("the ports were ready %0d cycles after the links left reset, inside the drain window",
                            ready_rise_cycle - link_rise_cycle));
    if (ready_rise_cycle - link_rise_cycle > DRAIN_CYCLES + 300)
      bench_error($sformatf("the ports took %0d cycles to be ready after the links left reset",
                            ready_rise_cycle - link_rise_cycle));
    if (responses_sent.sum() == stale_sent) bench_error("no late response reached the unit in the drain window");
    for (int s = 0; s < SLICES; s++) begin
      if (router_stale[s] != 0) bench_error($sformatf("slice %0d: %0d late responses not taken in the drain window", s, router_stale[s]));
      if (router_first_credit[s] != router_first_credit[0])
        bench_error($sformatf("slice %0d gave its first response credit in cycle %0d, slice 0 in cycle %0d",
                              s, router_first_credit[s], router_first_credit[0]));
      if (router_first_credit[s] < link_rise_cycle)
        bench_error($sformatf("slice %0d gave a response credit before link_rst_n rose", s));
    end
    expect_epoch(epoch);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      if (router_balance[s] != 8) bench_error($sformatf("slice %0d: router holds %0d response credits, expected 8", s, router_balance[s]));

    // Registers and descriptors were cleared; the home words kept what reached them
    load_registers(outstanding);
    expect_read(ADDR_TABLE + 4, entry1_before);
    write_descriptor(0, 1, MASK_WIDE, BASE_WIDE);
    send(0, remote_command(OP_GET, 1, ereg_at(2, 7), wide_index(1, 9, 64'h321)));
    for (int i = 0; i < 48; i++) begin
      int ereg = outstanding[i];
      send(i % PORTS, remote_command(i % 3 == 2 ? OP_FADD : OP_GET, 1, ereg, wide_index(i % 3, i, 64'(16 * i))));
    end
    wait_quiet();
    load_registers(outstanding);

    request_credits();
  endtask

  // Fabric reset ---------------------------------------------------------------

  // ERR_STATUS lives in the core domain and keeps its bits across hresetn,
  // and STATUS bit 1 is high while the ports wait for the table copy. Both
  // are read in the first two hclk cycles after hresetn rises.
  static task fabric_status();
    bench_note("phase: status after a fabric reset");
    clear_err_status();
    for (int s = 0; s < SLICES; s++)
      send(s % PORTS, command(4'(10 + s % 5), 3'(s), 12'(ereg_at(s, 40)), 6'(s), 32'(s), 64'(s)));
    wait_quiet();
    if (err_expected != 32'h4444_4444)
      bench_error($sformatf("the model predicts ERR_STATUS %h where the run plans 44444444", err_expected));
    check_err_status();

    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] err_read;
      logic [31:0] status_read;
      ahb_result_t err_result;
      ahb_result_t status_result;
      bit closed;
      wait_cycles(3 * trial);
      fabric_reset(3 + trial % 2);
      u_ahb.read_then_read(ADDR_ERR_STATUS, ADDR_STATUS, 1'b1, err_read, err_result, status_read, status_result);
      closed = cmd_ready[0] !== 1'b1 && cmd_ready[1] !== 1'b1 && cmd_ready[2] !== 1'b1 && cmd_ready[3] !== 1'b1;
      if (err_result != AHB_OKAY)
        bench_error($sformatf("the read of ERR_STATUS after hresetn rose ended %s", err_result.name()));
      else if (err_read !== err_expected)
        bench_error($sformatf("ERR_STATUS read %h in the first hclk cycle after hresetn rose, expected %h", err_read,
                              err_expected));
      if (status_result != AHB_OKAY)
        bench_error($sformatf("the read of STATUS after hresetn rose ended %s", status_result.name()));
      else if (status_read[1:0] !== 2'b10)
        bench_error($sformatf("STATUS read %h in the second hclk cycle after hresetn rose, expected bit 1 set and epoch 0",
                              status_read));
      if (!closed) bench_error("a port was ready when the STATUS read ended, so its bit 1 was not checked against closed ports");
      wait_ready();
      epoch_either = 1'b0;
      expect_read(ADDR_ERR_STATUS, err_expected);
      expect_read(ADDR_STATUS, {31'b0, epoch}, 32'h3);
    end
  endtask

  static bit feeding = 1'b0;

  // STORE and LOAD in turn on two registers of the port, so that a command
  // lost or executed twice shows in the data or the tags of the returns
  static task feed_stores(int port);
    int count = 0;
    while (feeding) begin
      int ereg = ereg_at(port + 4 * ((count / 2) % 2), 500 + port);
      while (port_queue[port].size() >= 2) @(posedge clk);
      if (count % 2 == 0) send(port, store_command(ereg, {16'(port), 48'(count)}));
      else issue_load(port, ereg);
      count++;
    end
  endtask

  // hresetn falls lead ns before a rising clk edge, and at least 0.06 ns
  // from an hclk edge, so that no check samples it in the same time step
  static task fabric_fall_before_edge(real lead);
    do begin
      @(posedge clk);
      #(period_ns - lead);
    end while ($realtime - hclk_toggled < 0.06 || hclk_toggled + 0.833 - $realtime < 0.06);
    fabric_reset_assert();
  endtask

  static task ready_edge();
    real leads [6] = '{0.200, 0.050, 0.100, 0.345, 0.500, 0.640};
    int takes_before;
    int phase_takes = fabric_takes;
    int phase_closing_takes = closing_takes;
    bench_note("phase: ready at clk edges");
    feeding = 1'b1;
    fork
      feed_stores(0);
      feed_stores(1);
      feed_stores(2);
      feed_stores(3);
      begin
        foreach (leads[trial]) begin
          wait_cycles(20);
          for (int p = 0; p < PORTS; p++) close_edge[p] = 0;
          takes_before = fabric_takes;
          fabric_fall_before_edge(leads[trial]);
          repeat (3) @(posedge hclk);
          #0.05;
          drive_hresetn(1'b1);
          bench_note($sformatf("hresetn fell %0.3f ns before a rising clk edge; ports closed at clk edges %0d %0d %0d %0d after it, %0d commands taken after the fall",
                               leads[trial], close_edge[0], close_edge[1], close_edge[2], close_edge[3],
                               fabric_takes - takes_before));
          wait_ready();
          epoch_either = 1'b0;
        end
        feeding = 1'b0;
      end
    join
    wait_quiet();
    bench_note($sformatf("%0d commands taken while hresetn was low, %0d of them at the edge where their port closed",
                         fabric_takes - phase_takes, closing_takes - phase_closing_takes));
    if (closing_takes == phase_closing_takes)
      bench_error("no command was taken at the clk edge where its port closed for a fabric reset, so that case went unchecked");
  endtask

  static task test_fabric_reset();
    int registers [$];
    logic [31:0] rdata;
    ahb_result_t result;
    setup_translation();

    // A fault before the reset stays in ERR_STATUS
    send(2, remote_command(OP_GET, 1, ereg_at(2, 200), wide_index(9, 0, 64'h0)));
    wait_quiet();

    // GETs and FADDs in flight, LOADs waiting; no command waits on another
    for (int i = 0; i < 32; i++) begin
      int p = i % PORTS;
      int ereg = ereg_at(i % SLICES, 120 + i / SLICES);
      send(p, remote_command(i % 4 == 3 ? OP_FADD : OP_GET, 1, ereg, wide_index(i % 3, i, 64'(32 * i))));
      issue_load(p, ereg);
      registers.push_back(ereg);
    end
    wait_quiet_requests();

    // Entry 0 invalid, in the table before the reset as in the cleared one
    table_write(0, table_word(1'b0, 16'h0040, 11'h7FF));

    // A pending table write is abandoned by the reset
    fork
      ahb_access(1'b1, ADDR_TABLE + 12, table_word(1'b1, 16'h3333, 11'h7FF), rdata, result);
      begin
        wait (u_ahb.in_data_phase);
        @(posedge hclk);
        async_moment();
        fabric_reset_assert();
      end
    join
    if (result != AHB_ABANDONED) bench_error($sformatf("the write pending at the fabric reset ended %s", result.name()));

    // A command presented just after hresetn falls may be taken before the
    // ports close. It goes through entry 0, so it faults with either table.
    send(3, remote_command(OP_GET, 1, ereg_at(5, 210), wide_index(0, 1, 64'h44)));
    repeat (8) @(posedge hclk);
    #0.05;
    drive_hresetn(1'b1);

    // A write and then a read in the first cycles after hresetn rises
    expect_write(ADDR_TABLE + 20, table_word(1'b1, 16'h5500, 11'h7FF), AHB_OKAY, 3'd2, 1'b1);
    expect_read(ADDR_TABLE + 20, table_word(1'b1, 16'h5500, 11'h7FF));
    for (int i = 0; i < 32; i++) if (i != 5) expect_read(ADDR_TABLE + 32'(4 * i), 32'h0);
    expect_read(ADDR_STATUS, 32'h0, 32'h1);
    wait_ready();

    // Entry 5 is in every slice now
    for (int s = 0; s < SLICES; s++) begin
      int ereg = ereg_at(s, 220);
      send(2, remote_command(OP_GET, 1, ereg, wide_index(5, s, 64'h500 + 64'(s))));
      registers.push_back(ereg);
    end
    wait_quiet();
    epoch_either = 1'b0;
    load_registers(registers);

    // A read in the first cycle of a second fabric reset, with ports presenting
    for (int s = 0; s < SLICES; s++) issue_load(s % PORTS, ereg_at(s, 220));
    fabric_reset(5);
    expect_read(ADDR_TABLE + 20, 32'h0, '1, AHB_OKAY, 3'd2, 1'b1);
    expect_read(ADDR_CONFIG, 32'(SLICES), 32'hF);
    wait_ready();
    wait_quiet();
    epoch_either = 1'b0;
    table_write(0, table_word(1'b1, 16'h0040, 11'h7FF));
    for (int s = 0; s < SLICES; s++) send(s % PORTS, remote_command(OP_GET, 1, ereg_at(s, 230), wide_index(0, s, 64'h77)));
    wait_quiet();
    expect_epoch(1'b0);
    check_err_status();

    fabric_status();
    ready_edge();
  endtask

  // Errors ---------------------------------------------------------------------

  localparam logic [63:0] MASK_NARROW = 64'h0000_0000_FFFF_0000;

  static function logic [63:0] narrow_index(int entry, int vnode_low, logic [63:0] offset);
    return (offset & 64'hFFFF) | (64'(vnode_low & 11'h7FF) << 16) | (64'(entry) << 27) | ((offset >> 16) << 32);
  endfunction

  // A LOAD checked against the run's own plan as well as the model
  static task expect_load(int port, int ereg, logic [1:0] status, logic [63:0] data);
    return_t seen;
    int tag = next_tag[port];
    longint since = cycle;
    issue_load(port, ereg);
    wait_return(port, tag, since, seen);
    if (seen.return_cycle >= 0 && (seen.status != status || seen.data != data))
      bench_error($sformatf("r%0d: LOAD returned status %0d data %h, the run plans status %0d data %h", ereg,
                            seen.status, seen.data, status, data));
  endtask

  localparam logic [63:0] ACK_WORDS [4] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'hAAAA_AAAA_AAAA_AAAA,
                                            64'h5555_5555_5555_5555, 64'h0000_0000_0000_0000};

  // LOADs that wait on a PUT get the register's data, which the slice reads
  // from the macro after the acknowledgement. The routers hold every
  // acknowledgement until two LOADs from one port wait on each PUT. A port
  // takes one release a cycle, so the second LOAD gets the fill's held copy
  // of the read, a cycle after the first.
  static task acknowledgement_data();
    int ports [$];
    int registers [$];
    int tags [$];
    longint since;
    return_t seen;

    // Four registers a slice, one in each bank, with every bit at 1 and at 0
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++) send(s % PORTS, store_command(ereg_at(s, 40 + k), ACK_WORDS[(s + k) % 4]));
    wait_quiet();

    hold_all(HOLD_ALL);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++)
        send(s % PORTS, remote_command(OP_PUT, 2, ereg_at(s, 40 + k), narrow_index(0, 2, 64'h400 + 64'(8 * (4 * s + k)))));
    wait_quiet_requests();

    since = cycle;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 2; n++) begin
          ports.push_back((s + k) % PORTS);
          registers.push_back(ereg_at(s, 40 + k));
          tags.push_back(next_tag[(s + k) % PORTS]);
          issue_load((s + k) % PORTS, ereg_at(s, 40 + k));
        end
    wait_sent();
    wait_cycles(20);
    hold_all(HOLD_NONE);

    foreach (registers[i]) begin
      int s = (registers[i] >> 3) & 7;
      int k = registers[i] & 3;
      wait_return(ports[i], tags[i], since, seen);
      if (seen.return_cycle < 0) continue;
      if (response_cycle[registers[i]] < since || seen.take_cycle >= response_cycle[registers[i]])
        bench_error($sformatf("r%0d: LOAD taken in cycle %0d did not wait for the PUT's acknowledgement (cycle %0d)",
                              registers[i], seen.take_cycle, response_cycle[registers[i]]));
      if (seen.status != 2'd0 || seen.data != ACK_WORDS[(s + k) % 4])
        bench_error($sformatf("r%0d: LOAD %0d of port %0d behind the PUT returned status %0d data %h, expected status 0 data %h",
                              registers[i], i % 2, ports[i], seen.status, seen.data, ACK_WORDS[(s + k) % 4]));
    end
    wait_quiet();
  endtask

  static task test_errors();
    int registers [$];
    int ereg;
    logic [127:0] word;
    logic [55:0] failing;
    logic [7:0] tag;
    table_write(0, table_word(1'b1, 16'h0100, 11'h003));
    table_write(1, table_word(1'b0, 16'h0200, 11'h7FF));
    table_write(2, table_word(1'b1, 16'hFFF0, 11'h7FF));
    write_descriptor(0, 2, MASK_NARROW, 40'h00_0000_1000);
    write_descriptor(0, 3, MASK_NARROW, 40'hFF_FFFF_0000);
    for (int s = 0; s < SLICES; s++)
      for (int i = 8; i < 32; i++) send(s % PORTS, store_command(ereg_at(s, i), 64'h5EED_0000_0000_0000 | 64'(ereg_at(s, i))));
    wait_quiet();

    // Translation and address-range faults, one slice each
    send(0, remote_command(OP_GET, 2, ereg_at(0, 10), narrow_index(1, 0, 64'h40)));
    send(1, remote_command(OP_GET, 2, ereg_at(1, 10), narrow_index(0, 4, 64'h40)));
    send(1, remote_command(OP_GET, 2, ereg_at(1, 11), narrow_index(0, 3, 64'h40)));
    send(2, remote_command(OP_FADD, 3, ereg_at(2, 10), narrow_index(0, 1, 64'h1_0000)));
    send(2, remote_command(OP_GET, 3, ereg_at(2, 11), narrow_index(0, 1, 64'hFFFF)));
    send(3, remote_command(OP_GET, 3, ereg_at(3, 10), narrow_index(1, 0, 64'h1_0000)));
    send(3, remote_command(OP_GET, 2, ereg_at(3, 11), narrow_index(2, 32, 64'h44)));
    send(0, vector_command(OP_VGET, 2, ereg_at(4, 16), narrow_index(0, 0, 64'h80), 32'h0001_0000));
    wait_quiet();
    registers = {ereg_at(0, 10), ereg_at(1, 10), ereg_at(1, 11), ereg_at(2, 10), ereg_at(2, 11),
                 ereg_at(3, 10), ereg_at(3, 11)};
    for (int k = 0; k < 8; k++) registers.push_back(ereg_at(4, 16 + k));
    load_registers(registers);

    // A faulted register kept its data: a PUT sends it
    send(0, remote_command(OP_PUT, 2, ereg_at(0, 10), narrow_index(0, 2, 64'h48)));
    wait_quiet();

    // Bad commands change nothing but the error bit
    for (int op = 10; op < 15; op++) send(op % PORTS, command(4'(op), 3'(op), 12'(ereg_at(5, 12)), 6'(op), 32'(op), 64'(op)));
    word = command(4'hF, 3'b000, 12'(ereg_at(6, 12)), 6'd0, 32'd0, 64'd0);
    word[123] = epoch;
    word[36:32] = 5'd0;
    word[27:0] = 28'(table_word(1'b1, 16'h0999, 11'h7FF));
    send(1, word);
    send(2, vector_command(OP_VGET, 2, ereg_at(7, 3), narrow_index(0, 0, 64'h90), 32'd1));
    send(3, vector_command(OP_VPUT, 2, ereg_at(7, 13), narrow_index(0, 0, 64'h90), 32'd1));
    wait_quiet();
    registers = {ereg_at(5, 12), ereg_at(6, 12), ereg_at(7, 11), ereg_at(7, 13), ereg_at(7, 15)};
    load_registers(registers);
    for (int s = 0; s < SLICES; s++) send(s % PORTS, remote_command(OP_GET, 2, ereg_at(s, 20), narrow_index(0, 1, 64'h100 + 64'(s))));
    wait_quiet();
    check_err_status();
    if (err_expected != 32'h4441_2211)
      bench_error($sformatf("the model predicts ERR_STATUS %h where the error run plans 44412211", err_expected));

    // ERR_STATUS clears by writing ones
    clear_err_status(32'h0000_0001);
    check_err_status();
    clear_err_status(32'h4000_0200);
    check_err_status();
    clear_err_status();
    check_err_status();

    // Clears at many phases of hclk against clk, each with a read in its data phase
    for (int i = 0; i < 12; i++) begin
      send(i % PORTS, command(4'd10, 3'd0, 12'(ereg_at(i % SLICES, 30)), 6'd0, 32'd0, 64'd0));
      check_err_status();
      wait_cycles(i);
      clear_then_read(32'd1 << (4 * (i % SLICES) + CLASS_COMMAND));
    end

    // A DESC with 17 mask bits is a bad command in every slice
    write_descriptor(0, 2, 64'h0001_FFFF_0000_0000, 40'h0);
    for (int s = 0; s < SLICES; s++) send(s % PORTS, remote_command(OP_GET, 2, ereg_at(s, 21), narrow_index(0, 2, 64'h200 + 64'(s))));
    wait_quiet();
    check_err_status();
    clear_err_status();

    // Responses with a non-zero status set the register's error bit only
    failing = home_key(16'h0101, 40'h1000 + 40'h300);
    fail_status[failing] = 8'h05;
    fail_status[home_key(16'h0103, 40'h1000 + 40'h304)] = 8'h80;
    send(0, remote_command(OP_GET, 2, ereg_at(0, 24), narrow_index(0, 1, 64'h300)));
    send(1, remote_command(OP_FADD, 2, ereg_at(1, 24), narrow_index(0, 1, 64'h300)));
    send(2, remote_command(OP_PUT, 2, ereg_at(2, 24), narrow_index(0, 1, 64'h300)));
    send(3, remote_command(OP_SWAP, 2, ereg_at(3, 24), narrow_index(0, 3, 64'h304)));
    send(0, vector_command(OP_VGET, 2, ereg_at(5, 24), narrow_index(0, 1, 64'h2FE), 32'd1));
    fail_status[home_key(16'h0101, 40'h1000 + 40'h310)] = 8'h11;
    send(1, remote_command(OP_PUT, 2, ereg_at(6, 24), narrow_index(0, 1, 64'h310)));
    wait_quiet();
    registers = {ereg_at(0, 24), ereg_at(1, 24), ereg_at(2, 24), ereg_at(3, 24), ereg_at(5, 24), ereg_at(5, 25),
                 ereg_at(5, 26), ereg_at(5, 27), ereg_at(6, 24)};
    load_registers(registers);
    send(0, store_command(ereg_at(0, 24), 64'h0123_4567_89AB_CDEF));
    send(1, remote_command(OP_GET, 2, ereg_at(1, 24), narrow_index(0, 1, 64'h308)));
    wait_quiet();
    registers = {ereg_at(0, 24), ereg_at(1, 24)};
    load_registers(registers);

    // Good PUTs to the failed PUTs' registers, near and far. A LOAD that waits
    // for the acknowledgement takes its status from the fill, so only the
    // second LOAD, taken once the register is full, reads the error bit.
    send(2, remote_command(OP_PUT, 2, ereg_at(2, 24), narrow_index(0, 1, 64'h318)));
    send(1, remote_command(OP_PUT, 2, ereg_at(6, 24), narrow_index(0, 1, 64'h320)));
    for (int pass = 0; pass < 2; pass++) begin
      fork
        expect_load(2, ereg_at(2, 24), 2'd0, 64'h5EED_0000_0000_0000 | 64'(ereg_at(2, 24)));
        expect_load(1, ereg_at(6, 24), 2'd0, 64'h5EED_0000_0000_0000 | 64'(ereg_at(6, 24)));
      join
      wait_quiet();
    end
    fail_status.delete();
    check_err_status();
    acknowledgement_data();

    // Responses the unit must drop: a free entry, and a wrong epoch
    router_injected[7].push_back({64'hDEAD_BEEF_0000_0007, epoch, 7'd99, 8'h00, 16'h0101});
    expect_fault(7, CLASS_RESPONSE);
    router_hold[6] = HOLD_ALL;
    ereg = ereg_at(6, 26);
    send(2, remote_command(OP_GET, 2, ereg, narrow_index(0, 0, 64'h360)));
    wait_request(ereg, 0);
    tag = request_tag[ereg];
    router_injected[6].push_back({64'hDEAD_BEEF_0000_0006, !tag[7], tag[6:0], 8'h00, 16'h0100});
    expect_fault(6, CLASS_RESPONSE);
    wait_cycles(30);
    router_hold[6] = HOLD_NONE;
    issue_load(2, ereg);
    wait_quiet();
    check_err_status();
    clear_err_status();

    // AHB-Lite transfers that are not words to mapped addresses
    expect_write(ADDR_TABLE, 32'h0FFF_FFFF, AHB_ERROR, 3'd0);
    expect_write(ADDR_TABLE, 32'h0FFF_FFFF, AHB_ERROR, 3'd1);
    expect_read(ADDR_TABLE, 32'h0, '1, AHB_ERROR, 3'd0);
    expect_read(ADDR_TABLE, 32'h0, '1, AHB_ERROR, 3'd1);
    expect_read(ADDR_TABLE, table_entry[0]);
    expect_read(32'h0000_008C, 32'h0, '1, AHB_ERROR);
    expect_write(32'h0000_0100, 32'h1, AHB_ERROR);
    expect_read(32'h0000_0FFC, 32'h0, '1, AHB_ERROR);
    expect_read(32'h0000_0082, 32'h0, '1, AHB_ERROR);
    expect_write(32'h0000_0002, 32'h1, AHB_ERROR);
    expect_read(ADDR_TABLE, table_entry[0]);
    table_write(4, 32'hFFFF_FFFF);
    expect_read(ADDR_TABLE + 16, 32'h0FFF_FFFF);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, AHB_ERROR);
    expect_write(ADDR_CONFIG, 32'hFFFF_FFFF, AHB_ERROR);
    expect_read(ADDR_CONFIG, 32'(SLICES), 32'hF);
    expect_read(ADDR_STATUS, {31'b0, epoch}, 32'h3);
  endtask

  // Ordering -------------------------------------------------------------------

  static bit sweep_hit [SLICES][32] = '{default: '{default: 1'b0}};

  // LOAD of r from 8 cycles before to 5 after the response that fills it, and
  // a STORE and LOAD of r while a fill lands in r's bank
  static task sweep_port(int port);
    return_t seen;
    int tag = 0;
    for (int k = 0; k < 2; k++) begin
      int s = port + 4 * k;
      for (int delta = -8; delta <= 5; delta++) begin
        int ereg = ereg_at(s, 16 + delta + 8);
        longint since = cycle;
        longint actual;
        send(port, remote_command(OP_GET, 0, ereg, 64'h4_0000 + 64'(8 * ereg)));
        wait_request(ereg, since);
        send(port, load_command(ereg, tag), request_cycle[ereg] + ROUND_TRIP + delta);
        wait_return(port, tag, since, seen);
        actual = seen.take_cycle - (request_cycle[ereg] + ROUND_TRIP);
        if (actual >= -16 && actual < 16) sweep_hit[s][actual + 16] = 1'b1;
        tag = (tag + 1) % 64;
      end
      for (int delta = -8; delta <= 5; delta++) begin
        int filled = ereg_at(s, 64 + 4 * (delta + 8));
        int stored = ereg_at(s, 128 + 4 * (delta + 8));
        longint since = cycle;
        longint when;
        send(port, remote_command(OP_GET, 0, filled, 64'h5_0000 + 64'(8 * filled)));
        wait_request(filled, since);
        when = request_cycle[filled] + ROUND_TRIP + delta;
        send(port, store_command(stored, 64'h5707_0000_0000_0000 | 64'(stored)), when);
        send(port, load_command(stored, tag), when);
        send(port, load_command(filled, (tag + 1) % 64), when);
        wait_return(port, (tag + 1) % 64, since, seen);
        tag = (tag + 2) % 64;
      end
    end
  endtask

  static task test_ordering();
    return_t seen;
    return_t second;
    longint since;
    int ereg;
    int partner;
    logic [63:0] word;
    setup_translation();

    // Fill against LOAD and against a STORE to the same bank
    fork
      sweep_port(0);
      sweep_port(1);
      sweep_port(2);
      sweep_port(3);
    join
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      for (int delta = -3; delta <= 3; delta++)
        if (!sweep_hit[s][delta + 16])
          bench_error($sformatf("slice %0d: no LOAD was taken %0d cycles from the response", s, delta));

    // PUT r then LOAD r returns r's value from before the PUT, after the acknowledgement
    for (int s = 0; s < SLICES; s++) begin
      int p = s % PORTS;
      ereg = ereg_at(s, 200);
      send(p, store_command(ereg, 64'h1234 + 64'(s)));
      since = cycle;
      send(p, remote_command(OP_PUT, 0, ereg, 64'h6_0000 + 64'(8 * s)));
      send(p, load_command(ereg, 20 + s));
      wait_return(p, 20 + s, since, seen);
      if (seen.return_cycle >= 0 && seen.return_cycle <= response_cycle[ereg])
        bench_error($sformatf("r%0d: the LOAD after a PUT returned in cycle %0d, before the acknowledgement in cycle %0d",
                              ereg, seen.return_cycle, response_cycle[ereg]));
    end
    wait_quiet();

    // Two LOADs of one empty register from one port, with different tags
    for (int s = 0; s < SLICES; s += 7) begin
      int p = 3 - s % PORTS;
      ereg = ereg_at(s, 210);
      since = cycle;
      send(p, remote_command(OP_GET, 0, ereg, 64'h6_1000 + 64'(8 * s)));
      wait_request(ereg, since);
      send(p, load_command(ereg, 1));
      send(p, load_command(ereg, 2));
      wait_return(p, 1, since, seen);
      wait_return(p, 2, since, second);
      if (seen.return_cycle == second.return_cycle)
        bench_error($sformatf("r%0d: two returns on port %0d in one cycle", ereg, p));
      if (seen.return_cycle - response_cycle[ereg] > FILL_BOUND || second.return_cycle - response_cycle[ereg] > FILL_BOUND)
        bench_error($sformatf("r%0d: two readers of port %0d returned %0d and %0d cycles after the response",
                              ereg, p, seen.return_cycle - response_cycle[ereg], second.return_cycle - response_cycle[ereg]));
    end

    // Four ports LOAD one empty register
    for (int s = 0; s < SLICES; s += 7) begin
      ereg = ereg_at(s, 220);
      since = cycle;
      send(1, remote_command(OP_GET, 0, ereg, 64'h6_2000 + 64'(8 * s)));
      wait_request(ereg, since);
      for (int p = 0; p < PORTS; p++) send(p, load_command(ereg, 30 + p), cycle + 2);
      wait_quiet();
    end

    // STORE r after GET r waits for the fill and then overwrites it
    ereg = ereg_at(4, 230);
    send(2, remote_command(OP_GET, 0, ereg, 64'h6_3000));
    issue_load(2, ereg);
    send(2, store_command(ereg, 64'h0000_5700_0000_0001));
    issue_load(2, ereg);
    wait_quiet();

    // CAS pairs
    ereg = ereg_at(3, 240);
    partner = ereg ^ 1;
    send(0, remote_command(OP_GET, 0, ereg, 64'h7_0000));
    send(0, store_command(partner, 64'h0000_0000_CA5C_0001));
    send(0, remote_command(OP_CAS, 0, ereg, 64'h7_0000));
    send(0, remote_command(OP_GET, 0, ereg, 64'h7_0000));
    issue_load(0, ereg);
    send(0, store_command(ereg, 64'h77));
    send(0, remote_command(OP_CAS, 0, ereg, 64'h7_0000));
    issue_load(0, ereg);
    send(0, remote_command(OP_GET, 0, partner, 64'h7_0008));
    send(0, remote_command(OP_CAS, 0, ereg, 64'h7_0000));
    send(0, remote_command(OP_GET, 0, ereg, 64'h7_0000));
    issue_load(0, ereg);
    send(0, remote_command(OP_CAS, 0, partner, 64'h7_0010));
    issue_load(0, partner);
    wait_quiet();
    word = model_home_read(home_key(16'h0040, 40'h7_0000));
    if (word != home_initial(home_key(16'h0040, 40'h7_0008)))
      bench_error($sformatf("the CAS sequence left %h at its home word", word));
  endtask

  // Descriptors and table ------------------------------------------------------

  localparam int DESC_BOUND = 200;

  static task test_desc_table();
    return_t seen;
    longint finished;
    longint presented;
    longint desc_taken;
    int registers [$];
    logic [31:0] rdata;
    ahb_result_t result;
    int stall;
    longint taken_before;
    setup_translation();

    // Two DESCs in one cycle on ports 1 and 2, pointers skewed, GETs streaming on 0 and 3
    for (int i = 0; i < 96; i++) begin
      send(0, remote_command(OP_GET, 0, ereg_at(i % SLICES, 300 + i / SLICES), 64'h8_0000 + 64'(8 * i)));
      send(3, remote_command(OP_GET, 0, ereg_at((i + 4) % SLICES, 330 + i / SLICES), 64'h9_0000 + 64'(8 * i)));
    end
    for (int s = 0; s < 4; s++) begin
      issue_load(1, ereg_at(s, 8));
      issue_load(2, ereg_at(s + 4, 8));
    end
    wait_cycles(12);
    presented = cycle + 4;
    send(1, desc_command(4, 64'h0000_0000_00FF_0000, 40'h00_0300_0000), presented);
    send(2, desc_command(5, 64'h0000_0000_0F00_F000, 40'h00_0500_0000), presented);
    for (int s = 0; s < SLICES; s++) begin
      send(1, remote_command(OP_GET, 4, ereg_at(s, 360), 64'h0000_0000_0003_0040 + 64'(s)));
      send(2, remote_command(OP_GET, 5, ereg_at(s, 361), 64'h0000_0000_0200_3080 + 64'(s << 4)));
    end
    wait_sent();
    for (int p = 1; p <= 2; p++)
      if (last_take[p] - presented > DESC_BOUND)
        bench_error($sformatf("port %0d: the DESC and its GETs took %0d cycles", p, last_take[p] - presented));
    wait_quiet();

    // A DESC while two ports stream VGETs
    for (int b = 0; b < 256; b++) begin
      send(0, vector_command(OP_VGET, 1, 8 * b, stream_index(b), 32'd1));
      send(3, vector_command(OP_VGET, 1, 8 * (b + 256), stream_index(b + 256), 32'd1));
    end
    // It has finished once a LOAD behind it on its port has returned from every slice
    wait_cycles(150);
    presented = cycle;
    send(1, desc_command(6, 64'h0000_0000_0000_F000, 40'h00_0600_0000), presented);
    for (int s = 0; s < SLICES; s++) send(1, load_command(ereg_at(s, 440), 40 + s));
    finished = presented;
    for (int s = 0; s < SLICES; s++) begin
      wait_return(1, 40 + s, presented, seen, 4 * DESC_BOUND);
      if (seen.return_cycle > finished) finished = seen.return_cycle;
    end
    $display("NOTE  DESC during two VGET streams finished in %0d cycles", finished - presented);
    if (finished - presented > DESC_BOUND)
      bench_error($sformatf("the DESC during two VGET streams took %0d cycles, above %0d", finished - presented, DESC_BOUND));
    if (port_queue[0].size() == 0 || port_queue[3].size() == 0)
      bench_error("the VGET streams ended before the DESC finished");
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      send(1, remote_command(OP_GET, 6, ereg_at(s, 370), 64'h0000_0000_0000_5000 + 64'(s << 4)));
    wait_quiet();

    // A table write while every slice's FIFO is full of waiting VGETs
    table_write(6, table_word(1'b1, 16'h0300, 11'h7FF));
    for (int s = 0; s < SLICES; s++) router_hold[s] = HOLD_ALL;
    for (int i = 0; i < 12; i++)
      for (int s = 0; s < SLICES; s++)
        send(s % 3, vector_command(OP_VGET, 1, ereg_at(s, 384), wide_index(0, s, 64'h600 + 64'(16 * i)), 32'd1));
    stall = 0;
    taken_before = -1;
    while (stall < 40) begin
      longint taken = commands_taken[0] + commands_taken[1] + commands_taken[2];
      @(posedge clk);
      stall = taken == taken_before ? stall + 1 : 0;
      taken_before = taken;
    end
    for (int s = 0; s < SLICES; s++) begin
      int waiting = 0;
      for (int p = 0; p < 3; p++)
        for (int i = 0; i < port_queue[p].size(); i++)
          if (slice_of(int'(port_queue[p][i].word[120:109])) == s) waiting++;
      if (12 - waiting < 9) bench_error($sformatf("slice %0d took only %0d VGETs, so its FIFO is not full", s, 12 - waiting));
    end
    u_ahb.timeout_cycles = 200;
    ahb_access(1'b1, ADDR_TABLE + 24, table_word(1'b1, 16'h0500, 11'h7FF), rdata, result);
    u_ahb.timeout_cycles = 4000;
    if (result != AHB_OKAY) bench_error($sformatf("the table write behind full FIFOs ended %s", result.name()));
    // Presented in the first cycle after HREADYOUT; the port may still be
    // held for the copy, and whenever it is taken it must use the new entry
    presented = cycle;
    send(3, remote_command(OP_GET, 1, ereg_at(0, 400), wide_index(6, 3, 64'h654)), presented);
    while (port_queue[3].size() != 0 && cycle < presented + 200) @(posedge clk);
    $display("NOTE  the GET presented in the first cycle after the table write was taken %0d cycles later",
             last_take[3] - presented);
    for (int s = 0; s < SLICES; s++) router_hold[s] = HOLD_NONE;
    wait_quiet();
    expect_read(ADDR_TABLE + 24, table_word(1'b1, 16'h0500, 11'h7FF));
    registers = {ereg_at(0, 400)};
    for (int s = 0; s < SLICES; s++) registers.push_back(ereg_at(s, 384));
    load_registers(registers);

    // With the FIFOs empty the GETs reach a near and a far slice at once,
    // so they would overtake a copy that lagged the end of the transfer
    table_write(6, table_word(1'b1, 16'h0700, 11'h7FF));
    presented = cycle;
    send(0, remote_command(OP_GET, 1, ereg_at(0, 408), wide_index(6, 4, 64'h658)), presented);
    send(1, remote_command(OP_GET, 1, ereg_at(7, 408), wide_index(6, 5, 64'h65C)), presented);
    wait_quiet();
  endtask

  // Tags -----------------------------------------------------------------------

  static task test_tags();
    int waited = 0;
    bit full;
    longint seen_before;
    longint requests_before [SLICES];
    setup_translation();

    // With its request credits withheld a slice sends exactly the 8 it holds
    wait_quiet();
    for (int s = 0; s < SLICES; s++) router_credit_stall[s] = 1'b1;
    seen_before = requests_seen[3];
    for (int i = 0; i < 12; i++) send(i % PORTS, remote_command(OP_GET, 0, ereg_at(3, 400 + i), 64'hA_8000 + 64'(8 * i)));
    wait_cycles(80);
    if (requests_seen[3] - seen_before != 8)
      bench_error($sformatf("slice 3 sent %0d requests on 8 credits", requests_seen[3] - seen_before));
    for (int s = 0; s < SLICES; s++) router_credit_stall[s] = 1'b0;
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      router_hold[s] = HOLD_ALL;
      requests_before[s] = requests_seen[s];
    end
    for (int i = 0; i < 136; i++)
      for (int s = 0; s < SLICES; s++)
        send(s / 2, remote_command(OP_GET, 0, ereg_at(s, i), 64'hA_0000 + 64'(8 * ereg_at(s, i))));
    do begin
      @(posedge clk);
      full = 1'b1;
      for (int s = 0; s < SLICES; s++) if (router_in_flight[s] < ENTRIES) full = 1'b0;
      waited++;
    end while (!full && waited < 3000);
    if (!full) bench_error("the outstanding tables never filled");
    wait_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      if (router_in_flight[s] != ENTRIES || requests_seen[s] - requests_before[s] != ENTRIES)
        bench_error($sformatf("slice %0d: %0d entries in flight and %0d requests with 128 entries", s,
                              router_in_flight[s], requests_seen[s] - requests_before[s]));
    end
    for (int s = 0; s < SLICES; s++) router_hold[s] = HOLD_NONE;
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      if (router_most_in_flight[s] != ENTRIES) bench_error($sformatf("slice %0d: at most %0d entries in flight", s, router_most_in_flight[s]));
    for (int i = 0; i < 136; i++) for (int s = 0; s < SLICES; s++) issue_load(s / 2, ereg_at(s, i));
    wait_quiet();
  endtask

  // Random -----------------------------------------------------------------------

  static task test_random();
    watchdog_cycles = 60000;
    fail_pattern = 1'b1;
    random_setup();
    random_traffic(260);
    for (int i = 0; i < 6; i++) begin
      int index = int'(random_below(32));
      table_write(index, table_word(random_below(4) != 0, 16'(table_entry[index][26:11]), 11'(random64())));
    end
    random_traffic(260);
    fail_pattern = 1'b0;
    load_all_registers();
  endtask

  // Reset epochs -----------------------------------------------------------------

  static task test_reset_epoch();
    logic [7:0] stale_tags [$];
    int registers [$];
    bit reused;
    logic [63:0] data;
    setup_translation();
    if (epoch != 1'b1) begin
      core_reset();
      expect_epoch(1'b1);
    end

    // Epoch 1: GETs in the network, hresetn alone, then a core reset before the responses
    router_hold[2] = HOLD_ALL;
    for (int i = 0; i < 8; i++) send(i % 2, remote_command(OP_GET, 0, ereg_at(2, i), 64'hB_0000 + 64'(8 * i)));
    wait_quiet_requests();
    for (int i = 0; i < 8; i++) stale_tags.push_back(request_tag[ereg_at(2, i)]);
    fabric_reset();
    wait_ready();
    expect_epoch(1'b0);
    table_write(0, table_word(1'b1, 16'h0040, 11'h7FF));
    core_reset(12, 1'b0);
    while (link_rst_n !== 1'b1) @(posedge clk);
    wait_cycles(300);
    if (router_stale[2] != 8) bench_error($sformatf("slice 2 holds %0d late responses, expected 8", router_stale[2]));
    router_hold[2] = HOLD_NONE;
    wait_ready();
    expect_epoch(1'b1);

    // The late responses were dropped: their registers still hold the reset value
    for (int i = 0; i < 8; i++) registers.push_back(ereg_at(2, i));
    load_registers(registers);
    registers.delete();
    for (int i = 0; i < 16; i++) begin
      send(i % 2, remote_command(OP_GET, 0, ereg_at(2, i), 64'hC_0000 + 64'(8 * i)));
      registers.push_back(ereg_at(2, i));
    end
    wait_quiet();
    reused = 1'b0;
    foreach (registers[i]) foreach (stale_tags[j]) if (request_tag[registers[i]] == stale_tags[j]) reused = 1'b1;
    if (!reused) bench_error("no new GET reused the tag of a response left in the network");
    load_registers(registers);
    check_err_status();

    // Every entry of every slice in flight across hresetn, epoch 1 to 0: the
    // operations complete normally. Then every entry again in epoch 0.
    every_entry(64'h10_0000, 128);
    fabric_reset();
    wait_ready();
    expect_epoch(1'b0);
    epoch_either = 1'b0;
    table_write(0, table_word(1'b1, 16'h0040, 11'h7FF));
    hold_all(HOLD_NONE);
    wait_quiet();
    check_err_status();
    every_entry(64'h18_0000, 256);
    hold_all(HOLD_NONE);
    wait_quiet();
    registers.delete();
    for (int i = 0; i < ENTRIES; i++) for (int s = 0; s < SLICES; s++) registers.push_back(ereg_at(s, 128 + i));
    load_registers(registers);
    check_err_status();

    // Epoch 0 to 1: a late response after the drain meets a new GET on its entry
    stale_tags.delete();
    registers.delete();
    router_hold[5] = HOLD_ALL;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2) send(i % 2, store_command(ereg_at(5, i), 64'(100 + i)));
      send(i % 2, remote_command(i % 3 == 2 ? OP_FADD : OP_GET, 0, ereg_at(5, i), 64'hD_0000 + 64'(8 * i)));
    end
    wait_quiet_requests();
    for (int i = 0; i < 12; i++) stale_tags.push_back(request_tag[ereg_at(5, i)]);
    core_reset(12, 1'b0);
    while (link_rst_n !== 1'b1) @(posedge clk);
    router_hold[5] = HOLD_STALE;
    wait_ready();
    expect_epoch(1'b1);
    for (int i = 0; i < 16; i++) begin
      send(i % 2, remote_command(i % 4 == 3 ? OP_FADD : OP_GET, 0, ereg_at(5, i), 64'hD_0000 + 64'(8 * i)));
      registers.push_back(ereg_at(5, i));
    end
    wait_sent();
    wait_cycles(20);
    reused = 1'b0;
    foreach (registers[i]) foreach (stale_tags[j]) if (request_tag[registers[i]][6:0] == stale_tags[j][6:0]) reused = 1'b1;
    if (!reused) bench_error("no new GET reused the entry of a response left in the network");
    router_hold[5] = HOLD_NONE;
    expect_fault(5, CLASS_RESPONSE);
    wait_quiet();
    load_registers(registers);
    check_err_status();
    clear_err_status();

    // PUT r failed by the home, then GET r, LOAD r, STORE r, LOAD r
    fail_status[home_key(16'h0040, 40'hE_0000)] = 8'h21;
    registers.delete();
    send(3, store_command(ereg_at(6, 40), 64'h0000_0000_0000_0555));
    send(3, remote_command(OP_PUT, 0, ereg_at(6, 40), 64'hE_0000));
    issue_load(3, ereg_at(6, 40));
    send(3, remote_command(OP_GET, 0, ereg_at(6, 40), 64'hE_0008));
    issue_load(3, ereg_at(6, 40));
    send(3, store_command(ereg_at(6, 40), 64'h0000_0000_0000_0777));
    issue_load(3, ereg_at(6, 40));
    wait_quiet();
    fail_status.delete();
    data = model_home_read(home_key(16'h0040, 40'hE_0000));
    if (data != home_initial(home_key(16'h0040, 40'hE_0000)))
      bench_error("the failed PUT changed its home word");
  endtask

  // GETs on registers first_local to first_local + 127 of every slice, with
  // the responses held, so that every entry of every slice is in flight
  static task every_entry(logic [63:0] base, int first_local);
    hold_all(HOLD_ALL);
    for (int i = 0; i < ENTRIES; i++)
      for (int s = 0; s < SLICES; s++)
        send(s % PORTS, remote_command(OP_GET, 0, ereg_at(s, first_local + i), base + 64'(8 * ereg_at(s, first_local + i))));
    wait_quiet_requests(2000);
    for (int s = 0; s < SLICES; s++)
      if (router_in_flight[s] != ENTRIES) bench_error($sformatf("slice %0d: %0d entries in flight, expected all", s, router_in_flight[s]));
  endtask

  static task wait_quiet_requests(int limit = 600);
    int waited = 0;
    while (requests_expected() != 0 || queued_commands() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        bench_error("requests did not go out");
        return;
      end
    end
  endtask

  // Pressure -------------------------------------------------------------------

  localparam logic [63:0] PRESSURE_INDEX = 64'h0000_0000_0100_0000;

  // Home index of a register in one section, distinct for every section and register
  static function logic [63:0] pressure_index(int section, int ereg);
    return PRESSURE_INDEX + 64'(section << 20) + 64'(8 * ereg);
  endfunction

  static task hold_all(int mode);
    for (int s = 0; s < SLICES; s++) router_hold[s] = mode;
  endtask

  // Every table entry valid, with node ranges that never overlap
  static task pressure_setup();
    for (int i = 0; i < 32; i++) table_write(i, table_word(1'b1, 16'(i << 11), 11'h7FF));
  endtask

  // The gather of every index bit at every count of mask ones below it: masks
  // of 0 to 16 low ones, and indices that leave all 40 offset bits in use
  static task centrifuge_counts();
    int registers [$];
    for (int count = 0; count <= 16; count++) begin
      int port = count % PORTS;
      int desc = 4 + port;
      logic [63:0] used = (64'd1 << (40 + count)) - 64'd1;
      logic [63:0] patterns [3];
      patterns[0] = used;
      patterns[1] = used & 64'hAAAA_AAAA_AAAA_AAAA;
      patterns[2] = used & 64'h5555_5555_5555_5555;
      send(port, desc_command(desc, (64'd1 << count) - 64'd1, 40'h0));
      for (int k = 0; k < 3; k++)
        for (int s = 0; s < SLICES; s++) begin
          int ereg = ereg_at(s, 448 + 3 * count + k);
          send(port, remote_command(OP_GET, desc, ereg, patterns[k]));
          registers.push_back(ereg);
        end
    end
    wait_quiet();
    load_registers(registers);
  endtask

  // The waiting-reader table of every slice filled from one port, another in
  // each round, so that every entry holds every port. Register "lone" takes
  // entry 0, "first" entries 1 to 7 and "second" entries 8 to 15. When lone
  // fills, entry 0 frees below the full ones; of two LOADs that miss next, one
  // takes it and the other must wait and hold up the slice.
  static task fill_waiters();
    for (int round = 0; round < PORTS; round++) begin
      int base = 256 + 8 * round;
      longint released;
      return_t seen;
      int behind_tag [SLICES];
      hold_all(HOLD_ALL);
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 5; k++)
          send((s + round) % PORTS, remote_command(OP_GET, 0, ereg_at(s, base + k),
                                                   pressure_index(1, ereg_at(s, base + k))));
      wait_quiet_requests();
      for (int s = 0; s < SLICES; s++) begin
        int port = (s + round) % PORTS;
        issue_load(port, ereg_at(s, base));
        for (int k = 0; k < 7; k++) issue_load(port, ereg_at(s, base + 1));
        for (int k = 0; k < 8; k++) issue_load(port, ereg_at(s, base + 2));
      end
      wait_sent();
      wait_cycles(20);
      for (int s = 0; s < SLICES; s++) router_pick[s][request_tag[ereg_at(s, base)][6:0]] = 1'b1;
      hold_all(HOLD_PICK);
      wait_cycles(30);
      for (int s = 0; s < SLICES; s++) begin
        int port = (s + round) % PORTS;
        issue_load(port, ereg_at(s, base + 3));
        issue_load(port, ereg_at(s, base + 4));
        behind_tag[s] = next_tag[port];
        issue_load(port, ereg_at(s, base + 5));
      end
      wait_cycles(40);
      released = cycle;
      hold_all(HOLD_NONE);
      wait_quiet();
      // The LOAD of a full register behind the one that waited for an entry
      for (int s = 0; s < SLICES; s++) begin
        if (!find_return((s + round) % PORTS, behind_tag[s], released - 100, seen))
          bench_error($sformatf("slice %0d: the LOAD behind a full waiting-reader table never returned", s));
        else if (seen.return_cycle <= released)
          bench_error($sformatf("slice %0d: a LOAD passed one that waited for a waiting-reader entry", s));
      end
    end
  endtask

  // All entries of every slice in flight. Then two entries e-1 and e are
  // freed together and two GETs back to back take them again, so that the
  // second free entry is found at every e. A pass takes disjoint pairs, so
  // that every entry freed still holds a response that is due.
  static task pair_entries();
    int next_local [SLICES];
    hold_all(HOLD_ALL);
    for (int i = 0; i < ENTRIES; i++)
      for (int s = 0; s < SLICES; s++)
        send(s % PORTS, remote_command(OP_GET, 0, ereg_at(s, i), pressure_index(2, ereg_at(s, i))));
    wait_quiet_requests(2000);
    for (int s = 0; s < SLICES; s++) begin
      next_local[s] = ENTRIES;
      if (router_in_flight[s] != ENTRIES) bench_error($sformatf("slice %0d: %0d entries in flight", s, router_in_flight[s]));
    end
    wait_cycles(ROUND_TRIP);
    for (int pass = 0; pass < 2; pass++)
      for (int entry = 1 + pass; entry < ENTRIES; entry += 2) begin
        bit waiting;
        for (int s = 0; s < SLICES; s++) begin
          router_pick[s][entry - 1] = 1'b1;
          router_pick[s][entry] = 1'b1;
        end
        hold_all(HOLD_PICK);
        do begin
          @(posedge clk);
          waiting = 1'b0;
          for (int s = 0; s < SLICES; s++) if (router_pick[s][entry - 1] || router_pick[s][entry]) waiting = 1'b1;
        end while (waiting);
        wait_cycles(4);
        for (int s = 0; s < SLICES; s++)
          for (int k = 0; k < 2; k++) begin
            int ereg = ereg_at(s, next_local[s]++);
            send(s % PORTS, remote_command(OP_GET, 0, ereg, pressure_index(2, ereg)));
          end
        wait_quiet_requests();
      end
    hold_all(HOLD_NONE);
    wait_quiet();
  endtask

  // Returns of one port from the four slices of an arm at once. The far slices
  // fill the lane, so the nearer stops wait for slots and raise hold, and the
  // far stops keep returns in their buffers.
  static task lane_pressure();
    hold_all(HOLD_ALL);
    for (int k = 0; k < 15; k++)
      for (int s = 0; s < SLICES; s++)
        send(s < 4 ? 0 : 3, remote_command(OP_GET, 0, ereg_at(s, 400 + k), pressure_index(3, ereg_at(s, 400 + k))));
    wait_quiet_requests();
    for (int k = 0; k < 15; k++)
      for (int s = 0; s < SLICES; s++) issue_load(s < 4 ? 0 : 3, ereg_at(s, 400 + k));
    wait_sent();
    wait_cycles(110);
    hold_all(HOLD_NONE);
    wait_quiet();
  endtask

  // PUT acknowledgements stream through the fill stage, one a cycle, in three
  // banks. Their reads take no port of the fourth bank, so a LOAD of that bank
  // has no contention and must meet the LOAD bound.
  static task acknowledgement_streams();
    int latency;
    for (int bank = 0; bank < 4; bank++) begin
      longint release_cycle;
      int tags [SLICES];
      return_t seen;
      hold_all(HOLD_ALL);
      for (int row = 0; row < 7; row++)
        for (int k = 1; k < 4; k++)
          for (int s = 0; s < SLICES; s++) begin
            int ereg = ereg_at(s, 4 * (32 + 8 * bank + row) + (bank + k) % 4);
            send(s % PORTS, remote_command(OP_PUT, 0, ereg, pressure_index(4, ereg)));
          end
      wait_quiet_requests();
      wait_cycles(ROUND_TRIP + 4);
      release_cycle = cycle;
      hold_all(HOLD_NONE);
      for (int s = 0; s < SLICES; s++) begin
        int port = (s + 1) % PORTS;
        tags[s] = next_tag[port];
        issue_load(port, ereg_at(s, 4 * (64 + bank) + bank), release_cycle + 6 + 3 * (s / 4));
      end
      for (int s = 0; s < SLICES; s++) begin
        wait_return((s + 1) % PORTS, tags[s], release_cycle, seen);
        latency = int'(seen.return_cycle - seen.take_cycle);
        if (seen.return_cycle >= 0 && latency > LOAD_BOUND)
          bench_error($sformatf("slice %0d: a LOAD of bank %0d beside acknowledgements of the other banks took %0d cycles, above %0d",
                                s, bank, latency, LOAD_BOUND));
      end
      wait_quiet();
    end
  endtask

  // Operand reads of C2 take register r's bank in the cycles around the
  // acknowledgement of a PUT r with a waiting LOAD, so that the
  // acknowledgement's read tries again. A STORE r behind them must wait for
  // that read. One trial for each offset of the burst from the response;
  // offsets -12 to -7 make the read try again (-13 to -8 on slices 4 and 5).
  static task bank_hazard_trial(int slice, int port, int offset, int trial);
    int bank = trial % 4;
    int ereg = ereg_at(slice, 8 * (32 + trial) + trial % 8);
    int first_tag = next_tag[port];
    int second_tag;
    longint response;
    longint since = cycle;
    return_t seen;
    send(port, store_command(ereg, 64'hA5A5_0000_0000_0000 | 64'(ereg)));
    send(port, remote_command(OP_PUT, 0, ereg, pressure_index(5, ereg)));
    issue_load(port, ereg);
    wait_request(ereg, since);
    response = request_cycle[ereg] + ROUND_TRIP;
    for (int k = 0; k < 6; k++) begin
      int other = ereg_at(slice, 4 * (16 + 8 * (trial % 2) + k) + bank);
      send(port, remote_command(OP_FADD, 0, other, pressure_index(6, other) + 64'(trial << 15)), response + offset);
    end
    send(port, store_command(ereg, 64'h5A5A_0000_0000_0000 | 64'(ereg)), response + offset);
    second_tag = next_tag[port];
    issue_load(port, ereg, response + offset);
    wait_return(port, first_tag, since, seen);
    wait_return(port, second_tag, since, seen);
  endtask

  static task bank_hazards();
    for (int half = 0; half < 2; half++)
      for (int offset = -14; offset <= -4; offset++)
        fork
          bank_hazard_trial(4 * half + 0, 0, offset, offset + 14);
          bank_hazard_trial(4 * half + 1, 1, offset, offset + 14);
          bank_hazard_trial(4 * half + 2, 2, offset, offset + 14);
          bank_hazard_trial(4 * half + 3, 3, offset, offset + 14);
        join
    wait_quiet();
  endtask

  // A LOAD r of an empty register waits in D behind a full waiting-reader
  // table while r fills with error. Three FADDs of r's bank wait for
  // outstanding entries ahead of it, and the three responses just before r's
  // free their entries, so their operand reads take the bank as r fills and
  // the LOAD completes in a later cycle. It must see the error. Register r
  // takes each place of its block in turn, in every slice.
  static task held_load_error();
    for (int half = 0; half < 2; half++) begin
      int others [SLICES][$];
      int failing [SLICES][8];
      hold_all(HOLD_ALL);
      for (int s = 4 * half; s < 4 * half + 4; s++) begin
        int port = s % PORTS;
        for (int i = 0; i < 119; i++) begin
          int ereg = ereg_at(s, i);
          others[s].push_back(ereg);
          send(port, remote_command(OP_GET, 0, ereg, pressure_index(7, ereg)));
        end
        send(port, remote_command(OP_GET, 0, ereg_at(s, 500), pressure_index(7, ereg_at(s, 500))));
        for (int place = 0; place < 8; place++) begin
          logic [63:0] index;
          failing[s][place] = ereg_at(s, 200 + place);
          index = pressure_index(7, failing[s][place]);
          fail_status[home_key(16'h0000, index[39:0])] = 8'h24;
          send(port, remote_command(OP_GET, 0, failing[s][place], index));
        end
        for (int k = 0; k < 16; k++) issue_load(port, ereg_at(s, 500));
        for (int place = 0; place < 8; place++) begin
          for (int k = 0; k < 3; k++) begin
            int other = ereg_at(s, 4 * (64 + 3 * place + k) + place % 4);
            send(port, remote_command(OP_FADD, 0, other, pressure_index(7, other)));
          end
          issue_load(port, failing[s][place]);
        end
      end
      wait_cycles(ROUND_TRIP + 200);
      for (int place = 0; place < 8; place++) begin
        for (int s = 4 * half; s < 4 * half + 4; s++) begin
          for (int k = 0; k < 3; k++) router_pick[s][request_tag[others[s][3 * place + k]][6:0]] = 1'b1;
          router_pick[s][request_tag[failing[s][place]][6:0]] = 1'b1;
          router_hold[s] = HOLD_PICK;
        end
        wait_cycles(20);
      end
      hold_all(HOLD_NONE);
      wait_quiet();
      fail_status.delete();
    end
  endtask

  // A fill with error in every register, read back, then a good fill in every
  // register, read back
  static task error_fills();
    for (int pass = 0; pass < 2; pass++) begin
      for (int block = 0; block < 512; block++) begin
        logic [63:0] index = pressure_index(8 + pass, 8 * block);
        if (pass == 0)
          for (int k = 0; k < 8; k++) fail_status[home_key(16'h0000, index[39:0] + 40'(k))] = 8'h42;
        send(block % PORTS, vector_command(OP_VGET, 0, 8 * block, index, 32'd1));
      end
      wait_quiet();
      fail_status.delete();
      load_all_registers();
    end
  endtask

  static task test_pressure();
    watchdog_cycles = 60000;
    pressure_setup();
    centrifuge_counts();
    bench_note($sformatf("centrifuge counts done in cycle %0d", cycle));
    fill_waiters();
    bench_note($sformatf("waiting readers done in cycle %0d", cycle));
    pair_entries();
    bench_note($sformatf("entry pairs done in cycle %0d", cycle));
    lane_pressure();
    bench_note($sformatf("lane pressure done in cycle %0d", cycle));
    acknowledgement_streams();
    bench_note($sformatf("acknowledgement streams done in cycle %0d", cycle));
    bank_hazards();
    bench_note($sformatf("bank hazards done in cycle %0d", cycle));
    held_load_error();
    bench_note($sformatf("held LOADs done in cycle %0d", cycle));
    error_fills();
  endtask
