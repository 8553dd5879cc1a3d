-- Hawkesbury-ERU slice E-register pipeline, one rule per clock cycle

const
  PORTS : 2;
  REGISTERS : 2;
  SAME_BANK : 1;         -- 1 puts both registers in one bank (local 0 and 4), 0 in two (0 and 1)
  WAITERS : 2;
  ENTRIES : 2;
  FIFO_DEPTH : 2;
  ISSUE_DEPTH : 2;
  REQUEST_DEPTH : 2;
  FAULT_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  RETURN_DEPTH : 4;
  RETURN_CREDITS : 2;
  LINK_CREDITS : 1;
  COMMANDS : 3;
  SENDING_PORTS : 2;     -- ports that send commands; the others stay idle
  VALUES : 8;
  MEMORY_START : 3;
  STORE_BASE : 4;        -- a STORE from port p writes STORE_BASE + p
  CHOICES : 18;
  BAD_RESPONSES : 1;     -- responses with a non-zero status, at most
  FAULTS : 1;            -- translation or range faults in C3, at most
  CHECK_REST : 1;        -- 0 leaves out the search for a way back to rest
  CHECK_WAITERS : 1;     -- 0 leaves out the invariant that a waiting reader has a fill coming
  CHECK_COVERS : 1;      -- 0 lets a run pass without reaching every listed case

  -- Broken rules, all off when 0:
  --   1 X does not compare a miss with the fill event, 2 D does not see a fill of its own cycle,
  --   3 no fill-to-LOAD bypass in D, 4 a STORE does not give way to a fill of its bank,
  --   5 a PUT acknowledgement releases its readers without the macro read,
  --   6 a fill releases every reader of a port at once, 7 a matched miss that takes an entry
  --   does not join the pending set, 8 a STORE does not wait for an acknowledgement read,
  --   9 a STORE waits for an acknowledgement read only after the fill event
  FAULT : 0;

type
  port_t : 0..PORTS-1;
  reg_t : 0..REGISTERS-1;
  waiter_t : 0..WAITERS-1;
  entry_t : 0..ENTRIES-1;
  value_t : 0..VALUES-1;
  tag_t : 0..COMMANDS-1;
  count_t : 0..COMMANDS;
  serial_t : 0..COMMANDS;
  status_t : 0..1;

  opcode_t : enum { OP_LOAD, OP_STORE, OP_GET, OP_PUT, OP_DESC };
  load_state_t : enum { L_NONE, L_WAIT, L_KNOWN };

  command_t : record
    opcode : opcode_t;
    reg : reg_t;
    port : port_t;
    tag : tag_t;
    seq : count_t;
  end;

  -- LOAD in X
  load_t : record
    valid : boolean;
    hit : boolean;
    reg : reg_t;
    port : port_t;
    tag : tag_t;
    error_bit : boolean;
    data : value_t;
  end;

  -- remote operation from D to C3, and on the request link
  operation_t : record
    opcode : opcode_t;
    reg : reg_t;
    operand : value_t;
    entry : entry_t;
    serial : serial_t;
    desc : boolean;
  end;

  response_t : record
    opcode : opcode_t;    -- ghost: the operation it answers
    entry : entry_t;
    data : value_t;
    bad : boolean;
    serial : serial_t;    -- ghost
  end;

  fill_t : record
    valid : boolean;
    first : boolean;
    reg : reg_t;
    data : value_t;
    error_bit : boolean;
    ack : boolean;
    read_done : boolean;
    pending : array [waiter_t] of boolean;
    serial : serial_t;    -- ghost
  end;

  waiter_rec_t : record
    valid : boolean;
    reg : reg_t;
    port : port_t;
    tag : tag_t;
  end;

  return_t : record
    mask : array [port_t] of boolean;
    tag : array [port_t] of tag_t;
    status : status_t;
    data : value_t;
  end;

  load_ghost_t : record
    state : load_state_t;
    reg : reg_t;
    serial : serial_t;
    status : status_t;
    data : value_t;
  end;

var
  -- hub and command path
  commands_left : count_t;
  bad_left : 0..BAD_RESPONSES;
  faults_left : 0..FAULTS;
  issued : array [port_t] of count_t;
  hub_credit : 0..FIFO_DEPTH;
  input_valid : boolean;
  input : command_t;
  fifo_count : 0..FIFO_DEPTH;
  fifo : array [0..FIFO_DEPTH-1] of command_t;
  d_valid : boolean;
  d : command_t;
  d_cycles : 0..2;
  d_last_seq : array [port_t] of count_t;
  x : load_t;

  -- E-register state
  full : array [reg_t] of boolean;
  error_bit : array [reg_t] of boolean;
  macro : array [reg_t] of value_t;
  waiter : array [waiter_t] of waiter_rec_t;
  descriptor : boolean;

  -- remote path
  issue_count : 0..ISSUE_DEPTH;
  issue : array [0..ISSUE_DEPTH-1] of operation_t;
  v_valid : boolean;
  v : operation_t;
  c1_valid : boolean;
  c1 : operation_t;
  c2_valid : boolean;
  c2 : operation_t;
  c3_valid : boolean;
  c3 : operation_t;
  busy : array [entry_t] of boolean;
  entry_reg : array [entry_t] of reg_t;
  entry_ack : array [entry_t] of boolean;
  search_valid : boolean;
  search : entry_t;
  request_count : 0..REQUEST_DEPTH;
  request : array [0..REQUEST_DEPTH-1] of operation_t;
  link_credit : 0..LINK_CREDITS;
  fault_count : 0..FAULT_DEPTH;
  fault_queue : array [0..FAULT_DEPTH-1] of operation_t;

  -- router and home
  router_valid : boolean;
  router : operation_t;
  network_valid : array [entry_t] of boolean;
  network : array [entry_t] of response_t;
  response_credit : 0..RESPONSE_DEPTH;
  memory : value_t;

  -- response path
  link_valid : boolean;
  link : response_t;
  buffer_count : 0..RESPONSE_DEPTH;
  buffer : array [0..RESPONSE_DEPTH-1] of response_t;
  f : fill_t;

  -- return path
  return_count : 0..RETURN_DEPTH;
  return_queue : array [0..RETURN_DEPTH-1] of return_t;
  return_credit : 0..RETURN_CREDITS;
  stop_count : 0..RETURN_CREDITS;

  -- specification
  spec_full : array [reg_t] of boolean;
  spec_data : array [reg_t] of value_t;
  spec_error : array [reg_t] of boolean;
  spec_serial : array [reg_t] of serial_t;
  serial_next : serial_t;
  loads : array [port_t] of array [tag_t] of load_ghost_t;


function Bank(r : reg_t) : 0..1;
begin
  return SAME_BANK = 1 ? 0 : r;
end;

function ReadsOperand(op : opcode_t) : boolean;
begin
  return op = OP_PUT;
end;

function Quiescent() : boolean;
begin
  if input_valid | fifo_count != 0 | d_valid | x.valid then return false; endif;
  if issue_count != 0 | v_valid | c1_valid | c2_valid | c3_valid then return false; endif;
  if request_count != 0 | fault_count != 0 | router_valid | link_valid | buffer_count != 0 then return false; endif;
  if f.valid | return_count != 0 then return false; endif;
  for e : entry_t do
    if busy[e] | network_valid[e] then return false; endif;
  endfor;
  for w : waiter_t do
    if waiter[w].valid then return false; endif;
  endfor;
  for p : port_t do
    for t : tag_t do
      if loads[p][t].state != L_NONE then return false; endif;
    endfor;
  endfor;
  return true;
end;


function OperationsOn(r : reg_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  for i : 0..ISSUE_DEPTH-1 do
    if i < issue_count then if issue[i].reg = r then n := n + 1; endif; endif;
  endfor;
  if v_valid then if v.reg = r then n := n + 1; endif; endif;
  if c1_valid then if c1.reg = r then n := n + 1; endif; endif;
  if c2_valid then if c2.reg = r then n := n + 1; endif; endif;
  if c3_valid then if c3.reg = r then n := n + 1; endif; endif;
  for i : 0..FAULT_DEPTH-1 do
    if i < fault_count then if fault_queue[i].reg = r then n := n + 1; endif; endif;
  endfor;
  for e : entry_t do
    if busy[e] then if entry_reg[e] = r then n := n + 1; endif; endif;
  endfor;
  if f.valid then if f.first & f.reg = r then n := n + 1; endif; endif;
  return n;
end;


-- Returns leave the slice: check each port's LOAD against the specification

procedure Deliver(r : return_t);
begin
  assert return_credit > 0 "return sent without a credit";
  return_credit := return_credit - 1;
  assert stop_count < RETURN_CREDITS "stop buffer overflow";
  stop_count := stop_count + 1;
  for p : port_t do
    if r.mask[p] then
      assert loads[p][r.tag[p]].state = L_KNOWN "return of a LOAD that is not due";
      assert loads[p][r.tag[p]].status = r.status "LOAD returns the wrong status";
      assert loads[p][r.tag[p]].data = r.data "LOAD returns the wrong data";
      undefine loads[p][r.tag[p]];
      loads[p][r.tag[p]].state := L_NONE;
    endif;
  endfor;
end;

procedure ReturnPush(r : return_t);
begin
  assert return_count < RETURN_DEPTH "return queue overflow";
  return_queue[return_count] := r;
  return_count := return_count + 1;
end;

procedure ReturnPop();
begin
  for i : 0..RETURN_DEPTH-2 do
    if i + 1 < return_count then return_queue[i] := return_queue[i + 1]; endif;
  endfor;
  undefine return_queue[return_count - 1];
  return_count := return_count - 1;
end;


-- Specification of a fill: the register takes the operation's result

procedure SpecFill(r : reg_t; op : opcode_t; bad : boolean; data : value_t; serial : serial_t);
begin
  assert !spec_full[r] & spec_serial[r] = serial "fill answers an operation that did not empty its register";
  spec_full[r] := true;
  spec_error[r] := bad;
  if !bad & op != OP_PUT then spec_data[r] := data; endif;
  for p : port_t do
    for t : tag_t do
      if loads[p][t].state = L_WAIT & loads[p][t].reg = r then
        assert loads[p][t].serial = serial "LOAD waits on another operation";
        loads[p][t].state := L_KNOWN;
        loads[p][t].status := bad ? 1 : 0;
        loads[p][t].data := bad ? 0 : spec_data[r];
      endif;
    endfor;
  endfor;
end;


startstate
begin
  undefine input; undefine fifo; undefine d; undefine x; undefine issue; undefine v;
  undefine c1; undefine c2; undefine c3; undefine entry_reg; undefine entry_ack; undefine search;
  undefine request; undefine fault_queue; undefine router; undefine network; undefine link;
  undefine buffer; undefine f; undefine return_queue; undefine waiter; undefine loads;

  commands_left := COMMANDS;
  bad_left := BAD_RESPONSES;
  faults_left := FAULTS;
  for p : port_t do
    issued[p] := 0;
    d_last_seq[p] := 0;
    for t : tag_t do loads[p][t].state := L_NONE; endfor;
  endfor;
  hub_credit := FIFO_DEPTH;
  input_valid := false;
  fifo_count := 0;
  d_valid := false;
  d_cycles := 0;
  x.valid := false;

  for r : reg_t do
    full[r] := true;
    error_bit[r] := false;
    macro[r] := r + 1;
    spec_full[r] := true;
    spec_data[r] := r + 1;
    spec_error[r] := false;
    spec_serial[r] := 0;
  endfor;
  for w : waiter_t do waiter[w].valid := false; endfor;
  descriptor := false;
  serial_next := 0;

  issue_count := 0;
  v_valid := false;
  c1_valid := false;
  c2_valid := false;
  c3_valid := false;
  for e : entry_t do
    busy[e] := false;
    network_valid[e] := false;
  endfor;
  search_valid := true;
  search := 0;
  request_count := 0;
  link_credit := LINK_CREDITS;
  fault_count := 0;
  router_valid := false;
  response_credit := RESPONSE_DEPTH;
  memory := MEMORY_START;
  link_valid := false;
  buffer_count := 0;
  f.valid := false;
  return_count := 0;
  return_credit := RETURN_CREDITS;
  stop_count := 0;
end;


-- Commands the hub can send: 1 to 16 are LOAD, STORE, GET and PUT of either register
-- from either port, 17 and 18 a DESC from port 0 or 1.
function ChoicePort(c : 1..CHOICES) : port_t;
begin
  return c <= 16 ? (c - 1) / 8 : c - 17;
end;

function ChoiceOpcode(c : 1..CHOICES) : opcode_t;
begin
  if c > 16 then return OP_DESC; endif;
  switch ((c - 1) % 8) / 2
  case 0: return OP_LOAD;
  case 1: return OP_STORE;
  case 2: return OP_GET;
  else return OP_PUT;
  endswitch;
end;

function ChoiceReg(c : 1..CHOICES) : reg_t;
begin
  return c <= 16 ? (c - 1) % 2 : 0;
end;


-- One clock cycle. The environment's choices for the cycle are the rule's parameters:
-- a command from the hub, the status of the home's answer to the request in the router,
-- the router passing a response, the stop freeing a return buffer entry, and a fault
-- on the element in C3. The home answers in the cycle after the request; the router
-- holds the response as long as it likes, and passes responses in any order.

ruleset choice : 0..CHOICES; bad : boolean; pass : 0..ENTRIES; stop_holds : boolean; faulted : boolean do
rule "cycle"
  (choice != 0 -> (commands_left > 0 & hub_credit > 0 & issued[ChoicePort(choice)] < COMMANDS
                    & ChoicePort(choice) < SENDING_PORTS))
  & (bad -> (router_valid & bad_left > 0))
  & (pass != ENTRIES -> (network_valid[pass] & response_credit > 0))
  & (!stop_holds -> stop_count > 0)
  & (faulted -> (c3_valid & faults_left > 0))
==>
var
  event : boolean;
  event_write : boolean;
  fill_reg : reg_t;
  view_full : array [reg_t] of boolean;
  view_error : array [reg_t] of boolean;
  start_macro : array [reg_t] of value_t;
  start_waiter : array [waiter_t] of waiter_rec_t;
  start_return_count : 0..RETURN_DEPTH;
  start_fault_count : 0..FAULT_DEPTH;
  start_busy : array [entry_t] of boolean;
  start_issue_count : 0..ISSUE_DEPTH;
  start_request_count : 0..REQUEST_DEPTH;
  start_link_credit : 0..LINK_CREDITS;
  c2_reads : boolean;
  ack_wants : boolean;
  ack_granted : boolean;
  d_port_free : boolean;

  x_hit : boolean;
  x_miss : boolean;
  x_match : boolean;
  x_served : boolean;
  x_takes : boolean;
  x_entry : waiter_t;
  found : boolean;

  candidate : array [waiter_t] of boolean;
  any_candidate : boolean;
  ready : boolean;
  room : boolean;
  release : boolean;
  released : array [waiter_t] of boolean;
  port_done : array [port_t] of boolean;
  f_return : return_t;
  x_return : return_t;
  leaves : boolean;

  d_done : boolean;
  d_free_waiter : boolean;
  next_x : load_t;
  r : reg_t;
  op : operation_t;
  rsp : response_t;
  head_valid : boolean;
  from_buffer : boolean;
  f_free : boolean;
  next_f : fill_t;
  next_f_valid : boolean;
  c3_entry : entry_t;
  c3_allocates : boolean;
  launch : boolean;
  in_flight : 0..3;
  used : 0..ENTRIES;
  incoming : command_t;
  incoming_valid : boolean;
  send : boolean;
  port : port_t;
begin
  -- Start of cycle
  start_macro := macro;
  start_waiter := waiter;
  start_return_count := return_count;
  start_fault_count := fault_count;
  start_busy := busy;
  start_issue_count := issue_count;
  start_request_count := request_count;
  start_link_credit := link_credit;

  -- Fill event: F's first cycle
  event := f.valid & f.first;
  event_write := event & !f.error_bit & !f.ack;
  if event then
    fill_reg := f.reg;
    assert !full[fill_reg] "fill of a full register";
  endif;
  for i : reg_t do
    if event & fill_reg = i & FAULT != 2 then
      view_full[i] := true;
      view_error[i] := f.error_bit;
    else
      view_full[i] := full[i];
      view_error[i] := error_bit[i];
    endif;
  endfor;

  -- Read ports: the operand read in C2 first, then the acknowledgement read, then a LOAD in D
  c2_reads := c2_valid & ReadsOperand(c2.opcode);
  ack_wants := f.valid & f.ack & !f.error_bit & !f.read_done;
  ack_granted := ack_wants & !(c2_reads & Bank(c2.reg) = Bank(f.reg));
  if d_valid then
    d_port_free := !(c2_reads & Bank(c2.reg) = Bank(d.reg)) & !(ack_wants & Bank(f.reg) = Bank(d.reg));
  else
    d_port_free := false;
  endif;

  -- X: a hit returns, a miss compares with the fill event
  x_hit := x.valid & x.hit;
  x_miss := x.valid & !x.hit;
  x_match := x_miss & event & FAULT != 1;
  if x_match then x_match := x.reg = fill_reg; endif;

  -- F: candidates are the readers of the register at the start of the event
  any_candidate := false;
  for w : waiter_t do
    if event then
      candidate[w] := start_waiter[w].valid & start_waiter[w].reg = fill_reg;
    elsif f.valid then
      candidate[w] := f.pending[w];
    else
      candidate[w] := false;
    endif;
    if candidate[w] then any_candidate := true; endif;
  endfor;
  ready := f.valid & (f.error_bit | !f.ack | f.read_done | FAULT = 5);
  room := start_return_count + (x_hit ? 2 : 1) <= RETURN_DEPTH;
  release := ready & room & (any_candidate | x_match);

  for p : port_t do port_done[p] := false; endfor;
  for w : waiter_t do
    released[w] := false;
    if release & candidate[w] & (FAULT = 6 | !port_done[start_waiter[w].port]) then
      released[w] := true;
      port_done[start_waiter[w].port] := true;
    endif;
  endfor;

  x_served := x_match & release & !port_done[x.port];
  x_takes := x_miss & !x_served;
  found := false;
  for w : waiter_t do
    if !found & !start_waiter[w].valid then
      x_entry := w;
      found := true;
    endif;
  endfor;
  if x_takes then
    assert found "LOAD miss finds no waiting-reader entry";
  endif;

  -- F return and whether F leaves
  undefine f_return;
  if release then
    for p : port_t do f_return.mask[p] := false; endfor;
    for w : waiter_t do
      if released[w] then
        if FAULT = 6 & f_return.mask[start_waiter[w].port] then
          -- a second tag of one port has no place in the return
          assert false "two readers of one port in one return";
        endif;
        f_return.mask[start_waiter[w].port] := true;
        f_return.tag[start_waiter[w].port] := start_waiter[w].tag;
      endif;
    endfor;
    if x_served then
      f_return.mask[x.port] := true;
      f_return.tag[x.port] := x.tag;
    endif;
    f_return.status := f.error_bit ? 1 : 0;
    f_return.data := f.error_bit ? 0 : f.data;
  endif;
  leaves := f.valid;
  for w : waiter_t do
    if candidate[w] & !released[w] then leaves := false; endif;
  endfor;
  if x_match & x_takes & FAULT != 7 then leaves := false; endif;

  -- D
  d_done := false;
  if d_valid then
    r := d.reg;
    d_free_waiter := false;
    for w : waiter_t do
      if !start_waiter[w].valid & !(x_takes & w = x_entry) then d_free_waiter := true; endif;
    endfor;
    switch d.opcode
    case OP_LOAD:
      d_done := d_port_free & start_return_count + 3 <= RETURN_DEPTH & (view_full[r] | d_free_waiter);
    case OP_STORE:
      d_done := view_full[r]
              & (FAULT = 4 | !(event_write & Bank(fill_reg) = Bank(r)))
              & (FAULT = 8 | !(f.valid & f.ack & !f.error_bit & !f.read_done & f.reg = r
                               & (FAULT != 9 | !f.first)));
    case OP_GET, OP_PUT:
      d_done := view_full[r] & issue_count < ISSUE_DEPTH;
    case OP_DESC:
      d_done := d_cycles = 2 & issue_count = 0;
    endswitch;
  endif;

  -- Cases the run must reach
  cover "LOAD miss meets the fill event in X" CHECK_COVERS = 0 | x_match;
  cover "LOAD in D sees the fill event of its cycle"
    CHECK_COVERS = 0 | (d_done & d.opcode = OP_LOAD & event & fill_reg = d.reg);
  cover "LOAD takes the fill data through the bypass"
    CHECK_COVERS = 0 | (d_done & d.opcode = OP_LOAD & event_write & fill_reg = d.reg);
  cover "STORE gives way to a fill of its bank"
    CHECK_COVERS = 0 | (d_valid & d.opcode = OP_STORE & !d_done & event_write & Bank(fill_reg) = Bank(d.reg));
  cover "STORE waits for an acknowledgement read"
    CHECK_COVERS = 0 | (d_valid & d.opcode = OP_STORE & !d_done & f.valid & f.ack & !f.read_done & f.reg = d.reg);
  cover "acknowledgement read loses its bank" CHECK_COVERS = 0 | (ack_wants & !ack_granted);
  cover "STORE waits while the acknowledgement read of its fill event loses its bank"
    CHECK_COVERS = 0 | COMMANDS < 4
    | (d_valid & d.opcode = OP_STORE & f.valid & f.first & f.ack & !ack_granted & f.reg = d.reg);
  cover "PUT acknowledgement releases a reader with the macro data"
    CHECK_COVERS = 0 | (release & f.ack & !f.error_bit);
  cover "fault releases a reader" CHECK_COVERS = 0 | (release & f.error_bit & !f.ack);
  cover "two readers of one port leave in successive cycles"
    CHECK_COVERS = 0 | (release & exists w : waiter_t do candidate[w] & !released[w] end);
  cover "one return serves both ports"
    CHECK_COVERS = 0 | SENDING_PORTS = 1 | (release & f_return.mask[0] & f_return.mask[1]);
  cover "hit and release in one cycle" CHECK_COVERS = 0 | (x_hit & release);
  cover "LOAD waits for room in the return queue"
    CHECK_COVERS = 0 | COMMANDS < 4 | (d_valid & d.opcode = OP_LOAD & start_return_count + 3 > RETURN_DEPTH);

  -- End of cycle: fill event
  if event then
    SpecFill(fill_reg, f.ack ? OP_PUT : OP_GET, f.error_bit, f.data, f.serial);
    full[fill_reg] := true;
    error_bit[fill_reg] := f.error_bit;
    if event_write then macro[fill_reg] := f.data; endif;
  endif;

  -- D completes: D's change wins over the fill's
  undefine next_x;
  next_x.valid := false;
  if d_done then
    assert d.seq > d_last_seq[d.port] "commands of one port out of order";
    d_last_seq[d.port] := d.seq;
    switch d.opcode
    case OP_LOAD:
      next_x.valid := true;
      next_x.hit := view_full[r];
      next_x.reg := r;
      next_x.port := d.port;
      next_x.tag := d.tag;
      next_x.error_bit := view_error[r];
      if view_full[r] then
        if event_write & fill_reg = r & FAULT != 3 then
          next_x.data := f.data;
        else
          next_x.data := start_macro[r];
        endif;
      else
        undefine next_x.data;
        undefine next_x.error_bit;
      endif;
      -- specification: the LOAD takes effect here
      loads[d.port][d.tag].reg := r;
      if spec_full[r] then
        loads[d.port][d.tag].state := L_KNOWN;
        loads[d.port][d.tag].status := spec_error[r] ? 1 : 0;
        loads[d.port][d.tag].data := spec_error[r] ? 0 : spec_data[r];
      else
        loads[d.port][d.tag].state := L_WAIT;
        loads[d.port][d.tag].serial := spec_serial[r];
      endif;
    case OP_STORE:
      assert !(event_write & Bank(fill_reg) = Bank(r)) "STORE and fill write one bank";
      macro[r] := STORE_BASE + d.port;
      full[r] := true;
      error_bit[r] := false;
      spec_data[r] := STORE_BASE + d.port;
      spec_error[r] := false;
    case OP_GET, OP_PUT:
      full[r] := false;
      serial_next := serial_next + 1;
      spec_full[r] := false;
      spec_serial[r] := serial_next;
      undefine op;
      op.opcode := d.opcode;
      op.reg := r;
      op.serial := serial_next;
      op.desc := descriptor;
      issue[issue_count] := op;
      issue_count := issue_count + 1;
    case OP_DESC:
      descriptor := !descriptor;
    endswitch;
  endif;

  -- X
  if x_hit then
    undefine x_return;
    for p : port_t do x_return.mask[p] := false; endfor;
    x_return.mask[x.port] := true;
    x_return.tag[x.port] := x.tag;
    x_return.status := x.error_bit ? 1 : 0;
    x_return.data := x.error_bit ? 0 : x.data;
  endif;
  if x_takes then
    waiter[x_entry].valid := true;
    waiter[x_entry].reg := x.reg;
    waiter[x_entry].port := x.port;
    waiter[x_entry].tag := x.tag;
  endif;
  x := next_x;

  -- Waiting readers released by F
  for w : waiter_t do
    if released[w] then
      assert waiter[w].valid "release of a free waiting-reader entry";
      waiter[w].valid := false;
      undefine waiter[w].reg;
      undefine waiter[w].port;
      undefine waiter[w].tag;
    endif;
  endfor;

  -- Return output register: the queue head, else the hit, else the release
  if return_credit > 0 then
    if start_return_count > 0 then
      Deliver(return_queue[0]);
      ReturnPop();
    elsif x_hit then
      Deliver(x_return);
      x_hit := false;
    elsif release then
      Deliver(f_return);
      release := false;
    endif;
  endif;
  if x_hit then ReturnPush(x_return); endif;
  if release then ReturnPush(f_return); endif;

  -- F state for the next cycle
  if f.valid then
    f.first := false;
    if ack_granted then
      f.read_done := true;
      f.data := start_macro[f.reg];
    endif;
    for w : waiter_t do
      f.pending[w] := candidate[w] & !released[w];
    endfor;
    if x_match & x_takes & FAULT != 7 then
      f.pending[x_entry] := true;
    endif;
  endif;
  f_free := !f.valid | leaves;

  -- N: the buffer head, else the link input register
  head_valid := buffer_count > 0 | link_valid;
  from_buffer := buffer_count > 0;
  if from_buffer then rsp := buffer[0]; elsif link_valid then rsp := link; endif;
  next_f_valid := false;
  undefine next_f;
  if f_free & start_fault_count > 0 then
    op := fault_queue[0];
    for i : 0..FAULT_DEPTH-2 do
      if i + 1 < fault_count then fault_queue[i] := fault_queue[i + 1]; endif;
    endfor;
    undefine fault_queue[fault_count - 1];
    fault_count := fault_count - 1;
    next_f_valid := true;
    next_f.reg := op.reg;
    next_f.error_bit := true;
    next_f.ack := false;
    next_f.data := 0;
    next_f.serial := op.serial;
  elsif f_free & head_valid then
    assert busy[rsp.entry] "response for a free outstanding entry";
    r := entry_reg[rsp.entry];
    next_f_valid := true;
    next_f.reg := r;
    next_f.error_bit := rsp.bad;
    next_f.ack := entry_ack[rsp.entry];
    next_f.data := rsp.data;
    next_f.serial := rsp.serial;
    busy[rsp.entry] := false;
    undefine entry_reg[rsp.entry];
    undefine entry_ack[rsp.entry];
    assert response_credit < RESPONSE_DEPTH "response credit beyond the buffer";
    response_credit := response_credit + 1;
    if from_buffer then
      for i : 0..RESPONSE_DEPTH-2 do
        if i + 1 < buffer_count then buffer[i] := buffer[i + 1]; endif;
      endfor;
      undefine buffer[buffer_count - 1];
      buffer_count := buffer_count - 1;
    else
      link_valid := false;
      undefine link;
    endif;
  endif;
  if link_valid then
    assert buffer_count < RESPONSE_DEPTH "response buffer overflow";
    buffer[buffer_count] := link;
    buffer_count := buffer_count + 1;
    link_valid := false;
    undefine link;
  endif;
  if next_f_valid then
    next_f.valid := true;
    next_f.first := true;
    next_f.read_done := false;
    for w : waiter_t do next_f.pending[w] := false; endfor;
    f := next_f;
  elsif f_free then
    undefine f;
    f.valid := false;
  endif;

  -- C3: issue or fault
  c3_allocates := c3_valid & !faulted;
  if c3_valid then
    op := c3;
    if faulted then
      faults_left := faults_left - 1;
      assert fault_count < FAULT_DEPTH "fault queue overflow";
      fault_queue[fault_count] := op;
      fault_count := fault_count + 1;
    else
      assert search_valid & !busy[search] "C3 finds no free outstanding entry";
      c3_entry := search;
      busy[c3_entry] := true;
      entry_reg[c3_entry] := op.reg;
      entry_ack[c3_entry] := op.opcode = OP_PUT;
      op.entry := c3_entry;
      assert request_count < REQUEST_DEPTH "request queue overflow";
      request[request_count] := op;
      request_count := request_count + 1;
    endif;
  endif;

  -- Entry search, a cycle ahead: entries freed in this cycle are not seen yet
  found := false;
  for e : entry_t do
    if !found & !start_busy[e] & !(c3_allocates & e = c3_entry) then
      search := e;
      found := true;
    endif;
  endfor;
  search_valid := found;
  if !found then undefine search; endif;

  -- C2 reads the operand, C1 and V move on
  used := 0;
  for e : entry_t do
    if start_busy[e] then used := used + 1; endif;
  endfor;
  in_flight := (c1_valid ? 1 : 0) + (c2_valid ? 1 : 0) + (c3_valid ? 1 : 0);
  launch := v_valid
          & start_request_count + start_fault_count + in_flight <= REQUEST_DEPTH - 1
          & used + in_flight <= ENTRIES - 1;

  c3_valid := c2_valid;
  if c2_valid then
    c3 := c2;
    if ReadsOperand(c2.opcode) then c3.operand := start_macro[c2.reg]; endif;
  else
    undefine c3;
  endif;
  c2_valid := c1_valid;
  if c1_valid then c2 := c1; else undefine c2; endif;
  c1_valid := launch;
  if launch then
    c1 := v;
    v_valid := false;
    undefine v;
  else
    undefine c1;
  endif;
  if !v_valid & start_issue_count > 0 then
    v := issue[0];
    v_valid := true;
    assert v.desc = descriptor "operation takes a descriptor written after it";
    for i : 0..ISSUE_DEPTH-2 do
      if i + 1 < issue_count then issue[i] := issue[i + 1]; endif;
    endfor;
    undefine issue[issue_count - 1];
    issue_count := issue_count - 1;
  endif;

  -- Request link and the home
  if router_valid then
    op := router;
    undefine rsp;
    rsp.opcode := op.opcode;
    rsp.entry := op.entry;
    rsp.serial := op.serial;
    rsp.bad := bad;
    if bad then bad_left := bad_left - 1; endif;
    rsp.data := 0;
    if !bad then
      switch op.opcode
      case OP_GET:
        rsp.data := memory;
      case OP_PUT:
        memory := op.operand;
      endswitch;
    endif;
    assert !network_valid[op.entry] "two responses for one entry";
    network[op.entry] := rsp;
    network_valid[op.entry] := true;
    router_valid := false;
    undefine router;
    link_credit := link_credit + 1;
  endif;
  if request_count > 0 & start_link_credit > 0 then
    assert !router_valid "request sent to a full router buffer";
    router := request[0];
    router_valid := true;
    link_credit := link_credit - 1;
    for i : 0..REQUEST_DEPTH-2 do
      if i + 1 < request_count then request[i] := request[i + 1]; endif;
    endfor;
    undefine request[request_count - 1];
    request_count := request_count - 1;
  endif;

  -- Router passes a response
  if pass != ENTRIES then
    link := network[pass];
    link_valid := true;
    network_valid[pass] := false;
    undefine network[pass];
    response_credit := response_credit - 1;
  endif;

  -- Stop frees a return buffer entry
  if !stop_holds then
    stop_count := stop_count - 1;
    assert return_credit < RETURN_CREDITS "return credit beyond two";
    return_credit := return_credit + 1;
  endif;

  -- Command path: D takes the FIFO head, else the input register
  if !d_valid | d_done then
    incoming_valid := false;
    if fifo_count > 0 then
      incoming := fifo[0];
      incoming_valid := true;
      for i : 0..FIFO_DEPTH-2 do
        if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
      endfor;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
    elsif input_valid then
      incoming := input;
      incoming_valid := true;
      input_valid := false;
      undefine input;
    endif;
    if incoming_valid then
      d := incoming;
      d_valid := true;
      d_cycles := 0;
      hub_credit := hub_credit + 1;
    else
      d_valid := false;
      undefine d;
      d_cycles := 0;
    endif;
  elsif d.opcode = OP_DESC & d_cycles < 2 then
    d_cycles := d_cycles + 1;
  endif;
  if input_valid then
    assert fifo_count < FIFO_DEPTH "command FIFO overflow";
    fifo[fifo_count] := input;
    fifo_count := fifo_count + 1;
    input_valid := false;
    undefine input;
  endif;

  -- Hub sends a command
  send := choice != 0;
  if send then
    port := ChoicePort(choice);
    undefine input;
    input.opcode := ChoiceOpcode(choice);
    input.reg := ChoiceReg(choice);
    input.port := port;
    input.tag := issued[port];
    input.seq := issued[port] + 1;
    input_valid := true;
    hub_credit := hub_credit - 1;
    commands_left := commands_left - 1;
    issued[port] := issued[port] + 1;
  endif;
end;
end;


invariant "at most one operation per register"
  forall r : reg_t do
    OperationsOn(r) = (spec_full[r] ? 0 : 1) & full[r] = spec_full[r]
  end;

invariant "full register holds the specified value"
  forall r : reg_t do
    full[r] -> (error_bit[r] = spec_error[r] & macro[r] = spec_data[r])
  end;

invariant "credits add up"
  hub_credit + fifo_count + (input_valid ? 1 : 0) = FIFO_DEPTH
  & return_credit + stop_count = RETURN_CREDITS;

invariant "every waiting reader has a fill coming"
  CHECK_WAITERS = 0 | forall w : waiter_t do
    waiter[w].valid -> (!full[waiter[w].reg] | (f.valid & f.reg = waiter[w].reg & f.pending[w]))
  end
  & (x.valid & !x.hit -> (!full[x.reg] | (f.valid & f.first & f.reg = x.reg)));

liveness "no reader waits forever"
  CHECK_REST = 0 | Quiescent();
