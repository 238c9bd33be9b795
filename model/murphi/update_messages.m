const
  WORDS: 2;
  DEPTH: 2;
  PIPE: 2;
  WRITES: 1;
  FLIPS: 1;
  PASSES: 1;
  FAULT: 0;

type
  Word: 0..WORDS-1;
  Syndrome: 0..1;
  Positions: 0..3;
  Age: 0..3;
  WindowAge: -1..3;
  Slot: 0..3;
  Bank: 0..1;
  Epoch: 0..1;
  Kind: enum { PhaseA, PhaseB };
  Owner: enum { Ingress, Reader, Updater };
  Set: array [Word] of Syndrome;
  Memory: array [Slot] of Set;

  Decode: record
    slot: Slot;
    age: Age;
    word: Word;
    syndrome: Syndrome;
    epoch: Epoch;
  end;

  WriteBack: record
    slot: Slot;
    word: Word;
    epoch: Epoch;
  end;

  Entry: record
    age: Age;
    word: Word;
    positions: Positions;
    epoch: Epoch;
  end;

  Access: record
    slot: Slot;
    word: Word;
    data: Syndrome;
    epoch: Epoch;
    last: boolean;
  end;

var
  memory: Memory;
  expected: Memory;
  owner: array [Bank] of Owner;

  newest: Slot;
  unretired: array [WindowAge] of boolean;

  scheduler: record
    state: enum { Idle, Issuing, Draining };
    kind: Kind;
    made: 0..2*PASSES;
    epoch: Epoch;
    inflight: 0..PIPE+WRITES;
    queued: 0..DEPTH;
  end;

  start: record
    full: boolean;
    kind: Kind;
  end;
  issued: boolean;

  issue: record
    busy: boolean;
    kind: Kind;
    index: 0..2*WORDS;
    credit: 0..DEPTH;
  end;
  hazard: boolean;

  pipe: array [0..PIPE-1] of Decode;
  piped: 0..PIPE;
  writes: array [0..WRITES-1] of WriteBack;
  written: 0..WRITES;
  flips: 0..FLIPS;

  queue: array [0..DEPTH-1] of Entry;
  reading: 0..DEPTH;
  remaining: Positions;
  engine: array [0..1] of Access;
  held: 0..2;

  ingress: record
    holding: boolean;
    late: boolean;
    arriving: boolean;
    next: Word;
  end;

-- window functions

function SlotOf(age: WindowAge): Slot;
begin
  return (newest + 5 + age) % 4;
end;

function BankOf(slot: Slot): Bank;
begin
  return slot % 2;
end;

function Crossing(word: Word): Word;
begin
  return WORDS - 1 - word;
end;

function FirstAge(kind: Kind): Age;
begin
  if kind = PhaseA then return 0; else return 1; end;
end;

function AgeAt(kind: Kind; index: 0..2*WORDS-1): Age;
begin
  return FirstAge(kind) + 2 * (index / WORDS);
end;

function NextIndex(kind: Kind; index: 0..2*WORDS): 0..2*WORDS;
var i: 0..2*WORDS;
begin
  i := index;
  while i < 2*WORDS & !unretired[AgeAt(kind, i)] do
    i := i + 1;
  end;
  return i;
end;

function Row(positions: Positions): boolean;
begin
  return positions % 2 = 1;
end;

function Column(positions: Positions): boolean;
begin
  return positions / 2 = 1;
end;

-- a syndrome is one bit, and the positions it decodes to depend only on
-- the set age and the codeword (1 row half, 2 column half, 3 both)
function Decoded(age: Age; word: Word; syndrome: Syndrome): Positions;
begin
  if syndrome = 0 then return 0; end;
  return (age + word) % 3 + 1;
end;

function Discarded(age: Age; positions: Positions): boolean;
begin
  return (Row(positions) & (age = 3 | !unretired[age + 1]))
       | (Column(positions) & !unretired[age - 1]);
end;

function Updates(age: Age; positions: Positions): Positions;
begin
  if age = 0 then return positions % 2; else return positions; end;
end;

-- phase semantics

procedure ExpectPhase(kind: Kind);
var age: Age; positions: Positions;
begin
  expected := memory;
  for step: 0..1 do
    age := FirstAge(kind) + 2 * step;
    if unretired[age] then
      for word: Word do
        positions := Decoded(age, word, memory[SlotOf(age)][word]);
        if positions != 0 & !Discarded(age, positions) then
          expected[SlotOf(age)][word] := 0;
          if Row(positions) then
            expected[SlotOf(age + 1)][Crossing(word)] :=
              expected[SlotOf(age + 1)][Crossing(word)] ^ 1;
          end;
          if Column(positions) & age > 0 then
            expected[SlotOf(age - 1)][Crossing(word)] :=
              expected[SlotOf(age - 1)][Crossing(word)] ^ 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure CheckPhase();
begin
  for slot: Slot do
    for word: Word do
      if isundefined(expected[slot][word]) then
        assert isundefined(memory[slot][word]) "data: set changed outside the phase";
      else
        assert !isundefined(memory[slot][word]) "data: set lost during the phase";
        assert memory[slot][word] = expected[slot][word] "data: phase result";
      end;
    end;
  end;
end;

procedure Boundary();
begin
  for age: WindowAge do
    if age < 3 then unretired[age] := unretired[age + 1]; end;
  end;
  unretired[3] := false;
  newest := (newest + 1) % 4;
  undefine memory[SlotOf(3)];
  scheduler.made := 0;
  scheduler.kind := PhaseA;
end;

function Drained(): boolean;
begin
  return scheduler.inflight = 0 & scheduler.queued = 0;
end;

function Quiet(): boolean;
begin
  return piped = 0 & written = 0 & scheduler.queued = 0 & held = 0 & !issue.busy;
end;

function Toggle(kind: Kind): Kind;
begin
  if kind = PhaseA then return PhaseB; else return PhaseA; end;
end;

-- scheduler

rule "phase start"
  scheduler.state = Idle & !start.full
  & scheduler.made < 2*PASSES
  & !ingress.arriving & !ingress.holding
  & (Drained() | FAULT = 1)
==>
var first: Age;
begin
  first := FirstAge(scheduler.kind);
  if !unretired[first] & !unretired[first + 2] then
    scheduler.made := scheduler.made + 1;
    scheduler.kind := Toggle(scheduler.kind);
  else
    assert Quiet() "order: phase starts before the previous one drained";
    scheduler.epoch := 1 - scheduler.epoch;
    owner[BankOf(SlotOf(first))] := Reader;
    owner[1 - BankOf(SlotOf(first))] := Updater;
    ExpectPhase(scheduler.kind);
    start.full := true;
    start.kind := scheduler.kind;
    scheduler.state := Issuing;
  end;
end;

rule "phase issued"
  issued
==>
begin
  if scheduler.state != Issuing then
    error "unexpected issued message";
  end;
  issued := false;
  if FAULT = 1 then
    undefine expected;
    owner[0] := Ingress;
    owner[1] := Ingress;
    scheduler.made := scheduler.made + 1;
    scheduler.kind := Toggle(scheduler.kind);
    scheduler.state := Idle;
  else
    scheduler.state := Draining;
  end;
end;

rule "phase drained"
  scheduler.state = Draining & Drained()
==>
begin
  assert Quiet() "order: drain reported with work in flight";
  CheckPhase();
  undefine expected;
  owner[0] := Ingress;
  owner[1] := Ingress;
  scheduler.made := scheduler.made + 1;
  scheduler.kind := Toggle(scheduler.kind);
  scheduler.state := Idle;
end;

-- issue

rule "issue takes phase"
  start.full
==>
begin
  if issue.busy then
    error "unexpected phase start at a busy issue";
  end;
  start.full := false;
  issue.busy := true;
  issue.kind := start.kind;
  issue.index := NextIndex(start.kind, 0);
  undefine start.kind;
end;

rule "issue word"
  issue.busy & piped < PIPE
  & (FAULT = 3 ? scheduler.queued < DEPTH : issue.credit > 0)
==>
var age: Age; word: Word; slot: Slot; match: boolean;
begin
  age := AgeAt(issue.kind, issue.index);
  word := issue.index % WORDS;
  slot := SlotOf(age);

  -- hazard check against queued updates
  match := false;
  for i: 0..DEPTH-1 do
    if i < scheduler.queued then
      if Row(Updates(queue[i].age, queue[i].positions))
         & queue[i].age + 1 = age & Crossing(queue[i].word) = word then
        match := true;
      end;
      if Column(Updates(queue[i].age, queue[i].positions))
         & queue[i].age - 1 = age & Crossing(queue[i].word) = word then
        match := true;
      end;
    end;
  end;

  if match then
    hazard := true;
  else
    assert owner[BankOf(slot)] = Reader "ownership: issue reads a bank it does not own";
    pipe[piped].slot := slot;
    pipe[piped].age := age;
    pipe[piped].word := word;
    pipe[piped].syndrome := memory[slot][word];
    pipe[piped].epoch := scheduler.epoch;
    piped := piped + 1;
    if FAULT != 3 then issue.credit := issue.credit - 1; end;
    scheduler.inflight := scheduler.inflight + 1;
    issue.index := NextIndex(issue.kind, issue.index + 1);
    if issue.index = 2*WORDS then
      if issued then error "unexpected second issued message"; end;
      issued := true;
      issue.busy := false;
      undefine issue.kind;
      undefine issue.index;
    end;
  end;
end;

-- result stage

rule "result"
  piped > 0
  & (flips < FLIPS | pipe[0].syndrome = 0
     | Discarded(pipe[0].age, Decoded(pipe[0].age, pipe[0].word, pipe[0].syndrome)))
  & written < WRITES
==>
var decode: Decode; positions: Positions; entry: boolean; corrected: boolean;
begin
  decode := pipe[0];
  for i: 0..PIPE-1 do
    if i < PIPE-1 then pipe[i] := pipe[i + 1]; end;
  end;
  undefine pipe[PIPE-1];
  piped := piped - 1;
  assert decode.epoch = scheduler.epoch & scheduler.state != Idle
    "order: decode of an earlier phase reaches the result stage";

  positions := Decoded(decode.age, decode.word, decode.syndrome);
  entry := false;
  corrected := false;
  if positions != 0 & !Discarded(decode.age, positions) then
    flips := flips + 1;
    corrected := true;
    writes[written].slot := decode.slot;
    writes[written].word := decode.word;
    writes[written].epoch := decode.epoch;
    written := written + 1;

    if Updates(decode.age, positions) != 0 then
      if scheduler.queued = DEPTH then
        error "unexpected update at a full queue";
      end;
      queue[scheduler.queued].age := decode.age;
      queue[scheduler.queued].word := decode.word;
      queue[scheduler.queued].positions := positions;
      queue[scheduler.queued].epoch := decode.epoch;
      scheduler.queued := scheduler.queued + 1;
      entry := true;
    end;
  end;

  if !entry & FAULT != 3 & FAULT != 4 then
    issue.credit := issue.credit + 1;
  end;
  if !corrected | FAULT = 2 then
    scheduler.inflight := scheduler.inflight - 1;
  end;
end;

rule "write-back"
  written > 0
==>
var access: WriteBack;
begin
  access := writes[0];
  for i: 0..WRITES-1 do
    if i < WRITES-1 then writes[i] := writes[i + 1]; end;
  end;
  undefine writes[WRITES-1];
  written := written - 1;
  assert owner[BankOf(access.slot)] = Reader "ownership: write-back to a bank it does not own";
  assert access.epoch = scheduler.epoch "order: write-back lands after the next phase started";
  memory[access.slot][access.word] := 0;
  if FAULT != 2 then
    scheduler.inflight := scheduler.inflight - 1;
  end;
end;

-- read-modify-write engine

rule "update read"
  reading < scheduler.queued & held < (FAULT = 6 ? 2 : 1)
==>
var entry: Entry; age: Age;
begin
  -- column half first, so two consecutive corrections can hit one word
  entry := queue[reading];
  if isundefined(remaining) then
    remaining := Updates(entry.age, entry.positions);
  end;
  if Column(remaining) then
    age := entry.age - 1;
    remaining := remaining - 2;
  else
    age := entry.age + 1;
    remaining := 0;
  end;

  assert owner[BankOf(SlotOf(age))] = Updater "ownership: update reads a bank it does not own";
  engine[held].slot := SlotOf(age);
  engine[held].word := Crossing(entry.word);
  engine[held].data := memory[SlotOf(age)][Crossing(entry.word)];
  engine[held].epoch := entry.epoch;
  engine[held].last := remaining = 0;
  held := held + 1;
  if remaining = 0 then
    reading := reading + 1;
    undefine remaining;
  end;
end;

rule "update write"
  held > 0
==>
var access: Access;
begin
  access := engine[0];
  engine[0] := engine[1];
  undefine engine[1];
  held := held - 1;
  assert owner[BankOf(access.slot)] = Updater "ownership: update writes a bank it does not own";
  assert access.epoch = scheduler.epoch "order: update lands after the next phase started";
  memory[access.slot][access.word] := access.data ^ 1;

  if access.last then
    for i: 0..DEPTH-1 do
      if i < DEPTH-1 then queue[i] := queue[i + 1]; end;
    end;
    undefine queue[DEPTH-1];
    scheduler.queued := scheduler.queued - 1;
    reading := reading - 1;
    if FAULT != 3 then issue.credit := issue.credit + 1; end;
  end;
end;

-- flip fifo drain

rule "link accepts"
  flips > 0
==>
begin
  flips := flips - 1;
end;

-- ingress and boundaries

ruleset late: boolean do
  rule "row 0 waits"
    !ingress.holding & !ingress.arriving
    & (!late | (!unretired[3] & exists age: WindowAge do unretired[age] endexists))
  ==>
  begin
    ingress.holding := true;
    ingress.late := late;
  end;
end;

ruleset value: Syndrome do
  rule "row 0 accepted"
    ingress.holding
    & ((scheduler.state = Idle & Drained()) | (FAULT = 5 & ingress.late))
  ==>
  begin
    if !ingress.late then
      Boundary();
    end;
    assert owner[BankOf(SlotOf(3))] = Ingress "ownership: ingress writes a bank it does not own";
    undefine memory[SlotOf(3)];
    memory[SlotOf(3)][0] := value;
    ingress.holding := false;
    undefine ingress.late;
    if WORDS = 1 then
      unretired[3] := true;
    else
      ingress.arriving := true;
      ingress.next := 1;
    end;
  end;

  rule "beat"
    ingress.arriving
  ==>
  begin
    assert owner[BankOf(SlotOf(3))] = Ingress "ownership: ingress writes a bank it does not own";
    memory[SlotOf(3)][ingress.next] := value;
    if ingress.next = WORDS - 1 then
      unretired[3] := true;
      ingress.arriving := false;
      undefine ingress.next;
    else
      ingress.next := ingress.next + 1;
    end;
  end;
end;

rule "block aborted"
  ingress.arriving
==>
begin
  undefine memory[SlotOf(3)];
  ingress.arriving := false;
  undefine ingress.next;
end;

rule "timer boundary"
  !ingress.holding & !ingress.arriving
  & scheduler.state = Idle & Drained()
  & exists age: WindowAge do unretired[age] endexists
==>
begin
  Boundary();
end;

startstate
begin
  undefine memory;
  undefine expected;
  owner[0] := Ingress;
  owner[1] := Ingress;
  newest := 0;
  for age: WindowAge do unretired[age] := false; end;

  scheduler.state := Idle;
  scheduler.kind := PhaseA;
  scheduler.made := 0;
  scheduler.epoch := 0;
  scheduler.inflight := 0;
  scheduler.queued := 0;

  start.full := false;
  undefine start.kind;
  issued := false;
  issue.busy := false;
  undefine issue.kind;
  undefine issue.index;
  issue.credit := DEPTH;
  hazard := false;

  undefine pipe;
  piped := 0;
  undefine writes;
  written := 0;
  flips := 0;
  undefine queue;
  reading := 0;
  undefine remaining;
  undefine engine;
  held := 0;

  ingress.holding := false;
  undefine ingress.late;
  ingress.arriving := false;
  undefine ingress.next;
end;

invariant "hazard check never fires"
  !hazard;

invariant "credit"
  FAULT = 3 | FAULT = 4 | issue.credit + piped + scheduler.queued = DEPTH;

liveness "phase drains"
  scheduler.state = Idle & Drained();
