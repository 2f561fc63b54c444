-- Syenite-SRF slice as a clocked pipeline, one rule firing per core_clk cycle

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
  SAME_CYCLE_MATCH: true;
  PIN_HOLDS_ENTRY: true;
  INV_BOTH_PORTS: true;

type
  Entry: scalarset(ENTRIES);
  Line: scalarset(LINES);
  Tag: scalarset(TAGS);
  Index: scalarset(INDICES);
  Version: 0..MAX_VERSION;
  Position: 0..PENDING_DEPTH - 1;

  EntryState: enum { Free, Queued, Outstanding, Staged };
  RequestKind: enum { Lookup, Prefetch };
  AckKind: enum { NoAck, Issued, Withdrawn };
  ReturnKind: enum { NoReturn, Hit, Miss, Data };
  ReadState: enum { ReadIdle, ReadWaiting, ReadPinned, ReadBeat0, ReadDemand };
  WriteState: enum { WriteIdle, WriteInv, WriteAccepted };

  InputKind: enum { NoInput, HintInput, ReadInput, WriteInput, OtherWriteInput,
                    ThrottleToggle, AgeOut };
  ArbiterAction: enum { ArbiterIdle, ArbiterIssue, ArbiterWithdraw };
  BackendAction: enum { BackendIdle, BackendHit, BackendMiss };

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

  BackendRequest: record
    present: boolean;
    kind: RequestKind;
    line: Line;
  end;

  ReturnBus: record
    kind: ReturnKind;
    entry: Entry;
    beat: 0..1;
    line: Line;
    version: Version;
  end;

  DemandRecord: record
    present: boolean;
    tag: Tag;
    line: Line;
  end;

  WriteRecord: record
    state: WriteState;
    line: Line;
    version: Version;
  end;

var
  -- slice tables
  entry: array [Entry] of EntryRecord;
  pending: array [Position] of record valid: boolean; tag: Tag; end;
  credits: 0..SLOTS;
  throttle: boolean;

  -- host
  read: array [Tag] of HostRead;
  write: WriteRecord;
  completed: array [Line] of Version;

  -- arbiter queue for this slice and its registers towards the slice
  slot: array [Entry] of ArbiterSlot;
  demand: array [Index] of DemandRecord;
  ack: array [Entry] of AckKind;
  credit_return: 0..INDICES + 1;
  promotion: array [Entry] of boolean;

  -- backend
  request: array [Entry] of BackendRequest;
  bus: ReturnBus;
  version: array [Line] of Version;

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
    if (read[t].state = ReadPinned | read[t].state = ReadBeat0)
       & read[t].entry = e then
      n := n + 1;
    endif;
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
    if demand[i].present then n := n + 1; endif;
  endfor;
  return n;
end;

function IdleTag(): boolean;
begin
  return exists t: Tag do read[t].state = ReadIdle endexists;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := Free;
end;

procedure SendRequest(e: Entry; k: RequestKind; u: boolean);
begin
  assert credits > 0 "request sent without a credit";
  assert !slot[e].present "second request queued for one entry";
  credits := credits - 1;
  slot[e].present := true;
  slot[e].kind := k;
  slot[e].urgent := u;
end;

procedure Cancel(e: Entry);
begin
  entry[e].cancelled := true;
  if entry[e].state = Staged & WaitingReads(e) = 0
     & (entry[e].pins = 0 | !PIN_HOLDS_ENTRY) then
    FreeEntry(e);
  endif;
end;

procedure Respond(t: Tag; b0: Beat; b1: Beat);
begin
  assert b0.line = read[t].line & b1.line = read[t].line "line returned for another address";
  assert b0.version = b1.version "beats of one line from different versions";
  assert b0.version >= read[t].floor "stale data returned";
  undefine read[t];
  read[t].state := ReadIdle;
end;

procedure PushPending(t: Tag);
var done: boolean;
begin
  done := false;
  for p: Position do
    if !done & !pending[p].valid then
      pending[p].valid := true;
      pending[p].tag := t;
      done := true;
    endif;
  endfor;
  assert done "pending-demand queue overflow";
end;

procedure PopPending(q: Position);
begin
  for p: Position do
    if p >= q & p < PENDING_DEPTH - 1 then
      pending[p] := pending[p + 1];
    endif;
  endfor;
  undefine pending[PENDING_DEPTH - 1];
  pending[PENDING_DEPTH - 1].valid := false;
end;

-- one clock cycle

ruleset k: InputKind; l: Line; x: Entry;
        a: ArbiterAction; ae: Entry;
        b: BackendAction; be: Entry do
  rule "cycle"
    -- An unused entry parameter is tied to the next one, which removes
    -- duplicate firings that reach the same state.
    (k = AgeOut | x = ae) & (a != ArbiterIdle | ae = be)

    -- host input
    &     (k != ReadInput | (IdleTag() & !pending[PENDING_DEPTH - 1].valid))
    & ((k != WriteInput & k != OtherWriteInput)
       | (write.state = WriteIdle & version[l] < MAX_VERSION))
    & (k != AgeOut | (entry[x].state != Free & !entry[x].cancelled))
    -- arbiter
    & (a != ArbiterIssue | (slot[ae].present & (slot[ae].urgent | !throttle)))
    & (a != ArbiterWithdraw | (throttle & slot[ae].present & !slot[ae].urgent))
    -- backend, which cannot start a return while beat 1 is still to come
    & (b = BackendIdle
       | (request[be].present & (b = BackendHit | request[be].kind = Lookup)
          & !(bus.kind != NoReturn & bus.kind != Miss & bus.beat = 0)))
  ==>
  var ack_in: array [Entry] of AckKind;
  var bus_in: ReturnBus;
  var credit_in: 0..INDICES + 1;
  var db: Beat;
  var promotion_in: array [Entry] of boolean;
  var write_in: WriteRecord;
  var demanded_in: array [Entry] of boolean;
  var staged_in: array [Entry] of boolean;
  var served: array [Entry] of boolean;
  var matched: boolean;
  var placed: boolean;
  var t: Tag;
  var e: Entry;
  var q: Position;
  var found: boolean;
  begin
    -- registers as they stand at the clock edge
    ack_in := ack;
    bus_in := bus;
    credit_in := credit_return;
    promotion_in := promotion;
    write_in := write;
    for f: Entry do
      demanded_in[f] := entry[f].state != Free & entry[f].demanded;
      staged_in[f] := entry[f].state = Staged;
      served[f] := false;
      ack[f] := NoAck;
      promotion[f] := false;
    endfor;
    credit_return := 0;

    -- backend return bus
    if bus_in.kind != NoReturn & bus_in.kind != Miss & bus_in.beat = 0 then
      bus.beat := 1;
    elsif b != BackendIdle then
      bus.entry := be;
      bus.beat := 0;
      bus.line := request[be].line;
      if b = BackendMiss then
        bus.kind := Miss;
        undefine bus.version;
      else
        bus.kind := (request[be].kind = Lookup ? Hit : Data);
        bus.version := version[request[be].line];
      endif;
      undefine request[be];
      request[be].present := false;
    else
      undefine bus;
      bus.kind := NoReturn;
    endif;

    -- arbiter
    if a = ArbiterIssue then
      assert !request[ae].present "entry ID reused while a request is outstanding";
      request[ae].present := true;
      request[ae].kind := slot[ae].kind;
      request[ae].line := entry[ae].line;
      ack[ae] := Issued;
    elsif a = ArbiterWithdraw then
      ack[ae] := Withdrawn;
    endif;
    if a != ArbiterIdle then
      undefine slot[ae];
      slot[ae].present := false;
      credit_return := 1;
    endif;

    -- A promotion that arrives in the cycle of a withdrawal finds no request.
    for f: Entry do
      if promotion_in[f] & slot[f].present then slot[f].urgent := true; endif;
    endfor;

    -- demand reads leave at once and return straight to the host
    for i: Index do
      if demand[i].present then
        t := demand[i].tag;
        assert read[t].state = ReadDemand & read[t].index = i "demand return without its read";
        db.line := demand[i].line;
        db.version := version[demand[i].line];
        Respond(t, db, db);
        undefine demand[i];
        demand[i].present := false;
        credit_return := credit_return + 1;
      endif;
    endfor;

    -- staged reads take one beat a cycle
    for u: Tag do
      if read[u].state = ReadPinned | read[u].state = ReadBeat0 then
        e := read[u].entry;
        if entry[e].state != Staged then
          error "entry freed under a pinned read";
        endif;
        if read[u].state = ReadPinned then
          read[u].beat0 := entry[e].beat[0];
          read[u].state := ReadBeat0;
        else
          Respond(u, read[u].beat0, entry[e].beat[1]);
          entry[e].pins := entry[e].pins - 1;
          served[e] := true;
        endif;
      endif;
    endfor;

    -- A credit is usable in the cycle it returns, because a demand index or an
    -- entry can be reused in that same cycle.
    credits := credits + credit_in;

    -- cancels take effect before this cycle's match
    if write_in.state = WriteInv then
      for f: Entry do
        if Live(f, write_in.line) then Cancel(f); endif;
      endfor;
      write.state := WriteAccepted;
    endif;
    if k = AgeOut then
      Cancel(x);
    endif;
    if throttle then
      for f: Entry do
        if entry[f].state = Staged & !entry[f].cancelled then Cancel(f); endif;
      endfor;
    endif;

    -- M2S request
    if k = HintInput & !throttle & !exists f: Entry do Live(f, l) endexists then
      found := false;
      for f: Entry do
        if !found & entry[f].state = Free then
          found := true;
          entry[f].state := Queued;
          entry[f].line := l;
          entry[f].kind := Lookup;
          entry[f].demanded := false;
          entry[f].cancelled := false;
          entry[f].pins := 0;
          SendRequest(f, Lookup, false);
        endif;
      endfor;
    endif;

    if k = ReadInput then
      found := false;
      for u: Tag do
        if !found & read[u].state = ReadIdle then
          found := true;
          t := u;
        endif;
      endfor;
      read[t].line := l;
      read[t].floor := completed[l];
      matched := false;
      for f: Entry do
        if Live(f, l) then
          assert !matched "two live entries for one line";
          matched := true;
          read[t].entry := f;
          if entry[f].state = Staged then
            entry[f].pins := entry[f].pins + 1;
            read[t].state := ReadPinned;
          else
            read[t].state := ReadWaiting;
            PushPending(t);
            if !entry[f].demanded then
              entry[f].demanded := true;
              promotion[f] := true;
            endif;
          endif;
        endif;
      endfor;
      if !matched then
        placed := false;
        for i: Index do
          if !placed & !demand[i].present then
            placed := true;
            assert credits > 0 "request sent without a credit";
            credits := credits - 1;
            demand[i].present := true;
            demand[i].tag := t;
            demand[i].line := l;
            read[t].index := i;
            read[t].state := ReadDemand;
          endif;
        endfor;
        assert placed "demand table full";
      endif;
    endif;

    -- host writes, ordered by the backend at once
    if k = WriteInput | k = OtherWriteInput then
      version[l] := version[l] + 1;
      write.line := l;
      write.version := version[l];
      if k = WriteInput | INV_BOTH_PORTS then
        write.state := WriteInv;
      else
        write.state := WriteAccepted;
      endif;
    endif;

    -- acknowledgements
    for f: Entry do
      if ack_in[f] != NoAck then
        if entry[f].state != Queued then
          error "acknowledgement for an entry without a queued request";
        endif;
        if ack_in[f] = Issued then
          entry[f].state := Outstanding;
        elsif REQUEUE_DEMANDED
              & (demanded_in[f] | (SAME_CYCLE_MATCH & entry[f].demanded)) then
          SendRequest(f, entry[f].kind, true);
        else
          FreeEntry(f);
        endif;
      endif;
    endfor;

    -- return bus into the staging buffer
    if bus_in.kind != NoReturn then
      e := bus_in.entry;
      if entry[e].state != Outstanding then
        error "return for an entry without an outstanding request";
      endif;
      assert entry[e].line = bus_in.line "return for another line";
      if bus_in.kind = Miss then
        if entry[e].cancelled & !entry[e].demanded then
          FreeEntry(e);
        else
          entry[e].state := Queued;
          entry[e].kind := Prefetch;
          SendRequest(e, Prefetch, entry[e].demanded);
        endif;
      elsif entry[e].cancelled & !entry[e].demanded then
        if bus_in.beat = 1 then FreeEntry(e); endif;
      else
        entry[e].beat[bus_in.beat].line := bus_in.line;
        entry[e].beat[bus_in.beat].version := bus_in.version;
        if bus_in.beat = 1 then entry[e].state := Staged; endif;
      endif;
    endif;

    -- oldest waiting read whose line was staged by the last edge
    found := false;
    for p: Position do
      if !found & pending[p].valid then
        t := pending[p].tag;
        e := read[t].entry;
        if staged_in[e] & entry[e].state = Staged then
          found := true;
          q := p;
          entry[e].pins := entry[e].pins + 1;
          read[t].state := ReadPinned;
        endif;
      endif;
    endfor;
    if found then PopPending(q); endif;

    -- free entries whose last read has gone
    for f: Entry do
      if served[f] & entry[f].state = Staged & entry[f].pins = 0
         & WaitingReads(f) = 0 then
        FreeEntry(f);
      endif;
    endfor;

    -- write completion and throttle
    if write_in.state = WriteAccepted then
      completed[write_in.line] := write_in.version;
      undefine write;
      write.state := WriteIdle;
    endif;
    if k = ThrottleToggle then throttle := !throttle; endif;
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
    promotion[e] := false;
    undefine request[e];
    request[e].present := false;
  endfor;
  for i: Index do
    undefine demand[i];
    demand[i].present := false;
  endfor;
  for p: Position do
    undefine pending[p];
    pending[p].valid := false;
  endfor;
  for t: Tag do
    undefine read[t];
    read[t].state := ReadIdle;
  endfor;
  undefine bus;
  bus.kind := NoReturn;
  undefine write;
  write.state := WriteIdle;
  credits := SLOTS;
  credit_return := 0;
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
      (!slot[e].present & ack[e] = NoAck & !request[e].present
       & !(bus.kind != NoReturn & bus.entry = e)
       & forall t: Tag do
           read[t].state = ReadIdle | read[t].state = ReadDemand
           | read[t].entry != e
         endforall)
  endforall;

invariant "waiting read has its entry"
  forall t: Tag do
    read[t].state = ReadWaiting ->
      (entry[read[t].entry].state != Free
       & entry[read[t].entry].demanded
       & entry[read[t].entry].line = read[t].line)
  endforall;

invariant "pending queue holds the waiting reads"
  forall t: Tag do
    (read[t].state = ReadWaiting) =
      (exists p: Position do pending[p].valid & pending[p].tag = t endexists)
  endforall;

invariant "pin count matches pinned reads"
  forall e: Entry do
    entry[e].state != Free -> entry[e].pins = PinnedReads(e)
  endforall;

invariant "credits balance the arbiter queue"
  credits + SlotCount() + credit_return = SLOTS;

liveness "every MemRd is answered"
  forall t: Tag do read[t].state = ReadIdle endforall;
