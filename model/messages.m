-- ----------------------------------------------------------------------
-- messages.m  Top-to-port messages, credits and resets
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  PORTS           : 2;
  QUEUES_PER_PORT : 2;
  QUEUES          : 4;
  POOL_CELLS      : 3;
  MAX_CELLS       : 2;
  PORT_CREDITS    : 2;
  FIFO_CELLS      : 1;
  PACKETS         : 3;
  OPEN_REQUESTS   : 2;
  NOTE_DEPTH      : 6;
  CORE_RESETS     : 1;
  TOOL_RESETS     : 1;

  -- Design choices. make model also builds each one switched off and
  -- expects the check to fail.
  FIX_SOP_REQUEST : true;
  FIX_FRAME_CLOSE : true;
  FIX_INBUF_FLUSH : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  port_t   : 0..PORTS-1;
  queue_t  : 0..QUEUES-1;
  local_t  : 0..QUEUES_PER_PORT-1;
  packet_t : 0..PACKETS-1;
  index_t  : 0..MAX_CELLS-1;

  cell_t : record
    queue  : queue_t;
    packet : packet_t;
    index  : index_t;
    eop    : boolean;
  end;

  queued_cell_t : record
    cell     : cell_t;
    notified : boolean;
  end;

  top_queue_t : record
    cells : array [0..POOL_CELLS-1] of queued_cell_t;
    count : 0..POOL_CELLS;
  end;

  note_kind_t : enum { NOTE_ENQ, NOTE_DROP };

  note_t : record
    kind  : note_kind_t;
    queue : local_t;
    sop   : boolean;
  end;

  note_fifo_t : record
    entries : array [0..NOTE_DEPTH-1] of note_t;
    count   : 0..NOTE_DEPTH;
  end;

  request_fifo_t : record
    entries : array [0..OPEN_REQUESTS-1] of local_t;
    count   : 0..OPEN_REQUESTS;
  end;

  cell_fifo_t : record
    entries : array [0..PORT_CREDITS-1] of cell_t;
    count   : 0..PORT_CREDITS;
  end;

  link_state_t : enum { LINK_UP, LINK_REQUEST, LINK_WAIT };
  tool_state_t : enum { TOOL_RUN, TOOL_CLOSE, TOOL_HOLD };

  -- core side of a port
  port_core_t : record
    cells_pending   : array [local_t] of 0..POOL_CELLS + PORT_CREDITS;
    packets_pending : array [local_t] of 0..PACKETS;
    open            : request_fifo_t;
    inbuf           : cell_fifo_t;
    flushing        : boolean;
    link            : link_state_t;
  end;

  -- tool side of a port, with the frame checker on its output
  port_tool_t : record
    fifo          : array [0..FIFO_CELLS-1] of cell_t;
    fifo_count    : 0..FIFO_CELLS;
    state         : tool_state_t;
    in_frame      : boolean;
    frame_queue   : queue_t;
    frame_packet  : packet_t;
    frame_index   : index_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- ingress source
  packets_left  : 0..PACKETS;
  source_active : boolean;
  source_queue  : queue_t;
  source_packet : packet_t;
  source_index  : index_t;

  -- top level
  free_cells    : 0..POOL_CELLS;
  top_queue     : array [queue_t] of top_queue_t;
  top_requests  : array [port_t] of request_fifo_t;
  credit        : array [port_t] of 0..PORT_CREDITS;

  -- channels between the levels
  note_channel    : array [port_t] of note_fifo_t;
  cell_channel    : array [port_t] of cell_fifo_t;
  credit_channel  : array [port_t] of 0..PORT_CREDITS;
  align_request   : array [port_t] of boolean;
  align_ack       : array [port_t] of boolean;

  -- ports
  port_core     : array [port_t] of port_core_t;
  port_tool     : array [port_t] of port_tool_t;
  last_packet   : array [queue_t] of -1..PACKETS-1;

  core_resets_left : 0..CORE_RESETS;
  tool_resets_left : 0..TOOL_RESETS;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function port_of(q : queue_t) : port_t;
begin
  return q / QUEUES_PER_PORT;
end;

function local_of(q : queue_t) : local_t;
begin
  return q % QUEUES_PER_PORT;
end;

function global_of(p : port_t; l : local_t) : queue_t;
begin
  return p * QUEUES_PER_PORT + l;
end;

procedure push_request(var fifo : request_fifo_t; l : local_t);
begin
  if fifo.count = OPEN_REQUESTS then
    error "request list overflow";
  end;
  fifo.entries[fifo.count] := l;
  fifo.count := fifo.count + 1;
end;

procedure pop_request(var fifo : request_fifo_t);
begin
  for i : 0..OPEN_REQUESTS-1 do
    if i + 1 < fifo.count then
      fifo.entries[i] := fifo.entries[i + 1];
    else
      undefine fifo.entries[i];
    end;
  end;
  fifo.count := fifo.count - 1;
end;

procedure push_cell(var fifo : cell_fifo_t; c : cell_t);
begin
  if fifo.count = PORT_CREDITS then
    error "cell arrives at a full buffer";
  end;
  fifo.entries[fifo.count] := c;
  fifo.count := fifo.count + 1;
end;

procedure pop_cell(var fifo : cell_fifo_t);
begin
  for i : 0..PORT_CREDITS-2 do
    if fifo.count > i + 1 then
      fifo.entries[i] := fifo.entries[i + 1];
    else
      undefine fifo.entries[i];
    end;
  end;
  undefine fifo.entries[PORT_CREDITS-1];
  fifo.count := fifo.count - 1;
end;

procedure push_note(p : port_t; k : note_kind_t; l : local_t; sop : boolean);
var n : note_t;
begin
  if note_channel[p].count = NOTE_DEPTH then
    error "notification channel overflow";
  end;
  n.kind := k;
  n.queue := l;
  n.sop := sop;
  note_channel[p].entries[note_channel[p].count] := n;
  note_channel[p].count := note_channel[p].count + 1;
end;

procedure pop_note(p : port_t);
begin
  for i : 0..NOTE_DEPTH-2 do
    if note_channel[p].count > i + 1 then
      note_channel[p].entries[i] := note_channel[p].entries[i + 1];
    else
      undefine note_channel[p].entries[i];
    end;
  end;
  undefine note_channel[p].entries[NOTE_DEPTH-1];
  note_channel[p].count := note_channel[p].count - 1;
end;

function open_on(p : port_t; l : local_t) : 0..OPEN_REQUESTS;
var n : 0..OPEN_REQUESTS;
begin
  n := 0;
  for i : 0..OPEN_REQUESTS-1 do
    if i < port_core[p].open.count then
      if port_core[p].open.entries[i] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Ingress enqueue: the cell is linked and its notification leaves at once
procedure enqueue(q : queue_t; pkt : packet_t; idx : index_t; eop : boolean);
var c : cell_t;
begin
  if free_cells = 0 then
    error "kept packet finds no free cell";
  end;
  free_cells := free_cells - 1;
  c.queue := q;
  c.packet := pkt;
  c.index := idx;
  c.eop := eop;
  top_queue[q].cells[top_queue[q].count].cell := c;
  top_queue[q].cells[top_queue[q].count].notified := false;
  top_queue[q].count := top_queue[q].count + 1;
  push_note(port_of(q), NOTE_ENQ, local_of(q), idx = 0);
end;

-- Frame checker at the tool port output
procedure deliver(p : port_t; c : cell_t);
begin
  alias t : port_tool[p] do
    if !t.in_frame then
      if c.index != 0 then
        error "frame starts without its first cell";
      end;
      if last_packet[c.queue] >= c.packet then
        error "queue order broken or packet delivered twice";
      end;
      t.in_frame := true;
      t.frame_queue := c.queue;
      t.frame_packet := c.packet;
      t.frame_index := 0;
    else
      if c.queue != t.frame_queue | c.packet != t.frame_packet then
        error "packets interleaved on one port";
      end;
      if c.index != t.frame_index + 1 then
        error "cell missing or repeated inside a frame";
      end;
      t.frame_index := c.index;
    end;
    if c.eop then
      last_packet[c.queue] := c.packet;
      t.in_frame := false;
      undefine t.frame_queue;
      undefine t.frame_packet;
      undefine t.frame_index;
    end;
  end;
end;

procedure abort_frame(p : port_t);
begin
  if port_tool[p].in_frame then
    last_packet[port_tool[p].frame_queue] := port_tool[p].frame_packet;
  end;
  port_tool[p].in_frame := false;
  undefine port_tool[p].frame_queue;
  undefine port_tool[p].frame_packet;
  undefine port_tool[p].frame_index;
end;

procedure clear_fifo(p : port_t);
begin
  undefine port_tool[p].fifo;
  port_tool[p].fifo_count := 0;
end;

-- Core side of a port after any reset: realign before sending again
procedure drop_link(p : port_t);
begin
  align_request[p] := false;
  align_ack[p] := false;
  port_core[p].link := LINK_REQUEST;
end;

procedure reset_port_core(p : port_t);
begin
  for l : local_t do
    port_core[p].cells_pending[l] := 0;
    port_core[p].packets_pending[l] := 0;
  end;
  undefine port_core[p].open.entries;
  port_core[p].open.count := 0;
  undefine port_core[p].inbuf.entries;
  port_core[p].inbuf.count := 0;
  port_core[p].flushing := false;
  drop_link(p);
end;

procedure reset_top();
begin
  source_active := false;
  undefine source_queue;
  undefine source_packet;
  undefine source_index;
  free_cells := POOL_CELLS;
  for q : queue_t do
    undefine top_queue[q].cells;
    top_queue[q].count := 0;
  end;
  for p : port_t do
    undefine top_requests[p].entries;
    top_requests[p].count := 0;
    credit[p] := PORT_CREDITS;
    undefine note_channel[p].entries;
    note_channel[p].count := 0;
    undefine cell_channel[p].entries;
    cell_channel[p].count := 0;
    credit_channel[p] := 0;
  end;
end;

function queued_cells() : 0..QUEUES * POOL_CELLS;
var n : 0..QUEUES * POOL_CELLS;
begin
  n := 0;
  for q : queue_t do
    n := n + top_queue[q].count;
  end;
  return n;
end;

function drained() : boolean;
begin
  if packets_left != 0 | source_active | free_cells != POOL_CELLS then
    return false;
  end;
  for p : port_t do
    if top_requests[p].count != 0
       | cell_channel[p].count != 0 | note_channel[p].count != 0
       | credit[p] != PORT_CREDITS | port_core[p].open.count != 0
       | port_core[p].inbuf.count != 0 | port_core[p].link != LINK_UP
       | port_tool[p].fifo_count != 0 | port_tool[p].state != TOOL_RUN then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  packets_left := PACKETS;
  core_resets_left := CORE_RESETS;
  tool_resets_left := TOOL_RESETS;
  reset_top();
  for p : port_t do
    reset_port_core(p);
    port_core[p].link := LINK_UP;
    clear_fifo(p);
    port_tool[p].state := TOOL_RUN;
    port_tool[p].in_frame := false;
    abort_frame(p);
  end;
  for q : queue_t do
    last_packet[q] := -1;
  end;
end;

-- ----------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------

-- Admission on the first cell. The reserve is scaled to one packet,
-- because only one packet is open at the ingress.
ruleset q : queue_t; keep : boolean; eop : boolean do
  rule "ingress first cell"
    !source_active & packets_left > 0
  ==>
  var pkt : packet_t;
  begin
    pkt := PACKETS - packets_left;
    packets_left := packets_left - 1;
    if keep & free_cells >= MAX_CELLS then
      enqueue(q, pkt, 0, eop);
      if !eop then
        source_active := true;
        source_queue := q;
        source_packet := pkt;
        source_index := 0;
      end;
    else
      push_note(port_of(q), NOTE_DROP, local_of(q), true);
    end;
  end;
end;

ruleset eop : boolean do
  rule "ingress next cell"
    source_active & (eop | source_index + 1 < MAX_CELLS - 1)
  ==>
  begin
    source_index := source_index + 1;
    enqueue(source_queue, source_packet, source_index, eop);
    if eop then
      source_active := false;
      undefine source_queue;
      undefine source_packet;
      undefine source_index;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Port core side
-- ----------------------------------------------------------------------

ruleset p : port_t do

  -- A cell can be granted only after its notification is registered in
  -- the port: I6 is at most 2 cycles after the link and R6 at least 7.
  rule "port takes notification"
    note_channel[p].count > 0
  ==>
  var q : queue_t;
      found : boolean;
  begin
    alias n : note_channel[p].entries[0]; c : port_core[p] do
      q := global_of(p, n.queue);
      if n.kind = NOTE_ENQ then
        if c.cells_pending[n.queue] = POOL_CELLS + PORT_CREDITS then
          error "more cells notified than the buffer holds";
        end;
        c.cells_pending[n.queue] := c.cells_pending[n.queue] + 1;
        if n.sop then
          c.packets_pending[n.queue] := c.packets_pending[n.queue] + 1;
        end;
        found := false;
        for i : 0..POOL_CELLS-1 do
          if !found & i < top_queue[q].count then
            if !top_queue[q].cells[i].notified then
              top_queue[q].cells[i].notified := true;
              found := true;
            end;
          end;
        end;
        if !found then
          error "notification for a cell that is not queued";
        end;
      end;
    end;
    pop_note(p);
  end;

  ruleset l : local_t do
    rule "port requests packet"
      port_core[p].link = LINK_UP
      & port_core[p].open.count < OPEN_REQUESTS
      & (FIX_SOP_REQUEST -> port_core[p].packets_pending[l] > 0)
      & (!FIX_SOP_REQUEST -> port_core[p].cells_pending[l] > open_on(p, l))
    ==>
    begin
      if FIX_SOP_REQUEST then
        port_core[p].packets_pending[l] := port_core[p].packets_pending[l] - 1;
      end;
      push_request(port_core[p].open, l);
      if top_requests[p].count = OPEN_REQUESTS then
        error "third request open";
      end;
      push_request(top_requests[p], l);
    end;
  end;

  rule "port receives cell"
    cell_channel[p].count > 0
  ==>
  var c : cell_t;
      l : local_t;
  begin
    c := cell_channel[p].entries[0];
    pop_cell(cell_channel[p]);
    l := local_of(c.queue);
    alias pc : port_core[p] do
      if port_of(c.queue) != p then
        error "cell delivered to the wrong port";
      end;
      if pc.open.count = 0 then
        error "cell arrives with no request open";
      end;
      if pc.open.entries[0] != l then
        error "cell arrives for a queue other than the oldest request";
      end;
      if pc.cells_pending[l] = 0 then
        error "cell arrives before its notification";
      end;
      pc.cells_pending[l] := pc.cells_pending[l] - 1;
      if c.eop then
        pop_request(pc.open);
      end;

      -- After a tool reset, cells up to the next packet start are
      -- discarded and their credits returned.
      if pc.flushing & c.index = 0 then
        pc.flushing := false;
      end;
      if pc.flushing then
        credit_channel[p] := credit_channel[p] + 1;
      else
        push_cell(pc.inbuf, c);
      end;
    end;
  end;

  rule "gearbox moves cell"
    port_core[p].link = LINK_UP
    & port_core[p].inbuf.count > 0
    & port_tool[p].fifo_count < FIFO_CELLS
  ==>
  begin
    port_tool[p].fifo[port_tool[p].fifo_count] := port_core[p].inbuf.entries[0];
    port_tool[p].fifo_count := port_tool[p].fifo_count + 1;
    pop_cell(port_core[p].inbuf);
    credit_channel[p] := credit_channel[p] + 1;
  end;

  rule "port asks for realignment"
    port_core[p].link = LINK_REQUEST
  ==>
  begin
    align_request[p] := true;
    port_core[p].link := LINK_WAIT;
  end;

  rule "port takes realignment ack"
    align_ack[p]
  ==>
  begin
    if port_core[p].link != LINK_WAIT then
      error "realignment ack not expected";
    end;
    align_ack[p] := false;
    port_core[p].link := LINK_UP;
  end;

end;

-- ----------------------------------------------------------------------
-- Top level
-- ----------------------------------------------------------------------

ruleset p : port_t do

  rule "top grants cell"
    top_requests[p].count > 0
    & credit[p] > 0
    & top_queue[global_of(p, top_requests[p].entries[0])].count > 0
    & top_queue[global_of(p, top_requests[p].entries[0])].cells[0].notified
  ==>
  var q : queue_t;
      c : cell_t;
  begin
    q := global_of(p, top_requests[p].entries[0]);
    c := top_queue[q].cells[0].cell;
    for i : 0..POOL_CELLS-2 do
      if top_queue[q].count > i + 1 then
        top_queue[q].cells[i] := top_queue[q].cells[i + 1];
      else
        undefine top_queue[q].cells[i];
      end;
    end;
    undefine top_queue[q].cells[POOL_CELLS-1];
    top_queue[q].count := top_queue[q].count - 1;
    free_cells := free_cells + 1;
    credit[p] := credit[p] - 1;
    push_cell(cell_channel[p], c);
    if c.eop then
      pop_request(top_requests[p]);
    end;
  end;

  rule "top takes credit"
    credit_channel[p] > 0
  ==>
  begin
    if credit[p] = PORT_CREDITS then
      error "credit above the input buffer";
    end;
    credit_channel[p] := credit_channel[p] - 1;
    credit[p] := credit[p] + 1;
  end;

end;

-- ----------------------------------------------------------------------
-- Tool side
-- ----------------------------------------------------------------------

ruleset p : port_t do

  rule "tool sends cell"
    port_tool[p].state = TOOL_RUN & port_tool[p].fifo_count > 0
  ==>
  var c : cell_t;
  begin
    c := port_tool[p].fifo[0];
    for i : 0..FIFO_CELLS-1 do
      if i + 1 < port_tool[p].fifo_count then
        port_tool[p].fifo[i] := port_tool[p].fifo[i + 1];
      else
        undefine port_tool[p].fifo[i];
      end;
    end;
    port_tool[p].fifo_count := port_tool[p].fifo_count - 1;
    deliver(p, c);
  end;

  -- closing beat: tkeep 0, tlast and tuser
  rule "tool closes frame"
    port_tool[p].state = TOOL_CLOSE
  ==>
  begin
    abort_frame(p);
    port_tool[p].state := TOOL_HOLD;
  end;

  -- The request is a level through a synchronizer. It waits while the
  -- closing beat is still pending, or the ack would reopen the FIFO first.
  rule "tool realigns"
    align_request[p] & port_tool[p].state != TOOL_CLOSE
  ==>
  begin
    if port_tool[p].state != TOOL_HOLD then
      error "realignment request not expected";
    end;
    align_request[p] := false;
    clear_fifo(p);
    port_tool[p].state := TOOL_RUN;
    align_ack[p] := true;
  end;

end;

-- ----------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------

-- The tool sides are outside the core reset. They see its assertion at
-- once, keep the frame open only to close it, and drop their FIFO.
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_top();
  for p : port_t do
    reset_port_core(p);
    clear_fifo(p);
    if FIX_FRAME_CLOSE & port_tool[p].in_frame then
      port_tool[p].state := TOOL_CLOSE;
    else
      port_tool[p].state := TOOL_HOLD;
    end;
  end;
end;

-- Clears both sides of the FIFO. The frame in progress is lost at once.
ruleset p : port_t do
  rule "tool reset"
    tool_resets_left > 0
  ==>
  begin
    tool_resets_left := tool_resets_left - 1;
    clear_fifo(p);
    abort_frame(p);
    port_tool[p].state := TOOL_HOLD;
    drop_link(p);
    if FIX_INBUF_FLUSH then
      port_core[p].flushing := true;
      while port_core[p].flushing & port_core[p].inbuf.count > 0 do
        if port_core[p].inbuf.entries[0].index = 0 then
          port_core[p].flushing := false;
        else
          pop_cell(port_core[p].inbuf);
          credit_channel[p] := credit_channel[p] + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------

-- Every other rule consumes a packet, a message or a reset, so every run
-- ends. Deadlock detection (stuck) then flags any end that is not drained.
rule "idle"
  drained()
==>
begin
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "top cells owned once"
  free_cells + queued_cells() = POOL_CELLS;

invariant "credits conserved"
  forall p : port_t do
    credit[p] + cell_channel[p].count + port_core[p].inbuf.count
      + credit_channel[p] = PORT_CREDITS
  end;

invariant "requests agree"
  forall p : port_t do
    top_requests[p].count <= port_core[p].open.count
  end;
