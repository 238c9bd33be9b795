const
  STREAMS: 1;
  WORDS: 2;
  LANES: 1;
  DECODE: 3;
  DEPTH: 2;
  FLIPS: 1;
  PASSES: 1;
  FAULT: 0;

  RESULT: DECODE + 2 - (FAULT = 7 ? 1 : 0);
  WRITE: RESULT + 1;

type
  Stream: 0..STREAMS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Codeword: 0..WORDS*LANES-1;
  Pattern: 0..(1 << LANES) - 1;
  Syndrome: 0..1;
  Positions: 0..3;
  Age: 0..3;
  WindowAge: -1..3;
  Slot: 0..3;
  Bank: 0..1;
  Parity: 0..1;
  Epoch: 0..1;
  Stage: 0..WRITE;
  Kind: enum { PhaseA, PhaseB };
  Data: array [Lane] of Syndrome;
  Memory: array [Slot] of array [Word] of Data;

  Item: record
    valid: boolean;
    stream: Stream;
    slot: Slot;
    age: Age;
    word: Word;
    data: Data;
    parity: Parity;
    epoch: Epoch;
  end;

  Entry: record
    age: Age;
    word: Word;
    positions: array [Lane] of Positions;
    epoch: Epoch;
  end;

  Engine: record
    writing: boolean;
    slot: Slot;
    word: Word;
    data: Data;
    last: boolean;
    epoch: Epoch;
  end;

  Control: record
    state: enum { Idle, Issuing, Draining };
    kind: Kind;
    made: 0..2*PASSES;
    epoch: Epoch;
    pending: 0..WRITE;
    inflight: 0..WRITE+1;
    queued: 0..DEPTH;
  end;

  Window: record
    newest: Slot;
    unretired: array [WindowAge] of boolean;
  end;

  Ingress: record
    holding: boolean;
    late: boolean;
    arriving: boolean;
    next: Word;
  end;

  IssueSlot: record
    busy: boolean;
    stream: Stream;
    kind: Kind;
    index: 0..2*WORDS;
  end;

var
  memory: array [Stream] of Memory;
  started: array [Stream] of Memory;
  window: array [Stream] of Window;
  control: array [Stream] of Control;
  ingress: array [Stream] of Ingress;
  queue: array [Stream] of array [0..DEPTH-1] of Entry;
  cursor: array [Stream] of 0..2*LANES;
  engine: array [Stream] of Engine;
  slots: array [Parity] of IssueSlot;
  stages: array [Stage] of Item;
  flips: 0..FLIPS;
  parity: Parity;
  hazard: boolean;

-- window functions

function SlotOf(s: Stream; age: WindowAge): Slot;
begin
  return (window[s].newest + 5 + age) % 4;
end;

function BankOf(slot: Slot): Bank;
begin
  return slot % 2;
end;

function Present(s: Stream; age: WindowAge): boolean;
begin
  return window[s].unretired[age];
end;

function FirstAge(kind: Kind): Age;
begin
  if kind = PhaseA then return 0; else return 1; end;
end;

function Toggle(kind: Kind): Kind;
begin
  if kind = PhaseA then return PhaseB; else return PhaseA; end;
end;

function ReadBank(s: Stream): Bank;
begin
  return BankOf(SlotOf(s, FirstAge(control[s].kind)));
end;

function AgeAt(kind: Kind; index: 0..2*WORDS-1): Age;
begin
  return FirstAge(kind) + 2 * (index / WORDS);
end;

function NextIndex(s: Stream; kind: Kind; index: 0..2*WORDS): 0..2*WORDS;
var i: 0..2*WORDS;
begin
  i := index;
  while i < 2*WORDS & !Present(s, AgeAt(kind, i)) do
    i := i + 1;
  end;
  return i;
end;

-- decoder abstraction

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
function Decoded(age: Age; word: Word; lane: Lane; syndrome: Syndrome): Positions;
begin
  if syndrome = 0 then return 0; end;
  return (age + word * LANES + lane) % 3 + 1;
end;

function Discarded(s: Stream; age: Age; positions: Positions): boolean;
begin
  return (Row(positions) & (age = 3 | !Present(s, age + 1)))
       | (Column(positions) & !Present(s, age - 1));
end;

function Updates(age: Age; positions: Positions): Positions;
begin
  if age = 0 then return positions % 2; else return positions; end;
end;

function Crossing(word: Word; lane: Lane): Codeword;
begin
  return WORDS * LANES - 1 - (word * LANES + lane);
end;

-- correction k of an entry: lane k / 2, column half first
function Corrects(entry: Entry; k: 0..2*LANES-1): boolean;
var positions: Positions;
begin
  positions := Updates(entry.age, entry.positions[k / 2]);
  if k % 2 = 0 then return Column(positions); else return Row(positions); end;
end;

function TargetAge(entry: Entry; k: 0..2*LANES-1): Age;
begin
  if k % 2 = 0 then return entry.age - 1; else return entry.age + 1; end;
end;

function NextCorrection(entry: Entry; k: 0..2*LANES): 0..2*LANES;
var i: 0..2*LANES;
begin
  i := k;
  while i < 2*LANES & !Corrects(entry, i) do
    i := i + 1;
  end;
  return i;
end;

-- phase semantics

function Expected(s: Stream): Memory;
var result: Memory; age: Age; positions: Positions; target: Codeword;
begin
  result := started[s];
  for step: 0..1 do
    age := FirstAge(control[s].kind) + 2 * step;
    if Present(s, age) then
      for word: Word do
        for lane: Lane do
          positions := Decoded(age, word, lane, started[s][SlotOf(s, age)][word][lane]);
          if positions != 0 & !Discarded(s, age, positions) then
            target := Crossing(word, lane);
            result[SlotOf(s, age)][word][lane] := 0;
            if Row(positions) then
              result[SlotOf(s, age + 1)][target / LANES][target % LANES] :=
                result[SlotOf(s, age + 1)][target / LANES][target % LANES] ^ 1;
            end;
            if Column(positions) & age > 0 then
              result[SlotOf(s, age - 1)][target / LANES][target % LANES] :=
                result[SlotOf(s, age - 1)][target / LANES][target % LANES] ^ 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return result;
end;

procedure CheckPhase(s: Stream);
var expected: Memory;
begin
  expected := Expected(s);
  for slot: Slot do
    for word: Word do
      for lane: Lane do
        if isundefined(expected[slot][word][lane]) then
          assert isundefined(memory[s][slot][word][lane]) "data: set changed outside the phase";
        else
          assert !isundefined(memory[s][slot][word][lane]) "data: set lost during the phase";
          assert memory[s][slot][word][lane] = expected[slot][word][lane] "data: phase result";
        end;
      end;
    end;
  end;
end;

procedure EndPhase(s: Stream);
begin
  undefine started[s];
  control[s].made := control[s].made + 1;
  control[s].kind := Toggle(control[s].kind);
  control[s].state := Idle;
end;

procedure Boundary(s: Stream);
begin
  for age: WindowAge do
    if age < 3 then
      window[s].unretired[age] := window[s].unretired[age + 1];
    end;
  end;
  window[s].unretired[3] := false;
  window[s].newest := (window[s].newest + 1) % 4;
  undefine memory[s][SlotOf(s, 3)];
  control[s].made := 0;
  control[s].kind := PhaseA;
end;

function Drained(s: Stream): boolean;
begin
  return control[s].inflight = 0 & control[s].queued = 0;
end;

function Quiet(s: Stream): boolean;
begin
  return control[s].state = Idle & Drained(s) & !engine[s].writing
       & forall stage: Stage do !stages[stage].valid | stages[stage].stream != s endforall;
end;

function Unpack(value: Pattern): Data;
var data: Data;
begin
  for lane: Lane do
    data[lane] := (value >> lane) % 2;
  end;
  return data;
end;

procedure Pop(s: Stream);
begin
  for i: 0..DEPTH-1 do
    if i < DEPTH-1 then queue[s][i] := queue[s][i + 1]; end;
  end;
  undefine queue[s][DEPTH-1];
  control[s].queued := control[s].queued - 1;
  cursor[s] := 0;
end;

-- hazard check of issue against queued updates

function Queued(s: Stream; slot: Slot; word: Word): boolean;
var k: 0..2*LANES; entry: Entry; target: Codeword;
begin
  for i: 0..DEPTH-1 do
    if i < control[s].queued then
      entry := queue[s][i];
      for lane: Lane do
        for kind: 0..1 do
          k := lane * 2 + kind;
          if Corrects(entry, k) then
            target := Crossing(entry.word, lane);
            if SlotOf(s, TargetAge(entry, k)) = slot & target / LANES = word then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- one pipeline clock

ruleset ready: boolean do
  rule "cycle"
    true
  ==>
  var
    stall: boolean;
    occupied: boolean;
    access: array [Stream] of array [Bank] of 0..3;
    issuing: boolean;
    reader: Stream;
    age: Age;
    word: Word;
    slot: Slot;
    s: Stream;
    item: Item;
    entry: Entry;
    positions: Positions;
    corrected: boolean;
    updates: boolean;
    k: 0..2*LANES;
    target: Codeword;
    wrote: boolean;
  begin
    stall := flips = FLIPS;
    occupied := flips > 0;
    for t: Stream do
      for b: Bank do access[t][b] := 0; end;
    end;

    -- issue decision on registered state
    issuing := false;
    if !stall & slots[parity].busy then
      reader := slots[parity].stream;
      age := AgeAt(slots[parity].kind, slots[parity].index);
      word := slots[parity].index % WORDS;
      slot := SlotOf(reader, age);
      if control[reader].pending + control[reader].queued < DEPTH
         | (FAULT = 3 & control[reader].queued < DEPTH) then
        if Queued(reader, slot, word) then
          hazard := true;
        else
          issuing := true;
        end;
      end;
    end;

    -- update engines, which the stall does not hold
    for t: Stream do
      wrote := false;
      if engine[t].writing then
        access[t][BankOf(engine[t].slot)] := access[t][BankOf(engine[t].slot)] + 1;
        assert control[t].state != Idle & engine[t].epoch = control[t].epoch
          "order: update lands after its phase ended";
        assert BankOf(engine[t].slot) != ReadBank(t) "ownership: update to the read bank";
        memory[t][engine[t].slot][engine[t].word] := engine[t].data;
        if engine[t].last & FAULT != 8 then
          Pop(t);
        end;
        engine[t].writing := false;
        undefine engine[t].slot;
        undefine engine[t].word;
        undefine engine[t].data;
        undefine engine[t].last;
        undefine engine[t].epoch;
        wrote := true;
      end;

      if control[t].queued > 0 & (!wrote | FAULT = 6) then
        entry := queue[t][0];
        k := NextCorrection(entry, cursor[t]);
        target := Crossing(entry.word, k / 2);
        engine[t].slot := SlotOf(t, TargetAge(entry, k));
        engine[t].word := target / LANES;
        access[t][BankOf(engine[t].slot)] := access[t][BankOf(engine[t].slot)] + 1;
        engine[t].data := memory[t][engine[t].slot][engine[t].word];
        engine[t].data[target % LANES] := 1 - engine[t].data[target % LANES];
        engine[t].epoch := entry.epoch;
        engine[t].writing := true;

        -- merge the following corrections of this entry to the same word
        k := NextCorrection(entry, k + 1);
        while k < 2*LANES
              & SlotOf(t, TargetAge(entry, k)) = engine[t].slot
              & Crossing(entry.word, k / 2) / LANES = engine[t].word do
          target := Crossing(entry.word, k / 2);
          engine[t].data[target % LANES] := 1 - engine[t].data[target % LANES];
          k := NextCorrection(entry, k + 1);
        end;
        cursor[t] := k;
        engine[t].last := k = 2*LANES;
        if engine[t].last & FAULT = 8 then
          Pop(t);
        end;
      end;
    end;

    -- a stall holds every stage, and stage 0 stands for the register that
    -- captures a word the bank returns in a stalled cycle
    if !stall then
      -- write-back
      item := stages[WRITE];
      if item.valid then
        s := item.stream;
        access[s][BankOf(item.slot)] := access[s][BankOf(item.slot)] + 1;
        assert item.parity != parity "collision: write-back in the parity of its reads";
        assert control[s].state != Idle & item.epoch = control[s].epoch
          "order: write-back lands after its phase ended";
        assert BankOf(item.slot) = ReadBank(s) "ownership: write-back to the crossing bank";
        memory[s][item.slot][item.word] := item.data;
        if FAULT != 2 then
          control[s].inflight := control[s].inflight - 1;
        end;
      end;

      -- result stage
      item := stages[RESULT];
      undefine stages[WRITE];
      stages[WRITE].valid := false;
      if item.valid then
        s := item.stream;
        assert item.epoch = control[s].epoch "order: decode reaches the result stage in a later phase";
        corrected := false;
        updates := false;
        undefine entry;
        for lane: Lane do
          positions := Decoded(item.age, item.word, lane, item.data[lane]);
          if positions != 0 & !Discarded(s, item.age, positions) then
            corrected := true;
            item.data[lane] := 0;
            if Updates(item.age, positions) != 0 then updates := true; end;
            entry.positions[lane] := positions;
          else
            entry.positions[lane] := 0;
          end;
        end;

        if corrected then
          flips := flips + 1;
          stages[WRITE] := item;
        end;
        if !corrected | FAULT = 2 then
          control[s].inflight := control[s].inflight - 1;
        end;
        if updates then
          if control[s].queued = DEPTH then
            error "unexpected update at a full queue";
          end;
          entry.age := item.age;
          entry.word := item.word;
          entry.epoch := item.epoch;
          queue[s][control[s].queued] := entry;
          control[s].queued := control[s].queued + 1;
        end;
        control[s].pending := control[s].pending - 1;
      end;

      -- shift
      for i: 0..WRITE-1 do
        if RESULT - i > 0 then
          stages[RESULT - i] := stages[RESULT - i - 1];
        end;
      end;
      undefine stages[0];
      stages[0].valid := false;

      -- issue
      if issuing then
        access[reader][BankOf(slot)] := access[reader][BankOf(slot)] + 1;
        assert memory[reader][slot][word] = started[reader][slot][word]
          "order: issue reads a word changed since the phase start";
        stages[0].valid := true;
        stages[0].stream := reader;
        stages[0].slot := slot;
        stages[0].age := age;
        stages[0].word := word;
        stages[0].data := memory[reader][slot][word];
        stages[0].parity := parity;
        stages[0].epoch := control[reader].epoch;
        control[reader].pending := control[reader].pending + 1;
        control[reader].inflight := control[reader].inflight + 1;
        slots[parity].index := NextIndex(reader, slots[parity].kind, slots[parity].index + 1);
        if slots[parity].index = 2*WORDS then
          slots[parity].busy := false;
          undefine slots[parity].stream;
          undefine slots[parity].kind;
          undefine slots[parity].index;
          if FAULT = 1 then
            EndPhase(reader);
          else
            control[reader].state := Draining;
          end;
        end;
      end;

      parity := 1 - parity;
    else
      if FAULT = 4 & stages[0].valid then
        control[stages[0].stream].pending := control[stages[0].stream].pending - 1;
        undefine stages[0];
        stages[0].valid := false;
      end;
      if FAULT = 9 then
        parity := 1 - parity;
      end;
    end;

    if ready & occupied then
      flips := flips - 1;
    end;

    for t: Stream do
      for b: Bank do
        assert access[t][b] <= 1 "collision: two accesses to one bank in a cycle";
      end;
      if control[t].state = Draining & Drained(t) then
        assert !engine[t].writing "order: drain reported with an update in flight";
        CheckPhase(t);
        EndPhase(t);
      end;
    end;
  end;
end;

-- scheduler

ruleset s: Stream; p: Parity do
  rule "phase start"
    !slots[p].busy & control[s].state = Idle
    & control[s].made < 2*PASSES
    & !ingress[s].arriving & !ingress[s].holding
    & (Drained(s) | FAULT = 1)
  ==>
  var first: Age;
  begin
    first := FirstAge(control[s].kind);
    if !Present(s, first) & !Present(s, first + 2) then
      control[s].made := control[s].made + 1;
      control[s].kind := Toggle(control[s].kind);
    else
      control[s].epoch := 1 - control[s].epoch;
      started[s] := memory[s];
      slots[p].busy := true;
      slots[p].stream := s;
      slots[p].kind := control[s].kind;
      slots[p].index := NextIndex(s, control[s].kind, 0);
      control[s].state := Issuing;
    end;
  end;
end;

-- ingress and boundaries

ruleset s: Stream; late: boolean do
  rule "row 0 waits"
    !ingress[s].holding & !ingress[s].arriving
    & (!late | (!Present(s, 3) & exists age: WindowAge do window[s].unretired[age] endexists))
  ==>
  begin
    ingress[s].holding := true;
    ingress[s].late := late;
  end;
end;

ruleset s: Stream; value: Pattern do
  rule "row 0 accepted"
    ingress[s].holding
    & ((control[s].state = Idle & Drained(s)) | (FAULT = 5 & ingress[s].late))
  ==>
  begin
    if !ingress[s].late then
      Boundary(s);
    end;
    assert Quiet(s) "ownership: ingress writes while the stream runs a phase";
    undefine memory[s][SlotOf(s, 3)];
    memory[s][SlotOf(s, 3)][0] := Unpack(value);
    ingress[s].holding := false;
    undefine ingress[s].late;
    if WORDS = 1 then
      window[s].unretired[3] := true;
    else
      ingress[s].arriving := true;
      ingress[s].next := 1;
    end;
  end;

  rule "beat"
    ingress[s].arriving
  ==>
  begin
    assert Quiet(s) "ownership: ingress writes while the stream runs a phase";
    memory[s][SlotOf(s, 3)][ingress[s].next] := Unpack(value);
    if ingress[s].next = WORDS - 1 then
      window[s].unretired[3] := true;
      ingress[s].arriving := false;
      undefine ingress[s].next;
    else
      ingress[s].next := ingress[s].next + 1;
    end;
  end;
end;

ruleset s: Stream do
  rule "block aborted"
    ingress[s].arriving
  ==>
  begin
    undefine memory[s][SlotOf(s, 3)];
    ingress[s].arriving := false;
    undefine ingress[s].next;
  end;

  rule "timer boundary"
    !ingress[s].holding & !ingress[s].arriving
    & control[s].state = Idle & Drained(s)
    & exists age: WindowAge do window[s].unretired[age] endexists
  ==>
  begin
    Boundary(s);
  end;
end;

startstate
begin
  for s: Stream do
    undefine memory[s];
    undefine started[s];
    window[s].newest := 0;
    for age: WindowAge do window[s].unretired[age] := false; end;

    control[s].state := Idle;
    control[s].kind := PhaseA;
    control[s].made := 0;
    control[s].epoch := 0;
    control[s].pending := 0;
    control[s].inflight := 0;
    control[s].queued := 0;

    ingress[s].holding := false;
    undefine ingress[s].late;
    ingress[s].arriving := false;
    undefine ingress[s].next;

    undefine queue[s];
    cursor[s] := 0;
    undefine engine[s];
    engine[s].writing := false;
  end;

  for p: Parity do
    undefine slots[p];
    slots[p].busy := false;
  end;
  for stage: Stage do
    undefine stages[stage];
    stages[stage].valid := false;
  end;
  flips := 0;
  parity := 0;
  hazard := false;
end;

invariant "hazard check never fires"
  !hazard;

invariant "queue within credit"
  FAULT = 3 | forall s: Stream do control[s].pending + control[s].queued <= DEPTH endforall;

liveness "phases drain"
  forall s: Stream do control[s].state = Idle & Drained(s) endforall;
