-- ECRU-VOQ issue pipeline model

const
  BANKS : 2;
  CELLS : 2;
  TAGS : 4;
  ENTRIES : 3;
  WRITE_DEPTH : 2;
  CTL_BUFFERS : 2;
  T_RC : 2;
  T_RFC : 3;
  READ_WAIT_LIMIT : 2;

type
  bank_t : 0..BANKS-1;
  cell_t : 0..CELLS-1;
  tag_t : scalarset(TAGS);
  entry_t : scalarset(ENTRIES);
  timer_t : 0..T_RFC;
  write_count_t : 0..WRITE_DEPTH;
  write_index_t : 0..WRITE_DEPTH-1;
  credit_t : 0..CTL_BUFFERS;
  fifo_count_t : 0..TAGS;
  fifo_index_t : 0..TAGS-1;
  wait_t : 0..READ_WAIT_LIMIT+WRITE_DEPTH+1;

  read_t : record
    valid : boolean;
    cell : cell_t;
    tag : tag_t;
  end;

  sram_entry_t : record
    cell : cell_t;
    tag : tag_t;
    next : entry_t;
  end;

  list_t : record
    head : read_t;
    first : entry_t;
    tail : entry_t;
    refill : boolean;
  end;

  sram_write_t : record
    valid : boolean;
    address : entry_t;
    data : sram_entry_t;
  end;

  refresh_t : record
    valid : boolean;
    all : boolean;
    bank : bank_t;
  end;

  order_t : record
    count : fifo_count_t;
    tag : array [fifo_index_t] of tag_t;
  end;

var
  shared_bank : boolean;

  timer : array [bank_t] of timer_t;
  pending : array [bank_t] of write_count_t;
  write_queue : array [write_index_t] of cell_t;
  write_count : write_count_t;
  refresh : refresh_t;

  stage : read_t;
  list : array [bank_t] of list_t;
  sram : array [entry_t] of sram_entry_t;
  free : array [entry_t] of boolean;
  sram_write : sram_write_t;
  spare : record
    valid : boolean;
    entry : entry_t;
  end;

  command_credit : credit_t;
  round_robin : bank_t;
  last_was_read : boolean;
  read_wait : 0..READ_WAIT_LIMIT;

  order : array [bank_t] of order_t;
  writes_while_read_waits : wait_t;
  reads_while_write_waits : 0..3;

function bank_of(cell : cell_t) : bank_t;
begin
  if shared_bank then
    return 0;
  end;
  return cell;
end;

function list_empty(b : bank_t) : boolean;
begin
  return !list[b].head.valid & !list[b].refill;
end;

function deferred_exists() : boolean;
begin
  return exists b : bank_t do !list_empty(b) end;
end;

function pending_blocks(b : bank_t) : boolean;
begin
  return pending[b] > 0;
end;

function read_blocked(b : bank_t) : boolean;
begin
  return timer[b] > 0 | pending_blocks(b);
end;

function head_eligible(b : bank_t) : boolean;
begin
  return list[b].head.valid & !read_blocked(b);
end;

function stage_conflict() : boolean;
var b : bank_t;
begin
  b := bank_of(stage.cell);
  return read_blocked(b) | !list_empty(b);
end;

function stage_eligible() : boolean;
begin
  return stage.valid & !stage_conflict();
end;

function free_entries() : 0..ENTRIES;
var total : 0..ENTRIES;
begin
  total := 0;
  for e : entry_t do
    if free[e] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Count the free pool and the spare entry
function available_entries() : 0..ENTRIES;
begin
  if spare.valid then
    return free_entries() + 1;
  end;
  return free_entries();
end;

function tag_in_use(t : tag_t) : boolean;
begin
  if stage.valid & stage.tag = t then
    return true;
  end;
  for b : bank_t do
    for i : fifo_index_t do
      if i < order[b].count then
        if order[b].tag[i] = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function free_tag() : tag_t;
var chosen : tag_t;
begin
  for t : tag_t do
    if !tag_in_use(t) then
      return t;
    end;
  end;
  error "no free tag";
  return chosen;
end;

function read_of_cell_waiting(cell : cell_t) : boolean;
begin
  if stage.valid & stage.cell = cell then
    return true;
  end;
  for b : bank_t do
    if list[b].head.valid & list[b].head.cell = cell then
      return true;
    end;
  end;
  for e : entry_t do
    if !free[e] & !isundefined(sram[e].cell) then
      if sram[e].cell = cell then
        return true;
      end;
    end;
  end;
  if sram_write.valid & sram_write.data.cell = cell then
    return true;
  end;
  return false;
end;

function write_of_cell_queued(cell : cell_t) : boolean;
begin
  for i : write_index_t do
    if i < write_count then
      if write_queue[i] = cell then
        return true;
      end;
    end;
  end;
  return false;
end;

function first_free_entry() : entry_t;
var chosen : entry_t;
begin
  for e : entry_t do
    if free[e] then
      return e;
    end;
  end;
  error "no free retry entry";
  return chosen;
end;

-- Read an entry as it will be after this cycle's write
function tag_at(e : entry_t) : tag_t;
begin
  if sram_write.valid & sram_write.address = e then
    return sram_write.data.tag;
  end;
  return sram[e].tag;
end;

function next_at(e : entry_t) : entry_t;
begin
  if sram_write.valid & sram_write.address = e then
    return sram_write.data.next;
  end;
  return sram[e].next;
end;

-- Check a list against the order of its deferred reads
function list_matches_order(b : bank_t) : boolean;
var e : entry_t;
var position : 0..TAGS+ENTRIES+1;
begin
  if list_empty(b) then
    return order[b].count = 0;
  end;
  position := 0;
  if list[b].head.valid then
    if order[b].count = 0 then
      return false;
    end;
    if list[b].head.tag != order[b].tag[0] then
      return false;
    end;
    position := 1;
  end;
  e := list[b].first;
  for step : 0..ENTRIES do
    if e != list[b].tail then
      if position >= order[b].count then
        return false;
      end;
      if tag_at(e) != order[b].tag[position] then
        return false;
      end;
      position := position + 1;
      e := next_at(e);
    end;
  end;
  return e = list[b].tail & position = order[b].count;
end;

-- Count the owners of an entry
function owners(entry : entry_t) : 0..BANKS+2;
var total : 0..BANKS+2;
var e : entry_t;
var found : boolean;
begin
  total := 0;
  if free[entry] then
    total := total + 1;
  end;
  if spare.valid & spare.entry = entry then
    total := total + 1;
  end;
  for b : bank_t do
    if !list_empty(b) then
      e := list[b].first;
      found := false;
      for step : 0..ENTRIES do
        if !found & e = entry then
          found := true;
        end;
        if e != list[b].tail then
          e := next_at(e);
        end;
      end;
      if found then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure push_order(b : bank_t; tag : tag_t);
begin
  order[b].tag[order[b].count] := tag;
  order[b].count := order[b].count + 1;
end;

procedure pop_order(b : bank_t; tag : tag_t);
begin
  if order[b].count = 0 then
    error "a read issued that was never deferred";
  end;
  if order[b].tag[0] != tag then
    error "a retry issued that is not the oldest of its bank";
  end;
  for i : fifo_index_t do
    if i + 1 < order[b].count then
      order[b].tag[i] := order[b].tag[i + 1];
    end;
  end;
  undefine order[b].tag[order[b].count - 1];
  order[b].count := order[b].count - 1;
end;

function decrement(t : timer_t) : timer_t;
begin
  if t = 0 then
    return 0;
  end;
  return t - 1;
end;

function retry_candidate() : boolean;
begin
  return exists b : bank_t do head_eligible(b) end;
end;

function read_wins() : boolean;
begin
  return command_credit > 0
         & (retry_candidate() | stage_eligible())
         & (write_count = 0 | !last_was_read);
end;

function stage_leaves() : boolean;
begin
  return stage.valid & (stage_conflict() | read_wins() & !retry_candidate());
end;

function ingress_ready() : boolean;
begin
  return write_count < WRITE_DEPTH & read_wait < READ_WAIT_LIMIT;
end;

function request_ready() : boolean;
var in_flight : 0..2;
begin
  in_flight := 1;
  if stage.valid then
    in_flight := 2;
  end;
  return available_entries() >= in_flight & exists t : tag_t do !tag_in_use(t) end;
end;

ruleset mapping : boolean do
  startstate "reset"
  begin
    shared_bank := mapping;
    for b : bank_t do
      timer[b] := 0;
      pending[b] := 0;
      undefine list[b].head;
      list[b].head.valid := false;
      undefine list[b].first;
      undefine list[b].tail;
      list[b].refill := false;
      order[b].count := 0;
      undefine order[b].tag;
    end;
    undefine write_queue;
    write_count := 0;
    undefine refresh;
    refresh.valid := false;
    undefine stage;
    stage.valid := false;
    undefine sram;
    for e : entry_t do
      free[e] := true;
    end;
    undefine spare;
    spare.valid := false;
    for e : entry_t do
      if !spare.valid then
        spare.entry := e;
        spare.valid := true;
        free[e] := false;
      end;
    end;
    undefine sram_write;
    sram_write.valid := false;
    command_credit := 0;
    round_robin := 0;
    last_was_read := false;
    read_wait := 0;
    writes_while_read_waits := 0;
    reads_while_write_waits := 0;
  end;
end;

-- Advance one core_clk cycle
-- A write or read offered here arrives at edge 2. The environment writes a
-- cell only while no read of it waits, as the index reuse rule requires.
ruleset write_in : 0..CELLS; read_in : 0..CELLS do
  rule "cycle"
    (write_in = CELLS | ingress_ready() & !read_of_cell_waiting(write_in))
    & (read_in = CELLS | request_ready() & (!stage.valid | stage_leaves()))
  ==>
  var retry_found : boolean;
  var retry_bank : bank_t;
  var read_side : boolean;
  var take_read : boolean;
  var take_write : boolean;
  var read_bank : bank_t;
  var write_bank : bank_t;
  var issued : read_t;
  var next_timer : array [bank_t] of timer_t;
  var defer : boolean;
  var defer_bank : bank_t;
  var refill_done : array [bank_t] of boolean;
  var refilled : array [bank_t] of entry_t;
  var refill_entry : sram_entry_t;
  var old_first : entry_t;
  var new_tail : entry_t;
  var b : bank_t;
  var listed : array [bank_t] of boolean;
  begin
    -- Note which lists hold reads at the decision
    for bank : bank_t do
      listed[bank] := !list_empty(bank);
    end;

    -- Choose the read side
    retry_found := false;
    for offset : bank_t do
      b := (round_robin + offset) % BANKS;
      if !retry_found & head_eligible(b) then
        retry_found := true;
        retry_bank := b;
      end;
    end;
    read_side := retry_found | stage_eligible();

    -- Alternate the read side with the oldest write
    take_read := false;
    take_write := false;
    if command_credit > 0 then
      if read_side & (write_count = 0 | !last_was_read) then
        take_read := true;
      elsif write_count > 0 then
        take_write := true;
      end;
    end;

    -- Defer a conflicting new read
    defer := stage.valid & stage_conflict();
    if defer then
      defer_bank := bank_of(stage.cell);
    end;

    -- Count the timers down
    for bank : bank_t do
      next_timer[bank] := decrement(timer[bank]);
    end;

    -- Apply the refresh window from its port flop
    if refresh.valid then
      for bank : bank_t do
        if refresh.all | refresh.bank = bank then
          if next_timer[bank] < T_RFC then
            next_timer[bank] := T_RFC;
          end;
        end;
      end;
    end;

    -- Finish the refills started last cycle
    for bank : bank_t do
      refill_done[bank] := list[bank].refill;
    end;
    for bank : bank_t do
      if refill_done[bank] then
        old_first := list[bank].first;
        refilled[bank] := old_first;

        -- Take the write data when the entry is written in this cycle
        if sram_write.valid & sram_write.address = old_first then
          refill_entry := sram_write.data;
        else
          refill_entry := sram[old_first];
        end;
        list[bank].head.valid := true;
        list[bank].head.cell := refill_entry.cell;
        list[bank].head.tag := refill_entry.tag;
        list[bank].first := refill_entry.next;
        list[bank].refill := false;
      end;
    end;

    -- Commit last cycle's retry entry write
    if sram_write.valid then
      if free[sram_write.address] then
        error "retry entry written after it was freed";
      end;
      sram[sram_write.address] := sram_write.data;
      undefine sram_write;
      sram_write.valid := false;
    end;

    -- Free the entries that the refills read
    for bank : bank_t do
      if refill_done[bank] then
        free[refilled[bank]] := true;
        undefine sram[refilled[bank]];
      end;
    end;

    -- Issue the chosen command
    if take_read then
      last_was_read := true;
      if retry_found then
        read_bank := retry_bank;
        issued := list[read_bank].head;
        pop_order(read_bank, issued.tag);
        undefine list[read_bank].head;
        list[read_bank].head.valid := false;
        if list[read_bank].first != list[read_bank].tail | defer & defer_bank = read_bank then
          list[read_bank].refill := true;
        else
          free[list[read_bank].tail] := true;
          undefine list[read_bank].first;
          undefine list[read_bank].tail;
        end;
        round_robin := (read_bank + 1) % BANKS;
      else
        read_bank := bank_of(stage.cell);
        issued := stage;
        if order[read_bank].count > 0 then
          error "a new read passed a deferred read of its bank";
        end;
        undefine stage;
        stage.valid := false;
      end;
      if write_of_cell_queued(issued.cell) then
        error "a read issued ahead of the write of its cell";
      end;
      -- Load T_RC - 1, so that the next decision for the bank comes T_RC edges later
      if next_timer[read_bank] < T_RC - 1 then
        next_timer[read_bank] := T_RC - 1;
      end;
      read_wait := 0;
      writes_while_read_waits := 0;
      if write_count > 0 then
        reads_while_write_waits := reads_while_write_waits + 1;
      end;
      command_credit := command_credit - 1;
    elsif take_write then
      last_was_read := false;
      write_bank := bank_of(write_queue[0]);
      pending[write_bank] := pending[write_bank] - 1;
      for i : write_index_t do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      undefine write_queue[write_count - 1];
      write_count := write_count - 1;
      if next_timer[write_bank] < T_RC - 1 then
        next_timer[write_bank] := T_RC - 1;
      end;
      reads_while_write_waits := 0;
      if deferred_exists() & writes_while_read_waits < READ_WAIT_LIMIT + WRITE_DEPTH + 1 then
        writes_while_read_waits := writes_while_read_waits + 1;
      end;
      command_credit := command_credit - 1;
    end;

    -- Count cycles in which deferred reads wait
    if !take_read & deferred_exists() & read_wait < READ_WAIT_LIMIT then
      read_wait := read_wait + 1;
    end;

    -- Append the deferred read to its list
    if defer then
      push_order(defer_bank, stage.tag);
      if !spare.valid then
        error "append without a spare retry entry";
      end;
      new_tail := spare.entry;
      undefine spare;
      spare.valid := false;
      if listed[defer_bank] then
        if isundefined(list[defer_bank].tail) then
          error "a read appended to a list that the same edge emptied";
        end;
        sram_write.valid := true;
        sram_write.address := list[defer_bank].tail;
        sram_write.data.cell := stage.cell;
        sram_write.data.tag := stage.tag;
        sram_write.data.next := new_tail;
      else
        list[defer_bank].head := stage;
        list[defer_bank].first := new_tail;
      end;
      list[defer_bank].tail := new_tail;
      undefine stage;
      stage.valid := false;
    end;

    -- Take the new write into the queue
    if write_in != CELLS then
      write_queue[write_count] := write_in;
      write_count := write_count + 1;
      write_bank := bank_of(write_in);
      pending[write_bank] := pending[write_bank] + 1;
    end;

    -- Take the new read into the issue stage
    if read_in != CELLS then
      if stage.valid then
        error "request accepted while the issue stage is held";
      end;
      stage.tag := free_tag();
      stage.cell := read_in;
      stage.valid := true;
    end;

    -- Take a new spare entry from the free pool
    if !spare.valid & free_entries() > 0 then
      spare.entry := first_free_entry();
      spare.valid := true;
      free[spare.entry] := false;
    end;

    -- Clear the refresh port flop
    undefine refresh;
    refresh.valid := false;

    timer := next_timer;
  end;
end;

-- Count a command credit pulse from the controller
rule "credit pulse"
  command_credit < CTL_BUFFERS
==>
begin
  command_credit := command_credit + 1;
end;

-- Register a refresh window at its port flop
ruleset bank : bank_t do
  rule "refresh one bank"
    !refresh.valid
  ==>
  begin
    refresh.valid := true;
    refresh.all := false;
    refresh.bank := bank;
  end;
end;

rule "refresh all banks"
  !refresh.valid
==>
begin
  refresh.valid := true;
  refresh.all := true;
  undefine refresh.bank;
end;

invariant "every retry entry has exactly one owner"
  forall e : entry_t do owners(e) = 1 end;

invariant "each list holds its bank's deferred reads, oldest first"
  forall b : bank_t do list_matches_order(b) end;

invariant "pending count matches the write queue"
  forall b : bank_t do
    pending[b] = (write_count > 0 & bank_of(write_queue[0]) = b ? 1 : 0)
               + (write_count > 1 & bank_of(write_queue[1]) = b ? 1 : 0)
  end;

invariant "a write waits for at most one read"
  reads_while_write_waits <= 1;

invariant "writes alone cannot starve a deferred read"
  writes_while_read_waits <= READ_WAIT_LIMIT + WRITE_DEPTH;

liveness "the pipeline drains"
  write_count = 0 & !stage.valid & !deferred_exists();
