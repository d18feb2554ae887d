-- ECRU-VOQ message model

const
  BANKS : 2;
  PORTS : 2;
  SLOTS : 2;
  CELLS : 2;
  WRITE_DEPTH : 2;
  RETRY_DEPTH : 2;
  CTL_BUFFERS : 2;
  EGR_BUFFERS : 1;
  CREDIT_MAX : 3;
  AGE_MAX : 3;
  WRITES_IN_FLIGHT : 2;
  READ_WAIT_LIMIT : 2;

type
  bank_t : 0..BANKS-1;
  port_t : scalarset(PORTS);
  slot_t : 0..SLOTS-1;
  cell_t : 0..CELLS-1;
  age_t : 0..AGE_MAX;
  credit_t : 0..CREDIT_MAX;
  write_count_t : 0..WRITE_DEPTH;
  write_index_t : 0..WRITE_DEPTH-1;
  retry_count_t : 0..RETRY_DEPTH;
  retry_index_t : 0..RETRY_DEPTH-1;
  ctl_count_t : 0..CTL_BUFFERS;
  ctl_index_t : 0..CTL_BUFFERS-1;
  egr_count_t : 0..EGR_BUFFERS;
  wait_t : 0..READ_WAIT_LIMIT+WRITE_DEPTH+1;

  data_t : record
    cell : cell_t;
    age : age_t;
  end;

  read_t : record
    valid : boolean;
    cell : cell_t;
    port : port_t;
    slot : slot_t;
  end;

  retry_list_t : record
    count : retry_count_t;
    entry : array [retry_index_t] of read_t;
  end;

  command_t : record
    write : boolean;
    cell : cell_t;
    age : age_t;
    port : port_t;
    slot : slot_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_ALLOCATED, SLOT_ISSUED, SLOT_PRESENT };

  window_t : record
    state : array [slot_t] of slot_state_t;
    data : array [slot_t] of data_t;
    allocate : slot_t;
    release : slot_t;
  end;

  expected_t : record
    count : 0..SLOTS;
    entry : array [slot_t] of data_t;
  end;

var
  shared_bank : boolean;

  write_queue : array [write_index_t] of data_t;
  write_count : write_count_t;
  pending : array [bank_t] of write_count_t;
  busy : array [bank_t] of boolean;

  new_read : read_t;
  retry : array [bank_t] of retry_list_t;
  round_robin : bank_t;
  last_was_read : boolean;
  read_wait : 0..READ_WAIT_LIMIT;
  command_credit : credit_t;
  configuration_loaded : boolean;

  window : array [port_t] of window_t;
  egress_credit : array [port_t] of credit_t;

  ctl_queue : array [ctl_index_t] of command_t;
  ctl_count : ctl_count_t;
  ctl_ungranted : ctl_count_t;
  memory : array [cell_t] of age_t;

  egr_occupancy : array [port_t] of egr_count_t;
  egr_ungranted : array [port_t] of egr_count_t;

  expected : array [port_t] of expected_t;
  writes_while_read_waits : wait_t;
  reads_while_write_waits : 0..3;

-- Map a cell to its tracked bank
function bank_of(cell : cell_t) : bank_t;
begin
  if shared_bank then
    return 0;
  end;
  return cell;
end;

function deferred_total() : retry_count_t;
var total : 0..RETRY_DEPTH*BANKS;
begin
  total := 0;
  for b : bank_t do
    total := total + retry[b].count;
  end;
  return total;
end;

function pending_blocks(b : bank_t) : boolean;
begin
  return pending[b] > 0;
end;

function conflict(b : bank_t) : boolean;
begin
  return busy[b] | pending_blocks(b) | retry[b].count > 0;
end;

function head_eligible(b : bank_t) : boolean;
begin
  return retry[b].count > 0 & !busy[b] & !pending_blocks(b);
end;

function new_read_eligible() : boolean;
begin
  return new_read.valid & !conflict(bank_of(new_read.cell));
end;

function read_outstanding(cell : cell_t) : boolean;
begin
  for p : port_t do
    for i : slot_t do
      if i < expected[p].count then
        if expected[p].entry[i].cell = cell then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function writes_unapplied(cell : cell_t) : 0..WRITE_DEPTH+CTL_BUFFERS;
var total : 0..WRITE_DEPTH+CTL_BUFFERS;
begin
  total := 0;
  for i : write_index_t do
    if i < write_count then
      if write_queue[i].cell = cell then
        total := total + 1;
      end;
    end;
  end;
  for i : ctl_index_t do
    if i < ctl_count then
      if ctl_queue[i].write & ctl_queue[i].cell = cell then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued_writes(b : bank_t) : write_count_t;
var total : write_count_t;
begin
  total := 0;
  for i : write_index_t do
    if i < write_count then
      if bank_of(write_queue[i].cell) = b then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Keep two commands to one cell in order when one is a write
function in_order(i : ctl_index_t) : boolean;
begin
  for j : ctl_index_t do
    if j < i then
      if ctl_queue[j].cell = ctl_queue[i].cell & (ctl_queue[j].write | ctl_queue[i].write) then
        return false;
      end;
    end;
  end;
  return true;
end;

function ingress_ready() : boolean;
begin
  return configuration_loaded & write_count < WRITE_DEPTH & read_wait < READ_WAIT_LIMIT;
end;

-- Age every copy of a cell before a new write
function older(age : age_t) : age_t;
begin
  if age = AGE_MAX then
    return AGE_MAX;
  end;
  return age + 1;
end;

procedure age_cell(cell : cell_t);
begin
  memory[cell] := older(memory[cell]);
  for i : write_index_t do
    if i < write_count then
      if write_queue[i].cell = cell then
        write_queue[i].age := older(write_queue[i].age);
      end;
    end;
  end;
  for i : ctl_index_t do
    if i < ctl_count then
      if ctl_queue[i].write & ctl_queue[i].cell = cell then
        ctl_queue[i].age := older(ctl_queue[i].age);
      end;
    end;
  end;
  for p : port_t do
    for i : slot_t do
      if window[p].state[i] = SLOT_PRESENT then
        if window[p].data[i].cell = cell then
          window[p].data[i].age := older(window[p].data[i].age);
        end;
      end;
      if i < expected[p].count then
        if expected[p].entry[i].cell = cell then
          expected[p].entry[i].age := older(expected[p].entry[i].age);
        end;
      end;
    end;
  end;
end;

-- Count a command credit pulse
procedure count_command_credit();
begin
  if command_credit = CREDIT_MAX then
    error "command credit beyond the hardware maximum";
  end;
  command_credit := command_credit + 1;
end;

-- Send a command to the controller
procedure send_command(command : command_t);
begin
  if command_credit = 0 then
    error "command sent without a credit";
  end;
  if ctl_count = CTL_BUFFERS then
    error "controller buffer overrun";
  end;
  command_credit := command_credit - 1;
  ctl_queue[ctl_count] := command;
  ctl_count := ctl_count + 1;
end;

procedure issue_read(read : read_t);
var command : command_t;
begin
  if window[read.port].state[read.slot] != SLOT_ALLOCATED then
    error "read issued for a slot that is not allocated";
  end;
  command.write := false;
  command.cell := read.cell;
  command.port := read.port;
  command.slot := read.slot;
  undefine command.age;
  send_command(command);
  window[read.port].state[read.slot] := SLOT_ISSUED;
  busy[bank_of(read.cell)] := true;
  read_wait := 0;
  writes_while_read_waits := 0;
  if write_count > 0 then
    reads_while_write_waits := reads_while_write_waits + 1;
  end;
end;

procedure issue_write();
var command : command_t;
var b : bank_t;
begin
  command.write := true;
  command.cell := write_queue[0].cell;
  command.age := write_queue[0].age;
  undefine command.port;
  undefine command.slot;
  send_command(command);
  b := bank_of(command.cell);
  busy[b] := true;
  pending[b] := pending[b] - 1;
  for i : write_index_t do
    if i < WRITE_DEPTH - 1 then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  undefine write_queue[WRITE_DEPTH - 1];
  write_count := write_count - 1;
  reads_while_write_waits := 0;
  if deferred_total() > 0 then
    if read_wait < READ_WAIT_LIMIT then
      read_wait := read_wait + 1;
    end;
    if writes_while_read_waits < READ_WAIT_LIMIT + WRITE_DEPTH + 1 then
      writes_while_read_waits := writes_while_read_waits + 1;
    end;
  end;
end;

procedure pop_retry(b : bank_t);
begin
  for i : retry_index_t do
    if i < RETRY_DEPTH - 1 then
      retry[b].entry[i] := retry[b].entry[i + 1];
    end;
  end;
  undefine retry[b].entry[RETRY_DEPTH - 1];
  retry[b].count := retry[b].count - 1;
end;

-- Start as a core reset leaves the slice and its partners
ruleset mapping : boolean do
  startstate "core reset"
  begin
    shared_bank := mapping;

    -- Empty the datapath
    undefine write_queue;
    write_count := 0;
    for b : bank_t do
      pending[b] := 0;
      busy[b] := false;
      retry[b].count := 0;
      undefine retry[b].entry;
    end;
    undefine new_read;
    new_read.valid := false;
    round_robin := 0;
    last_was_read := false;
    read_wait := 0;
    configuration_loaded := false;

    -- Start every credit counter from zero
    command_credit := 0;
    for p : port_t do
      egress_credit[p] := 0;
    end;

    -- Free every window slot
    for p : port_t do
      for i : slot_t do
        window[p].state[i] := SLOT_FREE;
      end;
      undefine window[p].data;
      window[p].allocate := 0;
      window[p].release := 0;
    end;

    -- Let the partners hold all their buffers ungranted
    undefine ctl_queue;
    ctl_count := 0;
    ctl_ungranted := CTL_BUFFERS;
    for p : port_t do
      egr_occupancy[p] := 0;
      egr_ungranted[p] := EGR_BUFFERS;
      expected[p].count := 0;
      undefine expected[p].entry;
    end;
    for c : cell_t do
      memory[c] := 0;
    end;
    writes_while_read_waits := 0;
    reads_while_write_waits := 0;
  end;
end;

-- Accept a write at the ingress port
-- The environment keeps the index reuse rule: a cell is written again only
-- after the data of its earlier read has left.
ruleset c : cell_t do
  rule "accept write"
    ingress_ready()
    & !read_outstanding(c)
    & writes_unapplied(c) < WRITES_IN_FLIGHT
  ==>
  var b : bank_t;
  begin
    age_cell(c);
    write_queue[write_count].cell := c;
    write_queue[write_count].age := 0;
    write_count := write_count + 1;
    b := bank_of(c);
    pending[b] := pending[b] + 1;
  end;
end;

-- Accept a read request for an egress port
ruleset c : cell_t; p : port_t do
  rule "accept request"
    configuration_loaded
    & !new_read.valid
    & window[p].state[window[p].allocate] = SLOT_FREE
    & deferred_total() < RETRY_DEPTH
  ==>
  var slot : slot_t;
  begin
    slot := window[p].allocate;
    window[p].state[slot] := SLOT_ALLOCATED;
    window[p].allocate := (slot + 1) % SLOTS;
    new_read.valid := true;
    new_read.cell := c;
    new_read.port := p;
    new_read.slot := slot;
    expected[p].entry[expected[p].count].cell := c;
    expected[p].entry[expected[p].count].age := 0;
    expected[p].count := expected[p].count + 1;
  end;
end;

-- Defer a new read that meets a conflict
rule "defer new read"
  new_read.valid & conflict(bank_of(new_read.cell))
==>
var b : bank_t;
begin
  b := bank_of(new_read.cell);
  if deferred_total() = RETRY_DEPTH then
    error "deferred read without retry room";
  end;
  retry[b].entry[retry[b].count] := new_read;
  retry[b].count := retry[b].count + 1;
  undefine new_read;
  new_read.valid := false;
end;

-- Issue one command
rule "issue"
  command_credit > 0
  & (write_count > 0 | new_read_eligible() | exists b : bank_t do head_eligible(b) end)
==>
var read_candidate : boolean;
var retry_bank : bank_t;
var retry_found : boolean;
var take_read : boolean;
var b : bank_t;
begin
  retry_found := false;
  for offset : bank_t do
    b := (round_robin + offset) % BANKS;
    if !retry_found & head_eligible(b) then
      retry_found := true;
      retry_bank := b;
    end;
  end;
  read_candidate := retry_found | new_read_eligible();

  take_read := read_candidate & (write_count = 0 | !last_was_read);

  if take_read then
    last_was_read := true;
    if retry_found then
      issue_read(retry[retry_bank].entry[0]);
      pop_retry(retry_bank);
      round_robin := (retry_bank + 1) % BANKS;
    else
      issue_read(new_read);
      undefine new_read;
      new_read.valid := false;
    end;
  else
    last_was_read := false;
    issue_write();
  end;
end;

-- End a bank's row cycle
ruleset b : bank_t do
  rule "timer expires"
    busy[b]
  ==>
  begin
    busy[b] := false;
  end;

  rule "refresh window"
    !busy[b]
  ==>
  begin
    busy[b] := true;
  end;
end;

-- Execute a controller command and return its data
ruleset i : ctl_index_t do
  rule "controller executes"
    i < ctl_count & in_order(i)
  ==>
  var command : command_t;
  begin
    command := ctl_queue[i];
    if command.write then
      memory[command.cell] := command.age;
    else
      if window[command.port].state[command.slot] != SLOT_ISSUED then
        error "return with a tag that is not outstanding";
      end;
      window[command.port].state[command.slot] := SLOT_PRESENT;
      window[command.port].data[command.slot].cell := command.cell;
      window[command.port].data[command.slot].age := memory[command.cell];
    end;
    for j : ctl_index_t do
      if j >= i & j < CTL_BUFFERS - 1 then
        ctl_queue[j] := ctl_queue[j + 1];
      end;
    end;
    undefine ctl_queue[CTL_BUFFERS - 1];
    ctl_count := ctl_count - 1;
    count_command_credit();
  end;
end;

-- Take a credit pulse granted by the controller
rule "command credit arrives"
  ctl_ungranted > 0
==>
begin
  ctl_ungranted := ctl_ungranted - 1;
  count_command_credit();
end;

-- Load the configuration after a reset
rule "configuration loads"
  !configuration_loaded
==>
begin
  configuration_loaded := true;
end;

ruleset p : port_t do
  -- Release the oldest slot of a port
  rule "release"
    window[p].state[window[p].release] = SLOT_PRESENT
    & egress_credit[p] > 0
  ==>
  var slot : slot_t;
  var data : data_t;
  begin
    slot := window[p].release;
    data := window[p].data[slot];
    egress_credit[p] := egress_credit[p] - 1;
    if egr_occupancy[p] = EGR_BUFFERS then
      error "egress receiver overrun";
    end;
    if expected[p].count = 0 then
      error "release that was never requested";
    end;
    if data.cell != expected[p].entry[0].cell then
      error "release out of request order";
    end;
    if data.age != expected[p].entry[0].age then
      error "release with stale or later data";
    end;
    egr_occupancy[p] := egr_occupancy[p] + 1;
    for i : slot_t do
      if i < SLOTS - 1 then
        expected[p].entry[i] := expected[p].entry[i + 1];
      end;
    end;
    undefine expected[p].entry[SLOTS - 1];
    expected[p].count := expected[p].count - 1;
    window[p].state[slot] := SLOT_FREE;
    undefine window[p].data[slot];
    window[p].release := (slot + 1) % SLOTS;
  end;

  rule "receiver drains"
    egr_occupancy[p] > 0
  ==>
  begin
    egr_occupancy[p] := egr_occupancy[p] - 1;
    if egress_credit[p] = CREDIT_MAX then
      error "egress credit beyond the hardware maximum";
    end;
    egress_credit[p] := egress_credit[p] + 1;
  end;

  -- Count an egress credit pulse
  rule "egress credit arrives"
    egr_ungranted[p] > 0
  ==>
  begin
    egr_ungranted[p] := egr_ungranted[p] - 1;
    if egress_credit[p] = CREDIT_MAX then
      error "egress credit beyond the hardware maximum";
    end;
    egress_credit[p] := egress_credit[p] + 1;
  end;
end;

invariant "pending count matches the write queue"
  forall b : bank_t do
    pending[b] = queued_writes(b)
  end;

invariant "command credits are conserved"
  command_credit + ctl_ungranted + ctl_count = CTL_BUFFERS;

invariant "egress credits are conserved"
  forall p : port_t do
    egress_credit[p] + egr_ungranted[p] + egr_occupancy[p] = EGR_BUFFERS
  end;

invariant "deferred reads stay within the retry queue"
  deferred_total() <= RETRY_DEPTH;

invariant "writes alone cannot starve a deferred read"
  writes_while_read_waits <= READ_WAIT_LIMIT + WRITE_DEPTH;

invariant "a write waits for at most one read"
  reads_while_write_waits <= 1;

liveness "every accepted request and write drains"
  write_count = 0
  & forall p : port_t do expected[p].count = 0 end;
