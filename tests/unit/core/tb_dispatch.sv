`timescale 1ns / 1ps

module tb_dispatch;
  import tmu_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  logic                                   header_available;
  logic                                   header_read;
  logic [HEADER_BITS-1:0]                 header_data;
  logic                                   insert_valid;
  logic                                   insert_ready;
  logic [POSTING_BITS-1:0]                insert_data;
  logic [NUM_BANKS-1:0]                   req_valid;
  logic [NUM_BANKS-1:0]                   req_ready;
  logic [NUM_BANKS-1:0]                   req_op;
  logic [NUM_BANKS-1:0]                   req_first;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0]  req_bucket;
  logic [NUM_BANKS-1:0][POSTING_BITS-1:0] req_data;
  logic                                   stat_headers;
  logic                                   stat_inserts;

  tmu_dispatch u_dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .header_available (header_available),
    .header_read      (header_read),
    .header_data      (header_data),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .insert_data      (insert_data),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_first        (req_first),
    .req_bucket       (req_bucket),
    .req_data         (req_data),
    .stat_headers     (stat_headers),
    .stat_inserts     (stat_inserts)
  );

  longint cycle;
  int     errors;

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // header fifo model, data valid in the cycle after the read
  logic [HEADER_BITS-1:0] header_source [$];
  longint                 header_queued_cycle [$];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_available <= 1'b0;
    end else begin
      if (header_read) begin
        if (!header_available || header_source.size() == 0) begin
          fail("header_read without a header");
        end else begin
          header_data <= header_source.pop_front();
        end
      end
      header_available <= header_source.size() > 0;
    end
  end

  // ingest model, valid held until taken
  logic [POSTING_BITS-1:0] insert_source [$];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (!insert_valid || insert_ready) begin
      insert_valid <= 1'b0;
      if (insert_source.size() > 0) begin
        insert_valid <= 1'b1;
        insert_data <= insert_source.pop_front();
      end
    end
  end

  // bank models
  logic [NUM_BANKS-1:0] bank_blocked;
  logic [NUM_BANKS-1:0] bank_busy;
  logic                 bank_every_cycle;
  logic                 random_blocking;

  assign req_ready = ~bank_blocked & (bank_every_cycle ? '1 : ~bank_busy) & {NUM_BANKS{rst_n}};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= req_valid & req_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (random_blocking) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if ($urandom_range(99) < 8) begin
          bank_blocked[b] <= ~bank_blocked[b];
        end
      end
    end
  end

  // scoreboard
  typedef struct {
    logic                    op;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [POSTING_BITS-1:0] data;
    longint                  read_cycle;
    longint                  arrival_cycle;
  } expected_t;

  // queue arrays are sized to a power of two, since Verilator 5.046 mixes up the queues of a
  // three or five element array
  expected_t expected [8][$];
  string     arrival_log;
  longint    last_arrival_cycle;
  int        arrivals;
  int        header_arrivals;
  int        insert_arrivals;
  int        header_stat_count;
  int        insert_stat_count;
  logic      header_read_last;
  longint    last_latency;
  logic      last_first;
  int        first_count;
  int        injected;
  int        delivered;

  function automatic int bank_of_key(input logic [KEY_BITS-1:0] key);
    return int'(hash_bank(key_hash(key)));
  endfunction

  // a bank takes a bucket again six edges later at the earliest, and a request passes only older ones whose
  // bucket the bank took within its last five ready cycles, since the hold does not count while the bank
  // input still holds the request
  localparam longint HOLD_GAP = 6;
  localparam longint HOLD_READY = 5;
  bit     taken_once [8][256];
  longint taken_cycle [8][256];
  longint taken_ready [8][256];
  longint ready_cycles [8];
  longint shortest_gap = 1000;
  int     passes = 0;

  // first ready edge after each take, the edge by which the bank input has emptied
  localparam longint HOLD_EMPTY = 5;
  longint emptied_cycle [8][256];
  bit     input_full [8];
  logic [BUCKET_BITS-1:0] input_bucket [8];

  // every edge of one bank while the stalled bank case runs
  typedef struct {
    longint                  cycle;
    logic                    valid;
    logic                    ready;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [POSTING_BITS-1:0] data;
  } edge_t;

  logic   stall_watch;
  edge_t  stall_edges [$];

  always_ff @(posedge core_clk) begin
    expected_t entry;
    logic [KEY_BITS-1:0] key;
    int position;
    logic [BUCKET_BITS-1:0] older_bucket;
    if (!rst_n) begin
      header_read_last <= 1'b0;
    end else begin
      header_read_last <= header_read;

      if (header_read_last && insert_valid && insert_ready) begin
        fail("header and insert arrive at one edge");
      end

      if (header_read_last) begin
        key = header_key(header_data);
        entry.op = OP_HEADER;
        entry.bucket = hash_bucket(key_hash(key));
        entry.data = header_request(header_data);
        entry.read_cycle = cycle - 1;
        entry.arrival_cycle = cycle;
        expected[bank_of_key(key)].push_back(entry);
        arrival_log = {arrival_log, "H"};
        last_arrival_cycle <= cycle;
        arrivals++;
        header_arrivals++;
      end

      if (insert_valid && insert_ready) begin
        key = posting_key(insert_data);
        entry.op = OP_INSERT;
        entry.bucket = hash_bucket(key_hash(key));
        entry.data = insert_data;
        entry.read_cycle = cycle;
        entry.arrival_cycle = cycle;
        expected[bank_of_key(key)].push_back(entry);
        arrival_log = {arrival_log, "I"};
        last_arrival_cycle <= cycle;
        arrivals++;
        insert_arrivals++;
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        if (req_ready[b]) begin
          ready_cycles[b]++;
        end

        // no offer on a bucket within five cycles of the bank input emptying of it
        if (input_full[b] && req_ready[b]) begin
          input_full[b] = 1'b0;
          emptied_cycle[b][input_bucket[b]] = cycle;
        end
        if (req_valid[b] && taken_once[b][req_bucket[b]]) begin
          if (input_full[b] && input_bucket[b] == req_bucket[b]) begin
            fail($sformatf("bank %0d offered bucket %0h while its input still held that bucket", b, req_bucket[b]));
          end else if (cycle - emptied_cycle[b][req_bucket[b]] < HOLD_EMPTY) begin
            fail($sformatf("bank %0d offered bucket %0h %0d cycles after its input emptied, expected at least %0d",
                           b, req_bucket[b], cycle - emptied_cycle[b][req_bucket[b]], HOLD_EMPTY));
          end
        end
        if (b == 0 && stall_watch) begin
          stall_edges.push_back('{cycle, req_valid[b], req_ready[b], req_bucket[b], req_data[b]});
        end

        if (req_valid[b] && req_ready[b]) begin
          position = -1;
          foreach (expected[b][index]) begin
            if (position < 0 && expected[b][index].bucket == req_bucket[b]) begin
              position = index;
            end
          end
          if (position < 0) begin
            fail($sformatf("bank %0d got a request on bucket %0h with none expected there", b, req_bucket[b]));
          end else begin
            entry = expected[b][position];
            if (req_op[b] !== entry.op || req_data[b] !== entry.data) begin
              fail($sformatf("bank %0d bucket %0h request differs: op %0b data %032h, expected op %0b data %032h",
                             b, req_bucket[b], req_op[b], req_data[b], entry.op, entry.data));
            end

            // the same bucket again only after the hold, and a pass only of requests whose bucket is held
            if (taken_once[b][req_bucket[b]] && cycle - taken_cycle[b][req_bucket[b]] < HOLD_GAP) begin
              fail($sformatf("bank %0d took bucket %0h again %0d edges after the last time, expected at least %0d",
                             b, req_bucket[b], cycle - taken_cycle[b][req_bucket[b]], HOLD_GAP));
            end
            for (int index = 0; index < position; index++) begin
              older_bucket = expected[b][index].bucket;
              if (!taken_once[b][older_bucket] || ready_cycles[b] - taken_ready[b][older_bucket] > HOLD_READY) begin
                fail($sformatf("bank %0d bucket %0h passed an older request on bucket %0h that was not held",
                               b, req_bucket[b], older_bucket));
              end
            end
            if (position > 0) begin
              passes++;
            end
            if (taken_once[b][req_bucket[b]] && cycle - taken_cycle[b][req_bucket[b]] < shortest_gap) begin
              shortest_gap = cycle - taken_cycle[b][req_bucket[b]];
            end
            taken_once[b][req_bucket[b]] = 1'b1;
            taken_cycle[b][req_bucket[b]] = cycle;
            taken_ready[b][req_bucket[b]] = ready_cycles[b];
            input_full[b] = 1'b1;
            input_bucket[b] = req_bucket[b];

            expected[b].delete(position);
            if (req_first[b] != (cycle == entry.arrival_cycle + 1)) begin
              fail($sformatf("bank %0d request with req_first %0b reached its bank %0d edges after registering",
                             b, req_first[b], cycle - entry.arrival_cycle));
            end
            delivered++;
            last_latency <= cycle - entry.read_cycle;
            last_first <= req_first[b];
            if (req_first[b]) begin
              first_count++;
            end
          end
        end
      end

      if ($countones(req_valid & req_ready & req_first) > 1) begin
        fail("two flagged requests start in one cycle");
      end

      if (stat_headers) begin
        header_stat_count++;
      end
      if (stat_inserts) begin
        insert_stat_count++;
      end
    end
  end

  // stimulus
  function automatic logic [KEY_BITS-1:0] key_for_bank(input int bank);
    logic [KEY_BITS-1:0] key;
    if (bank >= NUM_BANKS) begin
      $fatal(1, "no bank %0d", bank);
    end
    do begin
      key = {$urandom(), $urandom()};
    end while (bank >= 0 && bank_of_key(key) != bank);
    return key;
  endfunction

  function automatic logic [HEADER_BITS-1:0] make_header(input int bank);
    injected++;
    return {key_for_bank(bank), 16'($urandom()), 6'd0, 14'($urandom())};
  endfunction

  function automatic logic [HEADER_BITS-1:0] header_in_bucket(input int bank, input int bucket);
    logic [KEY_BITS-1:0] key;
    injected++;
    do begin
      key = key_for_bank(bank);
    end while (hash_bucket(key_hash(key)) != BUCKET_BITS'(bucket));
    return {key, 16'($urandom()), 6'd0, 14'($urandom())};
  endfunction

  function automatic logic [POSTING_BITS-1:0] make_insert(input int bank);
    injected++;
    return {key_for_bank(bank), 40'({$urandom(), $urandom()}), 16'($urandom()), 10'($urandom()), 6'd0};
  endfunction

  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge core_clk);
      waited++;
      if (delivered == injected) begin
        return;
      end
    end
    fail("requests still outstanding after the wait limit");
  endtask

  int     first_before;
  int     held_bucket;
  logic [HEADER_BITS-1:0] stall_headers [4];
  logic [BUCKET_BITS-1:0] stall_buckets [4];
  logic [POSTING_BITS-1:0] same_order [$];
  longint stall_take;
  longint stall_empty;
  longint same_offer;
  longint other_offer;
  longint other_take;
  longint same_take;
  longint start_cycle;
  int     start_arrivals;
  real    rate;

  initial begin
    bank_blocked = '0;
    bank_every_cycle = 1'b0;
    random_blocking = 1'b0;
    stall_watch = 1'b0;
    arrival_log = "";
    arrivals = 0;
    header_arrivals = 0;
    insert_arrivals = 0;
    header_stat_count = 0;
    insert_stat_count = 0;
    first_count = 0;
    injected = 0;
    delivered = 0;
    last_arrival_cycle = 0;
    if ($test$plusargs("fault_first")) begin
      force req_first = '1;
    end
    if ($test$plusargs("fault_turn")) begin
      force u_dut.insert_turn = 1'b0;
    end
    if ($test$plusargs("fault_hold")) begin
      force u_dut.g_queue[0].u_queue.taken = 1'b0;
    end
    if ($test$plusargs("fault_stall")) begin
      force u_dut.g_queue[0].u_queue.bank_ready = 1'b1;
    end
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // idle header bypasses its queue
    header_source.push_back(make_header(0));
    settle(50);
    if (last_latency != 2 || !last_first) begin
      fail($sformatf("idle header reached its bank after %0d edges, first %0b, expected 2 and 1", last_latency, last_first));
    end
    $display("bypass: read to bank edge %0d, req_first %0b", last_latency, last_first);

    // second header to a busy bank is queued
    first_before = first_count;
    header_source.push_back(make_header(1));
    header_source.push_back(make_header(1));
    settle(50);
    if (first_count - first_before != 1 || last_first) begin
      fail("of two headers to one bank, exactly the first should carry req_first");
    end
    if (last_latency != 3) begin
      fail($sformatf("queued header reached its bank %0d edges after its read, expected 3", last_latency));
    end
    $display("queued: second header at edge %0d, req_first %0b", last_latency, last_first);

    // a later request on another bucket passes one whose bucket was just taken
    bank_every_cycle = 1'b1;
    first_before = passes;
    held_bucket = $urandom_range(255);
    header_source.push_back(header_in_bucket(0, held_bucket));
    header_source.push_back(header_in_bucket(0, held_bucket));
    header_source.push_back(header_in_bucket(0, (held_bucket + 1) % 256));
    settle(50);
    if (passes == first_before) begin
      fail("a request on another bucket did not pass a held one");
    end
    $display("hold: the third header passed the second, %0d pass", passes - first_before);

    // bank 0 stalled for four cycles after a take, with the same bucket twice and another bucket queued behind it
    bank_every_cycle = 1'b0;
    repeat (4) @(negedge core_clk);
    stall_buckets = '{BUCKET_BITS'(held_bucket + 7), BUCKET_BITS'(held_bucket + 7), BUCKET_BITS'(held_bucket + 8),
                      BUCKET_BITS'(held_bucket + 7)};
    foreach (stall_buckets[index]) begin
      stall_headers[index] = header_in_bucket(0, int'(stall_buckets[index]));
      header_source.push_back(stall_headers[index]);
    end
    stall_edges.delete();
    stall_watch = 1'b1;
    while (!bank_busy[0]) begin
      @(negedge core_clk);
    end
    bank_blocked[0] = 1'b1;
    repeat (4) @(negedge core_clk);
    bank_blocked[0] = 1'b0;
    settle(50);
    stall_watch = 1'b0;

    stall_take = -1;
    stall_empty = -1;
    same_offer = -1;
    other_offer = -1;
    other_take = -1;
    same_take = -1;
    same_order.delete();
    foreach (stall_edges[index]) begin
      if (stall_edges[index].valid && stall_edges[index].ready && stall_edges[index].bucket == stall_buckets[0]) begin
        same_order.push_back(stall_edges[index].data);
      end
      if (stall_take < 0) begin
        if (stall_edges[index].valid && stall_edges[index].ready) begin
          stall_take = stall_edges[index].cycle;
        end
        continue;
      end
      if (stall_empty < 0 && stall_edges[index].ready) begin
        stall_empty = stall_edges[index].cycle;
      end
      if (stall_edges[index].valid) begin
        if (stall_edges[index].bucket == stall_buckets[0]) begin
          if (same_offer < 0) begin
            same_offer = stall_edges[index].cycle;
          end
          if (same_take < 0 && stall_edges[index].ready) begin
            same_take = stall_edges[index].cycle;
          end
        end else begin
          if (other_offer < 0) begin
            other_offer = stall_edges[index].cycle;
          end
          if (other_take < 0 && stall_edges[index].ready) begin
            other_take = stall_edges[index].cycle;
          end
        end
      end
    end
    if (stall_take < 0 || stall_empty - stall_take != 5) begin
      fail($sformatf("stalled bank took at edge %0d and was ready again at edge %0d, expected 5 edges apart",
                     stall_take, stall_empty));
    end
    if (same_offer < 0 || same_offer - stall_empty != HOLD_EMPTY) begin
      fail($sformatf("stalled bank offered its held bucket %0d cycles after its input emptied, expected %0d",
                     same_offer - stall_empty, HOLD_EMPTY));
    end
    if (other_offer < 0 || other_offer >= same_offer || other_take < 0 || other_take >= same_take) begin
      fail($sformatf("stalled bank offered another bucket at edge %0d and took it at %0d, expected before %0d and %0d",
                     other_offer, other_take, same_offer, same_take));
    end
    if (same_order.size() != 3 || same_order[0] != header_request(stall_headers[0])
        || same_order[1] != header_request(stall_headers[1]) || same_order[2] != header_request(stall_headers[3])) begin
      fail("stalled bank took its held bucket out of order");
    end
    $display("stalled bank: ready %0d edges after the take, held bucket offered %0d cycles after the input emptied, %s",
             stall_empty - stall_take, same_offer - stall_empty,
             $sformatf("other bucket %0d cycles before it", same_offer - other_offer));

    // alternation with both sources waiting
    bank_every_cycle = 1'b1;
    arrival_log = "";
    for (int index = 0; index < 8; index++) begin
      header_source.push_back(make_header(-1));
      insert_source.push_back(make_insert(-1));
    end
    start_cycle = cycle;
    start_arrivals = arrivals;
    settle(100);
    if (arrival_log != "HIHIHIHIHIHIHIHI" && arrival_log != "IHIHIHIHIHIHIHIH") begin
      fail($sformatf("arrival order %s does not alternate", arrival_log));
    end
    $display("round robin: arrival order %s", arrival_log);

    // head-of-line stall on a full queue
    bank_every_cycle = 1'b0;
    bank_blocked[NUM_BANKS - 2] = 1'b1;
    for (int index = 0; index < QUEUE_DEPTH + 3; index++) begin
      header_source.push_back(make_header(NUM_BANKS - 2));
    end
    header_source.push_back(make_header(NUM_BANKS - 1));
    repeat (40) @(negedge core_clk);
    if (expected[NUM_BANKS - 1].size() != 0) begin
      fail("request behind a stalled head reached its bank early");
    end
    if (header_source.size() != 2) begin
      fail($sformatf("%0d headers left in the fifo during the stall, expected 2", header_source.size()));
    end
    $display("stall: %0d headers read with bank %0d blocked, %0d left in the fifo",
             QUEUE_DEPTH + 4 - header_source.size(), NUM_BANKS - 2, header_source.size());
    bank_blocked[NUM_BANKS - 2] = 1'b0;
    settle(100);

    // sustained rate, random keys, headers only
    start_cycle = cycle;
    start_arrivals = arrivals;
    for (int index = 0; index < 4000; index++) begin
      header_source.push_back(make_header(-1));
    end
    settle(10000);
    rate = real'(arrivals - start_arrivals) / real'(last_arrival_cycle - start_cycle);
    $display("sustained: %0d headers in %0d cycles, %.3f per cycle", arrivals - start_arrivals,
             last_arrival_cycle - start_cycle, rate);
    if (rate < 0.95) begin
      fail("sustained header rate below 0.95 per cycle");
    end

    // random traffic with random bank stalls
    random_blocking = 1'b1;
    for (int round = 0; round < 20; round++) begin
      for (int index = 0; index < 100; index++) begin
        if ($urandom_range(1)) begin
          header_source.push_back(make_header(-1));
        end else begin
          insert_source.push_back(make_insert(-1));
        end
      end
      repeat ($urandom_range(200)) @(negedge core_clk);
    end
    repeat (400) @(negedge core_clk);
    random_blocking = 1'b0;
    bank_blocked = '0;
    settle(10000);

    repeat (4) @(negedge core_clk);
    if (header_stat_count != header_arrivals || insert_stat_count != insert_arrivals) begin
      fail($sformatf("statistics %0d headers %0d inserts, expected %0d and %0d", header_stat_count,
                     insert_stat_count, header_arrivals, insert_arrivals));
    end
    $display("random: %0d headers and %0d inserts delivered", header_arrivals, insert_arrivals);
    $display("order: %0d passes of a held bucket, a bucket taken again after %0d edges at the least", passes,
             shortest_gap);

    if (errors == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch: %0d errors", errors);
    end
    if (errors != 0) begin
      $fatal(1, "tb_dispatch failed");
    end
    $finish;
  end

endmodule
