`timescale 1ns / 1ps

module tb_bank;
  import tmu_pkg::*;

  typedef struct packed {
    logic                        kind;
    logic                        first;
    logic [RING_BITS-1:0]        ring;
    logic [DMA_COMMAND_BITS-1:0] data;
  } response_t;

  typedef struct {
    logic                    op;
    logic                    first;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [POSTING_BITS-1:0] data;
  } request_t;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 core_clk = !core_clk;

  logic                          req_valid = 1'b0;
  logic                          req_ready;
  logic                          req_op = 1'b0;
  logic                          req_first = 1'b0;
  logic [BUCKET_BITS-1:0]        req_bucket = '0;
  logic [POSTING_BITS-1:0]       req_data = '0;
  logic                          rsp_valid;
  logic                          rsp_ready = 1'b1;
  logic                          rsp_kind;
  logic                          rsp_first;
  logic [RING_BITS-1:0]          rsp_ring;
  logic [DMA_COMMAND_BITS-1:0]   rsp_data;
  logic                          stat_hdr_queued;
  logic                          stat_ins_queued;
  logic                          stat_ins_dropped;
  logic                          init_done;
  logic                          dbg_req_valid = 1'b0;
  logic                          dbg_req_ready;
  logic [DEBUG_ADDRESS_BITS-1:0] dbg_req_address = '0;
  logic                          dbg_rsp_valid;
  logic [POSTING_BITS-1:0]       dbg_rsp_data;
  logic [1:0]                    scan_out;

  tmu_bank u_bank (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_first        (req_first),
    .req_bucket       (req_bucket),
    .req_data         (req_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_kind         (rsp_kind),
    .rsp_first        (rsp_first),
    .rsp_ring         (rsp_ring),
    .rsp_data         (rsp_data),
    .stat_hdr_queued  (stat_hdr_queued),
    .stat_ins_queued  (stat_ins_queued),
    .stat_ins_dropped (stat_ins_dropped),
    .init_done        (init_done),
    .dbg_req_valid    (dbg_req_valid),
    .dbg_req_ready    (dbg_req_ready),
    .dbg_req_address  (dbg_req_address),
    .dbg_rsp_valid    (dbg_rsp_valid),
    .dbg_rsp_data     (dbg_rsp_data)
  );

  longint cycle = 0;
  int     errors = 0;
  bit     fault_order;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // sequential reference model
  logic [BUCKET_ROW_BITS-1:0]  model_row [BUCKETS];
  logic [7:0]                  model_next [2][ENTRIES];
  logic [7:0]                  model_free_head [2];
  int                          model_free_count [2];
  logic [POSTING_BITS-1:0]     model_word [2][ENTRIES];
  bit                          model_written [2][ENTRIES];
  response_t                   expected [$];
  int                          expected_hdr_queued = 0;
  int                          expected_ins_queued = 0;
  int                          expected_ins_dropped = 0;
  int                          seen_hdr_queued = 0;
  int                          seen_ins_queued = 0;
  int                          seen_ins_dropped = 0;
  int                          responses_seen = 0;

  function automatic logic [7:0] field(input logic [BUCKET_ROW_BITS-1:0] row, input int low);
    return row[low +: 8];
  endfunction

  task automatic model_reset();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      model_row[bucket] = '0;
    end
    for (int store = 0; store < 2; store++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        model_next[store][index] = 8'(index + 1);
        model_written[store][index] = 1'b0;
      end
      model_free_head[store] = '0;
      model_free_count[store] = ENTRIES;
    end
    expected.delete();
  endtask

  task automatic model_apply(input request_t request);
    int        walked;
    int        queued;
    logic      valid;
    logic [7:0] head;
    logic [7:0] tail;
    logic [7:0] entry;
    logic [7:0] pred;
    logic [7:0] hit_entry;
    logic [7:0] hit_pred;
    int        position;
    int        hit_position;
    logic [POSTING_BITS-1:0] word;
    logic [LENGTH_BITS-1:0]  length;
    response_t response;

    walked = request.op;
    queued = 1 - walked;
    valid = model_row[request.bucket][32 + walked];
    head = field(model_row[request.bucket], 16 * walked);
    tail = field(model_row[request.bucket], 16 * walked + 8);

    // oldest exact match, or the newest one when the model is broken on purpose
    hit_position = -1;
    if (valid) begin
      entry = head;
      pred = '0;
      position = 0;
      forever begin
        if (posting_key(model_word[walked][entry]) == posting_key(request.data)) begin
          if (hit_position < 0 || fault_order) begin
            hit_position = position;
            hit_entry = entry;
            hit_pred = pred;
          end
        end
        if (entry == tail) begin
          break;
        end
        pred = entry;
        entry = model_next[walked][entry];
        position++;
      end
    end

    if (hit_position >= 0) begin
      word = model_word[walked][hit_entry];
      length = (posting_length(word) < posting_length(request.data)) ? posting_length(word) : posting_length(request.data);
      if (request.op == OP_HEADER) begin
        response.data = dma_command(posting_address(word), length, request_slot(request.data), posting_counter(word));
        response.ring = posting_ring(word);
      end else begin
        response.data = dma_command(posting_address(request.data), length, request_slot(word), posting_counter(request.data));
        response.ring = posting_ring(request.data);
      end
      response.kind = RSP_MATCH;
      response.first = (hit_position == 0) && request.first;
      expected.push_back(response);

      if (hit_entry == head) begin
        if (hit_entry == tail) begin
          model_row[request.bucket][32 + walked] = 1'b0;
          model_row[request.bucket][16 * walked +: 16] = '0;
        end else begin
          model_row[request.bucket][16 * walked +: 8] = model_next[walked][hit_entry];
        end
      end else if (hit_entry == tail) begin
        model_row[request.bucket][16 * walked + 8 +: 8] = hit_pred;
      end else begin
        model_next[walked][hit_pred] = model_next[walked][hit_entry];
      end
      model_next[walked][hit_entry] = model_free_head[walked];
      model_free_head[walked] = hit_entry;
      model_free_count[walked]++;
    end else if (model_free_count[queued] > 0) begin
      entry = model_free_head[queued];
      model_free_head[queued] = model_next[queued][entry];
      model_free_count[queued]--;
      if (model_row[request.bucket][32 + queued]) begin
        model_next[queued][field(model_row[request.bucket], 16 * queued + 8)] = entry;
      end else begin
        model_row[request.bucket][32 + queued] = 1'b1;
        model_row[request.bucket][16 * queued +: 8] = entry;
      end
      model_row[request.bucket][16 * queued + 8 +: 8] = entry;
      model_word[queued][entry] = request.data;
      model_written[queued][entry] = 1'b1;
      if (request.op == OP_HEADER) begin
        expected_hdr_queued++;
      end else begin
        expected_ins_queued++;
      end
    end else if (request.op == OP_HEADER) begin
      response.kind = RSP_NO_BUFFER;
      response.first = 1'b0;
      response.ring = '0;
      response.data = dma_command(NO_BUFFER_ADDRESS, posting_length(request.data), request_slot(request.data), '0);
      expected.push_back(response);
    end else begin
      expected_ins_dropped++;
    end
  endtask

  // request words
  function automatic logic [KEY_BITS-1:0] make_key(input int value);
    return {16'h5A00 + 16'(value >> 16), 24'(value * 7), 16'(value)};
  endfunction

  function automatic request_t header(input int key, input int bucket, input int slot, input int length);
    request_t request;
    request.op = OP_HEADER;
    request.first = 1'b1;
    request.bucket = 8'(bucket);
    request.data = {make_key(key), 20'(slot), 20'd0, 16'(length), 16'd0};
    return request;
  endfunction

  function automatic request_t insert(input int key, input int bucket, input int tag, input int length);
    request_t request;
    request.op = OP_INSERT;
    request.first = 1'b1;
    request.bucket = 8'(bucket);
    request.data = {make_key(key), 40'(64'h10_0000_0000 + tag * 4096), 16'(length), 10'(tag), 4'(tag), 2'b00};
    return request;
  endfunction

  // driver: requests leave the source in order, with optional gaps
  request_t source [$];
  int       gap_percent = 0;
  int       ready_percent = 100;
  longint   accept_cycle [$];

  bit accepted_last = 1'b0;

  always @(negedge core_clk) begin
    if (!req_valid || accepted_last) begin
      if (source.size() > 0 && $urandom_range(99) >= gap_percent) begin
        req_valid <= 1'b1;
        req_op <= source[0].op;
        req_first <= source[0].first;
        req_bucket <= source[0].bucket;
        req_data <= source[0].data;
      end else begin
        req_valid <= 1'b0;
      end
    end
    rsp_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge core_clk) begin
    accepted_last <= req_valid && req_ready;
    if (req_valid && req_ready) begin
      request_t request;
      request = source.pop_front();
      request.first = req_first;
      model_apply(request);
      accept_cycle.push_back(cycle);
    end
  end

  // write buffer coverage
  int both_slots = 0;

  always @(posedge core_clk) begin
    if (u_bank.buffer_valid == 2'b11) begin
      both_slots++;
    end
  end

  // response and statistics checks
  always @(posedge core_clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      responses_seen++;
      if (expected.size() == 0) begin
        fail("response that the reference does not give");
      end else begin
        response_t want;
        want = expected.pop_front();
        if ({rsp_kind, rsp_first, rsp_ring, rsp_data} != want) begin
          fail($sformatf("response %0h/%0h/%0h/%0h, reference %0h/%0h/%0h/%0h",
                         rsp_kind, rsp_first, rsp_ring, rsp_data, want.kind, want.first, want.ring, want.data));
        end
      end
    end
    if (rst_n) begin
      seen_hdr_queued += int'(stat_hdr_queued);
      seen_ins_queued += int'(stat_ins_queued);
      seen_ins_dropped += int'(stat_ins_dropped);
    end
  end

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (source.size() == 0 && !req_valid && !rsp_valid && expected.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic run(input request_t requests [$]);
    foreach (requests[index]) begin
      source.push_back(requests[index]);
    end
    settle();
  endtask

  // debug reads
  int debug_worst = 0;

  task automatic debug_read(input logic [2:0] select, input int index, output logic [POSTING_BITS-1:0] data);
    longint issued;
    @(negedge core_clk);
    dbg_req_valid <= 1'b1;
    dbg_req_address <= {select, 8'(index)};
    @(posedge core_clk);
    while (!dbg_req_ready) begin
      @(posedge core_clk);
    end
    issued = cycle;
    @(negedge core_clk);
    dbg_req_valid <= 1'b0;
    @(posedge core_clk);
    while (!dbg_rsp_valid) begin
      @(posedge core_clk);
    end
    data = dbg_rsp_data;
    if (int'(cycle - issued) > debug_worst) begin
      debug_worst = int'(cycle - issued);
    end
  endtask

  task automatic check_tables(input string where);
    logic [POSTING_BITS-1:0] data;
    int mismatches;
    mismatches = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      debug_read(3'd0, bucket, data);
      if (data != {94'd0, model_row[bucket]}) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("%s: bucket %0d row %0h, reference %0h", where, bucket, data[33:0], model_row[bucket]));
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      debug_read(3'd3, index, data);
      if (data[15:8] != model_next[0][index] || data[7:0] != model_next[1][index]
          || data[39:32] != model_free_head[0] || data[56:48] != 9'(model_free_count[0])
          || data[71:64] != model_free_head[1] || data[88:80] != 9'(model_free_count[1])) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("%s: next pointers of entry %0d read %0h", where, index, data));
      end
      for (int store = 0; store < 2; store++) begin
        if (model_written[store][index]) begin
          debug_read(3'(store + 1), index, data);
          if (data != model_word[store][index]) begin
            mismatches++;
            if (mismatches < 4) fail($sformatf("%s: store %0d entry %0d reads %0h", where, store, index, data));
          end
        end
      end
    end
    debug_read(3'd5, 0, data);
    if (data != '0) begin
      fail("reserved debug select does not read zero");
    end
    $display("%s: tables checked by debug reads, %0d mismatches", where, mismatches);
  endtask

  // scenarios
  request_t list [$];
  int       slot = 1;
  int       tag = 1;

  task automatic add_header(input int key, input int bucket);
    list.push_back(header(key, bucket, slot, 100 + slot % 50));
    slot++;
  endtask

  task automatic add_insert(input int key, input int bucket);
    list.push_back(insert(key, bucket, tag, 120 - tag % 40));
    tag++;
  endtask

  initial begin
    logic [POSTING_BITS-1:0] data;
    longint start_cycle;
    longint accepted;
    int     rise;

    fault_order = $test$plusargs("fault_order");
    model_reset();

    // reset and init walk
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n <= 1'b1;
    start_cycle = cycle;
    while (!init_done) begin
      @(posedge core_clk);
    end
    $display("init walk: init_done after %0d cycles", cycle - start_cycle);
    if (req_ready !== 1'b1) begin
      fail("req_ready low after init_done");
    end
    check_tables("after init");

    // first-entry hit on an idle bank: response registered five edges after the request
    list.delete();
    add_insert(1, 7);
    run(list);
    list.delete();
    add_header(1, 7);
    accept_cycle.delete();
    source.push_back(list[0]);
    rise = -1;
    while (source.size() > 0 || rise < 0) begin
      @(negedge core_clk);
      if (rsp_valid && rise < 0) begin
        rise = int'(cycle - accept_cycle[0]) - 1;
      end
    end
    settle();
    $display("first-entry hit: rsp_valid registered %0d edges after the request", rise);
    if (rise != 5) begin
      fail("first-entry response not at the fifth edge after the request");
    end

    // back-to-back header and insert pairs on one key and one bucket
    list.delete();
    for (int pair = 0; pair < 16; pair++) begin
      add_header(1000 + pair, 9);
      add_insert(1000 + pair, 9);
      add_insert(2000 + pair, 9);
      add_header(2000 + pair, 9);
    end
    run(list);

    // cases found by the pipeline model
    list.delete();
    add_header(3000, 20);
    add_header(3000, 21);
    add_header(3000, 20);
    add_insert(3000, 20);
    add_insert(3000, 20);
    add_insert(3000, 21);
    run(list);
    list.delete();
    add_header(3101, 22);
    add_header(3100, 22);
    add_header(3100, 23);
    add_insert(3100, 22);
    add_insert(3101, 22);
    add_insert(3100, 23);
    run(list);
    list.delete();
    for (int bucket = 26; bucket < 30; bucket++) begin
      add_insert(3400 + bucket, bucket);
      add_insert(3500 + bucket, bucket);
    end
    run(list);
    list.delete();
    add_insert(3200, 24);
    add_insert(3201, 25);
    add_header(3300, 26);
    add_header(3301, 27);
    add_header(3302, 28);
    add_header(3303, 29);
    add_header(3200, 24);
    add_header(3201, 25);
    run(list);
    $display("write buffer: both slots held in %0d cycles so far", both_slots);
    check_tables("after directed pairs");

    // long lists: forty postings in one bucket, matched out of order
    list.delete();
    for (int index = 0; index < 40; index++) begin
      add_insert(4000 + index % 10, 30);
    end
    for (int index = 39; index >= 0; index--) begin
      add_header(4000 + (index * 3) % 10, 30);
    end
    run(list);
    check_tables("after long lists");

    // random traffic over few keys and buckets, with gaps and rsp_ready stalls
    gap_percent = 20;
    ready_percent = 70;
    list.delete();
    for (int index = 0; index < 3000; index++) begin
      if ($urandom_range(1)) begin
        add_header($urandom_range(11), 40 + $urandom_range(3));
      end else begin
        add_insert($urandom_range(11), 40 + $urandom_range(3));
      end
    end
    run(list);
    gap_percent = 0;
    ready_percent = 100;
    check_tables("after random traffic");

    // throughput: lists at most two deep on distinct buckets
    list.delete();
    for (int index = 0; index < 64; index++) begin
      add_insert(5000 + index, 64 + index);
    end
    run(list);
    list.delete();
    for (int index = 0; index < 64; index++) begin
      add_header(5000 + index, 64 + index);
    end
    accept_cycle.delete();
    run(list);
    accepted = accept_cycle[63] - accept_cycle[0];
    $display("throughput: 64 headers accepted in %0d cycles", accepted + 1);
    if (accepted > 2 * 63) begin
      fail("two-cycle initiation not met for one-deep lists");
    end

    // full stores
    list.delete();
    for (int index = 0; index < 256; index++) begin
      add_header(6000 + index, index);
    end
    add_header(6999, 3);
    add_header(6998, 200);
    for (int index = 0; index < 256; index++) begin
      add_insert(7000 + index, 255 - index);
    end
    add_insert(7999, 5);
    add_insert(7998, 6);
    run(list);
    if (model_free_count[0] != 0 || model_free_count[1] != 0) begin
      fail("full-store scenario did not fill both stores");
    end
    check_tables("with both stores full");

    // drain the full stores again
    list.delete();
    for (int index = 0; index < 256; index++) begin
      add_insert(6000 + index, index);
      add_header(7000 + index, 255 - index);
    end
    run(list);

    // debug reads under sustained traffic
    gap_percent = 0;
    ready_percent = 100;
    list.delete();
    for (int index = 0; index < 600; index++) begin
      if (index % 2 == 0) begin
        add_insert(8000 + index / 2, 100 + index % 50);
      end else begin
        add_header(8000 + index / 2, 100 + (index - 1) % 50);
      end
    end
    foreach (list[index]) begin
      source.push_back(list[index]);
    end
    debug_worst = 0;
    for (int index = 0; index < 60; index++) begin
      debug_read(3'(index % 4), index, data);
    end
    $display("debug reads under traffic: worst %0d cycles from acceptance to response", debug_worst);
    if (debug_worst > 16) begin
      fail("debug read not served within 16 cycles under traffic");
    end
    settle();
    check_tables("after traffic with debug reads");

    // debug reads while two-entry walks keep the bucket and posted rams busy
    list.delete();
    for (int bucket = 150; bucket < 190; bucket++) begin
      add_insert(9000 + bucket, bucket);
      add_insert(9300 + bucket, bucket);
    end
    run(list);
    list.delete();
    for (int index = 0; index < 200; index++) begin
      add_header(9600 + index, 150 + index % 40);
    end
    foreach (list[index]) begin
      source.push_back(list[index]);
    end
    debug_worst = 0;
    for (int index = 0; index < 20; index++) begin
      debug_read(3'(index % 2), 150 + index, data);
    end
    $display("debug reads under two-entry walks: worst %0d cycles from acceptance to response", debug_worst);
    if (debug_worst > 16) begin
      fail("debug read not served within 16 cycles under two-entry walks");
    end
    settle();
    list.delete();
    for (int bucket = 150; bucket < 190; bucket++) begin
      add_header(9000 + bucket, bucket);
      add_header(9300 + bucket, bucket);
    end
    for (int index = 0; index < 200; index++) begin
      add_insert(9600 + index, 150 + index % 40);
    end
    run(list);
    check_tables("after debug reads under two-entry walks");

    // statistics
    if (seen_hdr_queued != expected_hdr_queued || seen_ins_queued != expected_ins_queued
        || seen_ins_dropped != expected_ins_dropped) begin
      fail($sformatf("statistics %0d/%0d/%0d, reference %0d/%0d/%0d", seen_hdr_queued, seen_ins_queued,
                     seen_ins_dropped, expected_hdr_queued, expected_ins_queued, expected_ins_dropped));
    end
    if (expected.size() != 0) begin
      fail("responses missing at the end");
    end

    $display("write buffer: both slots held in %0d cycles", both_slots);
    $display("responses %0d, headers queued %0d, postings queued %0d, postings dropped %0d",
             responses_seen, seen_hdr_queued, seen_ins_queued, seen_ins_dropped);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
