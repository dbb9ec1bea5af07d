const
  POSTINGS: 3;
  HEADERS: 3;
  ITEMS: 3;
  KEYS: 3;
  BUCKETS: 2;
  ENTRIES: 2;
  HEADER_FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RESPONSE_SLOTS: 2;

type
  posting_id: 0..POSTINGS - 1;
  header_id: 0..HEADERS - 1;
  item_id: 0..ITEMS - 1;
  key_value: 0..KEYS - 1;
  bucket_index: 0..BUCKETS - 1;
  entry_index: 0..ENTRIES - 1;
  entry_count: 0..ENTRIES;

  message_kind: enum { HEADER, INSERT, MATCH, NO_BUFFER };

  message: record
    kind: message_kind;
    key: key_value;
    posting: posting_id;
    header: header_id;
  end;

  posting_status: enum { POSTING_IDLE, POSTING_OUTSTANDING, POSTING_WILDCARD, POSTING_DROPPED, POSTING_CONSUMED };
  header_status: enum { HEADER_IDLE, HEADER_OUTSTANDING, HEADER_REJECTED, HEADER_DROPPED, HEADER_CONSUMED };

  store_kind: enum { POSTED, UNEXPECTED };

  list_ends: record
    valid: boolean;
    head: entry_index;
    tail: entry_index;
  end;

  store: record
    key: array[entry_index] of key_value;
    item: array[entry_index] of item_id;
    next: array[entry_index] of entry_index;
    free_head: entry_index;
    free_count: entry_count;
    list: array[bucket_index] of list_ends;
  end;

  reference_list: record
    count: entry_count;
    key: array[entry_index] of key_value;
    item: array[entry_index] of item_id;
  end;

  rob_slot: record
    full: boolean;
    key: key_value;
    wildcard: boolean;
  end;

var
  -- host and parser
  posting_state: array[posting_id] of posting_status;
  posting_key: array[posting_id] of key_value;
  posting_wildcard: array[posting_id] of boolean;
  header_state: array[header_id] of header_status;
  header_key: array[header_id] of key_value;
  headers_sent: 0..HEADERS;

  -- reorder buffer
  rob: array[posting_id] of rob_slot;
  rob_head: 0..POSTINGS;
  wildcard_count: 0..POSTINGS;
  insert_valid: boolean;
  insert: message;

  -- header fifo and bank request queue
  header_fifo: array[0..HEADER_FIFO_DEPTH - 1] of message;
  header_fifo_count: 0..HEADER_FIFO_DEPTH;
  queue: array[0..QUEUE_DEPTH - 1] of message;
  queue_count: 0..QUEUE_DEPTH;
  next_insert: 0..POSTINGS;

  -- bank
  bank: array[store_kind] of store;
  inserts_dropped: 0..POSTINGS;

  -- responses in flight to the dma engine
  response: array[0..RESPONSE_SLOTS - 1] of message;
  response_count: 0..RESPONSE_SLOTS;

  -- reference lists in dispatch order
  reference: array[store_kind] of reference_list;

function bucket_of(key: key_value): bucket_index;
begin
  return key % BUCKETS;
end;

function other(kind: store_kind): store_kind;
begin
  if kind = POSTED then
    return UNEXPECTED;
  end;
  return POSTED;
end;

function listed(kind: store_kind; key: key_value): boolean;
var
  entry: entry_index;
begin
  alias ends: bank[kind].list[bucket_of(key)] do
    if !ends.valid then
      return false;
    end;
    entry := ends.head;
    while true do
      if bank[kind].key[entry] = key then
        return true;
      end;
      if entry = ends.tail then
        return false;
      end;
      entry := bank[kind].next[entry];
    end;
  end;
  return false;
end;

function list_length(kind: store_kind; bucket: bucket_index): entry_count;
var
  entry: entry_index;
  length: entry_count;
begin
  alias ends: bank[kind].list[bucket] do
    if !ends.valid then
      return 0;
    end;
    entry := ends.head;
    length := 1;
    while entry != ends.tail do
      entry := bank[kind].next[entry];
      length := length + 1;
    end;
  end;
  return length;
end;

function listed_entries(kind: store_kind): 0..BUCKETS * ENTRIES + ENTRIES;
var
  total: 0..BUCKETS * ENTRIES + ENTRIES;
begin
  total := bank[kind].free_count;
  for b: bucket_index do
    total := total + list_length(kind, b);
  end;
  return total;
end;

function wildcards_rejected(): 0..POSTINGS;
var
  total: 0..POSTINGS;
begin
  total := 0;
  for p: posting_id do
    if posting_state[p] = POSTING_WILDCARD then
      total := total + 1;
    end;
  end;
  return total;
end;

function done(): boolean;
begin
  return (forall p: posting_id do posting_state[p] != POSTING_IDLE end)
       & headers_sent = HEADERS
       & rob_head = POSTINGS
       & !insert_valid
       & header_fifo_count = 0
       & queue_count = 0
       & response_count = 0;
end;

procedure send_response(command: message);
begin
  if response_count = RESPONSE_SLOTS then
    error "response with no free slot";
  end;
  response[response_count] := command;
  response_count := response_count + 1;
end;

procedure push_queue(request: message);
begin
  if queue_count = QUEUE_DEPTH then
    error "request into a full queue";
  end;
  queue[queue_count] := request;
  queue_count := queue_count + 1;
end;

-- reference outcome
procedure reference_step(kind: store_kind; key: key_value; item: item_id;
                         var matched: boolean; var partner: item_id; var rejected: boolean);
var
  position: 0..ENTRIES;
  search: store_kind;
begin
  search := other(kind);
  matched := false;
  rejected := false;
  position := 0;
  while !matched & position < reference[search].count do
    if reference[search].key[position] = key then
      matched := true;
    else
      position := position + 1;
    end;
  end;

  if matched then
    alias list: reference[search] do
      partner := list.item[position];
      while position + 1 < list.count do
        list.key[position] := list.key[position + 1];
        list.item[position] := list.item[position + 1];
        position := position + 1;
      end;
      undefine list.key[position];
      undefine list.item[position];
      list.count := list.count - 1;
    end;
  elsif reference[kind].count < ENTRIES then
    alias list: reference[kind] do
      list.key[list.count] := key;
      list.item[list.count] := item;
      list.count := list.count + 1;
    end;
  else
    rejected := true;
  end;
end;

-- bank lists
procedure free_entry(kind: store_kind; entry: entry_index);
begin
  alias side: bank[kind] do
    undefine side.key[entry];
    undefine side.item[entry];
    if side.free_count = 0 then
      undefine side.next[entry];
    else
      side.next[entry] := side.free_head;
    end;
    side.free_head := entry;
    side.free_count := side.free_count + 1;
  end;
end;

procedure unlink(kind: store_kind; bucket: bucket_index; entry: entry_index; var previous: entry_index);
begin
  alias side: bank[kind] do
    alias ends: side.list[bucket] do
      if entry = ends.head then
        if entry = ends.tail then
          ends.valid := false;
          undefine ends.head;
          undefine ends.tail;
        else
          ends.head := side.next[entry];
        end;
      elsif entry = ends.tail then
        ends.tail := previous;
        undefine side.next[previous];
      else
        side.next[previous] := side.next[entry];
      end;
    end;
  end;
  free_entry(kind, entry);
end;

procedure append(kind: store_kind; bucket: bucket_index; key: key_value; item: item_id);
var
  entry: entry_index;
begin
  alias side: bank[kind] do
    entry := side.free_head;
    if side.free_count = 1 then
      undefine side.free_head;
    else
      side.free_head := side.next[entry];
    end;
    side.free_count := side.free_count - 1;

    side.key[entry] := key;
    side.item[entry] := item;
    undefine side.next[entry];
    alias ends: side.list[bucket] do
      if ends.valid then
        side.next[ends.tail] := entry;
      else
        ends.valid := true;
        ends.head := entry;
      end;
      ends.tail := entry;
    end;
  end;
end;

-- one bank request
procedure bank_request(request: message);
var
  kind: store_kind;
  search: store_kind;
  item: item_id;
  bucket: bucket_index;
  entry: entry_index;
  previous: entry_index;
  found: boolean;
  walking: boolean;
  partner: item_id;
  expect_match: boolean;
  expect_reject: boolean;
  command: message;
begin
  undefine command;
  switch request.kind
  case HEADER:
    kind := UNEXPECTED;
    item := request.header;
  case INSERT:
    kind := POSTED;
    item := request.posting;
    if posting_wildcard[request.posting] then
      error "wildcard posting reached the bank";
    end;
    if request.posting < next_insert then
      error "insert out of sequence";
    end;
    next_insert := request.posting + 1;
  else
    error "bank received a message that is not a request";
  end;
  search := other(kind);
  bucket := bucket_of(request.key);

  -- walk the other list, oldest first
  found := false;
  walking := bank[search].list[bucket].valid;
  if walking then
    entry := bank[search].list[bucket].head;
  end;
  while walking do
    if bank[search].key[entry] = request.key then
      found := true;
      walking := false;
    elsif entry = bank[search].list[bucket].tail then
      walking := false;
    else
      previous := entry;
      entry := bank[search].next[entry];
    end;
  end;

  reference_step(kind, request.key, item, expect_match, partner, expect_reject);

  -- match
  if found then
    if !expect_match then
      error "match where the reference finds none";
    end;
    if bank[search].item[entry] != partner then
      error "match is not the oldest with that key";
    end;
    command.kind := MATCH;
    if kind = UNEXPECTED then
      command.posting := bank[search].item[entry];
      command.header := request.header;
    else
      command.posting := request.posting;
      command.header := bank[search].item[entry];
    end;
    send_response(command);
    unlink(search, bucket, entry, previous);

  -- queue
  elsif bank[kind].free_count > 0 then
    if expect_match | expect_reject then
      error "queued where the reference matches or rejects";
    end;
    append(kind, bucket, request.key, item);

  -- store full
  else
    if !expect_reject then
      error "rejected where the reference queues or matches";
    end;
    if kind = UNEXPECTED then
      header_state[request.header] := HEADER_REJECTED;
      command.kind := NO_BUFFER;
      command.header := request.header;
      send_response(command);
    else
      posting_state[request.posting] := POSTING_DROPPED;
      undefine posting_key[request.posting];
      undefine posting_wildcard[request.posting];
      inserts_dropped := inserts_dropped + 1;
    end;
  end;
end;

startstate "reset"
begin
  for p: posting_id do
    posting_state[p] := POSTING_IDLE;
    undefine posting_key[p];
    undefine posting_wildcard[p];
    rob[p].full := false;
    undefine rob[p].key;
    undefine rob[p].wildcard;
  end;
  for h: header_id do
    header_state[h] := HEADER_IDLE;
    undefine header_key[h];
  end;
  headers_sent := 0;
  rob_head := 0;
  wildcard_count := 0;
  insert_valid := false;
  undefine insert;
  undefine header_fifo;
  header_fifo_count := 0;
  undefine queue;
  queue_count := 0;
  next_insert := 0;
  inserts_dropped := 0;
  undefine response;
  response_count := 0;

  -- free lists 0, 1, ... after the init walk
  for kind: store_kind do
    undefine bank[kind].key;
    undefine bank[kind].item;
    for e: entry_index do
      if e + 1 < ENTRIES then
        bank[kind].next[e] := e + 1;
      else
        undefine bank[kind].next[e];
      end;
    end;
    bank[kind].free_head := 0;
    bank[kind].free_count := ENTRIES;
    for b: bucket_index do
      bank[kind].list[b].valid := false;
      undefine bank[kind].list[b].head;
      undefine bank[kind].list[b].tail;
    end;
    reference[kind].count := 0;
    undefine reference[kind].key;
    undefine reference[kind].item;
  end;
end;

-- host posting into the reorder buffer, in any sequence order
ruleset posting: posting_id; key: key_value; wildcard: boolean do
  rule "host posts"
    posting_state[posting] = POSTING_IDLE & (!wildcard | key = 0)
  ==>
  begin
    posting_state[posting] := POSTING_OUTSTANDING;
    posting_key[posting] := key;
    posting_wildcard[posting] := wildcard;
    if rob[posting].full | posting < rob_head then
      error "posting for a slot that is taken";
    end;
    rob[posting].full := true;
    rob[posting].key := key;
    rob[posting].wildcard := wildcard;
  end;
end;

rule "reorder buffer releases"
  rob_head < POSTINGS & rob[rob_head].full & (rob[rob_head].wildcard | !insert_valid)
==>
begin
  if rob[rob_head].wildcard then
    posting_state[rob_head] := POSTING_WILDCARD;
    undefine posting_key[rob_head];
    undefine posting_wildcard[rob_head];
    wildcard_count := wildcard_count + 1;
  else
    insert_valid := true;
    insert.kind := INSERT;
    insert.key := rob[rob_head].key;
    insert.posting := rob_head;
    undefine insert.header;
  end;
  rob[rob_head].full := false;
  undefine rob[rob_head].key;
  undefine rob[rob_head].wildcard;
  rob_head := rob_head + 1;
end;

ruleset key: key_value do
  rule "parser sends header"
    headers_sent < HEADERS & header_fifo_count < HEADER_FIFO_DEPTH
  ==>
  begin
    header_state[headers_sent] := HEADER_OUTSTANDING;
    header_key[headers_sent] := key;
    header_fifo[header_fifo_count].kind := HEADER;
    header_fifo[header_fifo_count].key := key;
    header_fifo[header_fifo_count].header := headers_sent;
    header_fifo_count := header_fifo_count + 1;
    headers_sent := headers_sent + 1;
  end;
end;

-- dispatch, either source first
rule "dispatch header"
  header_fifo_count > 0 & queue_count < QUEUE_DEPTH
==>
begin
  push_queue(header_fifo[0]);
  for i := 1 to HEADER_FIFO_DEPTH - 1 do
    header_fifo[i - 1] := header_fifo[i];
  end;
  undefine header_fifo[HEADER_FIFO_DEPTH - 1];
  header_fifo_count := header_fifo_count - 1;
end;

rule "dispatch insert"
  insert_valid & queue_count < QUEUE_DEPTH
==>
begin
  push_queue(insert);
  insert_valid := false;
  undefine insert;
end;

-- bank stalls while the response path is full
rule "bank takes request"
  queue_count > 0 & response_count < RESPONSE_SLOTS
==>
var
  request: message;
begin
  request := queue[0];
  for i := 1 to QUEUE_DEPTH - 1 do
    queue[i - 1] := queue[i];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  bank_request(request);
end;

-- dma engine, responses in any order
ruleset slot: 0..RESPONSE_SLOTS - 1 do
  rule "dma engine takes command"
    slot < response_count
  ==>
  var
    command: message;
  begin
    command := response[slot];
    for i: 0..RESPONSE_SLOTS - 2 do
      if i >= slot then
        response[i] := response[i + 1];
      end;
    end;
    undefine response[RESPONSE_SLOTS - 1];
    response_count := response_count - 1;

    switch command.kind
    case MATCH:
      if posting_state[command.posting] != POSTING_OUTSTANDING then
        error "match for a posting that is not outstanding";
      end;
      if header_state[command.header] != HEADER_OUTSTANDING then
        error "match for a header that is not outstanding";
      end;
      if posting_key[command.posting] != header_key[command.header] then
        error "match of unequal keys";
      end;
      posting_state[command.posting] := POSTING_CONSUMED;
      undefine posting_key[command.posting];
      undefine posting_wildcard[command.posting];
      header_state[command.header] := HEADER_CONSUMED;
      undefine header_key[command.header];
    case NO_BUFFER:
      if header_state[command.header] != HEADER_REJECTED then
        error "no-buffer command for a header that was not rejected";
      end;
      header_state[command.header] := HEADER_DROPPED;
      undefine header_key[command.header];
    else
      error "dma engine received a message that is not a command";
    end;
  end;
end;

invariant "no missed match"
  forall k: key_value do
    !(listed(POSTED, k) & listed(UNEXPECTED, k))
  end;

invariant "entries are conserved"
  forall kind: store_kind do
    listed_entries(kind) = ENTRIES
  end;

invariant "wildcards are counted"
  wildcard_count = wildcards_rejected();

invariant "settled headers and postings"
  done() ->
    (forall h: header_id do
       header_state[h] = HEADER_CONSUMED
       | header_state[h] = HEADER_DROPPED
       | (header_state[h] = HEADER_OUTSTANDING & listed(UNEXPECTED, header_key[h]))
     end)
    & (forall p: posting_id do
         posting_state[p] != POSTING_OUTSTANDING
         | listed(POSTED, posting_key[p])
       end);

liveness "every request settles"
  done();
