-- The judging pipeline cycle by cycle: each child's row register is judged
-- against the tracker's registered state, the update reaches the tracker one
-- cycle later, and the row register stays empty for a cycle after a row
-- leaves. Two children, one slot, three rows a round, since the hazards of
-- the pipeline lie within one slot (the round rules across slots are in
-- are_rounds.m). One rule is one clock edge, with every outside event of that
-- cycle chosen by the ruleset.

const
  CHILDREN: 2;
  SLOTS: 1;
  ROWS: 3;
  ROUND_IDS: 4;
  BACK_TO_BACK: false;    -- a row may enter the row register at the edge at which the last one leaves

type
  child_t: 0..CHILDREN-1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  position_t: 0..ROWS;
  round_t: 0..ROUND_IDS-1;
  slot_state_t: enum { IDLE, FILL, READY, BUSY, ABORT };
  action_t: enum { NOTHING, NEXT_ROW, LOSE_ROW, REPEAT_ROW };

  link_t: record
    next_start: slot_t;
    active: array [slot_t] of boolean;
    sent: array [slot_t] of position_t;
    round: array [slot_t] of round_t;
  end;

  row_register_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    round: round_t;
  end;

  update_t: record
    valid: boolean;
    slot: slot_t;
    position: position_t;
    late: boolean;
    bad: boolean;
  end;

  entry_t: record
    position: position_t;
    late: boolean;
    bad: boolean;
    lost: boolean;
    stored: round_t;
    mixed: boolean;
  end;

  tracker_t: record
    state: array [slot_t] of slot_state_t;
    abort_pending: array [slot_t] of boolean;
    entry: array [slot_t] of array [child_t] of entry_t;
  end;

var
  link: array [child_t] of link_t;
  buffer: array [child_t] of row_register_t;
  update: array [child_t] of update_t;
  tracker: tracker_t;
  faults_left: 0..1;

function previous(p: position_t): row_t;
begin
  if p = 0 then return ROWS - 1; endif;
  return p - 1;
end;

function complete(e: entry_t): boolean;
begin
  return e.position = ROWS & !e.late & !e.bad & !e.lost;
end;

function all_complete(t: tracker_t; s: slot_t): boolean;
begin
  for c: child_t do
    if !complete(t.entry[s][c]) then return false; endif;
  endfor;
  return true;
end;

procedure fresh(var e: entry_t);
begin
  e.position := 0;
  e.late := false;
  e.bad := false;
  e.lost := false;
  undefine e.stored;
  e.mixed := false;
end;

-- The child's side of the link, for one cycle

procedure finish_if_done(var l: link_t; s: slot_t);
begin
  if l.sent[s] = ROWS then
    l.active[s] := false;
    l.sent[s] := 0;
    l.round[s] := (l.round[s] + 1) % ROUND_IDS;
  endif;
end;

-- One clock edge

ruleset a0: action_t; a1: action_t; s0: slot_t; s1: slot_t; expire0: boolean; step0: boolean do
rule "clock edge"
  true
==>
var
  now: tracker_t;
  next_tracker: tracker_t;
  next_buffer: array [child_t] of row_register_t;
  next_update: array [child_t] of update_t;
  action: action_t;
  s: slot_t;
  r: row_t;
  p: position_t;
  e: entry_t;
  leave: boolean;
  accept: array [slot_t] of boolean;
  opens: array [slot_t] of boolean;
  late_now: boolean;
  expire: boolean;
  step: boolean;
begin
  now := tracker;
  next_tracker := tracker;
  for k: slot_t do
    accept[k] := false;
    opens[k] := false;
  endfor;

  -- Judging, against the registered tracker state
  for c: child_t do
    next_update[c].valid := false;
    undefine next_update[c].slot;
    undefine next_update[c].position;
    undefine next_update[c].late;
    undefine next_update[c].bad;
    next_buffer[c] := buffer[c];
    leave := false;
    if buffer[c].valid then
      s := buffer[c].slot;
      r := buffer[c].row;
      e := now.entry[s][c];
      if now.state[s] = IDLE | now.state[s] = FILL then
        late_now := e.late;
        if e.lost then
          leave := true;
        elsif e.late & r < e.position & r != previous(e.position) then
          -- case 5: judged again as a fresh child
          e.late := false;
          e.position := 0;
          late_now := false;
          next_update[c].valid := true;
        endif;
        if leave then
        elsif late_now then
          if r >= e.position then
            e.position := r + 1;
            if e.position = ROWS then
              e.position := 0;
              e.late := false;
            endif;
            next_update[c].valid := true;
          endif;
          leave := true;
        elsif now.state[s] = FILL & e.position = ROWS then
          -- case 7: held
        elsif r = e.position then
          if !e.bad then
            accept[s] := true;
            opens[s] := true;
            if e.position = 0 then
              e.stored := buffer[c].round;
            elsif isundefined(e.stored) then
              e.mixed := true;
            elsif e.stored != buffer[c].round then
              e.mixed := true;
            endif;
          endif;
          e.position := r + 1;
          next_update[c].valid := true;
          leave := true;
        elsif r = previous(e.position) then
          leave := true;
        elsif r > e.position then
          e.position := r + 1;
          e.bad := true;
          opens[s] := true;
          next_update[c].valid := true;
          leave := true;
        else
          -- case 11: the row stays for the next round
          e.position := ROWS;
          e.bad := true;
          next_update[c].valid := true;
        endif;
        if next_update[c].valid then
          next_update[c].slot := s;
          next_update[c].position := e.position;
          next_update[c].late := e.late;
          next_update[c].bad := e.bad;
          -- the data check rides along with the update
          if isundefined(e.stored) then
            undefine next_tracker.entry[s][c].stored;
          else
            next_tracker.entry[s][c].stored := e.stored;
          endif;
          next_tracker.entry[s][c].mixed := e.mixed;
        endif;
      endif;
    endif;
    if leave then
      undefine next_buffer[c];
      next_buffer[c].valid := false;
    endif;
  endfor;

  -- Tracker: last cycle's updates, the member changes of last cycle's aborts
  for c: child_t do
    if update[c].valid then
      s := update[c].slot;
      next_tracker.entry[s][c].position := update[c].position;
      next_tracker.entry[s][c].late := update[c].late;
      next_tracker.entry[s][c].bad := update[c].bad;
    endif;
  endfor;
  for k: slot_t do
    next_tracker.abort_pending[k] := false;
    if now.abort_pending[k] then
      for c: child_t do
        e := next_tracker.entry[k][c];
        if e.lost then
        elsif e.late then
          fresh(e);
          e.lost := true;
        elsif e.position = ROWS then
          fresh(e);
        else
          e.late := true;
          e.bad := false;
          undefine e.stored;
          e.mixed := false;
        endif;
        next_tracker.entry[k][c] := e;
      endfor;
    endif;
  endfor;

  -- Slot states
  for k: slot_t do
    expire := expire0;
    step := step0;
    switch now.state[k]
    case IDLE:
      if opens[k] then next_tracker.state[k] := FILL; endif;
    case FILL:
      if all_complete(now, k) then
        for c: child_t do
          assert !now.entry[k][c].mixed "a child's rows of two rounds were summed";
          assert now.entry[k][c].stored = now.entry[k][0].stored "rows of different rounds were summed";
          assert !update[c].valid | update[c].slot != k "a slot was released with an update in flight";
        endfor;
        next_tracker.state[k] := READY;
      elsif expire & !accept[k] then
        next_tracker.state[k] := ABORT;
        next_tracker.abort_pending[k] := true;
      endif;
    case READY:
      if step then next_tracker.state[k] := BUSY; endif;
    case BUSY:
      if step then
        for c: child_t do
          assert !update[c].valid | update[c].slot != k "an update met the drain";
          next_tracker.entry[k][c].position := 0;
          undefine next_tracker.entry[k][c].stored;
          next_tracker.entry[k][c].mixed := false;
        endfor;
        next_tracker.state[k] := IDLE;
      endif;
    case ABORT:
      if step & !now.abort_pending[k] then next_tracker.state[k] := IDLE; endif;
    endswitch;
  endfor;

  -- The children load their next rows
  for c: child_t do
    if c = 0 then action := a0; s := s0; else action := a1; s := s1; endif;
    if action != NOTHING & !next_buffer[c].valid & (BACK_TO_BACK | !buffer[c].valid) then
      if !link[c].active[s] & link[c].next_start = s then
        link[c].active[s] := true;
        link[c].next_start := (s + 1) % SLOTS;
      endif;
      if link[c].active[s] then
        if action = NEXT_ROW then
          next_buffer[c].valid := true;
          next_buffer[c].slot := s;
          next_buffer[c].row := link[c].sent[s];
          next_buffer[c].round := link[c].round[s];
          link[c].sent[s] := link[c].sent[s] + 1;
          finish_if_done(link[c], s);
        elsif action = LOSE_ROW & faults_left > 0 then
          faults_left := faults_left - 1;
          link[c].sent[s] := link[c].sent[s] + 1;
          finish_if_done(link[c], s);
        elsif action = REPEAT_ROW & faults_left > 0 & link[c].sent[s] > 0 then
          faults_left := faults_left - 1;
          next_buffer[c].valid := true;
          next_buffer[c].slot := s;
          next_buffer[c].row := link[c].sent[s] - 1;
          next_buffer[c].round := link[c].round[s];
        endif;
      endif;
    endif;
  endfor;

  tracker := next_tracker;
  buffer := next_buffer;
  update := next_update;
endrule;
endruleset;

startstate "powered up"
begin
  undefine link;
  undefine buffer;
  undefine update;
  undefine tracker;
  for c: child_t do
    buffer[c].valid := false;
    update[c].valid := false;
    link[c].next_start := 0;
    for s: slot_t do
      link[c].active[s] := false;
      link[c].sent[s] := 0;
      link[c].round[s] := 0;
    endfor;
  endfor;
  for s: slot_t do
    tracker.state[s] := IDLE;
    tracker.abort_pending[s] := false;
    for c: child_t do
      fresh(tracker.entry[s][c]);
    endfor;
  endfor;
  faults_left := 1;
endstartstate;
