`timescale 1ns/1ps
// Router link and home memory for one slice
module eru_router
  import eru_tb_pkg::*;
  import eru_model_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         link_rst_n,
  input  longint       cycle,
  input  logic         nreq_valid,
  input  logic [2:0]   nreq_op,
  input  logic [191:0] nreq_data,
  output logic         nreq_credit,
  output logic         nrsp_valid,
  output logic [95:0]  nrsp_data,
  input  logic         nrsp_credit
);

  typedef struct {
    longint due;
    logic [95:0] data;
    int ereg;
    bit stale;
  } response_t;

  response_t pending [$];
  bit in_flight [ENTRIES] = '{default: 1'b0};
  int credits_to_give = 0;
  int slice_credits = 0;
  int response_credits = 0;
  bit in_reset = 1'b1;

  // The slice's request credits as the specification counts them, held at
  // the most a slice uses. A pulse is counted two cycles late, to allow for
  // the slice registering it, so the count never runs ahead of the slice.
  int counted_credits = 0;
  logic [1:0] recent_credits = '0;
  bit watching = 1'b0;

  function automatic void count_state();
    int count = 0;
    for (int i = 0; i < ENTRIES; i++) count += int'(in_flight[i]);
    router_in_flight[SLICE] = count;
    if (count > router_most_in_flight[SLICE]) router_most_in_flight[SLICE] = count;
    count = 0;
    foreach (pending[i]) count += int'(!pending[i].stale);
    router_waiting[SLICE] = count;
    router_stale[SLICE] = pending.size() - count + router_injected[SLICE].size();
    router_balance[SLICE] = response_credits;
  endfunction

  initial begin
    nreq_credit = 1'b0;
    nrsp_valid = 1'b0;
  end

  // Requests in, credits counted, at the clock edge
  always @(posedge clk) begin
    if (link_rst_n !== 1'b1) begin
      if (!in_reset) begin
        foreach (pending[i]) pending[i].stale = 1'b1;
        for (int i = 0; i < ENTRIES; i++) in_flight[i] = 1'b0;
      end
      in_reset = 1'b1;
      credits_to_give = 0;
      slice_credits = 0;
      response_credits = 0;
      counted_credits = 0;
      recent_credits = '0;
      watching = 1'b0;
      router_buffer_credits[SLICE] = 0;
      router_credits_after_reset[SLICE] = 0;
      router_first_credit[SLICE] = -1;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        router_release_cycle[SLICE] = cycle;
        credits_to_give = router_buffers[SLICE];
      end
      if (nreq_valid === 1'b1) take_request();
      if (nrsp_credit === 1'b1) begin
        response_credits++;
        router_credits_after_reset[SLICE]++;
        if (router_first_credit[SLICE] < 0) router_first_credit[SLICE] = cycle;
        if (response_credits > 8)
          bench_error($sformatf("slice %0d gave %0d response credits for an 8-entry buffer", SLICE,
                                response_credits));
      end
      if (nreq_credit) begin
        slice_credits++;
        router_buffer_credits[SLICE]++;
      end
      count_credits();
    end
    count_state();
  end

  function automatic bit slice_expects();
    for (int port = 0; port < PORTS; port++)
      if (expected_requests[SLICE * PORTS + port].size() != 0) return 1'b1;
    return 1'b0;
  endfunction

  // A stall is a cycle without a request, once requests have started, while
  // the slice has requests to send and holds a counted credit
  function automatic void count_credits();
    bit sent = nreq_valid === 1'b1;
    if (sent && counted_credits > 0) counted_credits--;
    if (recent_credits[1] && counted_credits < REQUEST_CREDITS) counted_credits++;
    recent_credits = {recent_credits[0], nreq_credit};
    if (!router_watch_stalls[SLICE]) return;
    if (sent) begin
      watching = 1'b1;
    end else if (watching && counted_credits > 0 && slice_expects()) begin
      router_stalls[SLICE]++;
      if (router_first_stall[SLICE] < 0) begin
        router_first_stall[SLICE] = cycle;
        router_stall_credits[SLICE] = counted_credits;
      end
    end
  endfunction

  task automatic take_request();
    logic [15:0] node = nreq_data[191:176];
    logic [39:0] offset = nreq_data[175:136];
    logic [63:0] operand0 = nreq_data[135:72];
    logic [63:0] operand1 = nreq_data[71:8];
    logic [7:0] tag = nreq_data[7:0];
    logic [55:0] key = home_key(node, offset);
    logic [7:0] status;
    logic [63:0] data;
    request_t expected;
    response_t response;
    requests_seen[SLICE]++;
    if ($isunknown({nreq_op, nreq_data}))
      bench_error($sformatf("slice %0d request has unknown bits: op %b data %h", SLICE, nreq_op, nreq_data));
    if (slice_credits <= 0)
      bench_error($sformatf("slice %0d sent a request without a credit (%0d request buffers)", SLICE,
                            router_buffers[SLICE]));
    slice_credits--;
    credits_to_give++;
    if (!epoch_either && tag[7] != epoch)
      bench_error($sformatf("slice %0d request tag %h carries epoch %0d, expected %0d", SLICE, tag, tag[7], epoch));
    if (in_flight[tag[6:0]])
      bench_error($sformatf("slice %0d request reuses entry %0d while it is in flight", SLICE, tag[6:0]));
    in_flight[tag[6:0]] = 1'b1;
    if (!match_request(SLICE, nreq_op, node, offset, operand0, operand1, expected)) begin
      bench_error($sformatf("slice %0d unexpected request op %0d node %h offset %h operands %h %h tag %h; expected heads:%s",
                            SLICE, nreq_op, node, offset, operand0, operand1, tag, expected_heads(SLICE)));
      expected.ereg = -1;
      expected.result = '0;
    end
    status = failure_of(key);
    if (status == 0) data = model::execute(home, nreq_op, key, operand0, operand1);
    else data = 64'hBAD0_BAD0_BAD0_BAD0;
    if (expected.ereg >= 0) begin
      request_cycle[expected.ereg] = cycle;
      request_tag[expected.ereg] = tag;
      if (status == 0 && data != expected.result)
        bench_error($sformatf("slice %0d home word at node %h offset %h gave %h, the model expected %h (order of requests)",
                              SLICE, node, offset, data, expected.result));
    end
    response.due = cycle + ROUND_TRIP;
    response.data = {data, tag, status, node};
    response.ereg = expected.ereg;
    response.stale = 1'b0;
    pending.push_back(response);
  endtask

  // Credits and responses out, between clock edges
  always @(negedge clk) begin
    nreq_credit <= 1'b0;
    nrsp_valid <= 1'b0;
    nrsp_data <= {noise64(), 32'(noise64())};
    if (!in_reset) begin
      if (credits_to_give > 0 && !router_credit_stall[SLICE] &&
          cycle > router_release_cycle[SLICE] + longint'(router_credit_delay[SLICE])) begin
        nreq_credit <= 1'b1;
        credits_to_give--;
      end
      if (response_credits > 0 && router_injected[SLICE].size() != 0) begin
        response_credits--;
        nrsp_valid <= 1'b1;
        nrsp_data <= router_injected[SLICE].pop_front();
        responses_sent[SLICE]++;
      end else if (response_credits > 0) begin
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due > cycle) break;
          if (released(pending[i])) begin
            present(pending[i]);
            pending.delete(i);
            break;
          end
        end
      end
    end
  end

  // HOLD_STALE holds the responses left from before a core reset, and
  // HOLD_PICK presents only the picked entries
  function automatic bit released(response_t response);
    case (router_hold[SLICE])
      HOLD_NONE: return 1'b1;
      HOLD_STALE: return !response.stale;
      HOLD_PICK: return !response.stale && router_pick[SLICE][response.data[30:24]];
      default: return 1'b0;
    endcase
  endfunction

  task automatic present(response_t response);
    response_credits--;
    nrsp_valid <= 1'b1;
    nrsp_data <= response.data;
    responses_sent[SLICE]++;
    if (!response.stale) begin
      in_flight[response.data[30:24]] = 1'b0;
      router_pick[SLICE][response.data[30:24]] = 1'b0;
      if (response.ereg >= 0) response_cycle[response.ereg] = cycle;
    end
  endtask

endmodule
