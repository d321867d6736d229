const
  ENTRIES: 2;
  SEQ_COUNT: 3;
  CFG_VALUES: 1;
  WRITE_BOUND: 6;
  READ_BOUND: 4;

type
  entry_t: 0..ENTRIES - 1;
  seq_t: 0..SEQ_COUNT - 1;
  ringlet_t: 0..1;
  beat_t: enum { no_beat, next_beat, last_beat };

  -- with a window one bit wide the seen bit is never read, so an entry is its
  -- last accepted sequence number
  frame_t: record
    cycle: 0..7;
    entry: entry_t;
    seq: seq_t;
    held: seq_t;
  end;

  access_t: enum { window_write, window_read0, window_read1 };
  cfg_state_t: enum { cfg_idle, cfg_requesting, cfg_releasing };

  request_t: record
    access: access_t;
    address: entry_t;
    data: seq_t;
  end;


var
  table: array [ringlet_t] of array [entry_t] of seq_t;
  shadow: array [entry_t] of seq_t;

  port_busy: array [ringlet_t] of boolean;
  frame: array [ringlet_t] of frame_t;
  read_due: array [ringlet_t] of array [0..1] of boolean;
  update_valid: array [ringlet_t] of boolean;
  update_index: array [ringlet_t] of entry_t;
  update_value: array [ringlet_t] of seq_t;
  pending: array [ringlet_t] of boolean;

  phase: 0..1;
  cfg_phase: 0..1;
  cfg_state: cfg_state_t;
  req: boolean;
  ack: boolean;
  cfg_reading: boolean;
  request: request_t;
  wait: 0..WRITE_BOUND;
  short_frame_seen: boolean;

  stage: 0..4;
  arrival: array [ringlet_t] of beat_t;
  field: array [ringlet_t] of seq_t;
  issue: request_t;

procedure window_test(var entry: seq_t; s: seq_t; var accepted: boolean);
begin
  accepted := (s + SEQ_COUNT - entry) % SEQ_COUNT = 1;
  if accepted then
    entry := s;
  endif;
end;

function alive(r: ringlet_t): boolean;
begin
  return !isundefined(frame[r].cycle);
end;

function frame_cycle_is(r: ringlet_t; c: 0..7): boolean;
begin
  if isundefined(frame[r].cycle) then
    return false;
  endif;
  return frame[r].cycle = c;
end;

-- the entry is chosen at the read in cycle 2 and the sequence number only at
-- the decision in cycle 7, since nothing before the decision depends on it
function needs_entry(r: ringlet_t): boolean;
begin
  return frame_cycle_is(r, 2) & arrival[r] = next_beat;
end;

function needs_field(r: ringlet_t): boolean;
begin
  return needs_entry(r) | frame_cycle_is(r, 7);
end;

function read_target(a: access_t): ringlet_t;
begin
  if a = window_read1 then
    return 1;
  endif;
  return 0;
end;

procedure clock_cycle();
var
  reading: array [ringlet_t] of boolean;
  needed: array [ringlet_t] of boolean;
  decide_short: array [ringlet_t] of boolean;
  decide_long: array [ringlet_t] of boolean;
  write_back: array [ringlet_t] of boolean;
  offered: array [ringlet_t] of boolean;
  cross_match: array [ringlet_t] of boolean;
  cross_write: array [ringlet_t] of boolean;
  cross_drop: array [ringlet_t] of boolean;
  port_used: array [ringlet_t] of boolean;
  busy: array [ringlet_t] of boolean;
  accepted: array [ringlet_t] of boolean;
  updated: array [ringlet_t] of seq_t;
  pending_next: array [ringlet_t] of boolean;
  accesses: array [ringlet_t] of 0..4;
  write_serve: boolean;
  read_serve: boolean;
  tested: seq_t;
  first_update: seq_t;
  first_accepted: boolean;
  same_edge: boolean;
  shadow_accepted: boolean;
  acknowledged: boolean;
  r: ringlet_t;
begin
  acknowledged := ack;

  -- frame starts and the signals of this cycle
  for q: ringlet_t do
    if !port_busy[q] & arrival[q] != no_beat then
      undefine frame[q];
      frame[q].cycle := 0;
    endif;
    decide_short[q] := alive(q) & arrival[q] = last_beat & frame[q].cycle < 7;
    decide_long[q] := frame_cycle_is(q, 7);
    if decide_short[q] & req & !ack then
      short_frame_seen := true;
    endif;
    assert !(frame_cycle_is(q, 2) & read_due[q][0]) "two reads due in one cycle";
    reading[q] := frame_cycle_is(q, 2) | read_due[q][0];
    needed[q] := needs_entry(q);
    write_back[q] := update_valid[q];
  endfor;

  for q: ringlet_t do
    assert !(update_valid[1 - q] & pending[q]) "cross write overrun";
    offered[q] := update_valid[1 - q] | pending[q];
    cross_match[q] := offered[q] & alive(q) & frame[q].cycle >= 3;
    if cross_match[q] then
      cross_match[q] := update_index[1 - q] = frame[q].entry;
    endif;
    cross_write[q] := offered[q] & !needed[q] & !write_back[q];
    cross_drop[q] := q = 1 & write_back[q] & offered[q] & update_index[0] = update_index[1];
    port_used[q] := reading[q] | write_back[q] | offered[q];
    busy[q] := port_used[q] | decide_short[q] | decide_long[q];
  endfor;

  -- configuration slot
  write_serve := false;
  read_serve := false;
  if req & !ack then
    if request.access = window_write then
      write_serve := !busy[0] & !busy[1];
    elsif !cfg_reading then
      read_serve := !port_used[read_target(request.access)];
    endif;
  endif;

  -- one access per table and cycle
  for q: ringlet_t do
    accesses[q] := 0;
    if reading[q] & !cross_write[q] then
      accesses[q] := accesses[q] + 1;
    endif;
    if write_back[q] then
      accesses[q] := accesses[q] + 1;
    endif;
    if cross_write[q] then
      accesses[q] := accesses[q] + 1;
    endif;
    if write_serve then
      accesses[q] := accesses[q] + 1;
    endif;
    if read_serve & read_target(request.access) = q then
      accesses[q] := accesses[q] + 1;
    endif;
    assert accesses[q] <= 1 "window table accessed twice in one cycle";
  endfor;

  if read_serve then
    assert table[read_target(request.access)][request.address] = shadow[request.address]
      "configuration read differs from the shared window";
  endif;

  -- table read in cycle 2
  for q: ringlet_t do
    if needed[q] then
      frame[q].entry := field[q];
      frame[q].held := table[q][field[q]];
    endif;
    if decide_long[q] then
      frame[q].seq := field[q];
    endif;
  endfor;

  -- decisions, ringlet 0 first, each against the one shared window
  for q: ringlet_t do
    accepted[q] := false;
    if decide_long[q] then
      tested := frame[q].held;
      same_edge := false;
      if q = 1 & decide_long[0] then
        first_update := frame[1].held;
        window_test(first_update, frame[0].seq, first_accepted);
        same_edge := frame[0].entry = frame[1].entry & first_accepted;
      endif;
      if same_edge then
        tested := first_update;
      elsif cross_match[q] then
        tested := update_value[1 - q];
      endif;
      updated[q] := tested;
      window_test(updated[q], frame[q].seq, accepted[q]);

      tested := shadow[frame[q].entry];
      window_test(tested, frame[q].seq, shadow_accepted);
      assert accepted[q] = shadow_accepted "decision differs from the shared window";
      if shadow_accepted then
        shadow[frame[q].entry] := tested;
      endif;
    endif;
  endfor;

  -- table writes
  for q: ringlet_t do
    if write_back[q] then
      table[q][update_index[q]] := update_value[q];
    endif;
    if cross_write[q] then
      table[q][update_index[1 - q]] := update_value[1 - q];
    endif;
    pending_next[q] := offered[q] & !cross_write[q] & !cross_drop[q];
  endfor;

  if write_serve then
    assert !decide_long[0] & !decide_long[1] "configuration write at a decision";
    table[0][request.address] := request.data;
    table[1][request.address] := request.data;
    shadow[request.address] := request.data;
  endif;

  -- held entries follow the updates that their read missed
  for q: ringlet_t do
    if alive(q) & frame[q].cycle >= 3 & !decide_long[q] & !decide_short[q] then
      if write_serve & request.address = frame[q].entry then
        frame[q].held := request.data;
      elsif cross_match[q] then
        frame[q].held := update_value[1 - q];
      endif;
    endif;
  endfor;

  -- update registers
  for q: ringlet_t do
    assert !(accepted[q] & pending_next[1 - q]) "update registers replaced before the cross write";
    update_valid[q] := accepted[q];
    if accepted[q] then
      update_index[q] := frame[q].entry;
      update_value[q] := updated[q];
    endif;
    pending[q] := pending_next[q];
  endfor;

  -- update registers nobody reads any more are undefined to keep the state count down
  for q: ringlet_t do
    if !update_valid[q] & !pending[1 - q] then
      undefine update_index[q];
      undefine update_value[q];
    endif;
  endfor;

  -- frame progress
  for q: ringlet_t do
    read_due[q][0] := read_due[q][1];
    read_due[q][1] := false;
    if alive(q) then
      if decide_short[q] & frame[q].cycle < 2 then
        read_due[q][1 - frame[q].cycle] := true;
      endif;
      if decide_short[q] | decide_long[q] then
        undefine frame[q];
      else
        frame[q].cycle := frame[q].cycle + 1;
      endif;
    endif;
    port_busy[q] := arrival[q] = next_beat;
  endfor;

  -- configuration acknowledge and wait
  if req & !ack & !cfg_reading & !write_serve & !read_serve then
    assert wait < WRITE_BOUND | short_frame_seen | request.access != window_write "window write starved";
    assert wait < READ_BOUND | short_frame_seen | request.access = window_write "window read starved";
    if wait < WRITE_BOUND then
      wait := wait + 1;
    endif;
  endif;
  ack := req & (ack | cfg_reading | write_serve);
  cfg_reading := read_serve;
  if write_serve | read_serve | !req then
    wait := 0;
    short_frame_seen := false;
  endif;

  -- clk_cfg edge
  if phase = cfg_phase then
    switch cfg_state
    case cfg_idle:
      if acknowledged then
        error "acknowledge without a request";
      endif;
      if !isundefined(issue.access) then
        request := issue;
        req := true;
        cfg_state := cfg_requesting;
      endif;
    case cfg_requesting:
      if acknowledged then
        req := false;
        undefine request;
        cfg_state := cfg_releasing;
      endif;
    case cfg_releasing:
      if !acknowledged then
        cfg_state := cfg_idle;
      endif;
    endswitch;
  endif;

  phase := 1 - phase;
  undefine arrival;
  undefine field;
  undefine issue;
  stage := 0;
end;

-- stages with a single choice are passed at once so that they add no states
procedure next_stage();
begin
  if stage = 2 & !needs_field(0) then
    stage := 3;
  endif;
  if stage = 3 & !needs_field(1) then
    stage := 4;
  endif;
  if stage = 4 & !(phase = cfg_phase & cfg_state = cfg_idle) then
    clock_cycle();
  endif;
end;

ruleset beat: beat_t do
  rule "ringlet beat"
    stage < 2 & (port_busy[stage] -> beat != no_beat)
  ==>
  begin
    arrival[stage] := beat;
    stage := stage + 1;
    next_stage();
  end;
endruleset;

ruleset value: seq_t do
  rule "frame field"
    (stage = 2 | stage = 3) & (needs_entry(stage - 2) -> value < ENTRIES)
  ==>
  begin
    field[stage - 2] := value;
    stage := stage + 1;
    next_stage();
  end;
endruleset;

ruleset access: access_t; address: entry_t; data: seq_t do
  rule "configuration request"
    stage = 4 & phase = cfg_phase & cfg_state = cfg_idle
    & (access = window_write | data = 0)
    & data < CFG_VALUES
  ==>
  begin
    issue.access := access;
    issue.address := address;
    issue.data := data;
    clock_cycle();
  end;
endruleset;

rule "no configuration request"
  stage = 4
==>
begin
  clock_cycle();
end;

ruleset parity: 0..1 do
  startstate
  begin
    for q: ringlet_t do
      for e: entry_t do
        table[q][e] := SEQ_COUNT - 1;
      endfor;
      port_busy[q] := false;
      undefine frame[q];
      read_due[q][0] := false;
      read_due[q][1] := false;
      update_valid[q] := false;
      undefine update_index[q];
      undefine update_value[q];
      pending[q] := false;
    endfor;
    for e: entry_t do
      shadow[e] := SEQ_COUNT - 1;
    endfor;
    phase := 0;
    cfg_phase := parity;
    cfg_state := cfg_idle;
    req := false;
    ack := false;
    cfg_reading := false;
    undefine request;
    wait := 0;
    short_frame_seen := false;
    stage := 0;
    undefine arrival;
    undefine field;
    undefine issue;
  end;
endruleset;

invariant "both tables hold the shared window once every update is written"
  (update_valid[0] | update_valid[1] | pending[0] | pending[1])
  | forall q: ringlet_t do
      forall e: entry_t do
        table[q][e] = shadow[e]
      endforall
    endforall;
