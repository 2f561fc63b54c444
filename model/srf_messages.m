-- Syenite-SRF slice entry protocol as messages between host, slice, arbiter and backend

const
  ENTRIES: 2;
  LINES: 2;
  TAGS: 2;
  INDICES: 2;
  SLOTS: 4;
  PENDING_DEPTH: 2;
  MAX_VERSION: 1;

  -- rule switches, each false in one broken variant
  REQUEUE_DEMANDED: true;
  PIN_HOLDS_ENTRY: true;
  INV_BOTH_PORTS: true;
  ACK_BEFORE_RETURN: true;

type
  Entry: scalarset(ENTRIES);
  Line: scalarset(LINES);
  Tag: scalarset(TAGS);
  Index: scalarset(INDICES);
  Version: 0..MAX_VERSION;
  Port: 0..1;

  EntryState: enum { Free, Queued, Outstanding, Staged };
  RequestKind: enum { Lookup, Prefetch };
  AckKind: enum { NoAck, Issued, Withdrawn };
  ReturnKind: enum { NoReturn, Hit, Miss, Data };
  ReadState: enum { ReadIdle, ReadWaiting, ReadBeat0, ReadDemand };
  DemandState: enum { DemandFree, DemandQueued, DemandReturned };
  WriteState: enum { WriteIdle, WriteInv, WriteAccepted };

  Beat: record
    line: Line;
    version: Version;
  end;

  EntryRecord: record
    state: EntryState;
    line: Line;
    kind: RequestKind;
    demanded: boolean;
    cancelled: boolean;
    pins: 0..TAGS;
    beat: array [0..1] of Beat;
  end;

  HostRead: record
    state: ReadState;
    line: Line;
    floor: Version;
    entry: Entry;
    index: Index;
    beat0: Beat;
  end;

  ArbiterSlot: record
    present: boolean;
    kind: RequestKind;
    urgent: boolean;
  end;

  BackendReturn: record
    kind: ReturnKind;
    line: Line;
    version: Version;
  end;

  DemandRecord: record
    state: DemandState;
    tag: Tag;
    line: Line;
    version: Version;
  end;

  WriteRecord: record
    state: WriteState;
    line: Line;
    port: Port;
    version: Version;
  end;

var
  -- slice
  entry: array [Entry] of EntryRecord;
  demand: array [Index] of DemandRecord;

  -- host
  read: array [Tag] of HostRead;
  write: WriteRecord;

  -- arbiter
  slot: array [Entry] of ArbiterSlot;
  ack: array [Entry] of AckKind;
  throttle: boolean;

  -- backend
  reply: array [Entry] of BackendReturn;
  version: array [Line] of Version;
  completed: array [Line] of Version;

-- helpers

function Live(e: Entry; l: Line): boolean;
begin
  return entry[e].state != Free & !entry[e].cancelled & entry[e].line = l;
end;

function WaitingReads(e: Entry): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if read[t].state = ReadWaiting & read[t].entry = e then n := n + 1; endif;
  endfor;
  return n;
end;

function PinnedReads(e: Entry): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if read[t].state = ReadBeat0
       & read[t].entry = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function PendingCount(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if read[t].state = ReadWaiting then n := n + 1; endif;
  endfor;
  return n;
end;

function SlotCount(): 0..ENTRIES + INDICES;
var n: 0..ENTRIES + INDICES;
begin
  n := 0;
  for e: Entry do
    if slot[e].present then n := n + 1; endif;
  endfor;
  for i: Index do
    if demand[i].state = DemandQueued then n := n + 1; endif;
  endfor;
  return n;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := Free;
end;

procedure Enqueue(e: Entry; k: RequestKind; u: boolean);
begin
  assert !slot[e].present "second request queued for one entry";
  assert SlotCount() < SLOTS "arbiter queue overflow";
  slot[e].present := true;
  slot[e].kind := k;
  slot[e].urgent := u;
end;

-- A cancelled staged entry is kept while a read holds a pin, because the
-- read still has a beat to take from its staging buffer.
procedure Cancel(e: Entry);
begin
  entry[e].cancelled := true;
  if entry[e].state = Staged & WaitingReads(e) = 0
     & (entry[e].pins = 0 | !PIN_HOLDS_ENTRY) then
    FreeEntry(e);
  endif;
end;

procedure Pin(t: Tag; e: Entry);
begin
  entry[e].pins := entry[e].pins + 1;
  read[t].entry := e;
  read[t].beat0 := entry[e].beat[0];
  read[t].state := ReadBeat0;
end;

procedure Respond(t: Tag; b0: Beat; b1: Beat);
begin
  assert b0.line = read[t].line & b1.line = read[t].line "line returned for another address";
  assert b0.version = b1.version "beats of one line from different versions";
  assert b0.version >= read[t].floor "stale data returned";
  undefine read[t];
  read[t].state := ReadIdle;
end;

-- host

ruleset l: Line; p: Port do
  rule "backend orders host write"
    write.state = WriteIdle & version[l] < MAX_VERSION
  ==>
  begin
    version[l] := version[l] + 1;
    write.line := l;
    write.port := p;
    write.version := version[l];
    if p = 0 | INV_BOTH_PORTS then
      write.state := WriteInv;
    else
      write.state := WriteAccepted;
    endif;
  end;
endruleset;

rule "write completes to host"
  write.state = WriteAccepted
==>
begin
  completed[write.line] := write.version;
  undefine write;
  write.state := WriteIdle;
end;

-- slice, M2S

ruleset l: Line do
  rule "slice takes MemSpecRd"
    !throttle & !exists e: Entry do Live(e, l) endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for e: Entry do
      if !found & entry[e].state = Free then
        found := true;
        entry[e].state := Queued;
        entry[e].line := l;
        entry[e].kind := Lookup;
        entry[e].demanded := false;
        entry[e].cancelled := false;
        entry[e].pins := 0;
        Enqueue(e, Lookup, false);
      endif;
    endfor;
  end;
endruleset;

ruleset t: Tag; l: Line do
  rule "slice takes MemRd"
    read[t].state = ReadIdle & PendingCount() < PENDING_DEPTH
  ==>
  var matched: boolean;
  var placed: boolean;
  begin
    read[t].line := l;
    read[t].floor := completed[l];
    matched := false;
    for e: Entry do
      if Live(e, read[t].line) then
        assert !matched "two live entries for one line";
        matched := true;
        read[t].entry := e;
        if entry[e].state = Staged then
          Pin(t, e);
        else
          read[t].state := ReadWaiting;
          if !entry[e].demanded then
            entry[e].demanded := true;
            if slot[e].present then slot[e].urgent := true; endif;
          endif;
        endif;
      endif;
    endfor;

    if !matched then
      placed := false;
      for i: Index do
        if !placed & demand[i].state = DemandFree then
          placed := true;
          assert SlotCount() < SLOTS "arbiter queue overflow";
          demand[i].state := DemandQueued;
          demand[i].tag := t;
          demand[i].line := read[t].line;
          read[t].index := i;
          read[t].state := ReadDemand;
        endif;
      endfor;
      assert placed "demand table full";
    endif;
  end;
endruleset;

-- slice, MemInv and cancels

rule "slice accepts MemInv"
  write.state = WriteInv
==>
begin
  for e: Entry do
    if Live(e, write.line) then Cancel(e); endif;
  endfor;
  write.state := WriteAccepted;
end;

ruleset e: Entry do
  rule "entry ages out"
    entry[e].state != Free & !entry[e].cancelled
  ==>
  begin
    Cancel(e);
  end;

  rule "throttle cancels staged entry"
    throttle & entry[e].state = Staged & !entry[e].cancelled
  ==>
  begin
    Cancel(e);
  end;
endruleset;

rule "throttle on"
  !throttle
==>
begin
  throttle := true;
end;

rule "throttle off"
  throttle
==>
begin
  throttle := false;
end;

-- arbiter

ruleset e: Entry; hit: boolean do
  rule "arbiter issues request"
    slot[e].present & (slot[e].urgent | !throttle)
    & (hit | slot[e].kind = Lookup)
  ==>
  begin
    assert ack[e] = NoAck & reply[e].kind = NoReturn
      "entry ID reused while a message is outstanding";
    reply[e].line := entry[e].line;
    if slot[e].kind = Lookup & !hit then
      reply[e].kind := Miss;
    else
      reply[e].kind := (slot[e].kind = Lookup ? Hit : Data);
      reply[e].version := version[entry[e].line];
    endif;
    ack[e] := Issued;
    undefine slot[e];
    slot[e].present := false;
  end;
endruleset;

ruleset e: Entry do
  rule "arbiter withdraws request"
    throttle & slot[e].present & !slot[e].urgent
  ==>
  begin
    assert ack[e] = NoAck "second acknowledgement for one request";
    ack[e] := Withdrawn;
    undefine slot[e];
    slot[e].present := false;
  end;

endruleset;

ruleset i: Index do
  rule "arbiter issues demand read"
    demand[i].state = DemandQueued
  ==>
  begin
    demand[i].version := version[demand[i].line];
    demand[i].state := DemandReturned;
  end;

  rule "demand data to host"
    demand[i].state = DemandReturned
  ==>
  var b: Beat;
  begin
    alias t: demand[i].tag do
      assert read[t].state = ReadDemand & read[t].index = i "demand return without its read";
      b.line := demand[i].line;
      b.version := demand[i].version;
      Respond(t, b, b);
    endalias;
    undefine demand[i];
    demand[i].state := DemandFree;
  end;
endruleset;

-- slice, acknowledgements and returns

ruleset e: Entry do
  rule "slice takes acknowledgement"
    ack[e] != NoAck
  ==>
  begin
    if entry[e].state != Queued then
      error "acknowledgement for an entry without a queued request";
    endif;
    if ack[e] = Issued then
      entry[e].state := Outstanding;
    elsif entry[e].demanded & REQUEUE_DEMANDED then
      Enqueue(e, entry[e].kind, true);
    else
      FreeEntry(e);
    endif;
    ack[e] := NoAck;
  end;

  -- A return is delivered only after the issued acknowledgement of its
  -- request. The RTL must keep the acknowledgement path shorter than the
  -- shortest backend latency to hold this.
  rule "slice takes return"
    reply[e].kind != NoReturn & (ack[e] = NoAck | !ACK_BEFORE_RETURN)
  ==>
  begin
    if entry[e].state != Outstanding then
      error "return for an entry without an outstanding request";
    endif;
    assert entry[e].line = reply[e].line "return for another line";

    if entry[e].cancelled & !entry[e].demanded then
      FreeEntry(e);
    elsif reply[e].kind = Miss then
      entry[e].state := Queued;
      entry[e].kind := Prefetch;
      Enqueue(e, Prefetch, entry[e].demanded);
    else
      entry[e].state := Staged;
      for b: 0..1 do
        entry[e].beat[b].line := reply[e].line;
        entry[e].beat[b].version := reply[e].version;
      endfor;
      for t: Tag do
        if read[t].state = ReadWaiting & read[t].entry = e then Pin(t, e); endif;
      endfor;
    endif;

    undefine reply[e];
    reply[e].kind := NoReturn;
  end;
endruleset;

-- slice, staged reads

ruleset t: Tag do
  rule "read beat 1 and send line"
    read[t].state = ReadBeat0
  ==>
  var e: Entry;
  begin
    e := read[t].entry;
    if entry[e].state != Staged then
      error "pinned entry left the staged state";
    endif;
    Respond(t, read[t].beat0, entry[e].beat[1]);
    entry[e].pins := entry[e].pins - 1;
    if entry[e].pins = 0 & WaitingReads(e) = 0 then
      FreeEntry(e);
    endif;
  end;
endruleset;

-- initial state

startstate
begin
  for e: Entry do
    FreeEntry(e);
    undefine slot[e];
    slot[e].present := false;
    ack[e] := NoAck;
    undefine reply[e];
    reply[e].kind := NoReturn;
  endfor;
  for i: Index do
    undefine demand[i];
    demand[i].state := DemandFree;
  endfor;
  for t: Tag do
    undefine read[t];
    read[t].state := ReadIdle;
  endfor;
  undefine write;
  write.state := WriteIdle;
  throttle := false;
  for l: Line do
    version[l] := 0;
    completed[l] := 0;
  endfor;
end;

-- properties

invariant "one live entry per line"
  forall l: Line do
    forall e: Entry do
      forall f: Entry do
        (Live(e, l) & Live(f, l)) -> e = f
      endforall
    endforall
  endforall;

invariant "free entry owns nothing"
  forall e: Entry do
    entry[e].state = Free ->
      (!slot[e].present & ack[e] = NoAck
       & reply[e].kind = NoReturn
       & forall t: Tag do
           (read[t].state = ReadWaiting | read[t].state = ReadBeat0) -> read[t].entry != e
         endforall)
  endforall;

invariant "waiting read has its entry"
  forall t: Tag do
    read[t].state = ReadWaiting ->
      (entry[read[t].entry].state != Free
       & entry[read[t].entry].state != Staged
       & entry[read[t].entry].demanded
       & entry[read[t].entry].line = read[t].line)
  endforall;

invariant "pin count matches pinned reads"
  forall e: Entry do
    entry[e].state != Free ->
      entry[e].pins = PinnedReads(e)
  endforall;

invariant "arbiter queue within its slots"
  SlotCount() <= SLOTS;

liveness "every MemRd is answered"
  forall t: Tag do read[t].state = ReadIdle endforall;
