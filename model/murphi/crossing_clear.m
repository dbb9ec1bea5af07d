const
  -- 0 without the run permit, 1 the same going back to CLEARED on a reset in
  -- RELEASE, 2 with the run permit
  MACHINE: 2;
  SLAVE_WRITES: true;
  METASTABLE: true;
  POINTERS_LATE: false;
  POWER_UP_EDGES: 16;
  PORT_CLOSE_EDGES: 4;
  PORT_LOW_EDGES: 4;
  RATIO: 3;
  PROGRESS_EDGES: 48;

type
  master_state: enum { M_RUN, M_REQUEST, M_CLEARED, M_RELEASE, M_RECALL, M_SETTLE, M_UNUSED };
  slave_state: enum { S_RUN, S_REQUEST, S_ACKNOWLEDGE, S_SETTLE };
  pointer: 0..3;
  power_count: 0..POWER_UP_EDGES;
  age_count: 0..PORT_LOW_EDGES;
  window_count: 0..PORT_CLOSE_EDGES;
  progress_count: 0..PROGRESS_EDGES;
  streak_count: 1..RATIO;

  -- LIVE words were taken outside the closing window of a reset and no reset
  -- has been taken since
  word: enum { EMPTY, LIVE, EXCUSED, STALE };

  level_sync: record
    first: boolean;
    last: boolean;
    late: boolean;
  end;

  pointer_sync: record
    first: pointer;
    last: pointer;
  end;

var
  -- reset inputs of the two sides
  core_rst_n: boolean;
  pkt_rst_n: boolean;

  -- master on core_clk
  m_state: master_state;
  m_request: boolean;
  m_permit: boolean;
  m_port: boolean;
  m_slave_request: level_sync;
  m_acknowledge: level_sync;
  core_pointer: pointer;
  core_copy: pointer_sync;

  -- slave on pkt_clk
  s_state: slave_state;
  s_request: boolean;
  s_acknowledge: boolean;
  s_port: boolean;
  s_master_request: level_sync;
  s_permit: level_sync;
  pkt_pointer: pointer;
  pkt_copy: pointer_sync;

  -- storage and the dma read-ahead stage
  slots: array[0..1] of word;
  ahead: word;

  -- previous pointer values for a copy that resolves one edge late
  core_previous: pointer;
  core_changed: boolean;
  pkt_previous: pointer;
  pkt_changed: boolean;

  -- observers
  core_in_reset: boolean;
  pkt_in_reset: boolean;
  core_reset_age: age_count;
  core_reset_recent: window_count;
  pkt_reset_recent: window_count;
  power_core_edges: power_count;
  armed: boolean;
  settled: boolean;
  progress: progress_count;
  last_core: boolean;
  streak: streak_count;

function master_next(state: master_state; stop: boolean; acknowledge: boolean): master_state;
begin
  switch state
  case M_RUN:
    if stop then return M_REQUEST; endif;
    return M_RUN;
  case M_REQUEST:
    if acknowledge then return M_CLEARED; endif;
    return M_REQUEST;
  case M_CLEARED:
    if stop then return M_CLEARED; endif;
    return M_RELEASE;
  case M_RELEASE:
    if acknowledge then
      if stop & MACHINE = 2 then return M_RECALL; endif;
      if stop & MACHINE = 1 then return M_CLEARED; endif;
      return M_RELEASE;
    endif;
    if stop then return M_REQUEST; endif;
    return M_SETTLE;
  case M_RECALL:
    if MACHINE = 2 & acknowledge then return M_RECALL; endif;
    return M_REQUEST;
  case M_SETTLE:
    if stop then return M_REQUEST; endif;
    return M_RUN;
  else
    return M_REQUEST;
  endswitch;
end;

function slave_next(state: slave_state; request: boolean; reset: boolean; permit: boolean): slave_state;
begin
  switch state
  case S_RUN:
    if request then return S_ACKNOWLEDGE; endif;
    if reset then return S_REQUEST; endif;
    if MACHINE = 2 & !permit then return S_SETTLE; endif;
    return S_RUN;
  case S_REQUEST:
    if request then return S_ACKNOWLEDGE; endif;
    return S_REQUEST;
  case S_ACKNOWLEDGE:
    if request | reset then return S_ACKNOWLEDGE; endif;
    return S_SETTLE;
  else
    if request then return S_ACKNOWLEDGE; endif;
    if reset then return S_REQUEST; endif;
    if MACHINE != 2 | permit then return S_RUN; endif;
    return S_SETTLE;
  endswitch;
end;

function master_clears(state: master_state): boolean;
begin
  return state = M_CLEARED | state = M_RELEASE | (MACHINE = 2 & state = M_RECALL);
end;

-- a late first stage keeps its old value for one more edge
procedure shift(var sync: level_sync; input: boolean; late: boolean);
begin
  sync.last := sync.first;
  if METASTABLE & late & sync.first != input & !sync.late then
    sync.late := true;
  else
    sync.first := input;
    sync.late := false;
  endif;
end;

procedure shift_pointer(var sync: pointer_sync; input: pointer; previous: pointer; var changed: boolean; late: boolean);
begin
  sync.last := sync.first;
  if POINTERS_LATE & late & changed then
    sync.first := previous;
  else
    sync.first := input;
  endif;
  changed := false;
end;

function occupancy(write: pointer; read: pointer): pointer;
begin
  return (write + 4 - read) % 4;
end;

procedure excuse();
begin
  for slot: 0..1 do
    if slots[slot] = LIVE then slots[slot] := EXCUSED; endif;
  endfor;
  if ahead = LIVE then ahead := EXCUSED; endif;
end;

procedure write_word(position: pointer);
begin
  if armed then
    assert slots[position % 2] != LIVE "unread word overwritten";
  endif;
  if core_in_reset | pkt_in_reset | core_reset_recent < PORT_CLOSE_EDGES | pkt_reset_recent < PORT_CLOSE_EDGES then
    slots[position % 2] := EXCUSED;
  else
    slots[position % 2] := LIVE;
  endif;
end;

procedure read_word(position: pointer; var taken: word);
begin
  taken := slots[position % 2];
  if armed then
    assert taken = LIVE | taken = EXCUSED "stale or unwritten word read";
  endif;
  slots[position % 2] := EMPTY;
end;

-- a clear that moves a pointer drops whatever the fifo holds
procedure clear_pointer(var position: pointer);
begin
  if position != 0 then
    for slot: 0..1 do
      if armed then
        assert slots[slot] != LIVE "word taken after the last clear lost";
      endif;
      if slots[slot] != EMPTY then slots[slot] := STALE; endif;
    endfor;
    position := 0;
  endif;
end;

procedure count_progress(core: boolean);
begin
  if last_core = core then
    streak := streak + 1;
  else
    streak := 1;
  endif;
  last_core := core;
  if settled & core & !(m_state = M_RUN & s_state = S_RUN) then
    progress := progress + 1;
  endif;
end;

procedure count_power(core: boolean);
begin
  if armed then
  elsif core_rst_n | pkt_rst_n then
    power_core_edges := 0;
  elsif core then
    power_core_edges := power_core_edges + 1;
    armed := power_core_edges = POWER_UP_EDGES;
  endif;
end;

procedure core_edge(take: boolean; late_request: boolean; late_acknowledge: boolean; late_pointer: boolean);
var
  stop: boolean;
  next: master_state;
  moved: pointer;
  taken: word;
begin
  stop := m_slave_request.last | !core_rst_n;
  next := master_next(m_state, stop, m_acknowledge.last);
  if !core_rst_n then
    excuse();
  endif;

  -- core port
  moved := core_pointer;
  if m_port & take then
    if SLAVE_WRITES then
      read_word(core_pointer, taken);
    else
      write_word(core_pointer);
    endif;
    moved := (core_pointer + 1) % 4;
  endif;
  if SLAVE_WRITES then
    m_port := next = M_RUN & core_copy.last != moved;
  else
    m_port := next = M_RUN & occupancy(moved, core_copy.last) != 2;
  endif;
  if master_clears(m_state) then
    clear_pointer(moved);
  endif;
  if POINTERS_LATE & moved != core_pointer then
    core_previous := core_pointer;
    core_changed := true;
  endif;
  core_pointer := moved;

  -- synchronizers
  shift(m_slave_request, s_request, late_request);
  shift(m_acknowledge, s_acknowledge, late_acknowledge);
  shift_pointer(core_copy, pkt_pointer, pkt_previous, pkt_changed, late_pointer);

  m_state := next;
  m_request := next = M_REQUEST | next = M_CLEARED;
  m_permit := MACHINE = 2 & (next = M_RELEASE | next = M_SETTLE | next = M_RUN);

  -- observers
  if core_rst_n | !core_in_reset then
    core_reset_age := 0;
  endif;
  if !core_rst_n then
    excuse();
    core_reset_recent := 0;
  endif;
  core_in_reset := !core_rst_n;
  if pkt_reset_recent < PORT_CLOSE_EDGES then
    pkt_reset_recent := pkt_reset_recent + 1;
  endif;
  count_power(true);
  count_progress(true);
end;

procedure pkt_edge(take: boolean; late_request: boolean; late_permit: boolean; late_pointer: boolean);
var
  next: slave_state;
  moved: pointer;
  taken: word;
  reading: boolean;
begin
  next := slave_next(s_state, s_master_request.last, !pkt_rst_n, s_permit.last);
  if !pkt_rst_n then
    excuse();
  endif;

  -- pkt port, with the read-ahead stage of the dma fifo
  moved := pkt_pointer;
  if SLAVE_WRITES then
    if s_port & take then
      write_word(pkt_pointer);
      moved := (pkt_pointer + 1) % 4;
    endif;
    s_port := next = S_RUN & occupancy(moved, pkt_copy.last) != 2;
  else
    if s_state = S_RUN & ahead != EMPTY & take then
      if armed then
        assert ahead = LIVE | ahead = EXCUSED "stale command delivered";
      endif;
      ahead := EMPTY;
    endif;
    reading := s_state = S_RUN & pkt_copy.last != pkt_pointer & ahead = EMPTY;
    if reading then
      read_word(pkt_pointer, taken);
      ahead := taken;
      moved := (pkt_pointer + 1) % 4;
    endif;
    if next != S_RUN then
      if armed then
        assert ahead != LIVE "command in the read-ahead stage lost";
      endif;
      ahead := EMPTY;
    endif;
  endif;
  if s_state = S_ACKNOWLEDGE then
    clear_pointer(moved);
  endif;
  if POINTERS_LATE & moved != pkt_pointer then
    pkt_previous := pkt_pointer;
    pkt_changed := true;
  endif;
  pkt_pointer := moved;

  -- synchronizers
  shift(s_master_request, m_request, late_request);
  shift(s_permit, m_permit, late_permit);
  shift_pointer(pkt_copy, core_pointer, core_previous, core_changed, late_pointer);

  s_state := next;
  s_request := next = S_REQUEST;
  s_acknowledge := next = S_ACKNOWLEDGE;

  -- observers
  if !pkt_rst_n then
    excuse();
    pkt_reset_recent := 0;
  endif;
  pkt_in_reset := !pkt_rst_n;
  if core_in_reset & core_reset_age < PORT_LOW_EDGES then
    core_reset_age := core_reset_age + 1;
  endif;
  if core_reset_recent < PORT_CLOSE_EDGES then
    core_reset_recent := core_reset_recent + 1;
  endif;
  count_power(false);
  count_progress(false);
end;

-- clocks in any order, at most RATIO edges of one between two of the other
ruleset take: boolean; late_request: boolean; late_acknowledge: boolean; late_pointer: boolean do
  rule "core_clk edge"
    !last_core | streak < RATIO
  ==>
  begin
    core_edge(take, late_request, late_acknowledge, late_pointer);
  end;
end;

ruleset take: boolean; late_request: boolean; late_permit: boolean; late_pointer: boolean do
  rule "pkt_clk edge"
    last_core | streak < RATIO
  ==>
  begin
    pkt_edge(take, late_request, late_permit, late_pointer);
  end;
end;

-- resets change at any time until the environment lets both stay high
rule "core reset changes"
  !settled
==>
begin
  core_rst_n := !core_rst_n;
end;

rule "pkt reset changes"
  !settled
==>
begin
  pkt_rst_n := !pkt_rst_n;
end;

rule "both resets stay high from here"
  !settled & armed & core_rst_n & pkt_rst_n
==>
begin
  settled := true;
  progress := 0;
end;

-- every handshake and synchronizer flop starts at any value
ruleset
  master: master_state; slave: slave_state;
  request: boolean; permit: boolean; slave_request: boolean; acknowledge: boolean;
  core_request_first: boolean; core_request_last: boolean;
  core_acknowledge_first: boolean; core_acknowledge_last: boolean;
  pkt_request_first: boolean; pkt_request_last: boolean;
  pkt_permit_first: boolean; pkt_permit_last: boolean;
  core_reset: boolean; pkt_reset: boolean
do
  startstate "power-up"
  var
    core_start: pointer;
    pkt_start: pointer;
  begin
    core_start := 0;
    pkt_start := 0;
    core_rst_n := core_reset;
    pkt_rst_n := pkt_reset;

    m_state := master;
    m_request := request;
    m_permit := MACHINE = 2 & permit;
    m_port := false;
    m_slave_request.first := core_request_first;
    m_slave_request.last := core_request_last;
    m_slave_request.late := false;
    m_acknowledge.first := core_acknowledge_first;
    m_acknowledge.last := core_acknowledge_last;
    m_acknowledge.late := false;
    core_pointer := core_start;
    core_copy.first := pkt_start;
    core_copy.last := pkt_start;

    s_state := slave;
    s_request := slave_request;
    s_acknowledge := acknowledge;
    s_port := false;
    s_master_request.first := pkt_request_first;
    s_master_request.last := pkt_request_last;
    s_master_request.late := false;
    s_permit.first := MACHINE = 2 & pkt_permit_first;
    s_permit.last := MACHINE = 2 & pkt_permit_last;
    s_permit.late := false;
    pkt_pointer := pkt_start;
    pkt_copy.first := core_start;
    pkt_copy.last := core_start;

    for slot: 0..1 do
      slots[slot] := STALE;
    endfor;
    ahead := STALE;
    core_previous := core_start;
    core_changed := false;
    pkt_previous := pkt_start;
    pkt_changed := false;

    core_in_reset := false;
    pkt_in_reset := false;
    core_reset_age := 0;
    core_reset_recent := PORT_CLOSE_EDGES;
    pkt_reset_recent := PORT_CLOSE_EDGES;
    power_core_edges := 0;
    armed := false;
    settled := false;
    progress := 0;
    last_core := false;
    streak := 1;
  end;
end;

invariant "pkt port low while the core logic is in reset"
  !(core_in_reset & core_reset_age = PORT_LOW_EDGES & s_state = S_RUN);

invariant "handshake completes once both resets stay high"
  progress < PROGRESS_EDGES;
