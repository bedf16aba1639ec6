-- SIZES AND OPTIONS
const
  WINDOW: 2;             -- slots of the flow, group = seq[0]
  MODULUS: 8;
  WRITES: 3;
  PORTS: 2;
  WORDS: 4;              -- 128-bit words per write
  TOP_RECHECK: true;     -- window check at the claim
  HEAD_BYPASS: true;     -- claim sees a head advance of the same cycle

-- TYPES
type
  Seq: 0 .. WRITES - 1;
  Count: 0 .. WRITES;
  Distance: 0 .. MODULUS - 1;
  Slot: 0 .. WINDOW - 1;
  Port: 0 .. PORTS - 1;
  Word: 0 .. WORDS - 1;

  WordKind: enum { DataWord, AbortWord };

  -- bank-side crossbar register of one port
  Register: record
    full: boolean;
    kind: WordKind;
    word: Word;
    seq: Seq;              -- header sequence, sop only
    good: boolean;         -- CRC verdict, eop only
  end;

  -- what the partition sends next
  Source: record
    open: boolean;
    next: Word;
    seq: Seq;              -- ghost, sequence of the open write
  end;

  WriteMode: enum { Idle, Writing, Discarding };

  TopPort: record
    mode: WriteMode;
    slot: Slot;
    seq: Seq;              -- ghost, sequence of the write being discarded or written
  end;

  Read: record
    active: boolean;
    slot: Slot;
    seq: Seq;
  end;

-- STATE
var
  head: Count;
  claimed: array [Slot] of boolean;
  valid: array [Slot] of boolean;
  owner: array [Slot] of Port;                       -- ghost
  bank: array [Slot] of array [Word] of Seq;         -- data tag per word
  crossbar: array [Port] of Register;
  source: array [Port] of Source;
  top_port: array [Port] of TopPort;
  read_first: Read;                                  -- words 0 and 1
  read_second: Read;                                 -- words 2 and 3

-- WINDOW ARITHMETIC
function distance(s: Seq; h: Count): Distance;
begin
  return (s % MODULUS + MODULUS - h % MODULUS) % MODULUS;
end;

function group(x: Slot): 0 .. 1;
begin
  return x % 2;
end;

function legal_offer(p: Port; offer: 0 .. WRITES + 3): boolean;
begin
  if offer = 0 then
    return true;
  elsif source[p].open then
    return offer = 1 | offer = 3 | (offer = 2 & source[p].next = WORDS - 1);
  else
    return offer >= 4 & offer - 4 < head + WINDOW;
  end;
end;

-- RESET
startstate
begin
  head := 0;
  for x: Slot do
    claimed[x] := false;
    valid[x] := false;
    undefine owner[x];
    undefine bank[x];
  end;
  for p: Port do
    crossbar[p].full := false;
    undefine crossbar[p].kind;
    undefine crossbar[p].word;
    undefine crossbar[p].seq;
    undefine crossbar[p].good;
    source[p].open := false;
    undefine source[p].next;
    undefine source[p].seq;
    top_port[p].mode := Idle;
    undefine top_port[p].slot;
    undefine top_port[p].seq;
  end;
  read_first.active := false;
  undefine read_first.slot;
  undefine read_first.seq;
  read_second.active := false;
  undefine read_second.slot;
  undefine read_second.seq;
end;

-- ONE CORE CYCLE
-- Every table is read at the start of the cycle and written at its end.
-- The choices are what each partition offers next (0 nothing, 1 next word
-- with a good CRC at eop, 2 eop with a bad CRC, 3 abort, 4 + s a sop of
-- sequence s), which port wins a bank that both want, and whether the head
-- scan may pick (delivery backpressure or pick_enable can stop it).
ruleset offer0: 0 .. WRITES + 3; offer1: 0 .. WRITES + 3;
        winner: Port; pick_allowed: boolean do
rule "core cycle"
  legal_offer(0, offer0) & legal_offer(1, offer1)
==>
var
  next_head: Count;
  next_claimed: array [Slot] of boolean;
  next_valid: array [Slot] of boolean;
  claim_head: Count;
  bank_busy: array [0 .. 1] of array [Word] of boolean;
  wants: array [Port] of boolean;
  bank_group: array [Port] of 0 .. 1;
  bank_word: array [Port] of Word;
  taken: array [Port] of boolean;
  freed: array [Slot] of boolean;
  dropped: array [Slot] of boolean;
  pick: boolean;
  x: Slot;
  s: Seq;
  d: Distance;
  offer: 0 .. WRITES + 3;
  r: Register;
begin
  next_head := head;
  next_claimed := claimed;
  next_valid := valid;
  for y: Slot do
    freed[y] := false;
    dropped[y] := false;
  end;
  for g: 0 .. 1 do
    for w: Word do
      bank_busy[g][w] := false;
    end;
  end;

  -- DELIVERY READS
  if read_first.active then
    x := read_first.slot;
    for w: 0 .. 1 do
      if bank[x][w] != read_first.seq then
        error "delivery reads a word of another write";
      end;
      undefine bank[x][w];
      bank_busy[group(x)][w] := true;
    end;
  end;
  if read_second.active then
    x := read_second.slot;
    for w: 2 .. 3 do
      if bank[x][w] != read_second.seq then
        error "delivery reads a word of another write";
      end;
      undefine bank[x][w];
      bank_busy[group(x)][w] := true;
    end;
  end;

  -- HEAD SCAN
  -- One pick per two cycles, because each write takes two delivery beats.
  x := head % WINDOW;
  pick := pick_allowed & !read_first.active & head < WRITES & valid[x];
  if pick then
    next_head := head + 1;
    next_claimed[x] := false;
    next_valid[x] := false;
  end;
  claim_head := (HEAD_BYPASS & pick) ? next_head : head;

  -- BANK REQUESTS
  for p: Port do
    wants[p] := false;
    undefine bank_group[p];
    undefine bank_word[p];
    if crossbar[p].full & crossbar[p].kind = DataWord then
      if crossbar[p].word = 0 then
        wants[p] := true;
        bank_group[p] := group(crossbar[p].seq % WINDOW);
        bank_word[p] := 0;
      elsif top_port[p].mode = Writing then
        wants[p] := true;
        bank_group[p] := group(top_port[p].slot);
        bank_word[p] := crossbar[p].word;
      end;
    end;
  end;

  cover "two sops meet on one slot"
    crossbar[0].full & crossbar[1].full
    & crossbar[0].kind = DataWord & crossbar[1].kind = DataWord
    & crossbar[0].word = 0 & crossbar[1].word = 0
    & crossbar[0].seq % WINDOW = crossbar[1].seq % WINDOW;

  -- BANK ARBITRATION
  for p: Port do
    taken[p] := false;
    if crossbar[p].full then
      if !wants[p] then
        taken[p] := true;
      elsif !bank_busy[bank_group[p]][bank_word[p]] then
        taken[p] := true;
        for o: Port do
          if o != p & wants[o]
             & bank_group[o] = bank_group[p] & bank_word[o] = bank_word[p]
             & !bank_busy[bank_group[o]][bank_word[o]]
             & o = winner then
            taken[p] := false;
          end;
        end;
      end;
    end;
  end;

  -- CLAIM, WORD WRITES, EOP AND ABORT
  for p: Port do
    if taken[p] then
      r := crossbar[p];
      if r.kind = AbortWord then
        if top_port[p].mode = Idle then
          error "abort with no write open at the top";
        end;
        if top_port[p].mode = Writing then
          x := top_port[p].slot;
          next_claimed[x] := false;
          freed[x] := true;
          undefine owner[x];
        end;
        top_port[p].mode := Idle;
        undefine top_port[p].slot;
        undefine top_port[p].seq;

      elsif r.word = 0 then
        if top_port[p].mode != Idle then
          error "sop while the port has a write open at the top";
        end;
        s := r.seq;
        x := s % WINDOW;
        d := distance(s, claim_head);
        top_port[p].seq := s;
        cover "late copy meets the pick of its own write" pick & s = head;
        if TOP_RECHECK & d >= WINDOW then
          if d < MODULUS / 2 then
            error "top finds a copy ahead of its window";
          end;
          top_port[p].mode := Discarding;
          dropped[x] := true;
        elsif claimed[x] | valid[x] then
          top_port[p].mode := Discarding;
          dropped[x] := true;
        else
          cover "slot claimed again right after its pick" read_second.active & read_second.slot = x;
          if next_claimed[x] then
            error "two claims of one slot in one cycle";
          end;
          next_claimed[x] := true;
          owner[x] := p;
          bank[x][0] := s;
          top_port[p].mode := Writing;
          top_port[p].slot := x;
        end;

      else
        if top_port[p].mode = Idle then
          error "word with no write open at the top";
        end;
        if top_port[p].mode = Writing then
          x := top_port[p].slot;
          if !claimed[x] | owner[x] != p then
            error "port writes a slot that it does not own";
          end;
          bank[x][r.word] := top_port[p].seq;
          if r.word = WORDS - 1 then
            if r.good then
              next_valid[x] := true;
            else
              next_claimed[x] := false;
              freed[x] := true;
              undefine owner[x];
            end;
          end;
        end;
        if r.word = WORDS - 1 then
          top_port[p].mode := Idle;
          undefine top_port[p].slot;
          undefine top_port[p].seq;
        end;
      end;
      crossbar[p].full := false;
      undefine crossbar[p].kind;
      undefine crossbar[p].word;
      undefine crossbar[p].seq;
      undefine crossbar[p].good;
    end;
  end;

  -- PARTITION OFFERS
  -- A sop may carry any sequence below head + WINDOW, which is the most a
  -- filter with a current head copy lets through. Older sequences stand for
  -- copies that passed a filter long ago.
  for p: Port do
    offer := (p = 0) ? offer0 : offer1;
    if !crossbar[p].full & offer != 0 then
      crossbar[p].full := true;
      if offer = 3 then
        crossbar[p].kind := AbortWord;
        source[p].open := false;
        undefine source[p].next;
        undefine source[p].seq;
      elsif offer >= 4 then
        crossbar[p].kind := DataWord;
        crossbar[p].word := 0;
        crossbar[p].seq := offer - 4;
        source[p].open := true;
        source[p].next := 1;
        source[p].seq := offer - 4;
      else
        crossbar[p].kind := DataWord;
        crossbar[p].word := source[p].next;
        if source[p].next = WORDS - 1 then
          crossbar[p].good := (offer = 1);
          source[p].open := false;
          undefine source[p].next;
          undefine source[p].seq;
        else
          source[p].next := source[p].next + 1;
        end;
      end;
    end;
  end;

  -- READ PIPELINE
  read_second := read_first;
  if pick then
    read_first.active := true;
    read_first.slot := head % WINDOW;
    read_first.seq := head;
    undefine owner[head % WINDOW];
  else
    read_first.active := false;
    undefine read_first.slot;
    undefine read_first.seq;
  end;

  cover "sop dropped in the cycle its slot is freed"
    exists y: Slot do freed[y] & dropped[y] end;

  -- TABLE UPDATE
  head := next_head;
  claimed := next_claimed;
  valid := next_valid;
end;
end;

-- INVARIANTS
invariant "valid slot is claimed"
  forall x: Slot do valid[x] -> claimed[x] end;

invariant "claimed slot has exactly one writer or holds a complete write"
  forall x: Slot do
    (claimed[x] & !valid[x]) ->
      (top_port[owner[x]].mode = Writing
       & top_port[owner[x]].slot = x
       & forall p: Port do
           (top_port[p].mode = Writing & top_port[p].slot = x) -> p = owner[x]
         end)
  end;

invariant "valid data lies inside the window and belongs to its slot"
  forall x: Slot do
    valid[x] ->
      (forall w: Word do
         bank[x][w] >= head & bank[x][w] < head + WINDOW & bank[x][w] % WINDOW = x
       end)
  end;

liveness "every write is delivered"
  head = WRITES & !read_first.active & !read_second.active;
