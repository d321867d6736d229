const
  ENTRIES: 2;
  SEQ_COUNT: 4;
  HALF: 2;
  WINDOW: 1;
  TAGS: 2;
  CFG_VALUES: 2;
  TABLE_BOUND: 9;
  FILTER_BOUND: 4;

type
  entry_t: 0..ENTRIES - 1;
  seq_t: 0..SEQ_COUNT - 1;
  tag_t: 0..TAGS - 1;
  ringlet_t: 0..1;
  beat_t: enum { no_beat, next_beat, last_beat };

  window_t: record
    last_seq: seq_t;
    seen: array [0..WINDOW - 1] of boolean;
  end;

  lookup_t: record
    cycle: 0..8;
    entry: entry_t;
    tag: tag_t;
    seq: seq_t;
    read_window: window_t;
    read_tag: tag_t;
  end;

  filter_t: record
    cycle: 0..2;
    pending: boolean;
    ended: boolean;
  end;

  access_t: enum { window_write, window_read, station_write, station_read, filter_write, filter_read };
  cfg_state_t: enum { cfg_idle, cfg_requesting, cfg_releasing };
  part_t: enum { table_part, filter_part };

  request_t: record
    access: access_t;
    address: entry_t;
    data: seq_t;
  end;

var
  part: part_t;
  window: array [entry_t] of window_t;
  station: array [entry_t] of tag_t;
  shadow_window: array [entry_t] of window_t;
  shadow_station: array [entry_t] of tag_t;

  port_busy: array [ringlet_t] of boolean;
  lookup: lookup_t;
  read_due: array [0..1] of boolean;
  changed_since_read: boolean;

  phase: 0..1;
  cfg_phase: 0..1;
  filter: array [ringlet_t] of filter_t;

  cfg_state: cfg_state_t;
  req: boolean;
  ack: boolean;
  request: request_t;
  table_wait: 0..TABLE_BOUND;
  filter_wait: 0..FILTER_BOUND;
  short_frame_seen: boolean;

  stage: 0..4;
  arrival: array [ringlet_t] of beat_t;
  fields: record
    entry: entry_t;
    tag: tag_t;
    seq: seq_t;
  end;
  issue: request_t;

procedure window_test(var entry: window_t; s: seq_t; var accepted: boolean);
var
  d: seq_t;
  b: seq_t;
begin
  d := (s + SEQ_COUNT - entry.last_seq) % SEQ_COUNT;
  accepted := false;

  if d = 0 then
    accepted := false;
  elsif d < HALF then
    for j: 0..WINDOW - 1 do
      alias i: WINDOW - 1 - j do
        if i >= d then
          entry.seen[i] := entry.seen[i - d];
        else
          entry.seen[i] := false;
        endif;
      endalias;
    endfor;
    entry.seen[0] := true;
    entry.last_seq := s;
    accepted := true;
  else
    b := SEQ_COUNT - d;
    if b < WINDOW then
      if !entry.seen[b] then
        entry.seen[b] := true;
        accepted := true;
      endif;
    endif;
  endif;
end;

function same_window(x: window_t; y: window_t): boolean;
begin
  if x.last_seq != y.last_seq then
    return false;
  endif;
  for i: 0..WINDOW - 1 do
    if x.seen[i] != y.seen[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function fresh_window(s: seq_t): window_t;
var
  w: window_t;
begin
  w.last_seq := s;
  for i: 0..WINDOW - 1 do
    w.seen[i] := false;
  endfor;
  return w;
end;

function lookup_cycle_is(c: 0..8): boolean;
begin
  if isundefined(lookup.cycle) then
    return false;
  endif;
  return lookup.cycle = c;
end;

function filter_access(a: access_t): boolean;
begin
  return a = filter_write | a = filter_read;
end;

procedure clock_cycle();
var
  lookup_reads: boolean;
  lookup_holds: boolean;
  window_port: 0..2;
  station_port: 0..2;
  filter_port: 0..2;
  accepted: boolean;
  shadow_accepted: boolean;
  updated: window_t;
  owner: ringlet_t;
  owner_reads: boolean;
  performed: boolean;
  first: boolean;
  last: boolean;
  acknowledged: boolean;
begin
  acknowledged := ack;
  window_port := 0;
  station_port := 0;
  filter_port := 0;
  performed := false;

  -- table lookup
  lookup_reads := lookup_cycle_is(2) | read_due[0];
  lookup_holds := !isundefined(lookup.cycle) & lookup.cycle > 2;

  if lookup_cycle_is(2) then
    lookup.entry := fields.entry;
    lookup.tag := fields.tag;
    lookup.seq := fields.seq;
    lookup.read_window := window[fields.entry];
    lookup.read_tag := station[fields.entry];
    window_port := window_port + 1;
    station_port := station_port + 1;
    changed_since_read := false;
  endif;

  if lookup_holds & lookup.cycle = 8 then
    updated := lookup.read_window;
    window_test(updated, lookup.seq, accepted);
    accepted := accepted & lookup.read_tag = lookup.tag;

    if accepted then
      assert !changed_since_read "write-back overwrites a configuration write";
      window[lookup.entry] := updated;
      window_port := window_port + 1;
    endif;

    updated := shadow_window[lookup.entry];
    window_test(updated, lookup.seq, shadow_accepted);
    shadow_accepted := shadow_accepted & shadow_station[lookup.entry] = lookup.tag;
    assert accepted = shadow_accepted "decision differs from the sequential order";
    if shadow_accepted then
      shadow_window[lookup.entry] := updated;
    endif;

    undefine lookup;
    undefine changed_since_read;
  endif;

  -- group filter slots
  owner := phase;
  owner_reads := false;
  for r: ringlet_t do
    first := !port_busy[r] & arrival[r] != no_beat;
    last := arrival[r] = last_beat;

    -- a frame that ended before its slot is stripped and needs no filter bit
    if !isundefined(filter[r].cycle) then
      if filter[r].ended then
        filter[r].pending := false;
      endif;
    endif;

    if first then
      if !isundefined(filter[r].cycle) then
        if filter[r].pending then
          error "filter read lost";
        endif;
      endif;
      filter[r].cycle := 0;
      filter[r].pending := true;
      filter[r].ended := false;
    endif;

    if !isundefined(filter[r].cycle) then
      if filter[r].pending & r = owner then
        owner_reads := true;
        filter_port := filter_port + 1;
        filter[r].pending := false;
      endif;
      if last then
        filter[r].ended := true;
      endif;
    endif;
  endfor;

  -- configuration access
  if req & !ack then
    if filter_access(request.access) then
      if !owner_reads then
        performed := true;
        filter_port := filter_port + 1;
      endif;
    elsif !lookup_reads & !lookup_holds then
      performed := true;
      switch request.access
      case window_write:
        window[request.address] := fresh_window(request.data);
        shadow_window[request.address] := fresh_window(request.data);
        window_port := window_port + 1;
        if !isundefined(lookup.entry) then
          if lookup.entry = request.address then
            changed_since_read := true;
          endif;
        endif;
      case window_read:
        assert same_window(window[request.address], shadow_window[request.address]) "configuration read differs from the sequential order";
        window_port := window_port + 1;
      case station_write:
        station[request.address] := request.data;
        shadow_station[request.address] := request.data;
        station_port := station_port + 1;
      case station_read:
        assert station[request.address] = shadow_station[request.address] "configuration read differs from the sequential order";
        station_port := station_port + 1;
      else
        error "unexpected configuration access";
      endswitch;
    endif;

    if performed then
      ack := true;
      table_wait := 0;
      filter_wait := 0;
      short_frame_seen := false;
    elsif filter_access(request.access) then
      assert filter_wait < FILTER_BOUND | short_frame_seen "group filter access starved";
      if filter_wait < FILTER_BOUND then
        filter_wait := filter_wait + 1;
      endif;
    else
      assert table_wait < TABLE_BOUND | short_frame_seen "table access starved";
      if table_wait < TABLE_BOUND then
        table_wait := table_wait + 1;
      endif;
    endif;
  elsif !req & ack then
    ack := false;
  endif;

  assert window_port <= 1 "window table accessed twice in one cycle";
  assert station_port <= 1 "station table accessed twice in one cycle";
  assert filter_port <= 1 "group filter accessed twice in one cycle";

  -- ringlet 0 frame
  first := !port_busy[0] & arrival[0] != no_beat;
  last := arrival[0] = last_beat;

  if first then
    if !isundefined(lookup.cycle) then
      error "frame starts while the lookup is busy";
    endif;
    lookup.cycle := 0;
  endif;

  read_due[0] := read_due[1];
  read_due[1] := false;

  -- a frame that ends before cycle 2 still reads in cycle 2 and drops the result
  if !isundefined(lookup.cycle) then
    if last & lookup.cycle < 2 then
      read_due[1 - lookup.cycle] := true;
    endif;
    if last & lookup.cycle < 7 then
      undefine lookup;
      undefine changed_since_read;
    else
      lookup.cycle := lookup.cycle + 1;
    endif;
  endif;

  for r: ringlet_t do
    last := arrival[r] = last_beat;
    if !isundefined(filter[r].cycle) then
      if last & filter[r].cycle < 2 & req & !performed then
        short_frame_seen := true;
      endif;
      if filter[r].cycle = 1 & !filter[r].ended then
        assert !filter[r].pending "filter bit not registered by cycle 2";
      endif;
      if !filter[r].pending & (filter[r].ended | filter[r].cycle = 2) then
        undefine filter[r];
      else
        filter[r].cycle := filter[r].cycle + 1;
      endif;
    endif;
  endfor;

  for r: ringlet_t do
    port_busy[r] := arrival[r] = next_beat;
  endfor;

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
  undefine fields;
  undefine issue;
  stage := 0;
end;

-- stages with a single choice are passed at once so that they add no states
procedure next_stage();
begin
  if stage = 1 & part = table_part then
    arrival[1] := no_beat;
    stage := 2;
  endif;
  if stage = 2 & !lookup_cycle_is(2) then
    stage := 3;
  endif;
  if stage = 3 & !(phase = cfg_phase & cfg_state = cfg_idle) then
    stage := 4;
  endif;
  if stage = 4 then
    clock_cycle();
  endif;
end;

-- inputs of one cycle, chosen one at a time to keep the rule count small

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

ruleset entry: entry_t; tag: tag_t; seq: seq_t do
  rule "frame fields"
    stage = 2
    & (part = table_part | entry = 0 & tag = 0 & seq = 0)
  ==>
  begin
    fields.entry := entry;
    fields.tag := tag;
    fields.seq := seq;
    stage := 3;
    next_stage();
  end;
endruleset;

-- window accesses by configuration are arbitrated across both ringlets and are
-- checked in shared_window.m, so only the station table is accessed here
ruleset access: access_t; address: entry_t; data: seq_t do
  rule "configuration request"
    stage = 3 & phase = cfg_phase & cfg_state = cfg_idle
    & (part = filter_part) = filter_access(access)
    & access != window_write & access != window_read
    & (!filter_access(access) | address = 0)
    & (access = window_write | access = station_write | data = 0)
    & data < CFG_VALUES
  ==>
  begin
    issue.access := access;
    issue.address := address;
    issue.data := data;
    stage := 4;
    next_stage();
  end;
endruleset;

rule "no configuration request"
  stage = 3
==>
begin
  stage := 4;
  next_stage();
end;

-- the table and filter checks share only the configuration port, so each start
-- state checks one of them and their state counts add instead of multiplying
ruleset parity: 0..1; checked: part_t do
  startstate
  begin
    part := checked;
    for e: entry_t do
      window[e] := fresh_window(SEQ_COUNT - 1);
      shadow_window[e] := fresh_window(SEQ_COUNT - 1);
      station[e] := 0;
      shadow_station[e] := 0;
    endfor;
    port_busy[0] := false;
    port_busy[1] := false;
    undefine lookup;
    read_due[0] := false;
    read_due[1] := false;
    undefine changed_since_read;
    phase := 0;
    cfg_phase := parity;
    undefine filter;
    cfg_state := cfg_idle;
    req := false;
    ack := false;
    undefine request;
    table_wait := 0;
    filter_wait := 0;
    short_frame_seen := false;
    stage := 0;
    undefine arrival;
    undefine fields;
    undefine issue;
  end;
endruleset;

invariant "window table matches the sequential order"
  forall e: entry_t do
    same_window(window[e], shadow_window[e]) & station[e] = shadow_station[e]
  endforall;
