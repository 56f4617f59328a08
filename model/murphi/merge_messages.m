-- CONSTANTS
const
  LINKS : 2;
  HEADS : 4;                            -- tournament width in the design
  HEAD_DEPTH : 2;
  MARKER_DEPTH : 2;
  PIPE_DEPTH : 3;                       -- merge to history port, in order
  CREDITS : 2;
  TIMES : 4;                            -- timestamps 0..3
  MODULUS : 8;
  EVENTS : 2;                           -- events sent on each link
  SECOND_MARKER_COMPARE : true;
  ALL_PAIRS : false;                    -- select the head that is not after every other head

-- TYPES
type
  Time : 0..TIMES - 1;
  TimeOrNone : 0..TIMES;                -- TIMES stands for none
  Modular : 0..MODULUS - 1;
  Link : 0..LINKS - 1;
  Head : 0..HEADS - 1;
  Sequence : 0..EVENTS - 1;
  Count : 0..EVENTS;
  HeadFlags : array [Head] of boolean;
  HeadTimes : array [Head] of Modular;

  Event : record
    time : Time;
    seq : Sequence;
  end;

  LinkSide : record
    count : 0..HEAD_DEPTH;
    entry : array [0..HEAD_DEPTH - 1] of Event;
    offered : boolean;                  -- front offered to the merge, pop not yet seen
  end;

  Offer : record
    valid : boolean;
    event : Event;
  end;

  Kind : enum { TAKE, ISSUE };

  PipeMessage : record
    kind : Kind;
    time : Time;
    link : Link;
    seq : Sequence;
  end;

  Pipe : record
    count : 0..PIPE_DEPTH;
    entry : array [0..PIPE_DEPTH - 1] of PipeMessage;
  end;

  Result : record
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

  MarkerQueue : record
    count : 0..MARKER_DEPTH;
    entry : array [0..MARKER_DEPTH - 1] of Time;
  end;

  HistoryEntry : record
    valid : boolean;
    time : Time;
  end;

-- STATE
var
  link : array [Link] of LinkSide;
  offer : array [Link] of Offer;        -- link to merge
  pop : array [Link] of boolean;        -- merge to link
  held : array [Link] of Offer;         -- heads present at the merge
  markers : MarkerQueue;
  credit : 0..CREDITS;
  credit_return : 0..CREDITS;           -- credits on their way back to the merge
  pipe : Pipe;
  history : array [Time] of HistoryEntry;
  result : Result;
  fifo : OutputFifo;

  -- scoreboard, not in the design
  next_write : array [Link] of Count;
  next_issue : array [Link] of Count;
  next_word : array [Link] of Count;
  next_output : array [Link] of Count;
  sent : array [Time] of boolean;
  last_marker : TimeOrNone;
  event_newest : TimeOrNone;

-- FUNCTIONS
function NotAfter(a : Modular; b : Modular) : boolean;
begin
  return (b - a + MODULUS) % MODULUS < MODULUS / 2;
end;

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

function Older(a : Head; b : Head; present : HeadFlags; time : HeadTimes) : Head;
begin
  if !present[a] then
    return b;
  elsif !present[b] then
    return a;
  elsif NotAfter(time[a], time[b]) then
    return a;
  else
    return b;
  end;
end;

function Tournament(present : HeadFlags; time : HeadTimes) : Head;
begin
  return Older(Older(0, 1, present, time), Older(2, 3, present, time), present, time);
end;

-- heads that are not after every other present head, ties to the lower index
function PairWinners(present : HeadFlags; time : HeadTimes) : 0..HEADS;
var
  winners : 0..HEADS;
  wins : boolean;
begin
  winners := 0;
  for h : Head do
    if present[h] then
      wins := true;
      for g : Head do
        if g != h & present[g] then
          if !NotAfter(time[h], time[g]) | (time[h] = time[g] & g < h) then
            wins := false;
          end;
        end;
      end;
      if wins then
        winners := winners + 1;
      end;
    end;
  end;
  return winners;
end;

function Drained() : boolean;
begin
  return forall i : Link do link[i].count = 0 & !offer[i].valid & !pop[i] & !held[i].valid end
         & markers.count = 0 & pipe.count = 0 & !result.valid & fifo.count = 0 & credit_return = 0;
end;

procedure Send(kind : Kind; time : Time; from : Link; seq : Sequence);
begin
  pipe.entry[pipe.count].kind := kind;
  pipe.entry[pipe.count].time := time;
  if kind = ISSUE then
    pipe.entry[pipe.count].link := from;
    pipe.entry[pipe.count].seq := seq;
  end;
  pipe.count := pipe.count + 1;
end;

procedure TakeMarker();
begin
  Send(TAKE, markers.entry[0], 0, 0);
  for k := 1 to MARKER_DEPTH - 1 do
    if k < markers.count then
      markers.entry[k - 1] := markers.entry[k];
    end;
  end;
  markers.count := markers.count - 1;
  undefine markers.entry[markers.count];
end;

-- START
startstate "reset"
var
  present : HeadFlags;
  time : HeadTimes;
  winner : Head;
  inside : boolean;
  rest : 0..MODULUS * MODULUS * MODULUS * MODULUS;
  bits : 0..15;
begin
  -- Exactly one winner for every set of four heads, and the oldest one while they lie within half
  -- the range. Checked once here because the merge choice holds no state.
  for mask := 1 to 15 do
    for value := 0 to MODULUS * MODULUS * MODULUS * MODULUS - 1 do
      rest := value;
      bits := mask;
      for h : Head do
        present[h] := bits % 2 = 1;
        bits := bits / 2;
        time[h] := rest % MODULUS;
        rest := rest / MODULUS;
      end;
      winner := Tournament(present, time);
      assert present[winner] "tournament picks an absent head";
      if ALL_PAIRS then
        assert PairWinners(present, time) = 1 "exactly one head wins";
      end;
      for base : Modular do
        inside := forall h : Head do !present[h] | (time[h] - base + MODULUS) % MODULUS < MODULUS / 2 end;
        if inside then
          for h : Head do
            if present[h] & h != winner then
              assert (time[winner] - base + MODULUS) % MODULUS <= (time[h] - base + MODULUS) % MODULUS
                     "tournament picks the oldest head";
              assert time[winner] != time[h] | winner < h "tournament tie to the lower head";
            end;
          end;
        end;
      end;
    end;
  end;

  for i : Link do
    link[i].count := 0;
    link[i].offered := false;
    offer[i].valid := false;
    pop[i] := false;
    held[i].valid := false;
    next_write[i] := 0;
    next_issue[i] := 0;
    next_word[i] := 0;
    next_output[i] := 0;
  end;
  markers.count := 0;
  credit := CREDITS;
  credit_return := 0;
  pipe.count := 0;
  for p : Time do
    history[p].valid := false;
    sent[p] := false;
  end;
  result.valid := false;
  fifo.count := 0;
  last_marker := TIMES;
  event_newest := TIMES;
end;

-- LINKS
-- Every send and every receive is its own rule, so any delay between the units is explored. A
-- message that its receiver does not expect in its present state is an error.
ruleset i : Link; t : Time do
rule "event reaches the head queue"
  next_write[i] < EVENTS & link[i].count < HEAD_DEPTH
==>
begin
  link[i].entry[link[i].count].time := t;
  link[i].entry[link[i].count].seq := next_write[i];
  link[i].count := link[i].count + 1;
  next_write[i] := next_write[i] + 1;
  if event_newest = TIMES | t > event_newest then
    event_newest := t;
  end;
end;
end;

ruleset i : Link do
rule "head offered to the merge"
  link[i].count > 0 & !link[i].offered & !offer[i].valid
==>
begin
  offer[i].valid := true;
  offer[i].event := link[i].entry[0];
  link[i].offered := true;
end;

rule "merge receives a head"
  offer[i].valid
==>
begin
  if held[i].valid then
    error "head offered while the merge holds one";
  end;
  held[i] := offer[i];
  offer[i].valid := false;
  undefine offer[i].event;
end;

rule "link receives a pop"
  pop[i]
==>
begin
  if !link[i].offered | link[i].count = 0 then
    error "pop of a head that was not offered";
  end;
  for k := 1 to HEAD_DEPTH - 1 do
    if k < link[i].count then
      link[i].entry[k - 1] := link[i].entry[k];
    end;
  end;
  link[i].count := link[i].count - 1;
  undefine link[i].entry[link[i].count];
  link[i].offered := false;
  pop[i] := false;
end;
end;

-- MARKERS
-- A marker is sent only ahead of every event that is not before it, which is the lead rule.
ruleset p : Time do
rule "marker reaches the queue"
  markers.count < MARKER_DEPTH & (last_marker = TIMES | p > last_marker)
  & (event_newest = TIMES | p > event_newest)
==>
begin
  markers.entry[markers.count] := p;
  markers.count := markers.count + 1;
  sent[p] := true;
  last_marker := p;
end;
end;

-- MERGE
rule "merge issues"
  (held[0].valid | held[1].valid) & credit > 0 & pipe.count + 2 <= PIPE_DEPTH
==>
var
  present : HeadFlags;
  time : HeadTimes;
  winner : Head;
  chosen : Event;
  issue : boolean;
begin
  for h : Head do
    present[h] := false;
    time[h] := 0;
  end;
  for i : Link do
    present[i] := held[i].valid;
    if held[i].valid then
      time[i] := held[i].event.time;
    end;
  end;
  winner := Tournament(present, time);
  chosen := held[winner].event;

  for i : Link do
    if held[i].valid & i != winner then
      assert NotAfter(chosen.time, held[i].event.time) "oldest head first";
      assert chosen.time != held[i].event.time | winner < i "tie to the lower link";
    end;
  end;

  issue := true;
  if markers.count > 0 then
    if NotAfter(markers.entry[0], chosen.time) then
      issue := !(SECOND_MARKER_COMPARE & markers.count > 1 & NotAfter(markers.entry[1], chosen.time));
      TakeMarker();
    end;
  end;

  if issue then
    assert chosen.seq = next_issue[winner] "link order at the merge";
    next_issue[winner] := next_issue[winner] + 1;
    Send(ISSUE, chosen.time, winner, chosen.seq);
    if pop[winner] then
      error "second pop before the first was seen";
    end;
    pop[winner] := true;
    held[winner].valid := false;
    undefine held[winner].event;
    credit := credit - 1;
  end;
end;

-- No head, no credit or a table bubble: the front marker goes alone.
rule "merge takes a marker alone"
  markers.count > 0 & pipe.count < PIPE_DEPTH
==>
begin
  TakeMarker();
end;

rule "merge receives a credit"
  credit_return > 0
==>
begin
  if credit = CREDITS then
    error "credit returned that was never taken";
  end;
  credit := credit + 1;
  credit_return := credit_return - 1;
end;

-- PULSE HISTORY
-- Takes and issues share one in-order port, which stands for the history write at the merge edge
-- and the lookup one stage later.
rule "history port receives"
  pipe.count > 0 & !result.valid
==>
var
  message : PipeMessage;
  found : boolean;
  pulse : TimeOrNone;
  previous : TimeOrNone;
begin
  message := pipe.entry[0];
  for k := 1 to PIPE_DEPTH - 1 do
    if k < pipe.count then
      pipe.entry[k - 1] := pipe.entry[k];
    end;
  end;
  pipe.count := pipe.count - 1;
  undefine pipe.entry[pipe.count];

  switch message.kind
  case TAKE:
    for j := TIMES - 1 to 1 by -1 do
      history[j].valid := history[j - 1].valid;
      if history[j - 1].valid then
        history[j].time := history[j - 1].time;
      end;
    end;
    history[0].valid := true;
    history[0].time := message.time;

  case ISSUE:
    found := false;
    pulse := TIMES;
    previous := TIMES;
    for j : Time do
      if !found & history[j].valid & NotAfter(history[j].time, message.time) then
        found := true;
        pulse := history[j].time;
        if j < TIMES - 1 then
          if history[j + 1].valid then
            previous := history[j + 1].time;
          end;
        end;
      end;
    end;
    assert pulse = SentBelow(message.time + 1) "event stamped against the newest marker not after it";
    if found then
      assert previous = SentBelow(pulse) "previous pulse is the marker before the stamp";
    end;
    result.valid := true;
    result.link := message.link;
    result.seq := message.seq;
    result.found := found;
  end;
end;

-- COMPUTE AND OUTPUT
ruleset drop : boolean do
rule "compute receives a result"
  result.valid & (!drop | result.found)
==>
begin
  if !result.found | drop then
    credit_return := credit_return + 1;
  else
    if fifo.count = CREDITS then
      error "output FIFO written when full";
    end;
    fifo.entry[fifo.count].link := result.link;
    fifo.entry[fifo.count].number := next_word[result.link];
    next_word[result.link] := next_word[result.link] + 1;
    fifo.count := fifo.count + 1;
  end;
  result.valid := false;
  undefine result.link;
  undefine result.seq;
  undefine result.found;
end;
end;

rule "word leaves the output port"
  fifo.count > 0
==>
var
  word : Word;
begin
  word := fifo.entry[0];
  assert word.number = next_output[word.link] "event leaves once, in link order";
  next_output[word.link] := next_output[word.link] + 1;
  for k := 1 to CREDITS - 1 do
    if k < fifo.count then
      fifo.entry[k - 1] := fifo.entry[k];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
  credit_return := credit_return + 1;
end;

-- Lets the final state stutter, so that the stuck check reports only a real deadlock.
rule "all events out"
  Drained() & next_write[0] = EVENTS & next_write[1] = EVENTS
==>
begin
end;
