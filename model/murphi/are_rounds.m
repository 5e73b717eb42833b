-- Rounds, holds, time-outs and late rows of the slot tracker, at the smallest
-- size where requests collide: two children, two slots, two rows a round.
-- The row register of each child is its whole buffer, since a held row blocks
-- the link whatever sits behind it.

const
  CHILDREN: 2;
  SLOTS: 2;
  ROWS: 4;
  ROUND_IDS: 4;
  COMMON_ORDER: true;     -- children start rounds in one common order of slots
  TIMEOUTS: true;         -- a slot in FILL may time out at any moment
  FAULTS: true;           -- a child may lose, repeat or give up rows
  RESETS: true;           -- a core reset
  RESTART_TOGETHER: true; -- after a core reset every child restarts at a common round

type
  child_t: 0..CHILDREN-1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  position_t: 0..ROWS;
  round_t: 0..ROUND_IDS-1;
  slot_state_t: enum { IDLE, FILL, READY, BUSY, ABORT };

  child_side_t: record
    next_start: slot_t;
    active: array [slot_t] of boolean;
    sent: array [slot_t] of position_t;
    round: array [slot_t] of round_t;
  end;

  flit_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    round: round_t;
  end;

  entry_t: record
    position: position_t;
    late: boolean;
    bad: boolean;
    lost: boolean;
    stored: round_t;      -- round of the rows written in this round
    mixed: boolean;       -- rows of more than one round were written
  end;

var
  child: array [child_t] of child_side_t;
  buffer: array [child_t] of flit_t;
  state: array [slot_t] of slot_state_t;
  entry: array [slot_t] of array [child_t] of entry_t;
  faults_left: 0..1;

function complete(s: slot_t; c: child_t): boolean;
begin
  return entry[s][c].position = ROWS & !entry[s][c].late & !entry[s][c].bad & !entry[s][c].lost;
end;

function all_complete(s: slot_t): boolean;
begin
  for c: child_t do
    if !complete(s, c) then return false; endif;
  endfor;
  return true;
end;

procedure clear_entry(s: slot_t; c: child_t);
begin
  entry[s][c].position := 0;
  entry[s][c].late := false;
  entry[s][c].bad := false;
  entry[s][c].lost := false;
  undefine entry[s][c].stored;
  entry[s][c].mixed := false;
end;

procedure advance_late(s: slot_t; c: child_t; next: position_t);
begin
  if next = ROWS then
    entry[s][c].position := 0;
    entry[s][c].late := false;
  else
    entry[s][c].position := next;
  endif;
end;

procedure finish_round(c: child_t; s: slot_t);
begin
  child[c].active[s] := false;
  child[c].sent[s] := 0;
  child[c].round[s] := (child[c].round[s] + 1) % ROUND_IDS;
end;

procedure send(c: child_t; s: slot_t; r: row_t);
begin
  buffer[c].valid := true;
  buffer[c].slot := s;
  buffer[c].row := r;
  buffer[c].round := child[c].round[s];
end;

-- Children

ruleset c: child_t; s: slot_t do
  rule "start a round"
    !buffer[c].valid & !child[c].active[s] & (!COMMON_ORDER | child[c].next_start = s)
  ==>
  begin
    child[c].active[s] := true;
    child[c].next_start := (s + 1) % SLOTS;
    send(c, s, 0);
    child[c].sent[s] := 1;
  endrule;

  rule "send the next row"
    !buffer[c].valid & child[c].active[s] & child[c].sent[s] < ROWS
  ==>
  begin
    send(c, s, child[c].sent[s]);
    child[c].sent[s] := child[c].sent[s] + 1;
    if child[c].sent[s] = ROWS then
      finish_round(c, s);
    endif;
  endrule;

  rule "lose a row on the link"
    FAULTS & faults_left > 0 & !buffer[c].valid & child[c].active[s]
  ==>
  begin
    faults_left := faults_left - 1;
    child[c].sent[s] := child[c].sent[s] + 1;
    if child[c].sent[s] = ROWS then
      finish_round(c, s);
    endif;
  endrule;

  rule "repeat the last row"
    FAULTS & faults_left > 0 & !buffer[c].valid & child[c].active[s] & child[c].sent[s] > 0
  ==>
  begin
    faults_left := faults_left - 1;
    send(c, s, child[c].sent[s] - 1);
  endrule;

endruleset;

-- Judging the row in the row register (a held row has no enabled rule)

function previous(p: position_t): row_t;
begin
  if p = 0 then return ROWS - 1; endif;
  return p - 1;
end;

ruleset c: child_t do
  rule "judge"
    buffer[c].valid & state[buffer[c].slot] != READY & state[buffer[c].slot] != BUSY
    & state[buffer[c].slot] != ABORT
    & !(state[buffer[c].slot] = FILL & entry[buffer[c].slot][c].position = ROWS)
  ==>
  var s: slot_t; r: row_t; p: position_t; consumed: boolean;
  begin
    s := buffer[c].slot;
    r := buffer[c].row;
    consumed := true;
    if entry[s][c].lost then
      -- dropped
    elsif entry[s][c].late & r < entry[s][c].position & r != previous(entry[s][c].position) then
      -- the child gave up its late rows: judged again as a row of the current round
      entry[s][c].late := false;
      entry[s][c].position := 0;
      consumed := false;
    elsif entry[s][c].late then
      if r >= entry[s][c].position then
        advance_late(s, c, r + 1);
      endif;
    else
      consumed := false;
    endif;

    if !consumed then
      p := entry[s][c].position;
      if r = p then
        if !entry[s][c].bad then
          if p = 0 then
            entry[s][c].stored := buffer[c].round;
          elsif isundefined(entry[s][c].stored) then
            entry[s][c].mixed := true;
          elsif entry[s][c].stored != buffer[c].round then
            entry[s][c].mixed := true;
          endif;
          if state[s] = IDLE then state[s] := FILL; endif;
        endif;
        entry[s][c].position := r + 1;
        consumed := true;
      elsif r = previous(p) then
        consumed := true;
      elsif r > p then
        entry[s][c].position := r + 1;
        entry[s][c].bad := true;
        if state[s] = IDLE then state[s] := FILL; endif;
        consumed := true;
      else
        -- the child has started its next round: this one is over for it, and
        -- the row waits for the next round
        entry[s][c].position := ROWS;
        entry[s][c].bad := true;
        consumed := false;
      endif;
    endif;

    if consumed then
      undefine buffer[c];
      buffer[c].valid := false;
    endif;
  endrule;
endruleset;

-- Tracker, combiner and egress

ruleset s: slot_t do
  rule "release"
    state[s] = FILL & all_complete(s)
  ==>
  begin
    for c: child_t do
      assert !entry[s][c].mixed "a child's rows of two rounds were summed";
      assert entry[s][c].stored = entry[s][0].stored "rows of different rounds were summed";
    endfor;
    state[s] := READY;
  endrule;

  rule "combine"
    state[s] = READY
  ==>
  begin
    state[s] := BUSY;
  endrule;

  rule "drained"
    state[s] = BUSY
  ==>
  begin
    for c: child_t do
      clear_entry(s, c);
    endfor;
    state[s] := IDLE;
  endrule;

  rule "time-out"
    TIMEOUTS & state[s] = FILL & !all_complete(s)
  ==>
  begin
    for c: child_t do
      if entry[s][c].lost then
      elsif complete(s, c) | (entry[s][c].position = ROWS & !entry[s][c].late) then
        clear_entry(s, c);
      elsif entry[s][c].late then
        clear_entry(s, c);
        entry[s][c].lost := true;
      else
        entry[s][c].late := true;
        entry[s][c].bad := false;
        undefine entry[s][c].stored;
        entry[s][c].mixed := false;
      endif;
    endfor;
    state[s] := ABORT;
  endrule;

  rule "marker accepted"
    state[s] = ABORT
  ==>
  begin
    state[s] := IDLE;
  endrule;
endruleset;

-- Core reset: the tracker clears and every child restarts at a common round

rule "core reset"
  RESETS
==>
var newest: round_t;
begin
  newest := 0;
  for c: child_t do
    for s: slot_t do
      if child[c].round[s] > newest then newest := child[c].round[s]; endif;
    endfor;
  endfor;
  for c: child_t do
    undefine buffer[c];
    buffer[c].valid := false;
    if RESTART_TOGETHER then
      child[c].next_start := 0;
      for s: slot_t do
        child[c].active[s] := false;
        child[c].sent[s] := 0;
        child[c].round[s] := (newest + 1) % ROUND_IDS;
      endfor;
    endif;
  endfor;
  for s: slot_t do
    state[s] := IDLE;
    for c: child_t do
      clear_entry(s, c);
    endfor;
  endfor;
endrule;

startstate "powered up"
begin
  undefine child;
  undefine buffer;
  undefine entry;
  for c: child_t do
    buffer[c].valid := false;
    child[c].next_start := 0;
    for s: slot_t do
      child[c].active[s] := false;
      child[c].sent[s] := 0;
      child[c].round[s] := 0;
    endfor;
  endfor;
  for s: slot_t do
    state[s] := IDLE;
    for c: child_t do
      clear_entry(s, c);
    endfor;
  endfor;
  faults_left := 1;
endstartstate;

invariant "positions stay in range"
  forall s: slot_t do forall c: child_t do
    entry[s][c].position <= ROWS
  endforall endforall;

invariant "a late or lost child is never complete"
  forall s: slot_t do forall c: child_t do
    (entry[s][c].late | entry[s][c].lost) -> !complete(s, c)
  endforall endforall;
