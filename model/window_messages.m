const
  SEQ_COUNT: 16;
  HALF: 8;
  WINDOW: 4;
  SKEW: 4;
  GAP: 3;
  BANK_FRAMES: 1;
  QUEUE_DEPTH: 2;

type
  seq_t: 0..SEQ_COUNT - 1;
  slot_t: 0..SKEW - 1;
  count_t: 0..SKEW;
  offset_t: -HALF..SKEW - 1;
  path_t: enum { short_path, long_path };
  route_t: enum { short_only, long_only, both_paths, no_path };

  ringlet_t: 0..1;
  copy_id_t: 0..BANK_FRAMES;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;

  copy_t: record
    ringlet: ringlet_t;
    id: copy_id_t;
  end;

  frame_t: record
    pending: array [path_t] of boolean;
    arrived: boolean;
    accepted: boolean;
  end;

var
  last_seq: seq_t;
  seen: array [0..WINDOW - 1] of boolean;

  base: seq_t;
  sent: count_t;
  frame: array [slot_t] of frame_t;
  newest: offset_t;
  lost_run: 0..GAP;

  core_phase: 0..1;
  bank: array [ringlet_t] of 0..BANK_FRAMES;
  next_id: array [ringlet_t] of copy_id_t;
  oldest_id: array [ringlet_t] of copy_id_t;
  queue: array [queue_index_t] of ringlet_t;
  queued: queue_count_t;
  merge_busy: boolean;
  merge_ringlet: ringlet_t;
  committed: array [queue_index_t] of copy_t;
  client_open: boolean;

procedure window_test(s: seq_t; var accepted: boolean);
var
  d: seq_t;
  b: seq_t;
begin
  d := (s + SEQ_COUNT - last_seq) % SEQ_COUNT;
  accepted := false;

  if d = 0 then
    accepted := false;
  elsif d < HALF then
    for j: 0..WINDOW - 1 do
      alias i: WINDOW - 1 - j do
        if i >= d then
          seen[i] := seen[i - d];
        else
          seen[i] := false;
        endif;
      endalias;
    endfor;
    seen[0] := true;
    last_seq := s;
    accepted := true;
  else
    b := SEQ_COUNT - d;
    if b < WINDOW then
      if !seen[b] then
        seen[b] := true;
        accepted := true;
      endif;
    endif;
  endif;
end;

function head(p: path_t): -1..SKEW - 1;
begin
  for i: slot_t do
    if i < sent then
      if frame[i].pending[p] then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

procedure retire();
begin
  while sent > 0 & !frame[0].pending[short_path] & !frame[0].pending[long_path] do
    for i: 0..SKEW - 2 do
      if i + 1 < sent then
        frame[i] := frame[i + 1];
      endif;
    endfor;
    sent := sent - 1;
    undefine frame[sent];
    base := (base + 1) % SEQ_COUNT;
    if newest > -HALF then
      newest := newest - 1;
    endif;
  endwhile;
end;

-- source station

ruleset route: route_t do
  rule "send"
    sent < SKEW & (route != no_path | lost_run < GAP)
  ==>
  begin
    frame[sent].pending[short_path] := route = short_only | route = both_paths;
    frame[sent].pending[long_path] := route = long_only | route = both_paths;
    frame[sent].arrived := false;
    frame[sent].accepted := false;
    sent := sent + 1;

    if route = no_path then
      lost_run := lost_run + 1;
    else
      lost_run := 0;
    endif;

    retire();
  end;
endruleset;

-- arrival at this station

ruleset p: path_t do
  rule "arrive"
    head(p) >= 0
  ==>
  var
    i: slot_t;
    s: seq_t;
    accepted: boolean;
    distance: -SKEW..SKEW + HALF;
  begin
    i := head(p);
    s := (base + i) % SEQ_COUNT;
    distance := i - newest;

    if !frame[i].pending[p] then
      error "frame arrived on a path it was not sent on";
    endif;

    window_test(s, accepted);

    if accepted then
      assert !frame[i].accepted "sequence number accepted twice";
      frame[i].accepted := true;
      if i > newest then
        newest := i;
      endif;
    elsif !frame[i].arrived then
      assert distance < HALF "first arrival dropped after a long gap";
      assert distance > -WINDOW "first arrival older than the window";
      error "first arrival inside the window dropped";
    endif;

    frame[i].arrived := true;
    frame[i].pending[p] := false;
    retire();
  end;
endruleset;

-- completion order of copies

procedure commit(r: ringlet_t);
begin
  if queued = QUEUE_DEPTH then
    error "descriptor committed to a full queue";
  endif;
  queue[queued] := r;
  committed[bank[0] + bank[1]].ringlet := r;
  committed[bank[0] + bank[1]].id := next_id[r];
  queued := queued + 1;
  bank[r] := bank[r] + 1;
  next_id[r] := (next_id[r] + 1) % (BANK_FRAMES + 1);
end;

procedure client_beat(r: ringlet_t; id: copy_id_t; first: boolean; last: boolean);
begin
  if first then
    if client_open then
      error "client copy starts inside a frame";
    endif;
    if committed[0].ringlet != r | committed[0].id != id then
      error "client copy out of completion order";
    endif;
    client_open := true;
  elsif !client_open then
    error "client copy beat outside a frame";
  endif;

  if last then
    client_open := false;
    for i: 0..QUEUE_DEPTH - 2 do
      if isundefined(committed[i + 1].ringlet) then
        undefine committed[i];
      else
        committed[i] := committed[i + 1];
      endif;
    endfor;
    undefine committed[QUEUE_DEPTH - 1];
  endif;
end;

ruleset commit_0: boolean; commit_1: boolean; ready: boolean do
  rule "core cycle"
    core_phase = 0 | (!commit_0 & !commit_1)
  ==>
  var
    r: ringlet_t;
  begin
    if merge_busy & ready then
      client_beat(merge_ringlet, oldest_id[merge_ringlet], false, true);
      bank[merge_ringlet] := bank[merge_ringlet] - 1;
      oldest_id[merge_ringlet] := (oldest_id[merge_ringlet] + 1) % (BANK_FRAMES + 1);
      merge_busy := false;
      undefine merge_ringlet;
    elsif !merge_busy & ready & queued > 0 then
      r := queue[0];
      if bank[r] = 0 then
        error "descriptor names an empty copy bank";
      endif;
      queued := queued - 1;
      for i: 0..QUEUE_DEPTH - 2 do
        if i < queued then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      client_beat(r, oldest_id[r], true, false);
      merge_busy := true;
      merge_ringlet := r;
    endif;

    if core_phase = 0 then
      if commit_0 & bank[0] < BANK_FRAMES then
        commit(0);
      endif;
      if commit_1 & bank[1] < BANK_FRAMES then
        commit(1);
      endif;
    endif;
    core_phase := 1 - core_phase;
  end;
endruleset;

startstate
begin
  base := 0;
  last_seq := SEQ_COUNT - 1;
  for i: 0..WINDOW - 1 do
    seen[i] := false;
  endfor;
  sent := 0;
  undefine frame;
  newest := -1;
  lost_run := 0;

  core_phase := 0;
  for r: ringlet_t do
    bank[r] := 0;
    next_id[r] := 0;
    oldest_id[r] := 0;
  endfor;
  undefine queue;
  queued := 0;
  merge_busy := false;
  undefine merge_ringlet;
  undefine committed;
  client_open := false;
end;

invariant "last_seq is the newest accepted sequence number"
  newest > -HALF -> last_seq = (base + newest + SEQ_COUNT) % SEQ_COUNT;
