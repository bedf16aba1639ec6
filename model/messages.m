-- SIZES AND OPTIONS
const
  WINDOW: 2;             -- writes held per flow
  MODULUS: 8;            -- sequence numbers on the wire
  WRITES: 3;             -- sequence numbers 0 .. WRITES-1 are sent
  PORTS: 2;
  SENDERS: 2;
  LINK_DEPTH: 1;         -- copies in flight on one link
  FIFO_DEPTH: 1;         -- ingress FIFO entries per port
  TOP_RECHECK: true;     -- window check at the claim
  ACK_WAITS: true;       -- ack waits for the broadcast at every port

-- TYPES
type
  Seq: 0 .. WRITES - 1;
  Count: 0 .. WRITES;
  Distance: 0 .. MODULUS - 1;
  Slot: 0 .. WINDOW - 1;
  Port: 0 .. PORTS - 1;
  Sender: 0 .. SENDERS - 1;

  Copy: record
    seq: Seq;
    good: boolean;
  end;

  Link: record
    count: 0 .. LINK_DEPTH;
    entry: array [0 .. LINK_DEPTH - 1] of Copy;
  end;

  EntryKind: enum { SopEntry, EopEntry, AbortEntry };

  Entry: record
    kind: EntryKind;
    seq: Seq;              -- sop only
    good: boolean;         -- eop only
  end;

  Fifo: record
    count: 0 .. FIFO_DEPTH;
    entry: array [0 .. FIFO_DEPTH - 1] of Entry;
  end;

  PortState: record
    head_copy: Count;
    open: boolean;         -- sop in the FIFO, eop or abort still to come
    good: boolean;         -- CRC verdict of the open write
  end;

  SlotKind: enum { Free, Claimed, Held };

  SlotState: record
    kind: SlotKind;
    tag: Seq;              -- sequence the stored data belongs to
    owner: Port;           -- claiming port while Claimed
  end;

  WriteMode: enum { Idle, Writing, Discarding };

  TopPort: record
    mode: WriteMode;
    slot: Slot;            -- while Writing
  end;

  SenderState: record
    acked: Count;          -- every sequence below this is known acked
    ack_wire: Count;       -- newest ack in flight to this sender
    ack_pending: boolean;
  end;

-- STATE
var
  sender: array [Sender] of SenderState;
  link: array [Port] of Link;
  fifo: array [Port] of Fifo;
  port: array [Port] of PortState;
  top_port: array [Port] of TopPort;
  slot: array [Slot] of SlotState;
  head: Count;
  acks_sent: Count;

-- WINDOW ARITHMETIC
function distance(s: Seq; h: Count): Distance;
begin
  return (s % MODULUS + MODULUS - h % MODULUS) % MODULUS;
end;

function in_window(s: Seq; h: Count): boolean;
begin
  return distance(s, h) < WINDOW;
end;

function duplicate(s: Seq; h: Count): boolean;
begin
  return distance(s, h) >= MODULUS / 2;
end;

-- QUEUE HELPERS
procedure fifo_push(var f: Fifo; e: Entry);
begin
  assert f.count < FIFO_DEPTH "ingress FIFO overflow";
  f.entry[f.count] := e;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: Fifo);
var i: 0 .. FIFO_DEPTH;
begin
  i := 1;
  while i < f.count do
    f.entry[i - 1] := f.entry[i];
    i := i + 1;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure link_pop(var l: Link);
var i: 0 .. LINK_DEPTH;
begin
  i := 1;
  while i < l.count do
    l.entry[i - 1] := l.entry[i];
    i := i + 1;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure free_slot(x: Slot);
begin
  slot[x].kind := Free;
  undefine slot[x].tag;
  undefine slot[x].owner;
end;

-- RESET
startstate
begin
  for q: Sender do
    sender[q].acked := 0;
    sender[q].ack_pending := false;
    undefine sender[q].ack_wire;
  end;
  for p: Port do
    link[p].count := 0;
    undefine link[p].entry;
    fifo[p].count := 0;
    undefine fifo[p].entry;
    port[p].head_copy := 0;
    port[p].open := false;
    undefine port[p].good;
    top_port[p].mode := Idle;
    undefine top_port[p].slot;
  end;
  for x: Slot do
    free_slot(x);
  end;
  head := 0;
  acks_sent := 0;
end;

-- SENDERS
-- A sender may send any unacked sequence inside its own window, as often as
-- it likes and on either link, with a good or a corrupted CRC.
ruleset q: Sender; p: Port; s: Seq; good: boolean do
  rule "send copy"
    link[p].count < LINK_DEPTH
    & s >= sender[q].acked
    & s < sender[q].acked + WINDOW
  ==>
  begin
    link[p].entry[link[p].count].seq := s;
    link[p].entry[link[p].count].good := good;
    link[p].count := link[p].count + 1;
  end;
end;

ruleset q: Sender do
  rule "ack reaches sender"
    sender[q].ack_pending
  ==>
  begin
    if sender[q].ack_wire > sender[q].acked then
      sender[q].acked := sender[q].ack_wire;
    end;
    sender[q].ack_pending := false;
    undefine sender[q].ack_wire;
  end;
end;

-- PORT FILTER
ruleset p: Port do
  rule "filter beat 0"
    link[p].count > 0
    & !port[p].open
    & fifo[p].count < FIFO_DEPTH
  ==>
  var c: Copy;
      e: Entry;
  begin
    c := link[p].entry[0];
    link_pop(link[p]);
    if in_window(c.seq, port[p].head_copy) then
      e.kind := SopEntry;
      e.seq := c.seq;
      undefine e.good;
      fifo_push(fifo[p], e);
      port[p].open := true;
      port[p].good := c.good;
    elsif !duplicate(c.seq, port[p].head_copy) then
      error "port filter finds a copy ahead of its window";
    end;
  end;

  rule "eop into FIFO"
    port[p].open
    & fifo[p].count < FIFO_DEPTH
  ==>
  var e: Entry;
  begin
    e.kind := EopEntry;
    undefine e.seq;
    e.good := port[p].good;
    fifo_push(fifo[p], e);
    port[p].open := false;
    undefine port[p].good;
  end;

  -- Link protocol error or write-side reset after the sop word went in
  rule "abort into FIFO"
    port[p].open
    & fifo[p].count < FIFO_DEPTH
  ==>
  var e: Entry;
  begin
    e.kind := AbortEntry;
    undefine e.seq;
    undefine e.good;
    fifo_push(fifo[p], e);
    port[p].open := false;
    undefine port[p].good;
  end;

  -- Head broadcasts arrive in order, each after its own delay
  rule "head broadcast lands"
    port[p].head_copy < head
  ==>
  begin
    port[p].head_copy := port[p].head_copy + 1;
  end;
end;

-- TOP CLAIM AND COMPLETION
ruleset p: Port do
  rule "top takes FIFO entry"
    fifo[p].count > 0
  ==>
  var e: Entry;
      x: Slot;
  begin
    e := fifo[p].entry[0];
    fifo_pop(fifo[p]);

    switch e.kind
    case SopEntry:
      if top_port[p].mode != Idle then
        error "sop while the port has a write open at the top";
      end;
      x := e.seq % WINDOW;
      if TOP_RECHECK & !in_window(e.seq, head) then
        if !duplicate(e.seq, head) then
          error "top finds a copy ahead of its window";
        end;
        cover "late copy dropped by the top" true;
        top_port[p].mode := Discarding;
      elsif slot[x].kind != Free then
        cover "copy dropped as a held duplicate" true;
        top_port[p].mode := Discarding;
      else
        slot[x].kind := Claimed;
        slot[x].tag := e.seq;
        slot[x].owner := p;
        top_port[p].mode := Writing;
        top_port[p].slot := x;
      end;

    case EopEntry, AbortEntry:
      if top_port[p].mode = Idle then
        error "eop or abort with no write open at the top";
      end;
      if top_port[p].mode = Writing then
        x := top_port[p].slot;
        if slot[x].kind != Claimed | slot[x].owner != p then
          error "completing port does not own its slot";
        end;
        if e.kind = EopEntry & e.good then
          slot[x].kind := Held;
          undefine slot[x].owner;
        else
          cover "claimer fails while another port discards a copy"
            exists o: Port do o != p & top_port[o].mode = Discarding end;
          free_slot(x);
        end;
      end;
      top_port[p].mode := Idle;
      undefine top_port[p].slot;
    end;
  end;
end;

-- HEAD SCAN
rule "pick head write"
  head < WRITES
  & slot[head % WINDOW].kind = Held
==>
begin
  if slot[head % WINDOW].tag != head then
    error "delivered data belongs to another sequence";
  end;
  free_slot(head % WINDOW);
  head := head + 1;
end;

-- ACKS
rule "ack leaves"
  acks_sent < head
  & (!ACK_WAITS | forall p: Port do port[p].head_copy > acks_sent end)
==>
begin
  acks_sent := acks_sent + 1;
  for q: Sender do
    sender[q].ack_wire := acks_sent;
    sender[q].ack_pending := true;
  end;
end;

-- INVARIANTS
invariant "acked writes are delivered"
  acks_sent <= head;

invariant "no sender is ahead of a port head copy"
  forall q: Sender do
    forall p: Port do
      sender[q].acked <= port[p].head_copy
    end
  end;

invariant "claimed slot has exactly one writer"
  forall x: Slot do
    slot[x].kind = Claimed ->
      (top_port[slot[x].owner].mode = Writing
       & top_port[slot[x].owner].slot = x
       & forall p: Port do
           (top_port[p].mode = Writing & top_port[p].slot = x) -> p = slot[x].owner
         end)
  end;

invariant "held data lies inside the window"
  forall x: Slot do
    slot[x].kind = Held ->
      (slot[x].tag >= head & slot[x].tag < head + WINDOW)
  end;

liveness "every write is delivered and acked"
  head = WRITES
  & acks_sent = WRITES
  & forall q: Sender do sender[q].acked = WRITES end;
