-- Hawkesbury-ERU message model: hub, two slices, router, home memory, fabric domain

const
  -- sizes
  PORTS : 2;
  REGISTERS : 2;
  ENTRIES : 2;
  WAITERS : 2;
  FIFO_DEPTH : 2;
  REQUEST_BUFFERS : 1;
  RESPONSE_BUFFERS : 1;
  NETWORK_DEPTH : 3;
  VALUES : 4;
  MEMORY_START : 3;

  -- what the environment may do
  COMMANDS : 2;               -- port 0
  SECOND_PORT_COMMANDS : 1;   -- port 1
  CORE_RESETS : 1;
  FABRIC_RESETS : 1;
  TABLE_WRITES : 0;

  -- 0 leaves translation faults out, so that every remote operation sends a request
  TRANSLATION : 0;

  -- 0 lets a late response be dropped with the response-error bit instead of failing the run
  CHECK_RESPONSE_ERROR : 1;

  -- 0 lets a run pass without reaching every listed case
  CHECK_COVERS : 1;

  -- Broken rules, all off when 0:
  --   1 the drain window ends at once, 2 each slice reserves its credit for a DESC of its own choice,
  --   3 a PUT leaves its register full, 4 the epoch is not compared,
  --   5 a PUT acknowledgement writes its data, 6 the fabric raises a write while it still sees write_done,
  --   7 the table copy does not wait for the write handshake to come back to idle
  FAULT : 0;

type
  port_t : 0..PORTS-1;
  slice_t : 0..1;
  reg_t : 0..REGISTERS-1;
  entry_t : 0..ENTRIES-1;
  waiter_t : 0..WAITERS-1;
  fifo_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  network_index_t : 0..NETWORK_DEPTH-1;
  value_t : 0..VALUES-1;
  epoch_t : 0..1;
  tag_t : 0..COMMANDS-1;
  budget_t : 0..COMMANDS;
  serial_t : 0..PORTS*COMMANDS;
  generation_t : 0..CORE_RESETS;
  desc_version_t : 0..PORTS;
  table_t : 0..3;   -- bit 1 valid, bit 0 node

  opcode_t : enum { OP_LOAD, OP_STORE, OP_GET, OP_PUT, OP_FADD, OP_CAS, OP_DESC, OP_SLICE_1 };
  phase_t : enum { COPY, DRAIN, READY };
  fabric_write_t : enum { W_IDLE, W_REQUEST, W_RELEASE };
  core_write_t : enum { C_IDLE, C_DONE };

  command_t : record
    opcode : opcode_t;
    reg : reg_t;
    port : port_t;
    tag : tag_t;
    seq : budget_t;
    desc_needed : desc_version_t;
  end;

  fifo_t : record
    count : fifo_count_t;
    slot : array [fifo_index_t] of command_t;
  end;

  register_t : record
    full : boolean;
    error_bit : boolean;
    data : value_t;
    serial : serial_t;       -- ghost: last operation that emptied it
    spec_data : value_t;     -- ghost: value the specification gives
    spec_error : boolean;
  end;

  waiter_rec_t : record
    valid : boolean;
    reg : reg_t;
    port : port_t;
    tag : tag_t;
  end;

  entry_rec_t : record
    busy : boolean;
    reg : reg_t;
    kind : opcode_t;
    epoch : epoch_t;
  end;

  message_t : record
    kind : opcode_t;
    epoch : epoch_t;
    entry : entry_t;
    operand0 : value_t;
    operand1 : value_t;
    data : value_t;
    bad : boolean;
    ghost_reg : reg_t;
    ghost_serial : serial_t;
    ghost_generation : generation_t;
  end;

var
  -- ports and hub
  budget : array [port_t] of budget_t;
  head : array [port_t] of command_t;
  head_valid : array [port_t] of boolean;
  credit : array [slice_t] of fifo_count_t;
  desc_pointer : port_t;
  reserved : array [slice_t] of port_t;
  reserved_valid : array [slice_t] of boolean;
  last_desc : array [port_t] of desc_version_t;
  desc_issued : desc_version_t;
  loads_open : array [port_t] of array [tag_t] of boolean;

  -- slices
  fifo : array [slice_t] of fifo_t;
  last_seq : array [slice_t] of array [port_t] of budget_t;
  desc_version : array [slice_t] of desc_version_t;
  slice_table : array [slice_t] of table_t;
  slice_epoch : epoch_t;
  regs : array [reg_t] of register_t;
  waiter : array [waiter_t] of waiter_rec_t;
  entry : array [entry_t] of entry_rec_t;
  outbound : message_t;
  outbound_valid : boolean;
  request_credit : 0..REQUEST_BUFFERS;
  response_buffer : message_t;
  response_buffer_valid : boolean;
  serial_next : serial_t;

  -- router and home
  router_request : message_t;
  router_request_valid : boolean;
  network : array [network_index_t] of message_t;
  network_valid : array [network_index_t] of boolean;
  response_credit : 0..RESPONSE_BUFFERS;
  memory : value_t;

  -- resets and table copies
  phase : phase_t;
  drain_needed : boolean;
  generation : generation_t;
  core_resets_left : 0..CORE_RESETS;
  fabric_resets_left : 0..FABRIC_RESETS;
  fabric_saw_reset : boolean;
  response_error : boolean;

  -- fabric domain and the write handshake
  master : table_t;
  epoch : epoch_t;
  fabric_write : fabric_write_t;
  write_value : table_t;
  writes_left : 0..TABLE_WRITES;
  awaiting_copy : boolean;
  core_write : core_write_t;
  request_seen : boolean;
  done_seen : boolean;


function Other(r : reg_t) : reg_t;
begin
  return (r + 1) % REGISTERS;
end;

function WriteRequest() : boolean;
begin
  return fabric_write = W_REQUEST;
end;

function WriteDone() : boolean;
begin
  return core_write = C_DONE;
end;

function NetworkCount() : 0..NETWORK_DEPTH;
var n : 0..NETWORK_DEPTH;
begin
  n := 0;
  for i : network_index_t do
    if network_valid[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function StaleInFlight() : boolean;
begin
  if router_request_valid & router_request.ghost_generation != generation then return true; endif;
  if response_buffer_valid & response_buffer.ghost_generation != generation then return true; endif;
  for i : network_index_t do
    if network_valid[i] & network[i].ghost_generation != generation then return true; endif;
  endfor;
  return false;
end;

function Quiescent() : boolean;
begin
  for p : port_t do
    if head_valid[p] then return false; endif;
    for t : tag_t do
      if loads_open[p][t] then return false; endif;
    endfor;
  endfor;
  for s : slice_t do
    if fifo[s].count != 0 then return false; endif;
  endfor;
  for e : entry_t do
    if entry[e].busy then return false; endif;
  endfor;
  for w : waiter_t do
    if waiter[w].valid then return false; endif;
  endfor;
  return !outbound_valid & !router_request_valid & !response_buffer_valid
       & NetworkCount() = 0
       & phase = READY & fabric_write = W_IDLE & core_write = C_IDLE
       & !request_seen & !done_seen & !fabric_saw_reset;
end;


-- Queue helpers

procedure Push(s : slice_t; c : command_t);
begin
  assert fifo[s].count < FIFO_DEPTH "command FIFO overflow";
  fifo[s].slot[fifo[s].count] := c;
  fifo[s].count := fifo[s].count + 1;
end;

procedure Pop(s : slice_t);
begin
  for i : fifo_index_t do
    if i + 1 < fifo[s].count then
      fifo[s].slot[i] := fifo[s].slot[i + 1];
    endif;
  endfor;
  undefine fifo[s].slot[fifo[s].count - 1];
  fifo[s].count := fifo[s].count - 1;
  assert credit[s] < FIFO_DEPTH "command credit beyond the FIFO depth";
  credit[s] := credit[s] + 1;
end;

-- Keep the network packed and sorted, so that two orders of the same messages are one state.
function MessageKey(m : message_t) : 0..4095;
begin
  return ((((m.ghost_generation * 2 + m.epoch) * ENTRIES + m.entry) * 2
           + (m.bad ? 1 : 0)) * VALUES + m.data) * (PORTS*COMMANDS + 1) + m.ghost_serial;
end;

procedure NetworkNormalize();
var m : message_t;
begin
  for i : network_index_t do
    for j : network_index_t do
      if j < NETWORK_DEPTH - 1 then
        if !network_valid[j] & network_valid[j + 1] then
          network[j] := network[j + 1];
          network_valid[j] := true;
          undefine network[j + 1];
          network_valid[j + 1] := false;
        elsif network_valid[j] & network_valid[j + 1] then
          if MessageKey(network[j]) > MessageKey(network[j + 1]) then
            m := network[j];
            network[j] := network[j + 1];
            network[j + 1] := m;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure NetworkAdd(m : message_t);
var placed : boolean;
begin
  placed := false;
  for i : network_index_t do
    if !placed & !network_valid[i] then
      network[i] := m;
      network_valid[i] := true;
      placed := true;
    endif;
  endfor;
  assert placed "network overflow";
  NetworkNormalize();
end;


-- Returns to the ports

procedure ReturnLoad(p : port_t; t : tag_t; r : reg_t);
begin
  assert loads_open[p][t] "return for no LOAD of this port";
  assert regs[r].full "return of an empty register";
  assert regs[r].error_bit = regs[r].spec_error "LOAD sees the wrong error bit";
  assert regs[r].error_bit | regs[r].data = regs[r].spec_data "LOAD returns the wrong data";
  loads_open[p][t] := false;
end;


-- Resets

procedure ClearSlices();
begin
  for s : slice_t do
    fifo[s].count := 0;
    undefine fifo[s].slot;
    credit[s] := FIFO_DEPTH;
    desc_version[s] := 0;
    slice_table[s] := 0;
    reserved_valid[s] := false;
    undefine reserved[s];
    for p : port_t do last_seq[s][p] := 0; endfor;
  endfor;
  for r : reg_t do
    regs[r].full := true;
    regs[r].error_bit := false;
    regs[r].data := 0;
    regs[r].spec_data := 0;
    regs[r].spec_error := false;
  endfor;
  for w : waiter_t do
    waiter[w].valid := false;
    undefine waiter[w].reg;
    undefine waiter[w].port;
    undefine waiter[w].tag;
  endfor;
  for e : entry_t do
    entry[e].busy := false;
    undefine entry[e].reg;
    undefine entry[e].kind;
    undefine entry[e].epoch;
  endfor;
  undefine outbound;
  outbound_valid := false;
  undefine response_buffer;
  response_buffer_valid := false;
  request_credit := 0;
  undefine slice_epoch;
  for p : port_t do
    head_valid[p] := false;
    undefine head[p];
    last_desc[p] := 0;
    for t : tag_t do loads_open[p][t] := false; endfor;
  endfor;
  desc_issued := 0;
end;


-- The unit has been running, so the epoch may already have been toggled by a core reset.
ruleset start_epoch : epoch_t do
  startstate "running"
  begin
    undefine head; undefine reserved; undefine fifo; undefine outbound; undefine response_buffer;
    undefine router_request; undefine network; undefine write_value; undefine slice_epoch;
    for p : port_t do budget[p] := (p = 0) ? COMMANDS : SECOND_PORT_COMMANDS; endfor;
    desc_pointer := 0;
    serial_next := 0;
    for r : reg_t do regs[r].serial := 0; endfor;
    ClearSlices();
    for r : reg_t do
      regs[r].data := r + 1;
      regs[r].spec_data := r + 1;
    endfor;
    router_request_valid := false;
    for i : network_index_t do network_valid[i] := false; endfor;
    memory := MEMORY_START;
    generation := 0;
    core_resets_left := CORE_RESETS;
    fabric_resets_left := FABRIC_RESETS;
    fabric_saw_reset := false;
    drain_needed := false;
    response_error := false;
    master := 2;
    epoch := start_epoch;
    fabric_write := W_IDLE;
    writes_left := TABLE_WRITES;
    awaiting_copy := false;
    core_write := C_IDLE;
    request_seen := false;
    done_seen := false;
    for s : slice_t do slice_table[s] := master; endfor;
    slice_epoch := epoch;
    request_credit := REQUEST_BUFFERS;
    response_credit := RESPONSE_BUFFERS;
    phase := READY;
  end;
end;


-- Ports take commands

function Issued(p : port_t) : tag_t;
begin
  return ((p = 0) ? COMMANDS : SECOND_PORT_COMMANDS) - budget[p];
end;

ruleset p : port_t; op : opcode_t; r : reg_t do
  rule "take"
    phase = READY & !head_valid[p] & budget[p] > 0
    & (op != OP_DESC | r = 0) & (op != OP_SLICE_1 | r = 0)
    & (op != OP_DESC | last_desc[p] = 0)
  ==>
  begin
    head[p].opcode := op;
    head[p].reg := r;
    head[p].port := p;
    head[p].tag := Issued(p);
    head[p].seq := Issued(p) + 1;
    head[p].desc_needed := last_desc[p];
    if op = OP_LOAD then
      loads_open[p][Issued(p)] := true;
    endif;
    budget[p] := budget[p] - 1;
    head_valid[p] := true;
  end;
end;


-- Hub grants

function AnyDescHead() : boolean;
begin
  for p : port_t do
    if head_valid[p] & head[p].opcode = OP_DESC then return true; endif;
  endfor;
  return false;
end;

function SliceOf(c : command_t) : slice_t;
begin
  return c.opcode = OP_SLICE_1 ? 1 : 0;
end;

ruleset p : port_t do
  rule "grant command"
    head_valid[p] & head[p].opcode != OP_DESC
    & credit[SliceOf(head[p])] > 0
    & (FAULT = 2 ? !reserved_valid[SliceOf(head[p])] : !AnyDescHead())
  ==>
  var s : slice_t;
  begin
    s := SliceOf(head[p]);
    credit[s] := credit[s] - 1;
    Push(s, head[p]);
    head_valid[p] := false;
    undefine head[p];
  end;

  -- One rotating pointer picks the DESC, and every slice credit is kept for it.
  rule "grant DESC"
    FAULT != 2
    & head_valid[p] & head[p].opcode = OP_DESC
    & forall q : port_t do
        (q != p & (q + PORTS - desc_pointer) % PORTS < (p + PORTS - desc_pointer) % PORTS)
        -> !(head_valid[q] & head[q].opcode = OP_DESC)
      end
    & forall s : slice_t do credit[s] > 0 end
  ==>
  begin
    cover "two DESCs wait at once"
      CHECK_COVERS = 0 | COMMANDS < 2 | forall q : port_t do head_valid[q] & head[q].opcode = OP_DESC end;
    desc_issued := desc_issued + 1;
    head[p].desc_needed := desc_issued;
    for s : slice_t do
      credit[s] := credit[s] - 1;
      Push(s, head[p]);
    endfor;
    last_desc[p] := desc_issued;
    head_valid[p] := false;
    undefine head[p];
    desc_pointer := (p + 1) % PORTS;
  end;
end;

-- Broken rule 2: each slice's own arbiter keeps its credit for the DESC it picked.
ruleset s : slice_t; p : port_t do
  rule "reserve credit for a DESC"
    FAULT = 2 & !reserved_valid[s] & credit[s] > 0
    & head_valid[p] & head[p].opcode = OP_DESC
  ==>
  begin
    reserved_valid[s] := true;
    reserved[s] := p;
  end;
end;

ruleset p : port_t do
  rule "send reserved DESC"
    FAULT = 2 & head_valid[p] & head[p].opcode = OP_DESC
    & forall s : slice_t do reserved_valid[s] & reserved[s] = p & credit[s] > 0 end
  ==>
  begin
    desc_issued := desc_issued + 1;
    head[p].desc_needed := desc_issued;
    for s : slice_t do
      credit[s] := credit[s] - 1;
      Push(s, head[p]);
      reserved_valid[s] := false;
      undefine reserved[s];
    endfor;
    last_desc[p] := desc_issued;
    head_valid[p] := false;
    undefine head[p];
  end;
end;


-- Slice 1 stands for ordinary traffic elsewhere: it only drains its FIFO.

rule "slice 1 command"
  fifo[1].count > 0
==>
var c : command_t;
begin
  c := fifo[1].slot[0];
  assert c.seq > last_seq[1][c.port] "commands of one port out of order";
  last_seq[1][c.port] := c.seq;
  if c.opcode = OP_DESC then
    assert desc_version[1] < c.desc_needed "DESCs out of order";
    desc_version[1] := c.desc_needed;
  else
    assert desc_version[1] >= c.desc_needed "command ahead of its port's DESC";
  endif;
  Pop(1);
end;


-- Slice 0 executes the head of its FIFO

function FreeWaiter() : boolean;
begin
  return exists w : waiter_t do !waiter[w].valid end;
end;

function FreeEntry() : boolean;
begin
  return exists e : entry_t do !entry[e].busy end;
end;

function TranslationFault() : boolean;
begin
  return TRANSLATION = 1 & slice_table[0] < 2;
end;

function CanExecute(c : command_t) : boolean;
begin
  switch c.opcode
  case OP_LOAD:
    return regs[c.reg].full | FreeWaiter();
  case OP_STORE:
    return regs[c.reg].full;
  case OP_DESC, OP_SLICE_1:
    return true;
  case OP_GET, OP_PUT, OP_FADD:
    return regs[c.reg].full & (TranslationFault() | (FreeEntry() & !outbound_valid));
  case OP_CAS:
    return regs[c.reg].full & regs[Other(c.reg)].full
         & (TranslationFault() | (FreeEntry() & !outbound_valid));
  endswitch;
end;

procedure Issue(c : command_t);
var e : entry_t;
var found : boolean;
begin
  -- translation fault: no request, full with the error bit
  if TranslationFault() then
    regs[c.reg].error_bit := true;
    regs[c.reg].spec_error := true;
    return;
  endif;

  found := false;
  for i : entry_t do
    if !found & !entry[i].busy then e := i; found := true; endif;
  endfor;
  entry[e].busy := true;
  entry[e].reg := c.reg;
  entry[e].kind := c.opcode;
  entry[e].epoch := slice_epoch;

  serial_next := serial_next + 1;
  regs[c.reg].serial := serial_next;
  if FAULT != 3 | c.opcode != OP_PUT then
    regs[c.reg].full := false;
  endif;

  outbound.kind := c.opcode;
  outbound.epoch := slice_epoch;
  outbound.entry := e;
  outbound.operand0 := regs[c.reg].data;
  outbound.operand1 := (c.opcode = OP_CAS) ? regs[Other(c.reg)].data : 0;
  outbound.data := 0;
  outbound.bad := false;
  outbound.ghost_reg := c.reg;
  outbound.ghost_serial := serial_next;
  outbound.ghost_generation := generation;
  outbound_valid := true;
end;

rule "slice 0 command"
  fifo[0].count > 0 & CanExecute(fifo[0].slot[0])
==>
var c : command_t;
var placed : boolean;
begin
  c := fifo[0].slot[0];
  assert c.seq > last_seq[0][c.port] "commands of one port out of order";
  assert c.opcode = OP_DESC | desc_version[0] >= c.desc_needed "command ahead of its port's DESC";
  last_seq[0][c.port] := c.seq;

  switch c.opcode
  case OP_LOAD:
    if regs[c.reg].full then
      ReturnLoad(c.port, c.tag, c.reg);
    else
      placed := false;
      for w : waiter_t do
        if !placed & !waiter[w].valid then
          waiter[w].valid := true;
          waiter[w].reg := c.reg;
          waiter[w].port := c.port;
          waiter[w].tag := c.tag;
          placed := true;
        endif;
      endfor;
    endif;
  case OP_STORE:
    regs[c.reg].data := c.port + 1;
    regs[c.reg].error_bit := false;
    regs[c.reg].spec_data := c.port + 1;
    regs[c.reg].spec_error := false;
  case OP_GET, OP_PUT, OP_FADD, OP_CAS:
    Issue(c);
  case OP_DESC:
    assert desc_version[0] < c.desc_needed "DESCs out of order";
    desc_version[0] := c.desc_needed;
  endswitch;
  Pop(0);
end;


-- Request link

rule "send request"
  outbound_valid & request_credit > 0
==>
begin
  assert !router_request_valid "request sent to a full router buffer";
  request_credit := request_credit - 1;
  router_request := outbound;
  router_request_valid := true;
  undefine outbound;
  outbound_valid := false;
end;


-- Home memory: frees the router buffer and answers, with a good or a bad status

ruleset bad : boolean do
  rule "home"
    router_request_valid & NetworkCount() < NETWORK_DEPTH
  ==>
  var m : message_t;
  var old : value_t;
  begin
    m := router_request;
    old := memory;
    m.bad := bad;
    if !bad then
      switch m.kind
      case OP_GET:
        m.data := old;
      case OP_PUT:
        memory := m.operand0;
        m.data := 0;
      case OP_FADD:
        memory := (old + m.operand0) % VALUES;
        m.data := old;
      case OP_CAS:
        if old = m.operand0 then memory := m.operand1; endif;
        m.data := old;
      endswitch;
    else
      m.data := 0;
    endif;
    m.operand0 := 0;
    m.operand1 := 0;
    NetworkAdd(m);
    undefine router_request;
    router_request_valid := false;
    assert request_credit < REQUEST_BUFFERS "request credit beyond the router's buffers";
    request_credit := request_credit + 1;
  end;
end;


-- Response link

ruleset i : network_index_t do
  rule "deliver response"
    network_valid[i] & response_credit > 0
  ==>
  begin
    assert !response_buffer_valid "response sent to a full response buffer";
    response_credit := response_credit - 1;
    response_buffer := network[i];
    response_buffer_valid := true;
    undefine network[i];
    network_valid[i] := false;
    NetworkNormalize();
  end;
end;

rule "fill"
  response_buffer_valid
==>
var m : message_t;
var e : entry_t;
var r : reg_t;
var released : array [port_t] of 0..WAITERS;
begin
  m := response_buffer;
  e := m.entry;
  if entry[e].busy & (FAULT = 4 | entry[e].epoch = m.epoch) then
    r := entry[e].reg;
    assert !regs[r].full "fill of a full register";
    assert m.ghost_reg = r & m.ghost_serial = regs[r].serial & m.ghost_generation = generation
      "fill answers an operation that did not empty this register";

    -- specification
    if m.bad then
      regs[r].spec_error := true;
    else
      regs[r].spec_error := false;
      if m.kind != OP_PUT then regs[r].spec_data := m.data; endif;
    endif;

    -- hardware
    regs[r].full := true;
    regs[r].error_bit := m.bad;
    if !m.bad & (entry[e].kind != OP_PUT | FAULT = 5) then
      regs[r].data := m.data;
    endif;
    entry[e].busy := false;
    undefine entry[e].reg;
    undefine entry[e].kind;
    undefine entry[e].epoch;

    for p : port_t do released[p] := 0; endfor;
    for w : waiter_t do
      if waiter[w].valid & waiter[w].reg = r then
        released[waiter[w].port] := released[waiter[w].port] + 1;
        ReturnLoad(waiter[w].port, waiter[w].tag, r);
        waiter[w].valid := false;
        undefine waiter[w].reg;
        undefine waiter[w].port;
        undefine waiter[w].tag;
      endif;
    endfor;
    cover "LOAD waits for a PUT acknowledgement"
      CHECK_COVERS = 0 | TABLE_WRITES > 0 | (m.kind = OP_PUT & !m.bad & released[0] + released[1] > 0);
    cover "PUT acknowledgement with a bad status"
      CHECK_COVERS = 0 | TABLE_WRITES > 0 | (m.kind = OP_PUT & m.bad);
    cover "two LOADs of one port wait for one fill"
      CHECK_COVERS = 0 | TABLE_WRITES > 0 | released[0] = 2;
  else
    cover "late response with the current epoch dropped in the drain window"
      CHECK_COVERS = 0 | TABLE_WRITES > 0 | (phase = DRAIN & m.epoch = slice_epoch & fabric_resets_left = 0);
    -- dropped silently only in the drain window
    if !drain_needed then
      response_error := true;
    endif;
  endif;
  undefine response_buffer;
  response_buffer_valid := false;
  assert response_credit < RESPONSE_BUFFERS "response credit beyond the slice's buffer";
  response_credit := response_credit + 1;
end;


-- Core reset: everything in flight inside the unit is lost, the network keeps its messages

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  generation := generation + 1;
  ClearSlices();

  -- link_rst_n restarts both ends of both links; a request already in the router is answered
  request_credit := router_request_valid ? 0 : REQUEST_BUFFERS;
  response_credit := RESPONSE_BUFFERS;

  core_write := C_IDLE;
  request_seen := false;
  fabric_saw_reset := true;
  drain_needed := true;
  phase := COPY;
end;

rule "fabric sees the core reset"
  fabric_saw_reset
==>
begin
  cover "table write ends with ERROR at a core reset"
    CHECK_COVERS = 0 | TABLE_WRITES = 0 | fabric_write = W_REQUEST;
  fabric_saw_reset := false;
  awaiting_copy := true;
  epoch := 1 - epoch;
  if fabric_write = W_REQUEST then
    -- the transfer ends with ERROR and the master entry keeps its value
    fabric_write := W_IDLE;
  endif;
end;

rule "fabric reset"
  fabric_resets_left > 0
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  master := 0;
  epoch := 0;
  fabric_write := W_IDLE;
  write_value := 0;
  done_seen := false;
  phase := COPY;
end;

rule "table copy"
  phase = COPY & !fabric_saw_reset & fabric_write != W_REQUEST
  & (FAULT = 7 | (request_seen = WriteRequest() & core_write = C_IDLE))
==>
begin
  awaiting_copy := false;
  for s : slice_t do slice_table[s] := master; endfor;
  slice_epoch := epoch;
  phase := drain_needed ? DRAIN : READY;
end;

rule "drain ends"
  phase = DRAIN & (FAULT = 1 | !StaleInFlight())
==>
begin
  drain_needed := false;
  phase := READY;
end;


-- Table write handshake

ruleset v : table_t do
  rule "AHB table write"
    writes_left > 0 & fabric_write = W_IDLE & (FAULT = 6 | !done_seen)
    & (v = 0 | v = 3)
  ==>
  begin
    writes_left := writes_left - 1;
    -- between a core reset and its copy a write ends with ERROR at once
    if !awaiting_copy then
      fabric_write := W_REQUEST;
      write_value := v;
    endif;
  end;
end;

rule "write_request synchronizer"
  request_seen != WriteRequest()
==>
begin
  request_seen := WriteRequest();
end;

rule "write_done synchronizer"
  done_seen != WriteDone()
==>
begin
  done_seen := WriteDone();
end;

-- The core domain reads the fabric's held address and data, which may already be stale.
rule "core applies the write"
  request_seen & core_write = C_IDLE
==>
begin
  for s : slice_t do slice_table[s] := write_value; endfor;
  core_write := C_DONE;
end;

rule "core releases write_done"
  core_write = C_DONE & !request_seen
==>
begin
  core_write := C_IDLE;
end;

rule "write completes"
  fabric_write = W_REQUEST & done_seen
==>
begin
  assert phase = COPY | forall s : slice_t do slice_table[s] = write_value end
    "table write completes before every slice holds it";
  master := write_value;
  fabric_write := W_RELEASE;
end;

rule "write handshake ends"
  fabric_write = W_RELEASE & !done_seen
==>
begin
  fabric_write := W_IDLE;
end;


rule "at rest"
  Quiescent() & core_resets_left = 0 & fabric_resets_left = 0 & writes_left = 0
  & forall p : port_t do budget[p] = 0 end
==>
begin
end;


invariant "at most one operation outstanding per register"
  forall e : entry_t do
    entry[e].busy -> (!regs[entry[e].reg].full
      & forall f : entry_t do (f != e & entry[f].busy) -> entry[f].reg != entry[e].reg end)
  end;

invariant "full register holds the specified value"
  forall r : reg_t do
    regs[r].full -> (regs[r].error_bit = regs[r].spec_error & (regs[r].error_bit | regs[r].data = regs[r].spec_data))
  end;

invariant "slices hold the master table when the ports are ready"
  (phase = READY & fabric_write = W_IDLE & core_write = C_IDLE & !request_seen)
  -> (forall s : slice_t do slice_table[s] = master end & slice_epoch = epoch);

invariant "no response is dropped outside the drain window"
  CHECK_RESPONSE_ERROR = 0 | !response_error;

invariant "command credits are conserved"
  forall s : slice_t do credit[s] + fifo[s].count = FIFO_DEPTH end;

liveness "every operation completes"
  Quiescent();
