const
  BUCKETS: 2;
  ENTRIES: 3;
  KEYS: 2;
  RESPONSE_SLOTS: 4;
  BUFFER_SLOTS: 2;
  EXPECTED_SLOTS: 6;
  RESPONSE_STALLS: false;

type
  bucket_index: scalarset(BUCKETS);
  entry_index: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;
  key_value: scalarset(KEYS);
  buffer_index: 0..BUFFER_SLOTS - 1;
  buffer_count: 0..BUFFER_SLOTS;
  response_count: 0..RESPONSE_SLOTS;
  expected_index: 0..EXPECTED_SLOTS - 1;
  expected_count: 0..EXPECTED_SLOTS;
  tag_bit: 0..1;

  store_kind: enum { POSTED, UNEXPECTED };
  opcode: enum { HEADER, INSERT };
  response_kind: enum { MATCH, NO_BUFFER };

  list_ends: record
    valid: boolean;
    head: entry_index;
    tail: entry_index;
  end;

  bucket_row: array[store_kind] of list_ends;

  request: record
    op: opcode;
    bucket: bucket_index;
    key: key_value;
  end;

  input_stage: record
    valid: boolean;
    req: request;
  end;

  row_stage: record
    valid: boolean;
    req: request;
    row: bucket_row;
  end;

  walk_stage: record
    valid: boolean;
    req: request;
    row: bucket_row;
    tag: tag_bit;
    second: boolean;
    address: entry_index;
    done: boolean;
  end;

  read_stage: record
    valid: boolean;
    tag: tag_bit;
    address: entry_index;
    first: boolean;
    pred: entry_index;
    key: key_value;
  end;

  compare_stage: record
    valid: boolean;
    tag: tag_bit;
    hit: boolean;
    address: entry_index;
    first: boolean;
    pred: entry_index;
  end;

  hit_record: record
    hit: boolean;
    address: entry_index;
    first: boolean;
    pred: entry_index;
  end;

  tail_stage: record
    valid: boolean;
    req: request;
    row: bucket_row;
    tag: tag_bit;
    late: boolean;
  end;

  next_write: record
    valid: boolean;
    address: entry_index;
    data: entry_index;
  end;

  unlink_write: record
    valid: boolean;
    kind: store_kind;
    address: entry_index;
    data: entry_index;
  end;

  buffer_slot: record
    valid: boolean;
    kind: store_kind;
    address: entry_index;
    key: key_value;
    bucket: bucket_index;
  end;

  response: record
    kind: response_kind;
    entry: entry_index;
    first: boolean;
  end;

  reference_list: record
    length: entry_count;
    entry: array[entry_index] of entry_index;
  end;

  reference_store: record
    list: array[bucket_index] of reference_list;
    free_length: entry_count;
    free: array[entry_index] of entry_index;
    key: array[entry_index] of key_value;
  end;

var
  -- bank tables
  bucket_ram: array[bucket_index] of bucket_row;
  list_key: array[store_kind] of array[entry_index] of key_value;
  next_pointer: array[store_kind] of array[entry_index] of entry_index;
  free_head: array[store_kind] of entry_index;
  free_count: array[store_kind] of entry_count;

  -- pipeline
  input: input_stage;
  rows: row_stage;
  walk: walk_stage;
  read: read_stage;
  entry: read_stage;
  compare: compare_stage;
  result: array[tag_bit] of hit_record;
  tail: tail_stage;
  command: array[store_kind] of next_write;
  unlink: unlink_write;
  buffer: array[buffer_index] of buffer_slot;
  held: response_count;
  credits: response_count;

  -- sequential reference
  reference: array[store_kind] of reference_store;
  expected: array[expected_index] of response;
  expected_length: expected_count;

function walked(op: opcode): store_kind;
begin
  if op = HEADER then
    return POSTED;
  end;
  return UNEXPECTED;
end;

function other(kind: store_kind): store_kind;
begin
  if kind = POSTED then
    return UNEXPECTED;
  end;
  return POSTED;
end;

function same_bucket(bucket: bucket_index): boolean;
begin
  if rows.valid & rows.req.bucket = bucket then
    return true;
  end;
  if walk.valid & walk.req.bucket = bucket then
    return true;
  end;
  if tail.valid & tail.req.bucket = bucket then
    return true;
  end;
  for slot: buffer_index do
    if buffer[slot].valid & buffer[slot].bucket = bucket then
      return true;
    end;
  end;
  return false;
end;

function buffered(kind: store_kind): boolean;
begin
  for slot: buffer_index do
    if buffer[slot].valid & buffer[slot].kind = kind then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return !input.valid & !rows.valid & !walk.valid & !read.valid & !entry.valid
       & !compare.valid & !tail.valid & !command[POSTED].valid
       & !command[UNEXPECTED].valid & !unlink.valid
       & (forall slot: buffer_index do !buffer[slot].valid end);
end;

-- reference model: one request at a time in dispatch order

procedure expect(kind: response_kind; hit_entry: entry_index; first: boolean);
begin
  if expected_length = EXPECTED_SLOTS then
    error "expected response queue too short";
  end;
  expected[expected_length].kind := kind;
  if kind = MATCH then
    expected[expected_length].entry := hit_entry;
    expected[expected_length].first := first;
  else
    undefine expected[expected_length].entry;
    expected[expected_length].first := false;
  end;
  expected_length := expected_length + 1;
end;

procedure reference_apply(req: request);
var
  searched: store_kind;
  queued: store_kind;
  position: entry_count;
  found: boolean;
  hit_entry: entry_index;
  new_entry: entry_index;
  old_free: array[entry_index] of entry_index;
begin
  searched := walked(req.op);
  queued := other(searched);
  found := false;
  position := 0;

  -- oldest exact match
  alias walked_list: reference[searched].list[req.bucket] do
    while !found & position < walked_list.length do
      if reference[searched].key[walked_list.entry[position]] = req.key then
        found := true;
      else
        position := position + 1;
      end;
    end;

    if found then
      hit_entry := walked_list.entry[position];
      for index: entry_index do
        if index >= position & index + 1 < walked_list.length then
          walked_list.entry[index] := walked_list.entry[index + 1];
        end;
      end;
      undefine walked_list.entry[walked_list.length - 1];
      walked_list.length := walked_list.length - 1;

      -- freed entry goes to the free head
      alias free_store: reference[searched] do
        old_free := free_store.free;
        for index: entry_index do
          if index > 0 & index <= free_store.free_length then
            free_store.free[index] := old_free[index - 1];
          end;
        end;
        free_store.free[0] := hit_entry;
        free_store.free_length := free_store.free_length + 1;
        undefine free_store.key[hit_entry];
      end;
      expect(MATCH, hit_entry, position = 0);
      return;
    end;
  end;

  -- no match
  alias queue_store: reference[queued] do
    if queue_store.free_length = 0 then
      if req.op = HEADER then
        expect(NO_BUFFER, 0, false);
      end;
      return;
    end;
    new_entry := queue_store.free[0];
    for index: entry_index do
      if index + 1 < queue_store.free_length then
        queue_store.free[index] := queue_store.free[index + 1];
      end;
    end;
    undefine queue_store.free[queue_store.free_length - 1];
    queue_store.free_length := queue_store.free_length - 1;
    queue_store.key[new_entry] := req.key;
    alias queued_list: queue_store.list[req.bucket] do
      queued_list.entry[queued_list.length] := new_entry;
      queued_list.length := queued_list.length + 1;
    end;
  end;
end;

procedure produce(kind: response_kind; hit_entry: entry_index; first: boolean);
begin
  if expected_length = 0 then
    error "response that the reference does not give";
  end;
  if expected[0].kind != kind then
    error "response kind differs from the reference";
  end;
  if kind = MATCH then
    if expected[0].entry != hit_entry then
      error "match on an entry other than the oldest exact match";
    end;
    if expected[0].first != first then
      error "first-entry flag differs from the reference";
    end;
  end;
  for index: expected_index do
    if index + 1 < expected_length then
      expected[index] := expected[index + 1];
    end;
  end;
  undefine expected[expected_length - 1];
  expected_length := expected_length - 1;
  if held = RESPONSE_SLOTS then
    error "response queue overflow";
  end;
  held := held + 1;
end;

procedure push_buffer(kind: store_kind; address: entry_index; key: key_value; bucket: bucket_index);
var
  placed: boolean;
begin
  placed := false;
  for slot: buffer_index do
    if !placed & !buffer[slot].valid then
      buffer[slot].valid := true;
      buffer[slot].kind := kind;
      buffer[slot].address := address;
      buffer[slot].key := key;
      buffer[slot].bucket := bucket;
      placed := true;
    end;
  end;
  if !placed then
    error "list write buffer overflow";
  end;
end;

procedure drain_buffer(busy_posted: boolean; busy_unexpected: boolean);
var
  drained: array[store_kind] of boolean;
begin
  drained[POSTED] := busy_posted;
  drained[UNEXPECTED] := busy_unexpected;
  for slot: buffer_index do
    alias item: buffer[slot] do
      if item.valid & !drained[item.kind] then
        list_key[item.kind][item.address] := item.key;
        drained[item.kind] := true;
        item.valid := false;
        undefine item.kind;
        undefine item.address;
        undefine item.key;
        undefine item.bucket;
      end;
    end;
  end;

  -- keep the valid slots first
  for slot: buffer_index do
    if slot + 1 < BUFFER_SLOTS then
      if !buffer[slot].valid & buffer[slot + 1].valid then
        buffer[slot] := buffer[slot + 1];
        buffer[slot + 1].valid := false;
        undefine buffer[slot + 1].kind;
        undefine buffer[slot + 1].address;
        undefine buffer[slot + 1].key;
        undefine buffer[slot + 1].bucket;
      end;
    end;
  end;
end;

procedure clear_result(tag: tag_bit);
begin
  result[tag].hit := false;
  undefine result[tag].address;
  undefine result[tag].first;
  undefine result[tag].pred;
end;

procedure clear_read(var stage: read_stage);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.address;
  undefine stage.first;
  undefine stage.pred;
  undefine stage.key;
end;

procedure clock(offer: boolean; offered: request; response_ready: boolean);
var
  hit_seen: boolean;
  yield: boolean;
  walk_end: boolean;
  enter: boolean;
  continue_read: boolean;
  issue: boolean;
  issue_kind: store_kind;
  issue_address: entry_index;
  decision: boolean;
  start: boolean;
  record_hit: boolean;
  compare_hit: boolean;
  source_key: key_value;
  searched: store_kind;
  queued: store_kind;
  found: boolean;
  hit: hit_record;
  new_row: bucket_row;
  new_entry: entry_index;
  old_read: read_stage;
  old_entry: read_stage;
  old_compare: compare_stage;
  old_walk: walk_stage;
  old_rows: row_stage;
  new_command: array[store_kind] of next_write;
  consumed: boolean;
  start_row: bucket_row;
  read_key: key_value;
begin
  -- walker
  hit_seen := walk.valid
            & (result[walk.tag].hit | (compare.valid & compare.tag = walk.tag & compare.hit));
  yield := forall slot: buffer_index do buffer[slot].valid end;
  walk_end := walk.valid & walk.second & (walk.done | hit_seen);
  enter := rows.valid & (!walk.valid | walk_end) & !yield;
  continue_read := walk.valid & !walk_end & !walk.done & !hit_seen & !yield;
  issue := false;
  if enter then
    issue_kind := walked(rows.req.op);
    if rows.row[issue_kind].valid then
      issue := true;
      issue_address := rows.row[issue_kind].head;
    end;
  elsif continue_read then
    issue_kind := walked(walk.req.op);
    issue := true;
    issue_address := next_pointer[issue_kind][walk.address];
  end;

  -- start and bucket ram slot
  decision := tail.valid & tail.late;
  start := input.valid & (!rows.valid | enter) & !decision & credits > 0
         & !same_bucket(input.req.bucket);

  -- compare of the registered entry
  compare_hit := false;
  if entry.valid then
    if walk.valid & walk.tag = entry.tag then
      source_key := walk.req.key;
    elsif tail.valid & tail.tag = entry.tag then
      source_key := tail.req.key;
    else
      error "entry with no request";
    end;
    compare_hit := entry.key = source_key;
  end;
  record_hit := compare.valid & compare.hit & !result[compare.tag].hit;

  -- responses
  consumed := held > 0 & response_ready;
  if consumed then
    held := held - 1;
    credits := credits + 1;
  end;
  if record_hit then
    produce(MATCH, compare.address, compare.first);
  end;

  -- bucket read for the start, ahead of the decision's write
  if start then
    start_row := bucket_ram[input.req.bucket];
  end;

  -- list ram read and drains
  if issue then
    read_key := list_key[issue_kind][issue_address];
  end;
  drain_buffer(issue & issue_kind = POSTED, issue & issue_kind = UNEXPECTED);

  -- next pointer writes registered last cycle
  for kind: store_kind do
    if command[kind].valid then
      if isundefined(command[kind].data) then
        undefine next_pointer[kind][command[kind].address];
      else
        next_pointer[kind][command[kind].address] := command[kind].data;
      end;
    end;
    new_command[kind].valid := false;
    undefine new_command[kind].address;
    undefine new_command[kind].data;
  end;
  if unlink.valid then
    new_command[unlink.kind].valid := true;
    new_command[unlink.kind].address := unlink.address;
    new_command[unlink.kind].data := unlink.data;
    unlink.valid := false;
    undefine unlink.kind;
    undefine unlink.address;
    undefine unlink.data;
  end;

  -- decision and writeback
  if decision then
    searched := walked(tail.req.op);
    queued := other(searched);
    found := false;
    if result[tail.tag].hit then
      found := true;
      hit := result[tail.tag];
    elsif compare.valid & compare.tag = tail.tag & compare.hit then
      found := true;
      hit.hit := true;
      hit.address := compare.address;
      hit.first := compare.first;
      if isundefined(compare.pred) then
        undefine hit.pred;
      else
        hit.pred := compare.pred;
      end;
    end;
    new_row := tail.row;

    if found then
      alias ends: new_row[searched] do
        if hit.address = ends.head then
          if hit.address = ends.tail then
            ends.valid := false;
            ends.head := 0;
            ends.tail := 0;
          else
            ends.head := next_pointer[searched][hit.address];
          end;
        elsif hit.address = ends.tail then
          ends.tail := hit.pred;
          undefine next_pointer[searched][hit.pred];
        else
          unlink.valid := true;
          unlink.kind := searched;
          unlink.address := hit.pred;
          unlink.data := next_pointer[searched][hit.address];
        end;
      end;
      if new_command[searched].valid then
        error "two next pointer writes to one store";
      end;
      new_command[searched].valid := true;
      new_command[searched].address := hit.address;
      if free_count[searched] = 0 then
        undefine new_command[searched].data;
      else
        new_command[searched].data := free_head[searched];
      end;
      free_head[searched] := hit.address;
      free_count[searched] := free_count[searched] + 1;
      undefine list_key[searched][hit.address];
    elsif free_count[queued] > 0 then
      new_entry := free_head[queued];
      if free_count[queued] = 1 then
        undefine free_head[queued];
      else
        free_head[queued] := next_pointer[queued][new_entry];
      end;
      undefine next_pointer[queued][new_entry];
      free_count[queued] := free_count[queued] - 1;
      alias ends: new_row[queued] do
        if ends.valid then
          if new_command[queued].valid then
            error "two next pointer writes to one store";
          end;
          new_command[queued].valid := true;
          new_command[queued].address := ends.tail;
          new_command[queued].data := new_entry;
          ends.tail := new_entry;
        else
          ends.valid := true;
          ends.head := new_entry;
          ends.tail := new_entry;
        end;
      end;
      push_buffer(queued, new_entry, tail.req.key, tail.req.bucket);
      credits := credits + 1;
    elsif tail.req.op = HEADER then
      if record_hit then
        error "two responses in one cycle";
      end;
      produce(NO_BUFFER, 0, false);
    else
      credits := credits + 1;
    end;
    bucket_ram[tail.req.bucket] := new_row;
  end;
  command := new_command;

  -- stage registers
  old_read := read;
  old_entry := entry;
  old_compare := compare;
  old_walk := walk;
  old_rows := rows;

  -- the walking request carries tag 0 and the tail request tag 1, so tags
  -- are renamed when a walk ends; the model's stand-in for the toggling tag
  if walk_end then
    if tail.valid & !decision then
      error "tail stage busy when a walk ends";
    end;
    tail.valid := true;
    tail.req := old_walk.req;
    tail.row := old_walk.row;
    tail.tag := 1;
    tail.late := false;
  elsif tail.valid & !tail.late then
    tail.late := true;
  elsif decision then
    tail.valid := false;
    undefine tail.req;
    undefine tail.row;
    undefine tail.tag;
    undefine tail.late;
  end;

  if record_hit then
    result[old_compare.tag].hit := true;
    result[old_compare.tag].address := old_compare.address;
    result[old_compare.tag].first := old_compare.first;
    if isundefined(old_compare.pred) then
      undefine result[old_compare.tag].pred;
    else
      result[old_compare.tag].pred := old_compare.pred;
    end;
  end;
  if decision then
    clear_result(1);
  end;
  if walk_end then
    result[1] := result[0];
    clear_result(0);
  end;

  clear_read(read);
  if enter then
    walk.valid := true;
    walk.req := old_rows.req;
    walk.row := old_rows.row;
    walk.tag := 0;
    walk.second := false;
    walk.done := !old_rows.row[issue_kind].valid
               | old_rows.row[issue_kind].head = old_rows.row[issue_kind].tail;
    if issue then
      walk.address := issue_address;
      read.valid := true;
      read.tag := 0;
      read.address := issue_address;
      read.first := true;
      undefine read.pred;
      read.key := read_key;
    else
      undefine walk.address;
    end;
    clear_result(0);
  elsif continue_read then
    walk.second := true;
    walk.address := issue_address;
    walk.done := issue_address = old_walk.row[issue_kind].tail;
    read.valid := true;
    read.tag := 0;
    read.address := issue_address;
    read.first := false;
    read.pred := old_walk.address;
    read.key := read_key;
  elsif walk.valid & !walk_end then
    walk.second := true;
  elsif walk_end then
    walk.valid := false;
    undefine walk.req;
    undefine walk.row;
    undefine walk.tag;
    undefine walk.second;
    undefine walk.address;
    undefine walk.done;
  end;

  entry := old_read;
  if walk_end & old_read.valid then
    if old_read.tag != 0 then
      error "read of an older request when a walk ends";
    end;
    entry.tag := 1;
  end;

  if old_entry.valid then
    compare.valid := true;
    compare.tag := old_entry.tag;
    if walk_end then
      if old_entry.tag != 0 then
        error "entry of an older request when a walk ends";
      end;
      compare.tag := 1;
    end;
    compare.hit := compare_hit;
    compare.address := old_entry.address;
    compare.first := old_entry.first;
    if old_entry.first then
      undefine compare.pred;
    else
      compare.pred := old_entry.pred;
    end;
  else
    compare.valid := false;
    undefine compare.tag;
    undefine compare.hit;
    undefine compare.address;
    undefine compare.first;
    undefine compare.pred;
  end;

  if start then
    rows.valid := true;
    rows.req := input.req;
    rows.row := start_row;
    credits := credits - 1;
  elsif enter then
    rows.valid := false;
    undefine rows.req;
    undefine rows.row;
  end;

  -- bank input register
  if !input.valid then
    if offer then
      input.valid := true;
      input.req := offered;
      reference_apply(offered);
    end;
  elsif start then
    input.valid := false;
    undefine input.req;
  end;
end;

-- checks at rest

function lists_match(): boolean;
var
  cursor: entry_index;
  length: entry_count;
  walking: boolean;
  owner: array[store_kind] of array[entry_index] of boolean;
begin
  for kind: store_kind do
    for index: entry_index do
      owner[kind][index] := false;
    end;

    -- bucket lists
    for bucket: bucket_index do
      alias ends: bucket_ram[bucket][kind]; expected_list: reference[kind].list[bucket] do
        if !ends.valid then
          if expected_list.length != 0 | ends.head != 0 | ends.tail != 0 then
            return false;
          end;
        else
          cursor := ends.head;
          length := 0;
          walking := true;
          while walking do
            if length = expected_list.length then
              return false;
            end;
            if expected_list.entry[length] != cursor then
              return false;
            end;
            if list_key[kind][cursor] != reference[kind].key[cursor] then
              return false;
            end;
            if owner[kind][cursor] then
              return false;
            end;
            owner[kind][cursor] := true;
            length := length + 1;
            if cursor = ends.tail then
              walking := false;
            else
              cursor := next_pointer[kind][cursor];
            end;
          end;
          if length != expected_list.length then
            return false;
          end;
        end;
      end;
    end;

    -- free list
    if free_count[kind] != reference[kind].free_length then
      return false;
    end;
    if free_count[kind] > 0 then
      cursor := free_head[kind];
    end;
    for index: entry_index do
      if index < free_count[kind] then
        if reference[kind].free[index] != cursor then
          return false;
        end;
        if owner[kind][cursor] then
          return false;
        end;
        owner[kind][cursor] := true;
        if index + 1 < free_count[kind] then
          cursor := next_pointer[kind][cursor];
        end;
      end;
    end;

    -- every entry owned once
    for index: entry_index do
      if !owner[kind][index] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "lists, keys and free lists equal the reference when the bank is quiet"
  quiet() -> (lists_match() & expected_length = 0);

invariant "response credits cover held responses"
  credits + held <= RESPONSE_SLOTS;


-- one core cycle with any request and any rsp_ready

ruleset op: opcode; bucket: bucket_index; key: key_value; response_ready: boolean do
  rule "request"
    !input.valid & (response_ready | RESPONSE_STALLS)
  ==>
  var
    offered: request;
  begin
    offered.op := op;
    offered.bucket := bucket;
    offered.key := key;
    clock(true, offered, response_ready);
  end;
end;

ruleset response_ready: boolean do
  rule "no request"
    response_ready | RESPONSE_STALLS
  ==>
  var
    offered: request;
  begin
    undefine offered;
    clock(false, offered, response_ready);
  end;
end;

startstate "after the init walk"
begin
  for bucket: bucket_index do
    for kind: store_kind do
      bucket_ram[bucket][kind].valid := false;
      bucket_ram[bucket][kind].head := 0;
      bucket_ram[bucket][kind].tail := 0;
    end;
  end;
  for kind: store_kind do
    for index: entry_index do
      undefine list_key[kind][index];
      if index + 1 < ENTRIES then
        next_pointer[kind][index] := index + 1;
      else
        undefine next_pointer[kind][index];
      end;
      reference[kind].free[index] := index;
      undefine reference[kind].key[index];
    end;
    free_head[kind] := 0;
    free_count[kind] := ENTRIES;
    reference[kind].free_length := ENTRIES;
    for bucket: bucket_index do
      reference[kind].list[bucket].length := 0;
      undefine reference[kind].list[bucket].entry;
    end;
    command[kind].valid := false;
    undefine command[kind].address;
    undefine command[kind].data;
  end;

  input.valid := false;
  undefine input.req;
  rows.valid := false;
  undefine rows.req;
  undefine rows.row;
  walk.valid := false;
  undefine walk.req;
  undefine walk.row;
  undefine walk.tag;
  undefine walk.second;
  undefine walk.address;
  undefine walk.done;
  clear_read(read);
  clear_read(entry);
  compare.valid := false;
  undefine compare.tag;
  undefine compare.hit;
  undefine compare.address;
  undefine compare.first;
  undefine compare.pred;
  for tag: tag_bit do
    result[tag].hit := false;
    undefine result[tag].address;
    undefine result[tag].first;
    undefine result[tag].pred;
    end;
  tail.valid := false;
  undefine tail.req;
  undefine tail.row;
  undefine tail.tag;
  undefine tail.late;
  unlink.valid := false;
  undefine unlink.kind;
  undefine unlink.address;
  undefine unlink.data;
  for slot: buffer_index do
    buffer[slot].valid := false;
    undefine buffer[slot].kind;
    undefine buffer[slot].address;
    undefine buffer[slot].key;
    undefine buffer[slot].bucket;
  end;
  held := 0;
  credits := RESPONSE_SLOTS;
  expected_length := 0;
  undefine expected;
end;
