const
  SEQ_COUNT: 16;
  HALF: 8;
  WINDOW: 4;
  SKEW: 4;
  GAP: 3;

type
  seq_t: 0..SEQ_COUNT - 1;
  slot_t: 0..SKEW - 1;
  count_t: 0..SKEW;
  offset_t: -HALF..SKEW - 1;
  path_t: enum { short_path, long_path };
  route_t: enum { short_only, long_only, both_paths, no_path };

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
end;

invariant "last_seq is the newest accepted sequence number"
  newest > -HALF -> last_seq = (base + newest + SEQ_COUNT) % SEQ_COUNT;
