-- ----------------------------------------------------------------------
-- llm_pipeline.m  Linked-list pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  BANKS         : 2;
  BANK_CELLS    : 2;
  CELLS         : 4;
  LINK_WORDS    : 1;
  QUEUES        : 2;
  MAX_PACKET    : 3;

  -- One bank of cells, as 256 is at full size
  RESERVE_CELLS : 2;

  -- Design choices. make model also builds each one switched off and
  -- expects the check to fail.
  FIX_FORWARD      : true;
  FIX_WRITE_BUFFER : true;
  FIX_BANK_VS_R1   : true;
  FIX_SAMPLE_MAX   : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  bank_t   : 0..BANKS-1;
  index_t  : 0..BANK_CELLS-1;
  ptr_t    : 0..CELLS-1;
  word_t   : 0..LINK_WORDS-1;
  entry_t  : 0..1;
  queue_t  : 0..QUEUES-1;
  length_t : 0..MAX_PACKET;
  count_t  : 0..CELLS;

  link_t : record
    next : ptr_t;
  end;

  write_buffer_t : record
    valid   : boolean;
    word    : word_t;
    mask    : array [entry_t] of boolean;
    entries : array [entry_t] of link_t;
  end;

  -- free list order is abstracted: the lowest free index is popped
  free_list_t : record
    free  : array [index_t] of boolean;
    count : 0..BANK_CELLS;
  end;

  queue_state_t : record
    head     : ptr_t;
    tail     : ptr_t;
    count    : count_t;
  end;

  -- I2 registers (adm_*)
  admit_reg_t : record
    valid : boolean;
    queue : queue_t;
  end;

  -- I3 registers at the bank row
  write_reg_t : record
    valid : boolean;
    queue : queue_t;
    ptr   : ptr_t;
  end;

  -- G registers
  grant_reg_t : record
    valid : boolean;
    queue : queue_t;
  end;

  -- R1 registers (deq_*) with the link read data seen in R2
  dequeue_reg_t : record
    valid       : boolean;
    queue       : queue_t;
    ptr         : ptr_t;
    last        : boolean;
    forward     : boolean;
    next        : link_t;
  end;

  -- R2 and R3 registers
  read_reg_t : record
    valid : boolean;
    queue : queue_t;
    ptr   : ptr_t;
  end;

  status_t : enum { CELL_FREE, CELL_INGRESS, CELL_QUEUED, CELL_DEQUEUE };

  ghost_queue_t : record
    entries : array [0..CELLS-1] of link_t;
    count   : count_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- tables
  queue_state  : array [queue_t] of queue_state_t;
  link_ram     : array [bank_t] of array [word_t] of array [entry_t] of link_t;
  link_buffer  : array [bank_t] of write_buffer_t;
  free_list    : array [bank_t] of free_list_t;
  bank_data    : array [ptr_t] of queue_t;
  max_cells    : 1..MAX_PACKET;

  -- ingress packet in progress
  source_active  : boolean;
  source_queue   : queue_t;
  source_cells   : length_t;
  source_max     : 1..MAX_PACKET;

  -- pipeline registers
  admit_reg    : admit_reg_t;
  write_reg    : write_reg_t;
  grant_reg    : grant_reg_t;
  dequeue_reg  : dequeue_reg_t;
  read_reg     : read_reg_t;
  push_reg     : read_reg_t;

  -- reference state
  ghost_queue  : array [queue_t] of ghost_queue_t;
  cell_status  : array [ptr_t] of status_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function bank_of(p : ptr_t) : bank_t;
begin
  return p / BANK_CELLS;
end;

function word_of(p : ptr_t) : word_t;
begin
  return (p % BANK_CELLS) / 2;
end;

function entry_of(p : ptr_t) : entry_t;
begin
  return p % 2;
end;

function free_total() : count_t;
var n : count_t;
begin
  n := 0;
  for b : bank_t do
    n := n + free_list[b].count;
  end;
  return n;
end;

-- Bank that a write in I3 must avoid
function blocked_bank() : -1..BANKS-1;
begin
  if FIX_BANK_VS_R1 then
    if dequeue_reg.valid then
      return bank_of(dequeue_reg.ptr);
    end;
  else
    if read_reg.valid then
      return bank_of(read_reg.ptr);
    end;
  end;
  return -1;
end;

function bank_usable(b : bank_t) : boolean;
begin
  return free_list[b].count > 0 & b != blocked_bank();
end;

function any_bank_usable() : boolean;
begin
  return exists b : bank_t do bank_usable(b) end;
end;

procedure set_status(p : ptr_t; before : status_t; after : status_t);
begin
  if cell_status[p] != before then
    error "cell changes owner from the wrong state";
  end;
  cell_status[p] := after;
end;

procedure ghost_push(q : queue_t; p : ptr_t);
begin
  ghost_queue[q].entries[ghost_queue[q].count].next := p;
  ghost_queue[q].count := ghost_queue[q].count + 1;
end;

procedure ghost_pop(q : queue_t; p : ptr_t);
begin
  if ghost_queue[q].count = 0 then
    error "dequeue from a queue that holds nothing";
  end;
  if ghost_queue[q].entries[0].next != p then
    error "dequeued cell is not the queue head";
  end;
  for i : 0..CELLS-1 do
    if i + 1 < ghost_queue[q].count then
      ghost_queue[q].entries[i] := ghost_queue[q].entries[i + 1];
    else
      undefine ghost_queue[q].entries[i];
    end;
  end;
  ghost_queue[q].count := ghost_queue[q].count - 1;
end;

procedure write_link_ram(b : bank_t; w : word_t; e : entry_t; data : link_t;
                         read_valid : boolean; read_word : word_t);
begin
  if read_valid & read_word = w then
    error "link word read and written on one edge";
  end;
  link_ram[b][w][e] := data;
end;

-- Link macros on one edge. Returns the read data; the write goes to the
-- macro or to the one-word buffer.
procedure link_edge(read_valid : boolean; read_ptr : ptr_t;
                    write_valid : boolean; write_ptr : ptr_t; write_data : link_t;
                    var read_data : link_t);
var rb, wb : bank_t;
    rw, ww : word_t;
    re, we : entry_t;
    pending : boolean;
begin
  ww := 0;
  we := 0;
  undefine read_data;
  rb := 0;
  rw := 0;
  re := 0;

  -- read before this edge's write
  if read_valid then
    rb := bank_of(read_ptr);
    rw := word_of(read_ptr);
    re := entry_of(read_ptr);
    if link_buffer[rb].valid & link_buffer[rb].word = rw & link_buffer[rb].mask[re] then
      read_data := link_buffer[rb].entries[re];
    elsif !isundefined(link_ram[rb][rw][re].next) then
      read_data := link_ram[rb][rw][re];
    end;
  end;

  -- one write port a macro
  for b : bank_t do
    pending := write_valid & bank_of(write_ptr) = b;
    if pending then
      ww := word_of(write_ptr);
      we := entry_of(write_ptr);
    end;
    if !FIX_WRITE_BUFFER then
      if pending then
        write_link_ram(b, ww, we, write_data, read_valid & rb = b, rw);
      end;
    else
      alias buffer : link_buffer[b] do
        if pending & buffer.valid & buffer.word = ww then
          buffer.entries[we] := write_data;
          buffer.mask[we] := true;
          pending := false;
        end;
        if buffer.valid & !(read_valid & rb = b & rw = buffer.word) then
          for e : entry_t do
            if buffer.mask[e] then
              write_link_ram(b, buffer.word, e, buffer.entries[e], read_valid & rb = b, rw);
            end;
          end;
          buffer.valid := false;
          undefine buffer.word;
          undefine buffer.entries;
          for e : entry_t do
            buffer.mask[e] := false;
          end;
          if pending then
            buffer.valid := true;
            buffer.word := ww;
            buffer.entries[we] := write_data;
            buffer.mask[we] := true;
          end;
        elsif pending then
          if !buffer.valid & read_valid & rb = b & rw = ww then
            buffer.valid := true;
            buffer.word := ww;
            buffer.entries[we] := write_data;
            buffer.mask[we] := true;
          else
            write_link_ram(b, ww, we, write_data, read_valid & rb = b, rw);
          end;
        end;
      end;
    end;
  end;

  -- entry is dead once read
  if read_valid then
    if !(write_valid & write_ptr = read_ptr) then
      undefine link_ram[rb][rw][re];
    end;
  end;
end;

function drained() : boolean;
begin
  return !source_active & !admit_reg.valid & !write_reg.valid
         & !grant_reg.valid & !dequeue_reg.valid & !read_reg.valid
         & !push_reg.valid & free_total() = CELLS
         & forall q : queue_t do queue_state[q].count = 0 end;
end;

function occurrences_free(p : ptr_t) : 0..1;
begin
  return free_list[bank_of(p)].free[p % BANK_CELLS] ? 1 : 0;
end;

function occurrences_queued(p : ptr_t) : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for q : queue_t do
    for i : 0..CELLS-1 do
      if i < ghost_queue[q].count then
        if ghost_queue[q].entries[i].next = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for q : queue_t do
    undefine queue_state[q];
    queue_state[q].count := 0;
    undefine ghost_queue[q].entries;
    ghost_queue[q].count := 0;
  end;
  undefine link_ram;
  for b : bank_t do
    undefine link_buffer[b];
    link_buffer[b].valid := false;
    for e : entry_t do
      link_buffer[b].mask[e] := false;
    end;
    for i : index_t do
      free_list[b].free[i] := true;
    end;
    free_list[b].count := BANK_CELLS;
  end;
  undefine bank_data;
  for p : ptr_t do
    cell_status[p] := CELL_FREE;
  end;
  max_cells := MAX_PACKET;

  source_active := false;
  undefine source_queue;
  undefine source_cells;
  undefine source_max;

  undefine admit_reg;
  admit_reg.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  undefine grant_reg;
  grant_reg.valid := false;
  undefine dequeue_reg;
  dequeue_reg.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine push_reg;
  push_reg.valid := false;
end;

-- ----------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------

-- input: nothing, a cell, or a last cell; queue on a first cell
-- grant: a queue, or QUEUES for none
-- bank:  write bank for the cell in I3
--
-- The source is followed only while its packet is stored. The cells of a
-- dropped packet, and those after a cut, change no table, so they are
-- left to idle cycles.
ruleset input : 0..2; in_queue : queue_t; grant : 0..QUEUES; bank : bank_t do
rule "clock"
  ((input = 0 | source_active) -> in_queue = 0)
  & (source_active & source_cells = MAX_PACKET - 1 -> input = 2)
  & (grant < QUEUES -> (queue_state[grant].count > 0
                        & !(grant_reg.valid & grant_reg.queue = grant)))
  & (!admit_reg.valid -> bank = 0)
  & (admit_reg.valid & any_bank_usable() -> bank_usable(bank))
  & (admit_reg.valid & !any_bank_usable() -> bank = 0)
==>
var free_admit     : -1..CELLS;
    read_bank      : -1..BANKS-1;
    enq_valid      : boolean;
    enq_queue      : queue_t;
    enq_empty      : boolean;
    deq_valid      : boolean;
    deq_queue      : queue_t;
    deq_ptr        : ptr_t;
    new_count      : count_t;
    link_data      : link_t;
    write_data     : link_t;
    next_dequeue   : dequeue_reg_t;
    next_write     : write_reg_t;
    next_admit     : admit_reg_t;
    index          : index_t;
    first          : boolean;
    keep           : boolean;
    eop            : boolean;
    last           : boolean;
    cell_limit     : 1..MAX_PACKET;
begin
  -- values before the edge
  free_admit := free_total() - (admit_reg.valid ? 1 : 0);

  -- I3: bank chosen against the R1 registers, index popped
  undefine next_write;
  next_write.valid := false;
  if admit_reg.valid then
    if !any_bank_usable() then
      error "write finds no bank";
    end;
    alias list : free_list[bank] do
      index := BANK_CELLS - 1;
      for i := BANK_CELLS - 1 to 0 by -1 do
        if list.free[i] then
          index := i;
        end;
      end;
      list.free[index] := false;
      list.count := list.count - 1;
    end;
    next_write.valid := true;
    next_write.queue := admit_reg.queue;
    next_write.ptr := bank * BANK_CELLS + index;
    set_status(next_write.ptr, CELL_FREE, CELL_INGRESS);
  end;

  -- R4: push after the bank read
  if push_reg.valid then
    alias list : free_list[bank_of(push_reg.ptr)] do
      list.free[push_reg.ptr % BANK_CELLS] := true;
      list.count := list.count + 1;
    end;
    set_status(push_reg.ptr, CELL_DEQUEUE, CELL_FREE);
  end;

  -- R3: bank read
  read_bank := -1;
  if read_reg.valid then
    read_bank := bank_of(read_reg.ptr);
    if isundefined(bank_data[read_reg.ptr]) then
      error "bank read of a cell never written";
    end;
    if bank_data[read_reg.ptr] != read_reg.queue then
      error "bank read returns another queue's cell";
    end;
    undefine bank_data[read_reg.ptr];
  end;
  push_reg := read_reg;

  -- I4: bank write
  enq_valid := write_reg.valid;
  if enq_valid then
    enq_queue := write_reg.queue;
    enq_empty := queue_state[enq_queue].count = 0;
    if bank_of(write_reg.ptr) = read_bank then
      error "bank read and write on one edge";
    end;
    if !isundefined(bank_data[write_reg.ptr]) then
      error "bank write over a live cell";
    end;
    bank_data[write_reg.ptr] := write_reg.queue;
  end;

  -- R1: head to the link read address
  deq_valid := grant_reg.valid;
  if deq_valid then
    deq_queue := grant_reg.queue;
    if dequeue_reg.valid & dequeue_reg.queue = deq_queue then
      error "one queue in R1 and R2 together";
    end;
    if queue_state[deq_queue].count = 0 then
      error "grant of an empty queue";
    end;
    deq_ptr := queue_state[deq_queue].head;
  end;

  -- link macros: R1 read, I4 write of the old tail's entry
  if enq_valid & !enq_empty then
    write_data.next := write_reg.ptr;
    link_edge(deq_valid, deq_ptr, true, queue_state[enq_queue].tail, write_data, link_data);
  else
    write_data.next := 0;
    link_edge(deq_valid, deq_ptr, false, 0, write_data, link_data);
  end;

  -- R2: next head from the link data or the forwarded enqueue
  if dequeue_reg.valid & !dequeue_reg.last then
    alias qs : queue_state[dequeue_reg.queue] do
      if dequeue_reg.forward then
        qs.head := dequeue_reg.next.next;
      else
        if isundefined(dequeue_reg.next.next) then
          error "link read returns no entry for the next head";
        end;
        qs.head := dequeue_reg.next.next;
      end;
    end;
  end;
  undefine next_dequeue;
  next_dequeue.valid := false;
  if deq_valid then
    alias qs : queue_state[deq_queue] do
      new_count := qs.count - 1;
      if enq_valid & enq_queue = deq_queue then
        new_count := new_count + 1;
      end;
      next_dequeue.valid := true;
      next_dequeue.queue := deq_queue;
      next_dequeue.ptr := deq_ptr;
      if FIX_FORWARD then
        next_dequeue.last := new_count = 0;
        next_dequeue.forward := enq_valid & enq_queue = deq_queue & !enq_empty
                                & qs.tail = deq_ptr;
      else
        next_dequeue.last := qs.count = 1;
        next_dequeue.forward := false;
      end;
      if next_dequeue.forward then
        next_dequeue.next.next := write_reg.ptr;
      elsif !next_dequeue.last & !isundefined(link_data.next) then
        next_dequeue.next := link_data;
      end;
      qs.count := qs.count - 1;
      ghost_pop(deq_queue, deq_ptr);
      set_status(deq_ptr, CELL_QUEUED, CELL_DEQUEUE);
      if qs.count = 0 & !(enq_valid & enq_queue = deq_queue) then
        undefine qs.head;
        undefine qs.tail;
      end;
    end;
  end;

  -- I4: link into the queue
  if enq_valid then
    alias qs : queue_state[enq_queue] do
      if enq_empty then
        qs.head := write_reg.ptr;
      end;
      qs.tail := write_reg.ptr;
      qs.count := qs.count + 1;
    end;
    ghost_push(enq_queue, write_reg.ptr);
    set_status(write_reg.ptr, CELL_INGRESS, CELL_QUEUED);
  end;

  -- R2 and R1 registers move on
  if dequeue_reg.valid then
    read_reg.valid := true;
    read_reg.queue := dequeue_reg.queue;
    read_reg.ptr := dequeue_reg.ptr;
  else
    undefine read_reg;
    read_reg.valid := false;
  end;
  dequeue_reg := next_dequeue;


  write_reg := next_write;

  -- G
  undefine grant_reg;
  grant_reg.valid := grant < QUEUES;
  if grant < QUEUES then
    grant_reg.queue := grant;
  end;

  -- I2: admission on the first cell, truncation at the sampled limit
  undefine next_admit;
  next_admit.valid := false;
  if input != 0 then
    eop := input = 2;
    first := !source_active;
    keep := true;
    if first then
      source_queue := in_queue;
      source_cells := 1;
      source_max := max_cells;
      keep := free_admit >= max_cells + RESERVE_CELLS;
    else
      source_cells := source_cells + 1;
    end;
    cell_limit := FIX_SAMPLE_MAX ? source_max : max_cells;
    if source_cells > cell_limit then
      keep := false;
    end;
    if keep then
      next_admit.valid := true;
      next_admit.queue := source_queue;
    end;
    last := eop | source_cells = cell_limit;
    source_active := keep & !last;
    if !source_active then
      undefine source_queue;
      undefine source_cells;
      undefine source_max;
    end;
  end;
  admit_reg := next_admit;
end;
end;

-- MAX_CELLS write, seen from the next edge
ruleset limit : 1..MAX_PACKET do
  rule "MAX_CELLS write"
    max_cells != limit
  ==>
  begin
    max_cells := limit;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "every cell free, queued or in flight, once"
  forall p : ptr_t do
    occurrences_free(p) = (cell_status[p] = CELL_FREE ? 1 : 0)
    & occurrences_queued(p) = (cell_status[p] = CELL_QUEUED ? 1 : 0)
  end;

invariant "queue length agrees with the reference"
  forall q : queue_t do
    queue_state[q].count = ghost_queue[q].count
  end;

invariant "one link write held at most"
  forall b : bank_t do
    link_buffer[b].valid -> exists e : entry_t do link_buffer[b].mask[e] end
  end;

liveness "every queue can drain"
  drained();
