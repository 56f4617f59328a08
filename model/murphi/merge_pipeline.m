-- CONSTANTS
const
  LINKS : 2;
  HEAD_DEPTH : 2;                       -- 5 in the design
  MARKER_DEPTH : 2;                     -- 4 in the design
  CREDITS : 2;                          -- output FIFO depth, 16 in the design
  TIMES : 4;                            -- timestamps 0..3, also the history depth
  MODULUS : 8;                          -- compare is modular, as on 48 bits
  EVENTS : 2;                           -- events sent on each link
  SECOND_MARKER_COMPARE : true;
  LATE_MARKER : false;                  -- marker may reach its queue one edge after an event not before it

-- TYPES
type
  Time : 0..TIMES - 1;
  TimeOrNone : 0..TIMES;                -- TIMES stands for none
  Link : 0..LINKS - 1;
  Sequence : 0..EVENTS - 1;
  Count : 0..EVENTS;
  HistoryIndex : 0..TIMES - 1;

  Event : record
    time : Time;
    seq : Sequence;
  end;

  HeadQueue : record
    count : 0..HEAD_DEPTH;
    entry : array [0..HEAD_DEPTH - 1] of Event;
  end;

  MarkerQueue : record
    count : 0..MARKER_DEPTH;
    entry : array [0..MARKER_DEPTH - 1] of Time;
  end;

  HistoryEntry : record
    valid : boolean;
    time : Time;
  end;

  EventRegister : record
    valid : boolean;
    link : Link;
    seq : Sequence;
    time : Time;
  end;

  LookupRegister : record
    valid : boolean;
    link : Link;
    seq : Sequence;
    found : boolean;
  end;

  Word : record
    link : Link;
    number : Sequence;
  end;

  OutputFifo : record
    count : 0..CREDITS;
    entry : array [0..CREDITS - 1] of Word;
  end;

  OutputRegister : record
    valid : boolean;
    word : Word;
  end;

-- STATE
var
  head : array [Link] of HeadQueue;
  markers : MarkerQueue;
  history : array [HistoryIndex] of HistoryEntry;
  credit : 0..CREDITS;
  event_register : EventRegister;
  lookup_register : LookupRegister;
  fifo : OutputFifo;
  output_register : OutputRegister;

  -- scoreboard, not in the design
  next_write : array [Link] of Count;
  next_issue : array [Link] of Count;
  next_result : array [Link] of Count;
  next_output : array [Link] of Count;
  next_word : array [Link] of Count;
  sent : array [Time] of boolean;
  last_marker : TimeOrNone;
  event_newest : TimeOrNone;            -- newest event time written at an earlier edge
  event_newest_older : TimeOrNone;      -- same, before the previous edge (LATE_MARKER only)

-- FUNCTIONS
function NotAfter(a : Time; b : Time) : boolean;
begin
  return (b - a + MODULUS) % MODULUS < MODULUS / 2;
end;

function Newer(a : TimeOrNone; b : TimeOrNone) : TimeOrNone;
begin
  if a = TIMES then
    return b;
  elsif b = TIMES then
    return a;
  elsif a > b then
    return a;
  else
    return b;
  end;
end;

-- newest marker sent with a time below limit
function SentBelow(limit : TimeOrNone) : TimeOrNone;
var
  newest : TimeOrNone;
begin
  newest := TIMES;
  for p : Time do
    if sent[p] & p < limit then
      newest := p;
    end;
  end;
  return newest;
end;

function Allowed(arrival0 : TimeOrNone; arrival1 : TimeOrNone; marker : TimeOrNone;
                 ready : boolean; bubble : boolean; drop : boolean) : boolean;
var
  lead : TimeOrNone;
begin
  if arrival0 != TIMES & (head[0].count = HEAD_DEPTH | next_write[0] = EVENTS) then
    return false;
  end;
  if arrival1 != TIMES & (head[1].count = HEAD_DEPTH | next_write[1] = EVENTS) then
    return false;
  end;

  -- markers in time order, ahead of every event not before them
  if marker != TIMES then
    if markers.count = MARKER_DEPTH then
      return false;
    end;
    if last_marker != TIMES & marker <= last_marker then
      return false;
    end;
    if LATE_MARKER then
      lead := event_newest_older;
    else
      lead := event_newest;
    end;
    if lead != TIMES & marker <= lead then
      return false;
    end;
  end;

  -- inputs that change nothing are fixed
  if drop & !(lookup_register.valid & lookup_register.found) then
    return false;
  end;
  if !ready & !output_register.valid then
    return false;
  end;
  if bubble & !(credit > 0 & (head[0].count > 0 | head[1].count > 0)) then
    return false;
  end;
  return true;
end;

-- START
startstate "reset"
begin
  for i : Link do
    head[i].count := 0;
    next_write[i] := 0;
    next_issue[i] := 0;
    next_result[i] := 0;
    next_output[i] := 0;
    next_word[i] := 0;
  end;
  markers.count := 0;
  for j : HistoryIndex do
    history[j].valid := false;
  end;
  credit := CREDITS;
  event_register.valid := false;
  lookup_register.valid := false;
  fifo.count := 0;
  output_register.valid := false;
  for p : Time do
    sent[p] := false;
  end;
  last_marker := TIMES;
  event_newest := TIMES;
  if LATE_MARKER then
    event_newest_older := TIMES;
  end;
end;

-- CORE EDGE
-- One firing is one core edge. Its parameters are the inputs for that edge, with TIMES for nothing.
ruleset arrival0 : TimeOrNone; arrival1 : TimeOrNone; marker : TimeOrNone;
        ready : boolean; bubble : boolean; drop : boolean do
rule "core edge"
  Allowed(arrival0, arrival1, marker, ready, bubble, drop)
==>
var
  present : array [Link] of boolean;
  winner : Link;
  chosen : Event;
  issue : boolean;
  take : boolean;
  taken : Time;
  found : boolean;
  pulse : TimeOrNone;
  previous : TimeOrNone;
  expected : TimeOrNone;
  result_write : boolean;
  returned : 0..2;
  pop : boolean;
  arrival : array [Link] of TimeOrNone;
  next_lookup : LookupRegister;
  next_credit : 0..CREDITS + 2;
  work : boolean;
  moved : boolean;
begin
  arrival[0] := arrival0;
  arrival[1] := arrival1;
  work := head[0].count > 0 | head[1].count > 0 | markers.count > 0 | event_register.valid
          | lookup_register.valid | fifo.count > 0 | output_register.valid;
  moved := false;

  -- MERGE CHOICE
  for i : Link do
    present[i] := head[i].count > 0;
  end;
  if present[0] & present[1] then
    if NotAfter(head[0].entry[0].time, head[1].entry[0].time) then
      winner := 0;
    else
      winner := 1;
    end;
  elsif present[1] then
    winner := 1;
  else
    winner := 0;
  end;

  issue := false;
  take := false;
  if present[winner] & credit > 0 & !bubble then
    chosen := head[winner].entry[0];
    if markers.count > 0 & NotAfter(markers.entry[0], chosen.time) then
      take := true;
      issue := !(SECOND_MARKER_COMPARE & markers.count > 1 & NotAfter(markers.entry[1], chosen.time));
    else
      issue := true;
    end;
  else
    take := markers.count > 0;
  end;
  if take then
    taken := markers.entry[0];
  end;

  if issue then
    for i : Link do
      if present[i] & i != winner then
        assert NotAfter(chosen.time, head[i].entry[0].time) "oldest head first";
        assert (chosen.time != head[i].entry[0].time | winner < i) "tie to the lower link";
      end;
    end;
    assert chosen.seq = next_issue[winner] "link order at the merge";
    next_issue[winner] := next_issue[winner] + 1;
  end;

  -- PULSE LOOKUP
  -- The lookup reads the history as it stands after the edge that registered the event.
  next_lookup.valid := event_register.valid;
  if event_register.valid then
    found := false;
    pulse := TIMES;
    previous := TIMES;
    for j : HistoryIndex do
      if !found & history[j].valid & NotAfter(history[j].time, event_register.time) then
        found := true;
        pulse := history[j].time;
        if j < TIMES - 1 then
          if history[j + 1].valid then
            previous := history[j + 1].time;
          end;
        end;
      end;
    end;

    expected := SentBelow(event_register.time + 1);
    assert pulse = expected "event stamped against the newest marker not after it";
    if found then
      assert previous = SentBelow(pulse) "previous pulse is the marker before the stamp";
    end;

    next_lookup.link := event_register.link;
    next_lookup.seq := event_register.seq;
    next_lookup.found := found;
  else
    undefine next_lookup.link;
    undefine next_lookup.seq;
    undefine next_lookup.found;
  end;

  -- COMPUTE AND DROPS
  -- Stages V+6 to V+10 are folded into this one step. They are an in-order delay that the merge
  -- credit covers, and drops (range, mask, unresolved) return their credit here.
  result_write := false;
  returned := 0;
  if lookup_register.valid then
    assert lookup_register.seq = next_result[lookup_register.link] "link order after the merge";
    next_result[lookup_register.link] := next_result[lookup_register.link] + 1;
    if !lookup_register.found | drop then
      returned := 1;
    else
      result_write := true;
    end;
  end;

  -- OUTPUT PORT
  if output_register.valid & ready then
    moved := true;
    assert output_register.word.number = next_output[output_register.word.link] "event leaves once, in link order";
    next_output[output_register.word.link] := next_output[output_register.word.link] + 1;
    output_register.valid := false;
    undefine output_register.word;
  end;

  pop := fifo.count > 0 & !output_register.valid;
  if pop then
    output_register.valid := true;
    output_register.word := fifo.entry[0];
    for k := 1 to CREDITS - 1 do
      if k < fifo.count then
        fifo.entry[k - 1] := fifo.entry[k];
      end;
    end;
    fifo.count := fifo.count - 1;
    undefine fifo.entry[fifo.count];
    returned := returned + 1;
  end;

  if result_write then
    assert fifo.count < CREDITS "output FIFO written when full";
    fifo.entry[fifo.count].link := lookup_register.link;
    fifo.entry[fifo.count].number := next_word[lookup_register.link];
    next_word[lookup_register.link] := next_word[lookup_register.link] + 1;
    fifo.count := fifo.count + 1;
  end;

  -- PROGRESS
  -- With out_ready high and no bubble something must move at every edge. Each move retires a
  -- bounded item, so this rules out a deadlock or a livelock such as a lost credit.
  moved := moved | issue | take | event_register.valid | lookup_register.valid | pop;
  if ready & !bubble then
    assert !work | moved "stall without a stated cause";
  end;

  -- CREDIT
  next_credit := credit + returned;
  if issue then
    next_credit := next_credit - 1;
  end;
  assert next_credit <= CREDITS "credit returned that was never taken";
  credit := next_credit;

  -- PIPELINE REGISTERS
  lookup_register := next_lookup;
  event_register.valid := issue;
  if issue then
    event_register.link := winner;
    event_register.seq := chosen.seq;
    event_register.time := chosen.time;
  else
    undefine event_register.link;
    undefine event_register.seq;
    undefine event_register.time;
  end;

  -- PULSE HISTORY
  if take then
    for j := TIMES - 1 to 1 by -1 do
      history[j].valid := history[j - 1].valid;
      if history[j - 1].valid then
        history[j].time := history[j - 1].time;
      end;
    end;
    history[0].valid := true;
    history[0].time := taken;
  end;

  -- MARKER QUEUE
  if take then
    for k := 1 to MARKER_DEPTH - 1 do
      if k < markers.count then
        markers.entry[k - 1] := markers.entry[k];
      end;
    end;
    markers.count := markers.count - 1;
    undefine markers.entry[markers.count];
  end;
  if marker != TIMES then
    markers.entry[markers.count] := marker;
    markers.count := markers.count + 1;
    sent[marker] := true;
    last_marker := marker;
  end;

  -- HEAD QUEUES
  -- A link writes its head queue at transport (V+3) and only while the queue has room. The read
  -- stages before it are in order and lossless, so an arrival at any edge covers them.
  if issue then
    for k := 1 to HEAD_DEPTH - 1 do
      if k < head[winner].count then
        head[winner].entry[k - 1] := head[winner].entry[k];
      end;
    end;
    head[winner].count := head[winner].count - 1;
    undefine head[winner].entry[head[winner].count];
  end;

  if LATE_MARKER then
    event_newest_older := event_newest;
  end;
  for i : Link do
    if arrival[i] != TIMES then
      head[i].entry[head[i].count].time := arrival[i];
      head[i].entry[head[i].count].seq := next_write[i];
      head[i].count := head[i].count + 1;
      next_write[i] := next_write[i] + 1;
      event_newest := Newer(event_newest, arrival[i]);
    end;
  end;
end;
end;
