`timescale 1ns/1ps

module tmu_extra_tb;

  import tmu_model_pkg::*;

  localparam realtime PKT_OFFSET = 0.37;
  localparam realtime APB_HALF = 5.0;
  localparam realtime APB_OFFSET = 3.1;
  localparam int APB_TIMEOUT_CYCLES = 1024;
  localparam int TOKEN_MARGIN_CYCLES = 64;
  localparam int SLOTS = 16384;

  // clocks
  realtime core_period = 1.25;
  realtime pkt_half = 0.5;
  logic core_clk = 1'b0;
  logic hif_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit core_clock_running = 1;
  bit pkt_clock_running = 1;
  longint core_cycles = 0;
  longint hif_cycles = 0;
  longint pkt_cycles = 0;
  longint apb_cycles = 0;
  realtime core_edges[$];

  // the power-up run draws the phases before the clocks start, and shifts them between power-ups
  bit phases_drawn = 0;
  realtime core_offset = 0.0;
  realtime pkt_offset = PKT_OFFSET;
  realtime apb_offset = APB_OFFSET;
  realtime pkt_stretch = 0.0;
  realtime apb_stretch = 0.0;
  bit hif_skip = 0;

  // hif_clk is made in the core clock process so that both rise in one time step
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    wait (phases_drawn);
    #(core_offset);
    forever begin
      wait (core_clock_running);
      #(core_period / 2.0);
      core_clk = 1'b1;
      if (hif_skip) begin
        hif_skip = 0;
      end else begin
        hif_clk = ~hif_clk;
      end
      core_cycles++;
      core_edges.push_back($realtime);
      if (core_edges.size() > 64) begin
        void'(core_edges.pop_front());
      end
      if (hif_clk) begin
        hif_cycles++;
      end
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // the pkt clock is asynchronous, so one run takes it at another rate
  initial begin
    real period;
    if ($value$plusargs("pkt_ns=%f", period)) begin
      pkt_half = period / 2.0;
    end
    wait (phases_drawn);
    #(pkt_offset);
    forever begin
      wait (pkt_clock_running);
      pkt_clk = 1'b1;
      pkt_cycles++;
      #(pkt_half);
      pkt_clk = 1'b0;
      #(pkt_half + pkt_stretch);
      pkt_stretch = 0.0;
    end
  end

  initial begin
    wait (phases_drawn);
    #(apb_offset);
    forever begin
      apb_clk = 1'b1;
      apb_cycles++;
      #(APB_HALF);
      apb_clk = 1'b0;
      #(APB_HALF + apb_stretch);
      apb_stretch = 0.0;
    end
  end

  // ports
  logic rst_core_n = 1'b0;
  logic rst_hif_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic hif_post_valid = 1'b0;
  logic hif_post_ready;
  logic [127:0] hif_post_data = '0;
  logic [3:0] hif_post_ring = '0;
  logic [15:0] hif_post_seq = '0;
  logic hif_cnt_req_valid = 1'b0;
  logic hif_cnt_req_ready;
  logic [9:0] hif_cnt_req_index = '0;
  logic hif_cnt_rsp_valid;
  logic [31:0] hif_cnt_rsp_data;

  logic [575:0] pt_in_data = '0;
  logic [575:0] pt_out_data;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [91:0] hdr_data = '0;
  logic dma_cmd_valid;
  logic dma_cmd_ready = 1'b0;
  logic [79:0] dma_cmd_data;
  logic dma_tok_valid = 1'b0;
  logic dma_tok_ready;
  logic [9:0] dma_tok_index = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  tmu_top dut (
    .core_clk          (core_clk),
    .hif_clk           (hif_clk),
    .pkt_clk           (pkt_clk),
    .apb_clk           (apb_clk),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_hif_n         (rst_hif_n),
    .rst_pkt_n         (rst_pkt_n),
    .rst_apb_n         (rst_apb_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           ('0),
    .scan_out          (),
    .hif_post_valid    (hif_post_valid),
    .hif_post_ready    (hif_post_ready),
    .hif_post_data     (hif_post_data),
    .hif_post_ring     (hif_post_ring),
    .hif_post_seq      (hif_post_seq),
    .hif_cnt_req_valid (hif_cnt_req_valid),
    .hif_cnt_req_ready (hif_cnt_req_ready),
    .hif_cnt_req_index (hif_cnt_req_index),
    .hif_cnt_rsp_valid (hif_cnt_rsp_valid),
    .hif_cnt_rsp_data  (hif_cnt_rsp_data),
    .pt_in_data        (pt_in_data),
    .pt_out_data       (pt_out_data),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .dma_cmd_valid     (dma_cmd_valid),
    .dma_cmd_ready     (dma_cmd_ready),
    .dma_cmd_data      (dma_cmd_data),
    .dma_tok_valid     (dma_tok_valid),
    .dma_tok_ready     (dma_tok_ready),
    .dma_tok_index     (dma_tok_index),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'b000),
    .apb_pready        (apb_pready),
    .apb_prdata        (apb_prdata),
    .apb_pslverr       (apb_pslverr)
  );

  // verdict
  string test_name = "";
  bit finished = 0;
  bit checking = 0;
  realtime watchdog_ns = 60000.0;
  tmu_model model;

  function automatic void fail(input string reason);
    if (finished) begin
      return;
    end
    finished = 1;
    $display("[%0.3f ns] %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    if (!finished) begin
      $display("[%0.3f ns] %s", $realtime, text);
    end
  endfunction

  always #1000 begin
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    end
  end

  // waiting
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hif(input int cycles);
    repeat (cycles) @(posedge hif_clk);
  endtask

  task automatic wait_pkt(input int cycles);
    repeat (cycles) @(posedge pkt_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // random words
  function automatic logic [55:0] random_key();
    logic [63:0] bits;
    bits = {$urandom(), $urandom()};
    return bits[55:0];
  endfunction

  function automatic logic [39:0] random_address();
    logic [63:0] bits;
    bits = {$urandom(), $urandom()};
    bits[39:38] = 2'b01;
    return bits[39:0];
  endfunction

  function automatic logic [15:0] random_length();
    return 16'($urandom_range(65535, 1));
  endfunction

  function automatic logic [55:0] key_in_bank(input int bank);
    logic [55:0] key;
    do begin
      key = random_key();
    end while (model.bank_of(key) != bank);
    return key;
  endfunction

  function automatic logic [55:0] key_in_bucket(input int bank, input int bucket);
    logic [55:0] key;
    do begin
      key = random_key();
    end while (model.bank_of(key) != bank || model.bucket_of(key) != bucket);
    return key;
  endfunction

  // scoreboard, commands compared by packet slot
  typedef struct {
    logic [79:0] command;
    int epoch;
  } expectation_t;

  expectation_t expected[int];
  int epoch = 0;
  bit slot_busy[SLOTS];
  logic [55:0] slot_key[SLOTS];
  int next_slot = 0;
  int commands_received = 0;
  int commands_lost = 0;
  int no_buffer_received = 0;
  int deferred_slot[int];
  logic [79:0] held_commands[$];
  bit hold_unknown_commands = 0;

  function automatic int allocate_slot();
    for (int tries = 0; tries < SLOTS; tries++) begin
      int slot;
      slot = next_slot;
      next_slot = (next_slot + 1) % SLOTS;
      if (!slot_busy[slot]) begin
        slot_busy[slot] = 1;
        return slot;
      end
    end
    fail("bench: no free packet slot");
    return 0;
  endfunction

  function automatic void take_model_commands(input int tag);
    logic [79:0] command;
    int slot;
    while (model.commands.size() > 0) begin
      command = model.commands.pop_front();
      slot = int'(command[23:10]);
      if (expected.exists(slot)) begin
        fail($sformatf("bench: two commands expected for slot %0d", slot));
      end
      expected[slot] = '{command, tag};
    end
  endfunction

  function automatic void forget_expected(input int before_epoch);
    int slots[$];
    foreach (expected[slot]) begin
      if (expected[slot].epoch < before_epoch) begin
        slots.push_back(slot);
      end
    end
    foreach (slots[position]) begin
      expected.delete(slots[position]);
      slot_busy[slots[position]] = 0;
      commands_lost++;
    end
  endfunction

  function automatic int expected_in_epoch(input int tag);
    int count;
    count = 0;
    foreach (expected[slot]) begin
      if (expected[slot].epoch >= tag) begin
        count++;
      end
    end
    return count;
  endfunction

  // requests per bank, for debug reads of quiet banks
  int bank_requests[MAX_BANKS];
  int settled_bank_requests[MAX_BANKS];
  bit banks_settled = 0;

  // host postings
  typedef struct {
    logic [127:0] data;
    logic [3:0] ring;
    logic [15:0] sequence_number;
  } posting_item_t;

  posting_item_t posting_queue[$];
  bit posting_pause = 0;
  int posting_idle_percent = 0;
  logic [15:0] next_sequence = 0;
  int postings_accepted = 0;
  int postings_lost = 0;
  post_outcome_e last_post_outcome;
  bit probe_active = 0;

  function automatic void posting_accepted(input posting_item_t item);
    postings_accepted++;
    last_request_time = $realtime;
    bank_requests[model.bank_of(item.data[127:72])]++;
    if (!rst_core_n || !rst_hif_n) begin
      postings_lost++;
      return;
    end
    last_post_outcome = model.post(item.data, item.ring, item.sequence_number);
    if (last_post_outcome == POST_WAIT) begin
      fail($sformatf("posting seq %0d accepted outside the window, head %0d", item.sequence_number,
                     model.rob_head));
    end
    take_model_commands(epoch);
  endfunction

  always @(posedge hif_clk) begin
    if (!probe_active) begin
      post_driver_step();
    end
  end

  task automatic post_driver_step();
    if (checking && hif_post_valid && hif_post_ready) begin
      posting_accepted(posting_queue.pop_front());
    end
    if (posting_queue.size() > 0 && !posting_pause &&
        (hif_post_valid || $urandom_range(99) >= posting_idle_percent)) begin
      hif_post_valid <= 1'b1;
      hif_post_data <= posting_queue[0].data;
      hif_post_ring <= posting_queue[0].ring;
      hif_post_seq <= posting_queue[0].sequence_number;
    end else begin
      hif_post_valid <= 1'b0;
    end
  endtask

  function automatic void post_word(input logic [127:0] data, input logic [3:0] ring,
                                    input logic [15:0] sequence_number);
    posting_item_t item;
    item.data = data;
    item.ring = ring;
    item.sequence_number = sequence_number;
    posting_queue.push_back(item);
  endfunction

  function automatic logic [127:0] post(input logic [55:0] key, input logic [39:0] address,
                                        input logic [15:0] length, input logic [9:0] counter);
    logic [127:0] data;
    data = make_posting(key, address, length, counter, 6'd0);
    post_word(data, 4'($urandom_range(15)), next_sequence);
    next_sequence++;
    return data;
  endfunction

  function automatic void post_random(input logic [55:0] key);
    void'(post(key, random_address(), random_length(), 10'($urandom_range(1023))));
  endfunction

  // parser headers
  typedef struct {
    logic [91:0] data;
    bit deferred;
  } header_item_t;

  header_item_t header_queue[$];
  bit header_pause = 0;
  int header_idle_percent = 0;
  bit defer_headers = 0;
  header_item_t deferred_headers[$];
  int deferred_header_epoch[$];
  int headers_accepted = 0;
  int headers_lost = 0;

  function automatic void header_accepted(input header_item_t item);
    headers_accepted++;
    last_request_time = $realtime;
    bank_requests[model.bank_of(item.data[91:36])]++;
    if (!rst_core_n || !rst_pkt_n) begin
      headers_lost++;
      slot_busy[int'(item.data[13:0])] = 0;
      return;
    end
    if (defer_headers) begin
      deferred_headers.push_back(item);
      deferred_header_epoch.push_back(epoch);
      deferred_slot[int'(item.data[13:0])] = 1;
      return;
    end
    void'(model.header(item.data));
    take_model_commands(epoch);
  endfunction

  always @(posedge pkt_clk) begin
    if (checking && hdr_valid && hdr_ready) begin
      header_accepted(header_queue.pop_front());
    end
    if (header_queue.size() > 0 && !header_pause &&
        (hdr_valid || $urandom_range(99) >= header_idle_percent)) begin
      hdr_valid <= 1'b1;
      hdr_data <= header_queue[0].data;
    end else begin
      hdr_valid <= 1'b0;
    end
  end

  function automatic int send_header(input logic [55:0] key, input logic [15:0] length);
    header_item_t item;
    int slot;
    slot = allocate_slot();
    slot_key[slot] = key;
    item.data = make_header(key, length, 20'(slot));
    item.deferred = 0;
    header_queue.push_back(item);
    return slot;
  endfunction

  function automatic void send_header_random(input logic [55:0] key);
    void'(send_header(key, random_length()));
  endfunction

  // apply headers whose dispatch was uncertain, in port order
  function automatic void resolve_headers(input int dispatched);
    for (int position = 0; position < deferred_headers.size(); position++) begin
      int slot;
      slot = int'(deferred_headers[position].data[13:0]);
      deferred_slot.delete(slot);
      if (position < dispatched) begin
        void'(model.header(deferred_headers[position].data));
        take_model_commands(deferred_header_epoch[position]);
      end else begin
        headers_lost++;
        slot_busy[slot] = 0;
      end
    end
    deferred_headers.delete();
    deferred_header_epoch.delete();
    recheck_held_commands();
  endfunction

  function automatic void recheck_held_commands();
    logic [79:0] commands_waiting[$];
    commands_waiting = held_commands;
    held_commands.delete();
    foreach (commands_waiting[position]) begin
      check_command(commands_waiting[position]);
    end
  endfunction

  // dma engine
  typedef struct {
    logic [9:0] index;
    longint due;
  } token_item_t;

  int dma_ready_percent = 100;
  bit dma_hold = 0;
  bit return_tokens = 1;
  int token_delay_min = 8;
  int token_delay_max = 40;
  int token_buffer_limit = 16;
  token_item_t token_queue[$];
  bit token_pause = 0;
  logic [79:0] last_command;
  bit command_waiting = 0;
  realtime first_command_time = 0.0;

  function automatic void check_command(input logic [79:0] command);
    int slot;
    logic [79:0] want;
    slot = int'(command[23:10]);
    if (deferred_slot.exists(slot) || (hold_unknown_commands && !expected.exists(slot))) begin
      held_commands.push_back(command);
      return;
    end
    if (!expected.exists(slot)) begin
      fail($sformatf("unexpected DMA command: %s", command_text(command)));
      return;
    end
    want = expected[slot].command;
    if (want != command) begin
      fail($sformatf("DMA command for slot %0d: expected %s, seen %s", slot, command_text(want),
                     command_text(command)));
      return;
    end
    expected.delete(slot);
    traffic_release(slot);
    slot_busy[slot] = 0;
    commands_received++;
    if (command[79:40] == NO_BUFFER_ADDRESS) begin
      no_buffer_received++;
    end else if (return_tokens) begin
      token_item_t token;
      token.index = command[9:0];
      token.due = pkt_cycles + longint'($urandom_range(token_delay_max, token_delay_min));
      token_queue.push_back(token);
    end
  endfunction

  always @(posedge pkt_clk) begin
    if (checking && rst_pkt_n && rst_core_n) begin
      if (command_waiting && !(dma_cmd_valid && dma_cmd_data == last_command)) begin
        fail("dma_cmd_valid or dma_cmd_data changed before the command was taken");
      end
    end
    command_waiting = checking && rst_pkt_n && rst_core_n && dma_cmd_valid && !dma_cmd_ready;
    last_command = dma_cmd_data;
    if (checking && dma_cmd_valid && dma_cmd_ready) begin
      if (first_command_time == 0.0) begin
        first_command_time = $realtime;
      end
      check_command(dma_cmd_data);
    end
    if (dma_hold || (return_tokens && token_queue.size() >= token_buffer_limit)) begin
      dma_cmd_ready <= 1'b0;
    end else begin
      dma_cmd_ready <= ($urandom_range(99) < dma_ready_percent);
    end
  end

  // tokens; times of certain tokens per counter give the bounds of a poll
  realtime token_times[COUNTERS][$];
  int token_uncertain[COUNTERS];
  bit defer_tokens = 0;
  logic [9:0] deferred_tokens[$];
  int tokens_accepted = 0;
  int tokens_lost = 0;
  realtime last_token_time = 0.0;

  function automatic void token_accepted(input logic [9:0] index);
    tokens_accepted++;
    last_token_time = $realtime;
    if (!rst_core_n || !rst_pkt_n) begin
      tokens_lost++;
      return;
    end
    if (defer_tokens) begin
      deferred_tokens.push_back(index);
      token_uncertain[index]++;
      return;
    end
    model.token(index);
    token_times[index].push_back($realtime);
  endfunction

  function automatic void resolve_tokens(input int counted);
    for (int position = 0; position < deferred_tokens.size(); position++) begin
      token_uncertain[deferred_tokens[position]]--;
      if (position < counted) begin
        model.token(deferred_tokens[position]);
        token_times[deferred_tokens[position]].push_back($realtime);
      end else begin
        tokens_lost++;
      end
    end
    deferred_tokens.delete();
  endfunction

  function automatic void clear_token_history();
    for (int index = 0; index < COUNTERS; index++) begin
      token_times[index].delete();
      token_uncertain[index] = 0;
    end
    deferred_tokens.delete();
  endfunction

  always @(posedge pkt_clk) begin
    if (checking && dma_tok_valid && dma_tok_ready) begin
      token_accepted(token_queue.pop_front().index);
    end
    if (token_queue.size() > 0 && !token_pause && token_queue[0].due <= pkt_cycles) begin
      dma_tok_valid <= 1'b1;
      dma_tok_index <= token_queue[0].index;
    end else begin
      dma_tok_valid <= 1'b0;
    end
  end

  // host counter reads
  typedef struct {
    logic [9:0] index;
    bit exact;
  } poll_request_t;

  typedef struct {
    logic [9:0] index;
    int lower;
    bit exact;
    longint issued;
  } poll_t;

  poll_request_t poll_queue[$];
  poll_t polls_outstanding[$];
  bit poll_pause = 0;
  int polls_issued = 0;
  int polls_answered = 0;
  int polls_exact = 0;
  int polls_dropped = 0;
  int poll_latency_max = 0;
  logic [31:0] last_poll_value;

  // hif edge at which the oldest outstanding read became first in line
  localparam int HOST_READ_LIMIT = 19;
  bit poll_bound_on = 0;
  longint poll_first_in_line = 0;
  int poll_wait_max = 0;
  int polls_bounded = 0;

  function automatic int tokens_before(input int index, input realtime limit);
    int count;
    count = 0;
    for (int position = 0; position < token_times[index].size(); position++) begin
      if (token_times[index][position] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void poll_answered(input logic [31:0] value);
    poll_t poll;
    int upper;
    int latency;
    if (polls_outstanding.size() == 0) begin
      fail($sformatf("counter response %0d without a request", value));
      return;
    end
    poll = polls_outstanding.pop_front();
    upper = token_times[poll.index].size() + token_uncertain[poll.index];
    if (value < 32'(poll.lower) || value > 32'(upper)) begin
      fail($sformatf("host read of counter %0d returned %0d, expected %0d to %0d", poll.index, value,
                     poll.lower, upper));
    end
    if (poll.exact && poll.lower != upper) begin
      fail($sformatf("bench: counter %0d was not quiet around its read", poll.index));
    end
    if (poll.lower == upper) begin
      polls_exact++;
    end
    latency = int'(hif_cycles - poll.issued);
    if (latency > poll_latency_max) begin
      poll_latency_max = latency;
    end
    if (poll_bound_on) begin
      latency = int'(hif_cycles - poll_first_in_line);
      if (latency > HOST_READ_LIMIT) begin
        fail($sformatf("host read of counter %0d answered %0d hif cycles after it became first in line, limit %0d",
                       poll.index, latency, HOST_READ_LIMIT));
      end
      if (latency > poll_wait_max) begin
        poll_wait_max = latency;
      end
      polls_bounded++;
    end
    poll_first_in_line = hif_cycles;
    last_poll_value = value;
    polls_answered++;
  endfunction

  always @(posedge hif_clk) begin
    if (checking && hif_cnt_rsp_valid) begin
      poll_answered(hif_cnt_rsp_data);
    end
    if (checking && hif_cnt_req_valid && hif_cnt_req_ready) begin
      poll_t poll;
        if (polls_outstanding.size() >= 2) begin
        fail("hif_cnt_req_ready high with two reads outstanding");
      end
      poll.index = poll_queue[0].index;
      poll.exact = poll_queue[0].exact;
      poll.lower = tokens_before(int'(poll.index), $realtime - TOKEN_MARGIN_CYCLES * core_period);
      poll.issued = hif_cycles;
      void'(poll_queue.pop_front());
      if (rst_hif_n && rst_core_n) begin
        if (polls_outstanding.size() == 0) begin
          poll_first_in_line = hif_cycles;
        end
        polls_outstanding.push_back(poll);
        polls_issued++;
      end else begin
        polls_dropped++;
      end
    end
    if (checking && polls_outstanding.size() > 0 && hif_cycles - polls_outstanding[0].issued > 200) begin
      fail($sformatf("host read of counter %0d not answered in 200 hif cycles", polls_outstanding[0].index));
    end
    if (poll_queue.size() > 0 && !poll_pause) begin
      hif_cnt_req_valid <= 1'b1;
      hif_cnt_req_index <= poll_queue[0].index;
    end else begin
      hif_cnt_req_valid <= 1'b0;
    end
  end

  function automatic void poll(input int index, input bit exact);
    poll_request_t request;
    request.index = 10'(index);
    request.exact = exact;
    poll_queue.push_back(request);
  endfunction

  task automatic wait_polls();
    realtime limit;
    limit = $realtime + 20000.0;
    while (poll_queue.size() > 0 || polls_outstanding.size() > 0) begin
      @(posedge hif_clk);
      if ($realtime > limit) begin
        fail("host counter reads did not finish");
      end
    end
  endtask

  // pass-through, two pkt_clk stages
  logic [575:0] pt_history[3];
  int pt_cycles = 0;

  always @(posedge pkt_clk) begin
    logic [575:0] value;
    if (pt_cycles >= 4 && pt_out_data !== pt_history[2]) begin
      fail("pt_out_data is not pt_in_data of two cycles before");
    end
    for (int word = 0; word < 18; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = value;
    pt_in_data <= value;
    pt_cycles++;
  end

  // ports closed during a reset
  realtime core_reset_since = 0.0;
  realtime hif_reset_since = 0.0;
  realtime pkt_reset_since = 0.0;
  realtime apb_reset_since = 0.0;

  function automatic bit held_in_reset(input logic reset_n, input realtime since, input realtime settle);
    return checking && !reset_n && ($realtime - since > settle);
  endfunction

  always @(posedge pkt_clk) begin
    if (held_in_reset(rst_pkt_n, pkt_reset_since, 5.0) || held_in_reset(rst_core_n, core_reset_since, 15.0)) begin
      if (hdr_ready || dma_cmd_valid || dma_tok_ready) begin
        fail($sformatf("pkt port open during reset: hdr_ready %b dma_cmd_valid %b dma_tok_ready %b", hdr_ready,
                       dma_cmd_valid, dma_tok_ready));
      end
    end
  end

  always @(posedge hif_clk) begin
    if (held_in_reset(rst_hif_n, hif_reset_since, 12.5) || held_in_reset(rst_core_n, core_reset_since, 15.0)) begin
      if (hif_post_ready || hif_cnt_req_ready) begin
        fail($sformatf("hif port open during reset: hif_post_ready %b hif_cnt_req_ready %b", hif_post_ready,
                       hif_cnt_req_ready));
      end
    end
  end

  always @(posedge apb_clk) begin
    if (held_in_reset(rst_apb_n, apb_reset_since, 50.0) && (apb_pready || apb_pslverr)) begin
      fail("apb_pready or apb_pslverr high during the APB reset");
    end
  end

  // apb master
  bit apb_busy = 0;
  int apb_accesses = 0;
  realtime apb_end_time = -1.0;
  int apb_wait_cycles = 0;
  bit apb_aborted = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1;
    apb_aborted = 0;
    apb_accesses++;
    if ($realtime != apb_end_time) begin
      @(posedge apb_clk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom();
    apb_pstrb <= write ? strobe : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    apb_wait_cycles = 0;
    forever begin
      @(posedge apb_clk);
      if (!rst_apb_n) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      apb_wait_cycles++;
      if (apb_wait_cycles > APB_TIMEOUT_CYCLES + 16) begin
        fail($sformatf("APB access to 0x%03h never ended", address));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_time = $realtime;
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, '0, 4'b0000, data, error);
    if (error) begin
      fail($sformatf("APB read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, strobe, unused, error);
    if (error) begin
      fail($sformatf("APB write of 0x%03h ended with pslverr", address));
    end
    model.write_register(address, data, strobe);
    if (address == ADDR_DEBUG_SELECT) begin
      debug_select_written = '1;
    end
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] want;
    logic [31:0] mask;
    bit error;
    bit want_error;
    model.read_register(address, want, mask, want_error);
    apb_access(0, address, '0, 4'b0000, data, error);
    if (error != want_error) begin
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, want_error));
    end
    if (((data ^ want) & mask) != 0) begin
      fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, want,
                     mask));
    end
  endtask

  task automatic read_statistic(input int statistic, output logic [31:0] value);
    apb_read(ADDR_STAT_BASE + 12'(4 * statistic), value);
  endtask

  // statistics; with the dispatch order unknown only the queued sum is exact
  task automatic check_statistics(input bit rings = 0);
    logic [31:0] values[STATISTICS];
    logic [31:0] value;
    for (int statistic = 0; statistic < STATISTICS; statistic++) begin
      read_statistic(statistic, values[statistic]);
    end
    for (int statistic = 0; statistic < STATISTICS; statistic++) begin
      if ((statistic == STAT_HDR_QUEUED || statistic == STAT_INS_QUEUED) && !model.order_known) begin
        continue;
      end
      if (values[statistic] != model.statistics[statistic]) begin
        fail($sformatf("%s reads %0d, expected %0d", statistic_name(statistic), values[statistic],
                       model.statistics[statistic]));
      end
    end
    if (values[STAT_HDR_QUEUED] + values[STAT_INS_QUEUED] !=
        model.statistics[STAT_HDR_QUEUED] + model.statistics[STAT_INS_QUEUED]) begin
      fail($sformatf("STAT_HDR_QUEUED + STAT_INS_QUEUED read %0d, expected %0d",
                     values[STAT_HDR_QUEUED] + values[STAT_INS_QUEUED],
                     model.statistics[STAT_HDR_QUEUED] + model.statistics[STAT_INS_QUEUED]));
    end
    for (int ring = 0; ring < RINGS && rings; ring++) begin
      apb_read(ADDR_RING_BASE + 12'(4 * ring), value);
      if (value != model.ring_consumed[ring]) begin
        fail($sformatf("RING_CONSUMED[%0d] reads %0d, expected %0d", ring, value, model.ring_consumed[ring]));
      end
    end
  endtask

  // debug reads of a bank
  // debug words are exact once every request has been written back, which settle() waits for
  logic [31:0] debug_select_written = '1;

  task automatic check_debug(input int bank, input int select, input int index, input logic [3:0] quarters = 4'hF);
    logic [31:0] select_word;
    if (!banks_settled || settled_bank_requests[bank] != bank_requests[bank]) begin
      fail($sformatf("bench: debug read of bank %0d before it settled", bank));
    end
    select_word = {13'd0, 3'(bank), 5'd0, 3'(select), 8'(index)};
    if (select_word != debug_select_written) begin
      apb_write(ADDR_DEBUG_SELECT, select_word);
      debug_select_written = select_word;
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (quarters[quarter]) begin
        apb_check(ADDR_DEBUG_DATA + 12'(4 * quarter));
      end
    end
  endtask

  task automatic check_bank_summary(input int bank);
    check_debug(bank, DEBUG_NEXT, 0, 4'b0110);
  endtask

  task automatic check_lists(input int bank, input int bucket, input bit words = 1);
    int entry;
    check_debug(bank, DEBUG_BUCKET, bucket, 4'b0011);
    if (!model.order_known || !model.entries_known) begin
      return;
    end
    if (model.banks[bank].posted_valid[bucket]) begin
      entry = model.banks[bank].posted_head[bucket];
      forever begin
        if (words || entry == model.banks[bank].posted_head[bucket]) begin
          check_debug(bank, DEBUG_POSTED, entry, 4'b1100);
        end
        check_debug(bank, DEBUG_NEXT, entry, 4'b0001);
        if (entry == model.banks[bank].posted_tail[bucket]) begin
          break;
        end
        entry = model.banks[bank].posted_next[entry];
      end
    end
    if (model.banks[bank].unexpected_valid[bucket]) begin
      entry = model.banks[bank].unexpected_head[bucket];
      forever begin
        if (words || entry == model.banks[bank].unexpected_head[bucket]) begin
          check_debug(bank, DEBUG_UNEXPECTED, entry, 4'b1100);
        end
        check_debug(bank, DEBUG_NEXT, entry, 4'b0001);
        if (entry == model.banks[bank].unexpected_tail[bucket]) begin
          break;
        end
        entry = model.banks[bank].unexpected_next[entry];
      end
    end
  endtask

  // free list walked from its head through the next pointers
  task automatic check_free_list(input int bank, input int entries);
    int posted;
    int unexpected;
    check_bank_summary(bank);
    posted = model.banks[bank].posted_free_head;
    unexpected = model.banks[bank].unexpected_free_head;
    for (int step = 0; step < entries; step++) begin
      check_debug(bank, DEBUG_NEXT, posted, 4'b0001);
      if (posted != unexpected) begin
        check_debug(bank, DEBUG_NEXT, unexpected, 4'b0001);
      end
      posted = model.banks[bank].posted_next[posted];
      unexpected = model.banks[bank].unexpected_next[unexpected];
    end
  endtask

  // every accepted request ends in exactly one of these statistics, whatever the dispatch order; only those
  // the model moved since the last settle are read, to save APB time
  localparam int OUTCOMES = 8;
  int outcome_statistics[OUTCOMES] = '{STAT_MATCHES, STAT_HDR_QUEUED, STAT_INS_QUEUED, STAT_HDR_DROPPED,
                                       STAT_INS_DROPPED, STAT_WILDCARD, STAT_POST_DROPPED, STAT_POST_FLUSHED};
  logic [31:0] settled_statistics[STATISTICS];
  int settled_requests = -1;

  task automatic settle(input int quiet_cycles = 32, input bit by_statistics = 1);
    realtime limit;
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] want;
    limit = $realtime + 20000.0;
    while (posting_queue.size() > 0 || header_queue.size() > 0 || expected_in_epoch(epoch) > 0 ||
           token_queue.size() > 0) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("traffic did not settle: %0d postings, %0d headers, %0d commands, %0d tokens waiting",
                       posting_queue.size(), header_queue.size(), expected_in_epoch(epoch), token_queue.size()));
      end
    end
    if (by_statistics) begin
      forever begin
        seen = '0;
        want = '0;
        foreach (outcome_statistics[position]) begin
          int statistic;
          statistic = outcome_statistics[position];
          if (settled_requests >= 0 && model.statistics[statistic] == settled_statistics[statistic]) begin
            continue;
          end
          read_statistic(statistic, value);
          seen += value;
          want += model.statistics[statistic];
        end
        if (seen == want) begin
          break;
        end
        if ($realtime > limit) begin
          fail($sformatf("requests unfinished: statistics account for %0d, expected %0d", seen, want));
        end
      end
      settled_statistics = model.statistics;
      settled_requests = postings_accepted + headers_accepted;
      settled_bank_requests = bank_requests;
      banks_settled = 1;
    end else begin
      wait_core(400);
      settled_requests = -1;
      banks_settled = 0;
    end
    wait_core(quiet_cycles);
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 5000.0;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime > limit) begin
        fail("STATUS.init_done never set");
      end
    end while (!status[0]);
  endtask

  task automatic enable_ingest();
    logic [31:0] control;
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_CTRL, control);
    if (control != 32'h1) begin
      fail($sformatf("CTRL reads 0x%08h after writing ingest_en", control));
    end
    next_sequence = 0;
  endtask

  // power-up
  task automatic start_unit();
    logic [31:0] identity;
    rst_core_n = 1'b0;
    rst_hif_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_apb_n = 1'b0;
    #100.0;
    @(posedge apb_clk);
    rst_core_n = 1'b1;
    rst_hif_n = 1'b1;
    rst_pkt_n = 1'b1;
    rst_apb_n = 1'b1;
    apb_read(ADDR_ID, identity);
    if (identity[31:16] != ID_BASE[31:16] || identity[15:0] < 3 || identity[15:0] > 5) begin
      fail($sformatf("ID reads 0x%08h", identity));
    end
    model = new(int'(identity[15:0]));
    clear_token_history();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 0;
      slot_traffic[slot] = 0;
    end
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      bank_requests[bank] = 0;
      settled_bank_requests[bank] = 0;
    end
    checking = 1;
    wait_init_done();
  endtask

  bit posting_waiting_at_release = 0;

  // domain resets; accesses queued during a reset are presented in its first cycle after
  function automatic void queue_first_accesses(input bit header, input bit token, input bit counter_read);
    if (header) begin
      send_header_random(random_key());
    end
    if (token) begin
      token_queue.push_front('{10'($urandom_range(COUNTERS - 1)), 0});
    end
    if (counter_read) begin
      poll($urandom_range(COUNTERS - 1), 0);
    end
  endfunction

  // the host port is reset with the reorder buffer, so reads in flight at a core reset get no response
  task automatic drop_polls_in_flight();
    wait_hif(4);
    polls_dropped += polls_outstanding.size();
    polls_outstanding.delete();
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    rst_core_n <= 1'b0;
    core_reset_since = $realtime;
    fork
      drop_polls_in_flight();
    join_none
    wait_core(cycles - 1);
    queue_first_accesses(1, 1, 1);
    @(posedge core_clk);
    posting_waiting_at_release = hif_post_valid;
    rst_core_n <= 1'b1;
    epoch++;
    model.reset_core();
    debug_select_written = '1;
    forget_expected(epoch);
    clear_token_history();
    deferred_slot.delete();
    held_commands.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 0;
    end
    foreach (header_queue[position]) begin
      slot_busy[int'(header_queue[position].data[13:0])] = 1;
    end
  endtask

  task automatic pulse_hif_reset(input int cycles);
    @(posedge hif_clk);
    rst_hif_n <= 1'b0;
    hif_reset_since = $realtime;
    drop_polls_in_flight();
    wait_hif(cycles - 5);
    queue_first_accesses(0, 0, 1);
    @(posedge hif_clk);
    posting_waiting_at_release = hif_post_valid;
    rst_hif_n <= 1'b1;
    epoch++;
    model.reset_hif();
  endtask

  task automatic pulse_pkt_reset(input int cycles);
    @(posedge pkt_clk);
    rst_pkt_n <= 1'b0;
    pkt_reset_since = $realtime;
    wait_pkt(cycles - 1);
    queue_first_accesses(1, 1, 0);
    @(posedge pkt_clk);
    rst_pkt_n <= 1'b1;
    epoch++;
    defer_headers = 0;
    defer_tokens = 0;
  endtask

  // first-entry hit latency, from the port times and the idle crossing latencies: the header FIFO read is the
  // 4th core edge strictly after the pkt edge that takes the header, and dma_cmd_valid rises at the 4th pkt
  // edge strictly after the core edge that writes the command
  int hit_latency_max = 0;
  realtime last_request_time = 0.0;

  function automatic realtime core_edge_after(input realtime moment, input int count);
    int seen;
    seen = 0;
    foreach (core_edges[position]) begin
      if (core_edges[position] > moment) begin
        seen++;
        if (seen == count) begin
          return core_edges[position];
        end
      end
    end
    fail("bench: core edge record too short");
    return 0.0;
  endfunction

  task automatic measure_hit_latency(input logic [55:0] key);
    realtime accepted;
    realtime valid_seen;
    realtime read_edge;
    realtime write_edge;
    realtime pkt_period;
    int latency;
    int candidates;
    pkt_period = 2.0 * pkt_half;
    void'(post(key, random_address(), random_length(), 10'($urandom_range(1023))));
    settle();
    void'(send_header(key, random_length()));
    do begin
      @(posedge pkt_clk);
    end while (!(hdr_valid && hdr_ready));
    accepted = $realtime;
    while (!dma_cmd_valid) begin
      @(posedge pkt_clk);
    end
    valid_seen = $realtime;
    read_edge = core_edge_after(accepted, 4);
    candidates = 0;
    foreach (core_edges[position]) begin
      if (core_edges[position] > valid_seen - 5.0 * pkt_period && core_edges[position] < valid_seen - 4.0 * pkt_period) begin
        write_edge = core_edges[position];
        candidates++;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("command valid at %0.3f ns has no single core write edge before it", valid_seen));
    end
    latency = int'((write_edge - read_edge) / core_period);
    note($sformatf("first-entry hit: header taken at %0.3f ns, FIFO read at %0.3f ns, DMA write at %0.3f ns, %0d cycles",
                   accepted, read_edge, write_edge, latency));
    if (latency > hit_latency_max) begin
      hit_latency_max = latency;
    end
    settle();
  endtask

  // background traffic: every key is posted once and sent once as a header
  bit traffic_on = 0;
  bit traffic_depth_limit = 0;
  int traffic_lag_limit = 64;
  int traffic_lead = 0;
  int traffic_postings_sent = 0;
  int traffic_headers_sent = 0;
  int traffic_queue_fill = 4;
  logic [55:0] traffic_posting_keys[$];
  logic [55:0] traffic_header_keys[$];
  int bucket_load[int];
  bit slot_traffic[SLOTS];

  function automatic int bucket_index(input logic [55:0] key);
    return model.bank_of(key) * BUCKETS + model.bucket_of(key);
  endfunction

  function automatic logic [55:0] traffic_key();
    logic [55:0] key;
    int index;
    do begin
      key = random_key();
      index = bucket_index(key);
    end while (traffic_depth_limit && bucket_load.exists(index) && bucket_load[index] >= 2);
    if (!bucket_load.exists(index)) begin
      bucket_load[index] = 0;
    end
    bucket_load[index]++;
    return key;
  endfunction

  function automatic void traffic_block();
    logic [55:0] block[$];
    for (int position = 0; position < 8; position++) begin
      block.push_back(traffic_key());
      traffic_posting_keys.push_back(block[position]);
    end
    block.shuffle();
    for (int position = 0; position < 8; position++) begin
      traffic_header_keys.push_back(block[position]);
    end
  endfunction

  function automatic void traffic_release(input int slot);
    int index;
    if (slot_traffic[slot]) begin
      slot_traffic[slot] = 0;
      index = bucket_index(slot_key[slot]);
      if (bucket_load.exists(index) && bucket_load[index] > 0) begin
        bucket_load[index]--;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (traffic_on && !finished) begin
      if ((traffic_posting_keys.size() == 0 && traffic_header_keys.size() < traffic_lag_limit + traffic_lead) ||
          (traffic_header_keys.size() == 0 && traffic_posting_keys.size() < traffic_lag_limit)) begin
        traffic_block();
      end
      while (posting_queue.size() < traffic_queue_fill && traffic_posting_keys.size() > 0) begin
        post_random(traffic_posting_keys.pop_front());
        traffic_postings_sent++;
      end
      while (header_queue.size() < traffic_queue_fill && traffic_header_keys.size() > 0 &&
             traffic_headers_sent + traffic_lead < traffic_postings_sent) begin
        int slot;
        slot = send_header(traffic_header_keys.pop_front(), random_length());
        slot_traffic[slot] = 1;
        traffic_headers_sent++;
      end
    end
  end

  // random host reads while traffic runs
  bit polling_on = 0;

  always @(posedge hif_clk) begin
    if (polling_on && poll_queue.size() < 2) begin
      poll($urandom_range(COUNTERS - 1), 0);
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    polling_on = 0;
    traffic_posting_keys.delete();
    traffic_header_keys.delete();
  endtask

  task automatic check_counters_exact(input int first, input int count);
    wait_core(TOKEN_MARGIN_CYCLES + 8);
    for (int index = first; index < first + count; index++) begin
      poll(index % COUNTERS, 1);
    end
    wait_polls();
  endtask

  task automatic check_register_reset_values();
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_COUNTER_INDEX);
    apb_check(ADDR_DEBUG_SELECT);
    check_statistics();
  endtask

  task automatic print_hit_latency();
    if (hit_latency_max == 0) begin
      fail("no first-entry hit was measured");
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
  endtask

  task automatic run_traffic(input int cycles);
    model.order_known = 0;
    traffic_on = 1;
    polling_on = 1;
    wait_core(cycles);
  endtask

  task automatic drain_traffic();
    stop_traffic();
    wait_polls();
    settle(TOKEN_MARGIN_CYCLES + 16);
  endtask

  task automatic check_touched_counters(input int count);
    int checked;
    checked = 0;
    wait_core(TOKEN_MARGIN_CYCLES + 8);
    for (int index = $urandom_range(COUNTERS - 1); checked < count; index = (index + 1) % COUNTERS) begin
      if (token_times[index].size() > 0 || checked == 0) begin
        poll(index, 1);
        checked++;
      end
    end
    wait_polls();
  endtask

  // keys binned by bank and bucket
  logic [55:0] bucket_keys[MAX_BANKS * BUCKETS][$];
  int bucket_keys_used[MAX_BANKS * BUCKETS];

  task automatic fill_key_bins(input int per_bucket);
    int short_bins;
    int index;
    logic [55:0] key;
    short_bins = model.num_banks * BUCKETS;
    while (short_bins > 0) begin
      key = random_key();
      index = bucket_index(key);
      bucket_keys[index].push_back(key);
      if (bucket_keys[index].size() == per_bucket) begin
        short_bins--;
      end
    end
  endtask

  function automatic logic [55:0] next_bucket_key(input int bank, input int bucket);
    int index;
    index = bank * BUCKETS + bucket;
    if (bucket_keys_used[index] >= bucket_keys[index].size()) begin
      fail($sformatf("bench: bucket %0d of bank %0d has run out of keys", bucket, bank));
      return '0;
    end
    bucket_keys_used[index]++;
    return bucket_keys[index][bucket_keys_used[index] - 1];
  endfunction

  // stores filled with two-entry lists, then walked empty
  int list_buckets[MAX_BANKS][2][$];
  bit head_role[MAX_BANKS][2][ENTRIES];
  logic [55:0] first_keys[MAX_BANKS][2][$];
  logic [55:0] second_keys[MAX_BANKS][2][$];
  logic [55:0] planned_order[MAX_BANKS][2][$];

  function automatic int free_head(input int bank, input int store);
    return store == 0 ? int'(model.banks[bank].posted_free_head) : int'(model.banks[bank].unexpected_free_head);
  endfunction

  function automatic int next_entry(input int bank, input int store, input int entry);
    return store == 0 ? int'(model.banks[bank].posted_next[entry]) : int'(model.banks[bank].unexpected_next[entry]);
  endfunction

  // head in one round, tail in the other
  function automatic void plan_store(input int bank, input int store, input bit by_role);
    logic [55:0] waiting[$];
    int entry;
    int started;
    entry = free_head(bank, store);
    started = 0;
    planned_order[bank][store].delete();
    first_keys[bank][store].delete();
    second_keys[bank][store].delete();
    for (int position = 0; position < ENTRIES; position++) begin
      if (waiting.size() > 0 && (started == ENTRIES / 2 || (by_role && head_role[bank][store][entry]) ||
                                 (!by_role && position >= ENTRIES / 2))) begin
        planned_order[bank][store].push_back(waiting[0]);
        second_keys[bank][store].push_back(waiting.pop_front());
      end else begin
        int bucket;
        logic [55:0] key;
        bucket = list_buckets[bank][store][started];
        started++;
        key = next_bucket_key(bank, bucket);
        planned_order[bank][store].push_back(key);
        first_keys[bank][store].push_back(key);
        waiting.push_back(next_bucket_key(bank, bucket));
      end
      entry = next_entry(bank, store, entry);
    end
  endfunction

  function automatic void note_head_roles(input int bank, input int store);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_role[bank][store][entry] = 0;
    end
    foreach (list_buckets[bank][store][position]) begin
      int bucket;
      bucket = list_buckets[bank][store][position];
      if (store == 0) begin
        head_role[bank][store][model.banks[bank].posted_head[bucket]] = 1;
      end else begin
        head_role[bank][store][model.banks[bank].unexpected_head[bucket]] = 1;
      end
    end
  endfunction

  task automatic check_full_bank(input int bank);
    check_bank_summary(bank);
    check_lists(bank, list_buckets[bank][0][$urandom_range(ENTRIES / 2 - 1)]);
    check_lists(bank, list_buckets[bank][1][$urandom_range(ENTRIES / 2 - 1)]);
    for (int sample = 0; sample < 3; sample++) begin
      check_debug(bank, DEBUG_NEXT, $urandom_range(ENTRIES - 1), 4'b0001);
      check_debug(bank, DEBUG_BUCKET, $urandom_range(BUCKETS - 1), 4'b0011);
    end
  endtask

  task automatic fill_and_walk(input int round);
    int buckets[BUCKETS];

    // bucket halves swap stores between rounds
    for (int bank = 0; bank < model.num_banks; bank++) begin
      if (round == 0) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          buckets[bucket] = bucket;
        end
        buckets.shuffle();
        for (int position = 0; position < BUCKETS; position++) begin
          list_buckets[bank][position < BUCKETS / 2 ? 0 : 1].push_back(buckets[position]);
        end
      end else begin
        int swap[$];
        swap = list_buckets[bank][0];
        list_buckets[bank][0] = list_buckets[bank][1];
        list_buckets[bank][1] = swap;
      end
      for (int store = 0; store < 2; store++) begin
        plan_store(bank, store, round > 0);
      end
    end

    // posted stores through the host port, unexpected stores through the parser
    for (int position = 0; position < ENTRIES; position++) begin
      for (int bank = 0; bank < model.num_banks; bank++) begin
        post_random(planned_order[bank][0][position]);
      end
    end
    settle(4);
    for (int position = 0; position < ENTRIES; position++) begin
      for (int bank = 0; bank < model.num_banks; bank++) begin
        send_header_random(planned_order[bank][1][position]);
      end
    end
    settle();
    for (int bank = 0; bank < model.num_banks; bank++) begin
      if (model.banks[bank].posted_free_count != 0 || model.banks[bank].unexpected_free_count != 0) begin
        fail($sformatf("bench: bank %0d stores not full in the model", bank));
      end
      note_head_roles(bank, 0);
      note_head_roles(bank, 1);
      check_full_bank(bank);
    end

    // heads first in the first round, tails first in the second
    for (int pass = 0; pass < 2; pass++) begin
      bit heads;
      heads = (round == 0) ? (pass == 0) : (pass == 1);
      for (int position = 0; position < ENTRIES / 2; position++) begin
        for (int bank = 0; bank < model.num_banks; bank++) begin
          send_header_random(heads ? first_keys[bank][0][position] : second_keys[bank][0][position]);
        end
      end
      settle(4);
      for (int position = 0; position < ENTRIES / 2; position++) begin
        for (int bank = 0; bank < model.num_banks; bank++) begin
          post_random(heads ? first_keys[bank][1][position] : second_keys[bank][1][position]);
        end
      end
      settle();
    end
    for (int bank = 0; bank < model.num_banks; bank++) begin
      if (model.banks[bank].posted_free_count != ENTRIES || model.banks[bank].unexpected_free_count != ENTRIES) begin
        fail($sformatf("bench: bank %0d stores not empty in the model", bank));
      end
      check_free_list(bank, 5);
      check_debug(bank, DEBUG_BUCKET, list_buckets[bank][0][$urandom_range(ENTRIES / 2 - 1)], 4'b0011);
    end
  endtask

  task automatic test_stores();
    enable_ingest();
    fill_key_bins(4);
    fill_and_walk(0);
    fill_and_walk(1);
    check_statistics(1);
    if (model.statistics[STAT_MATCHES] != 32'(4 * ENTRIES * model.num_banks)) begin
      fail($sformatf("bench: %0d matches in the model", model.statistics[STAT_MATCHES]));
    end
  endtask

  // commands in the order they left, with the pkt edge that took each
  realtime command_times[$];
  logic [79:0] command_words[$];

  always @(posedge pkt_clk) begin
    if (checking && dma_cmd_valid && dma_cmd_ready) begin
      command_times.push_back($realtime);
      command_words.push_back(dma_cmd_data);
    end
  end

  // core edge that wrote a command first seen at a pkt edge, for an idle DMA FIFO
  function automatic realtime write_edge_before(input realtime valid_seen);
    realtime pkt_period;
    realtime found;
    int candidates;
    pkt_period = 2.0 * pkt_half;
    candidates = 0;
    found = 0.0;
    foreach (core_edges[position]) begin
      if (core_edges[position] > valid_seen - 5.0 * pkt_period && core_edges[position] < valid_seen - 4.0 * pkt_period) begin
        found = core_edges[position];
        candidates++;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("command valid at %0.3f ns has no single core write edge before it", valid_seen));
    end
    return found;
  endfunction

  task automatic wait_header_taken(input int slot, output realtime taken);
    realtime limit;
    limit = $realtime + 2000.0;
    do begin
      @(posedge pkt_clk);
      if ($realtime > limit) begin
        fail($sformatf("header of slot %0d never taken", slot));
      end
    end while (!(hdr_valid && hdr_ready && int'(hdr_data[13:0]) == slot));
    taken = $realtime;
  endtask

  task automatic wait_command(input int slot, output realtime seen, output int rank);
    realtime limit;
    limit = $realtime + 2000.0;
    forever begin
      foreach (command_words[position]) begin
        if (int'(command_words[position][23:10]) == slot) begin
          seen = command_times[position];
          rank = position;
          return;
        end
      end
      @(posedge pkt_clk);
      if ($realtime > limit) begin
        fail($sformatf("no command for slot %0d", slot));
        return;
      end
    end
  endtask

  int meetings = 0;

  // first-entry hit, optionally behind a deeper hit of another bank
  task automatic hit_case(input int bank, input int other, input int depth, input int gap);
    logic [55:0] key;
    logic [55:0] other_keys[$];
    int slot;
    int other_slot;
    int rank;
    int other_rank;
    int latency;
    realtime taken;
    realtime seen;
    realtime other_seen;
    realtime other_taken;
    int bucket;

    key = key_in_bank(bank);
    post_random(key);
    if (other >= 0) begin
      bucket = $urandom_range(BUCKETS - 1);
      for (int position = 0; position <= depth; position++) begin
        other_keys.push_back(key_in_bucket(other, bucket));
        post_random(other_keys[position]);
      end
    end
    settle();
    command_times.delete();
    command_words.delete();
    if (other >= 0) begin
      other_slot = send_header(other_keys[depth], random_length());
      wait_header_taken(other_slot, other_taken);
      wait_pkt(gap);
    end
    slot = send_header(key, random_length());
    wait_header_taken(slot, taken);
    wait_command(slot, seen, rank);
    if (other >= 0) begin
      wait_command(other_slot, other_seen, other_rank);
      if (other_rank < rank) begin
        note($sformatf("bank %0d hit, bank %0d depth %0d gap %0d: the other command left first", bank, other,
                       depth, gap));
        settle();
        return;
      end
      if (other_seen - seen < 3.0) begin
        meetings++;
      end
    end
    latency = int'((write_edge_before(seen) - core_edge_after(taken, 4)) / core_period);
    note($sformatf("bank %0d first-entry hit%s: %0d cycles", bank,
                   other >= 0 ? $sformatf(" with bank %0d at depth %0d, gap %0d", other, depth, gap) : "", latency));
    if (latency != 8) begin
      fail($sformatf("bank %0d first-entry hit took %0d cycles, expected 8", bank, latency));
    end
    if (latency > hit_latency_max) begin
      hit_latency_max = latency;
    end
    settle();
  endtask

  task automatic wait_posting_taken(input logic [15:0] sequence_number, output realtime taken);
    realtime limit;
    limit = $realtime + 2000.0;
    do begin
      @(posedge hif_clk);
      if ($realtime > limit) begin
        fail($sformatf("posting seq %0d never taken", sequence_number));
      end
    end while (!(hif_post_valid && hif_post_ready && hif_post_seq == sequence_number));
    taken = $realtime;
  endtask

  // match at a deeper entry of the unexpected list, optionally with a second posting of the same bank
  // right behind it
  task automatic late_hit_case(input int bank, input int depth, input bit follower, output int cycles);
    logic [55:0] keys[$];
    logic [55:0] key;
    logic [15:0] sequence_number;
    realtime taken;
    realtime seen;
    int bucket;
    int slot;
    int rank;

    bucket = $urandom_range(BUCKETS - 1);
    while (keys.size() <= depth) begin
      key = key_in_bucket(bank, bucket);
      if (!(key inside {keys})) begin
        keys.push_back(key);
        slot = send_header(key, random_length());
      end
    end
    settle();
    command_times.delete();
    command_words.delete();
    sequence_number = next_sequence;
    post_random(keys[depth]);
    if (follower) begin
      post_random(key_in_bucket(bank, (bucket + 1 + $urandom_range(BUCKETS - 2)) % BUCKETS));
    end
    wait_posting_taken(sequence_number, taken);
    wait_command(slot, seen, rank);
    cycles = int'((write_edge_before(seen) - taken) / core_period);
    note($sformatf("bank %0d match at entry %0d%s: %0d cycles from the posting", bank, depth,
                   follower ? " with a posting behind" : "", cycles));
    settle();
  endtask

  // debug reads timed against an idle bank, then under headers that walk two-entry lists
  logic [55:0] stream_keys[$];
  bit stream_on = 0;
  int header_backpressure = 0;

  always @(posedge pkt_clk) begin
    if (stream_on && hdr_valid && !hdr_ready) begin
      header_backpressure++;
    end
  end

  always @(posedge core_clk) begin
    if (stream_on && !finished) begin
      while (header_queue.size() < 8) begin
        logic [55:0] key;
        key = stream_keys.pop_front();
        stream_keys.push_back(key);
        send_header_random(key);
      end
    end
  end

  task automatic timed_debug_read(input int bank, input int select, input int index, input logic [127:0] word,
                                  input logic [31:0] mask, output int cycles);
    logic [31:0] data;
    int quarter;
    bit error;
    quarter = select == DEBUG_BUCKET ? 0 : 3;
    apb_write(ADDR_DEBUG_SELECT, {13'd0, 3'(bank), 5'd0, 3'(select), 8'(index)});
    apb_access(0, ADDR_DEBUG_DATA + 12'(4 * quarter), '0, 4'b0000, data, error);
    cycles = apb_wait_cycles;
    if (error || ((data ^ word[32 * quarter +: 32]) & mask) != 0) begin
      fail($sformatf("debug read of bank %0d select %0d index %0d: 0x%08h pslverr %b, expected 0x%08h", bank,
                     select, index, data, error, word[32 * quarter +: 32]));
    end
  endtask

  task automatic debug_under_walks(input int bank);
    int buckets[$];
    int entries[$];
    logic [127:0] words[$];
    logic [127:0] rows[$];
    logic [31:0] data;
    bit error;
    int idle_cycles;
    int cycles;
    int worst;
    int bucket;
    int bound;
    int reads;
    int pick;
    int backpressure_before;

    // two-entry posted lists, stable while the headers walk them without a match
    for (int position = 0; position < 24; position++) begin
      do begin
        bucket = $urandom_range(BUCKETS - 1);
      end while (bucket inside {buckets});
      buckets.push_back(bucket);
      post_random(key_in_bucket(bank, bucket));
      post_random(key_in_bucket(bank, bucket));
      stream_keys.push_back(key_in_bucket(bank, bucket));
    end
    settle();

    // the postings of different buckets met, so the entries they took are read from the bank's bucket rows
    // and each entry is then expected to hold its bucket's first or second posting
    model.entries_known = 0;
    foreach (buckets[position]) begin
      apb_write(ADDR_DEBUG_SELECT, {13'd0, 3'(bank), 5'd0, 3'(DEBUG_BUCKET), 8'(buckets[position])});
      apb_access(0, ADDR_DEBUG_DATA, '0, 4'b0000, data, error);
      rows.push_back(128'(data));
      entries.push_back(data[7:0]);
      entries.push_back(data[15:8]);
      words.push_back(model.banks[bank].posted_entry[model.banks[bank].posted_head[buckets[position]]]);
      words.push_back(model.banks[bank].posted_entry[model.banks[bank].posted_tail[buckets[position]]]);
      if (data[7:0] == data[15:8]) begin
        fail($sformatf("bank %0d bucket %0d posted list of two has head and tail %0d", bank, buckets[position],
                       data[7:0]));
      end
    end

    idle_cycles = 0;
    for (int read = 0; read < 4; read++) begin
      if (read % 2 == 0) begin
        timed_debug_read(bank, DEBUG_POSTED, entries[read], words[read], '1, cycles);
      end else begin
        timed_debug_read(bank, DEBUG_BUCKET, buckets[read], rows[read], '1, cycles);
      end
      if (cycles > idle_cycles) begin
        idle_cycles = cycles;
      end
    end

    // a bank answer within 16 core cycles is 2 apb cycles, plus one for the crossing phase
    bound = idle_cycles + 3;
    stream_on = 1;
    wait_core(200);
    backpressure_before = header_backpressure;
    worst = 0;
    reads = 0;
    for (int read = 0; read < 10; read++) begin
      if (read % 2 == 0) begin
        pick = $urandom_range(entries.size() - 1);
        timed_debug_read(bank, DEBUG_POSTED, entries[pick], words[pick], '1, cycles);
      end else begin
        pick = $urandom_range(buckets.size() - 1);
        timed_debug_read(bank, DEBUG_BUCKET, buckets[pick], rows[pick], 32'h0000_FFFF, cycles);
      end
      if (header_backpressure == backpressure_before) begin
        fail("bench: the header port never pushed back during a debug read");
      end
      backpressure_before = header_backpressure;
      reads++;
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > bound) begin
        fail($sformatf("debug read of bank %0d under traffic took %0d apb cycles, idle %0d", bank, cycles,
                       idle_cycles));
      end
    end
    stream_on = 0;
    stream_keys.delete();
    settle();
    note($sformatf("bank %0d debug reads: idle %0d apb cycles, worst %0d of %0d under two-entry walks", bank,
                   idle_cycles, worst, reads));
  endtask

  task automatic test_latency();
    int other;
    enable_ingest();

    // idle first-entry hits
    for (int bank = 0; bank < model.num_banks; bank++) begin
      hit_case(bank, -1, 0, 0);
      hit_case(bank, -1, 0, 0);
    end

    // a deeper hit of another bank whose response meets the first-entry one
    for (int bank = 0; bank < model.num_banks; bank++) begin
      for (int step = 1; step < model.num_banks; step++) begin
        other = (bank + step) % model.num_banks;
        for (int depth = 1; depth <= 2; depth++) begin
          for (int gap = 1; gap <= 3; gap++) begin
            hit_case(bank, other, depth, gap);
          end
        end
      end
    end
    // a deeper match keeps its time when the next request takes the bank's first-entry slot
    for (int bank = 0; bank < model.num_banks; bank++) begin
      for (int depth = 2; depth <= 4; depth++) begin
        int alone;
        int behind;
        late_hit_case(bank, depth, 0, alone);
        late_hit_case(bank, depth, 1, behind);
        if (behind != alone) begin
          fail($sformatf("bank %0d match at entry %0d written after %0d cycles with a posting behind it, %0d alone",
                         bank, depth, behind, alone));
        end
      end
    end

    note($sformatf("%0d first-entry hits met a response of another bank", meetings));
    if (meetings == 0) begin
      fail("bench: no first-entry hit met another response");
    end
    print_hit_latency();

    for (int bank = 0; bank < model.num_banks; bank++) begin
      debug_under_walks(bank);
    end
    check_statistics();
  endtask

  // resets with commands known to sit in the DMA FIFO, every one of which must be lost
  task automatic wait_matches_written();
    logic [31:0] value;
    realtime limit;
    limit = $realtime + 5000.0;
    do begin
      read_statistic(STAT_MATCHES, value);
      if ($realtime > limit) begin
        fail($sformatf("STAT_MATCHES stays at %0d, expected %0d", value, model.statistics[STAT_MATCHES]));
      end
    end while (value != model.statistics[STAT_MATCHES]);
  endtask

  task automatic check_first_command_after(input int received_before, input string reset_name);
    if (commands_received <= received_before) begin
      fail($sformatf("no command after the %s reset", reset_name));
    end
    note($sformatf("%s reset: first command after it %s, %0d commands since", reset_name,
                   command_text(command_words[received_before]), commands_received - received_before));
  endtask

  task automatic held_commands_lost(input bit core);
    logic [55:0] keys[$];
    int slots[$];
    int received_before;
    int log_before;
    string reset_name;
    reset_name = core ? "core" : "pkt";

    // after traffic only the sum of the queued statistics is exact, so every statistic is read
    settled_requests = -1;

    for (int position = 0; position < 12; position++) begin
      keys.push_back(random_key());
      post_random(keys[position]);
    end
    settle();
    dma_hold = 1;
    foreach (keys[position]) begin
      slots.push_back(send_header(keys[position], random_length()));
    end
    wait_matches_written();
    wait_pkt(20);
    if (!dma_cmd_valid) begin
      fail("no command offered while dma_cmd_ready is held low");
    end

    if (core) begin
      @(posedge core_clk);
      rst_core_n <= 1'b0;
      core_reset_since = $realtime;
      wait_core(24);
      @(posedge core_clk);
      rst_core_n <= 1'b1;
      epoch++;
      model.reset_core();
      clear_token_history();
      debug_select_written = '1;
    end else begin
      @(posedge pkt_clk);
      rst_pkt_n <= 1'b0;
      pkt_reset_since = $realtime;
      wait_pkt(20);
      @(posedge pkt_clk);
      rst_pkt_n <= 1'b1;
      epoch++;
    end

    // slots stay reserved, so a late delivery of an old command is seen as unknown
    foreach (slots[position]) begin
      if (!expected.exists(slots[position])) begin
        fail($sformatf("command of slot %0d left while dma_cmd_ready was low", slots[position]));
      end
      expected.delete(slots[position]);
      commands_lost++;
    end
    received_before = commands_received;
    log_before = command_words.size();
    dma_hold = 0;
    if (core) begin
      wait_init_done();
      enable_ingest();
    end
    wait_pkt(100);
    if (commands_received != received_before) begin
      fail($sformatf("%0d commands of the FIFO delivered after the %s reset", commands_received - received_before,
                     reset_name));
    end

    // traffic resumes with nothing lost
    keys.delete();
    for (int position = 0; position < 24; position++) begin
      keys.push_back(random_key());
      post_random(keys[position]);
    end
    settle(4);
    foreach (keys[position]) begin
      send_header_random(keys[position]);
    end
    settle();
    check_first_command_after(log_before, reset_name);
    foreach (slots[position]) begin
      slot_busy[slots[position]] = 0;
    end
    check_statistics();
  endtask

  task automatic reset_mid_traffic(input bit core);
    logic [31:0] headers;
    logic [31:0] tokens;
    int received;
    int lost_commands;
    int lost_headers;
    int log_before;

    received = commands_received;
    run_traffic(200);
    if (commands_received - received < 20) begin
      fail($sformatf("only %0d commands before the reset", commands_received - received));
    end
    lost_commands = commands_lost;
    lost_headers = headers_lost;
    if (core) begin
      pulse_core_reset(20);
      log_before = command_words.size();
      stop_traffic();
      wait_polls();
      wait_init_done();
      settle();
      enable_ingest();
    end else begin
      defer_headers = 1;
      defer_tokens = 1;
      received = commands_received;
      run_traffic(100 + $urandom_range(100));
      pulse_pkt_reset(8);
      if (commands_received == received) begin
        fail("bench: no command flowed right before the pkt reset");
      end
      log_before = command_words.size();
      run_traffic(150);
      stop_traffic();
      wait_polls();
      settle(32, 0);
      read_statistic(STAT_HEADERS, headers);
      read_statistic(STAT_TOKENS, tokens);
      resolve_headers(int'(headers) - int'(model.statistics[STAT_HEADERS]));
      resolve_tokens(int'(tokens) - int'(model.statistics[STAT_TOKENS]));
      settle(100, 0);
      forget_expected(epoch);

      // the DMA FIFO and its read-ahead, and the header FIFO, plus what the closing ports took
      if (commands_lost - lost_commands > 36 || headers_lost - lost_headers > 36) begin
        fail($sformatf("pkt reset lost %0d commands and %0d headers", commands_lost - lost_commands,
                       headers_lost - lost_headers));
      end
    end
    note($sformatf("%s reset in traffic: %0d commands and %0d headers lost", core ? "core" : "pkt",
                   commands_lost - lost_commands, headers_lost - lost_headers));
    run_traffic(250);
    drain_traffic();
    check_first_command_after(log_before, core ? "core" : "pkt");
    check_touched_counters(4);
    check_statistics();
  endtask

  // a second reset inside the clear handshakes of the first, at every offset up to their end
  task automatic wait_pkt_ports_open(input string reset_name, input int gap);
    realtime limit;
    limit = $realtime + 2000.0;
    while (!(hdr_ready && dma_tok_ready)) begin
      @(posedge pkt_clk);
      if ($realtime > limit) begin
        fail($sformatf("pkt ports stay closed after two %s resets %0d cycles apart", reset_name, gap));
        return;
      end
    end
  endtask

  task automatic handshake_resets();
    settle();
    for (int gap = 1; gap <= 8; gap++) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        @(posedge pkt_clk);
        rst_pkt_n <= 1'b0;
        pkt_reset_since = $realtime;
        wait_pkt(4);
        rst_pkt_n <= 1'b1;
        wait_pkt(pulse == 0 ? gap - 1 : 0);
      end
      wait_pkt_ports_open("pkt", gap);
    end
    epoch++;

    for (int gap = 1; gap <= 12; gap++) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        @(posedge core_clk);
        rst_core_n <= 1'b0;
        core_reset_since = $realtime;
        wait_core(6);
        rst_core_n <= 1'b1;
        wait_core(pulse == 0 ? gap - 1 : 0);
      end
      wait_pkt_ports_open("core", gap);
    end
    epoch++;
    model.reset_core();
    debug_select_written = '1;
    forget_expected(epoch);
    clear_token_history();
    wait_init_done();
    apb_check(ADDR_CTRL);
    check_statistics();

    // the three crossings carry traffic again
    enable_ingest();
    run_traffic(200);
    drain_traffic();
    check_touched_counters(4);
    check_statistics();
  endtask

  task automatic test_resets();
    enable_ingest();
    held_commands_lost(0);
    reset_mid_traffic(0);
    held_commands_lost(1);
    reset_mid_traffic(1);
    handshake_resets();
  endtask

  // clear handshakes with the pkt clock well above the core clock, where a pointer cleared late would
  // still be seen by the restarted read side
  task automatic test_pkt_rate();
    enable_ingest();
    held_commands_lost(1);
    held_commands_lost(0);
    run_traffic(300);
    drain_traffic();
    check_touched_counters(4);
    check_statistics();
  endtask

  // COUNTER_DATA reads, each after an idle gap of up to five apb_clk cycles, while tokens arrive at the
  // rated 0.5 per core cycle to random counters and the host keeps two reads outstanding, each read held
  // to 9 apb_clk cycles of access phase, the cycle in which apb_pready is sampled high included, and each
  // host read to 19 hif cycles from the edge at which it became first in line
  localparam int APB_COUNTER_READ_LIMIT = 9;

  bit token_load_on = 0;

  always @(posedge core_clk) begin
    if (token_load_on && core_cycles % 2 == 0 && token_queue.size() < 8) begin
      token_queue.push_back('{10'($urandom_range(COUNTERS - 1)), 0});
    end
  end

  task automatic test_apb_counters();
    int reads;
    int index;
    int lower;
    int upper;
    int longest;
    int at_limit;
    int phase_cycles;
    longint total;
    realtime started;
    logic [31:0] data;
    bit error;

    reads = 300;
    void'($value$plusargs("reads=%d", reads));
    watchdog_ns = $realtime + 20000.0 + reads * 11000.0;
    return_tokens = 0;
    token_load_on = 1;
    polling_on = 1;
    poll_bound_on = 1;
    wait_core(600);

    index = $urandom_range(COUNTERS - 1);
    apb_write(ADDR_COUNTER_INDEX, 32'(index));
    longest = 0;
    at_limit = 0;
    total = 0;
    for (int read = 0; read < reads; read++) begin
      // back-to-back reads keep one phase against the 32-cycle read slots, so a random
      // gap moves each read to another of the four apb_clk phases
      repeat ($urandom_range(0, 4)) @(posedge apb_clk);
      started = $realtime;
      apb_access(0, ADDR_COUNTER_DATA, '0, 4'b0000, data, error);
      if (error) begin
        fail($sformatf("APB read %0d of COUNTER_DATA (counter %0d) ended with pslverr after %0d apb cycles", read,
                       index, apb_wait_cycles));
      end
      phase_cycles = apb_wait_cycles + 1;
      if (phase_cycles > APB_COUNTER_READ_LIMIT) begin
        fail($sformatf("APB read %0d of COUNTER_DATA (counter %0d) took %0d apb cycles of access phase, limit %0d",
                       read, index, phase_cycles, APB_COUNTER_READ_LIMIT));
      end
      lower = tokens_before(index, started - TOKEN_MARGIN_CYCLES * core_period);
      upper = token_times[index].size() + token_uncertain[index];
      if (data < 32'(lower) || data > 32'(upper)) begin
        fail($sformatf("APB read of counter %0d returned %0d, expected %0d to %0d", index, data, lower, upper));
      end
      if (phase_cycles > longest) begin
        longest = phase_cycles;
      end
      if (phase_cycles == APB_COUNTER_READ_LIMIT) begin
        at_limit++;
      end
      total += phase_cycles;
    end
    note($sformatf("%0d COUNTER_DATA reads: access phase mean %0.1f apb cycles, longest %0d, %0d at the limit of %0d",
                   reads, real'(total) / reads, longest, at_limit, APB_COUNTER_READ_LIMIT));
    note($sformatf("%0d host reads: longest %0d hif cycles from first in line, limit %0d", polls_bounded,
                   poll_wait_max, HOST_READ_LIMIT));
    if (polls_bounded < 100) begin
      fail($sformatf("only %0d host reads answered under the APB reads", polls_bounded));
    end

    token_load_on = 0;
    polling_on = 0;
    while (token_queue.size() > 0) begin
      @(posedge pkt_clk);
    end
    wait_polls();
    wait_core(TOKEN_MARGIN_CYCLES + 8);
    apb_check(ADDR_COUNTER_DATA);
    check_statistics();
  endtask

  // posting window over a walked head
  int probes = 0;
  int probes_waiting = 0;

  task automatic probe_sequence(input logic [15:0] sequence_number);
    post_outcome_e want;
    posting_item_t item;
    bit taken;
    want = model.classify_post(sequence_number);
    item.data = make_posting(random_key(), random_address(), random_length(), 10'($urandom_range(1023)), 6'b000001);
    item.ring = 4'($urandom_range(15));
    item.sequence_number = sequence_number;
    hif_post_valid <= 1'b1;
    hif_post_data <= item.data;
    hif_post_ring <= item.ring;
    hif_post_seq <= sequence_number;
    taken = 0;
    for (int cycle = 0; cycle < 3 && !taken; cycle++) begin
      @(posedge hif_clk);
      if (hif_post_ready && want == POST_WAIT) begin
        fail($sformatf("hif_post_ready high for seq %0d, head %0d, outside the window", sequence_number,
                       model.rob_head));
      end
      if (!hif_post_ready && want != POST_WAIT) begin
        fail($sformatf("hif_post_ready low for seq %0d, head %0d, which must be taken", sequence_number,
                       model.rob_head));
      end
      taken = hif_post_ready;
    end
    hif_post_valid <= 1'b0;
    if (taken) begin
      posting_accepted(item);
      if (last_post_outcome != want) begin
        fail("bench: model outcome changed while probing");
      end
    end else begin
      probes_waiting++;
    end
    probes++;
    @(posedge hif_clk);
  endtask

  task automatic probe_window();
    logic [15:0] head;
    logic [15:0] offsets[$];
    head = model.rob_head;
    offsets = '{16'd64, 16'd65, 16'd32767, 16'd32768, 16'd32769, 16'hFFFF, 16'hFFC0, 16'd63, 16'd1, 16'd16384};
    wait_hif(20);
    apb_check(ADDR_STATUS);
    probe_active = 1;
    @(posedge hif_clk);
    foreach (offsets[position]) begin
      probe_sequence(head + offsets[position]);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      logic [15:0] lower;
      lower = 16'($urandom()) & ((16'd1 << bit_index) - 16'd1);
      probe_sequence(head ^ (16'd1 << bit_index));
      probe_sequence(head ^ (16'd1 << bit_index) ^ lower);
      probe_sequence(head + (16'd1 << bit_index));
      probe_sequence(head - (16'd1 << bit_index));
    end
    for (int draw = 0; draw < 6; draw++) begin
      probe_sequence(16'($urandom()));
    end
    probe_active = 0;
    if (model.rob_head != head) begin
      fail("bench: the head moved while probing");
    end
  endtask

  task automatic test_window();
    int steps;
    enable_ingest();
    probe_window();
    for (int stop = 0; stop < 24; stop++) begin
      steps = (stop % 4 == 0) ? $urandom_range(40, 1) : $urandom_range(480, 160);
      for (int step = 0; step < steps; step++) begin
        post_word(make_posting(random_key(), random_address(), random_length(), 10'($urandom_range(1023)),
                               6'(1 + $urandom_range(2))), 4'($urandom_range(15)), model.rob_head + 16'(step));
      end
      settle(4);
      probe_window();
    end
    settle();
    note($sformatf("%0d probes, %0d held outside the window, head at %0d", probes, probes_waiting, model.rob_head));
    check_statistics();
  endtask

  // power-up from random handshake and core reset values
  event powerup_event;
  int powerup_master_state = -1;
  int powerup_probes = 0;
  bit core_reset_probe = 0;
  bit core_logic_in_reset = 0;
  logic [3:0] core_pin_samples = '1;
  bit powerup_watch = 0;
  string powerup_case = "";
  int pkt_phase_ps = 0;

  // Without the probe (a flattened design) the core logic is taken to be in reset at a core edge when
  // rst_core_n was low four edges before, which the interface's Resets gives as certain.
  always @(posedge core_clk) begin
    if (!core_reset_probe) begin
      core_logic_in_reset = !core_pin_samples[3];
    end
    core_pin_samples = {core_pin_samples[2:0], rst_core_n};
  end

  always @(posedge pkt_clk) begin
    if (powerup_watch && core_logic_in_reset && (hdr_ready || dma_tok_ready || dma_cmd_valid)) begin
      fail($sformatf("%s: pkt port open while the core logic is in reset: hdr_ready %b dma_tok_ready %b dma_cmd_valid %b",
                     powerup_case, hdr_ready, dma_tok_ready, dma_cmd_valid));
    end
  end

  // pkt edges stay at least 20 ps from every core edge, whose spacing against pkt_clk is 0.25 ns
  function automatic int pkt_phase_draw();
    return $urandom_range(230, 20);
  endfunction

  function automatic void draw_phases();
    int core_ps;
    core_ps = $urandom_range(1249);
    pkt_phase_ps = pkt_phase_draw();
    core_offset = core_ps / 1000.0;
    pkt_offset = (core_ps + 625 + pkt_phase_ps) % 1000 / 1000.0 + 0.01;
    pkt_phase_ps = (pkt_phase_ps + 10) % 250;
    apb_offset = $urandom_range(9999) / 1000.0 + 0.01;
    hif_skip = $urandom_range(1);
    phases_drawn = 1;
  endfunction

  task automatic shift_phases();
    int phase;
    phase = pkt_phase_draw();
    pkt_stretch = (250 * $urandom_range(3) + (phase - pkt_phase_ps + 250) % 250) / 1000.0;
    pkt_phase_ps = phase;
    apb_stretch = $urandom_range(9999) / 1000.0;
    hif_skip = $urandom_range(1);
    wait_apb(2);
  endtask

  task automatic power_up(input int trial, input int master_state, input bit together);
    logic [55:0] keys[$];
    logic [31:0] identity;
    logic [31:0] headers;
    logic [31:0] tokens;
    int low_cycles;
    int core_delay;
    int headers_before;
    int tokens_before;

    low_cycles = $urandom_range(60, 16);
    core_delay = together ? 0 : $urandom_range(60, 1);
    powerup_case = $sformatf("power-up %0d (master state %s, pins low %0d core cycles, rst_core_n %0d later)", trial,
                             master_state < 0 ? "random" : $sformatf("%0d", master_state), low_cycles, core_delay);

    // all four pins low, handshake and core reset flops at random values
    if (trial == 0) begin
      #0.002;
    end else begin
      shift_phases();
      @(posedge pkt_clk);
      #0.005;
    end
    powerup_master_state = master_state;
    rst_core_n = 1'b0;
    rst_hif_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_apb_n = 1'b0;
    core_reset_since = $realtime;
    hif_reset_since = $realtime;
    pkt_reset_since = $realtime;
    apb_reset_since = $realtime;
    -> powerup_event;

    // headers and tokens offered once the pkt domain has taken its reset: a word that the port takes
    // before that is lost with the clear, as any word taken at the start of a reset
    header_pause = 1;
    token_pause = 1;
    for (int position = 0; position < 24; position++) begin
      keys.push_back(random_key());
      send_header_random(keys[position]);
      token_queue.push_back('{10'($urandom_range(COUNTERS - 1)), 0});
    end
    wait_pkt(4);
    header_pause = 0;
    token_pause = 0;
    powerup_watch = 1;
    headers_before = headers_accepted;
    tokens_before = tokens_accepted;

    // release, together or rst_core_n later
    wait_core(low_cycles);
    #($urandom_range(1249) / 1000.0);
    rst_hif_n = 1'b1;
    rst_pkt_n = 1'b1;
    rst_apb_n = 1'b1;
    if (!together) begin
      wait_core(core_delay);
      #($urandom_range(1249) / 1000.0);
    end
    rst_core_n = 1'b1;
    epoch++;
    model.reset_core();
    debug_select_written = '1;
    forget_expected(epoch);
    clear_token_history();
    deferred_slot.delete();
    held_commands.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 0;
    end
    foreach (header_queue[position]) begin
      slot_busy[int'(header_queue[position].data[13:0])] = 1;
    end
    checking = 1;

    // every header and token taken is counted, and every pair gives its command
    wait_core(16);
    if (trial == 0) begin
      apb_read(ADDR_ID, identity);
      if (identity != (ID_BASE | 32'(model.num_banks))) begin
        fail($sformatf("ID reads 0x%08h, expected %0d banks", identity, model.num_banks));
      end
    end
    wait_init_done();
    while (header_queue.size() > 0 || token_queue.size() > 0) begin
      wait_core(1);
    end
    wait_core(TOKEN_MARGIN_CYCLES);
    read_statistic(STAT_HEADERS, headers);
    read_statistic(STAT_TOKENS, tokens);
    if (headers != 32'(headers_accepted - headers_before) || tokens != 32'(tokens_accepted - tokens_before)) begin
      fail($sformatf("%s: STAT_HEADERS reads %0d with %0d headers taken, STAT_TOKENS %0d with %0d tokens taken",
                     powerup_case, headers, headers_accepted - headers_before, tokens,
                     tokens_accepted - tokens_before));
    end
    enable_ingest();
    foreach (keys[position]) begin
      post_random(keys[position]);
    end
    settle();
    check_statistics();
    powerup_watch = 0;
    note($sformatf("%s: %0d headers and %0d tokens counted", powerup_case, headers, tokens));
  endtask

  task automatic test_powerup();
    int powerups;
    powerups = 10;
    void'($value$plusargs("powerups=%d", powerups));
    model = new(tmu_pkg::NUM_BANKS);
    for (int bank = 0; bank < MAX_BANKS; bank++) begin
      bank_requests[bank] = 0;
      settled_bank_requests[bank] = 0;
    end
    if (!core_reset_probe || powerup_probes == 0) begin
      note("no clear handshake to deposit into: flops start as the simulator sets them, and the core reset is taken from rst_core_n");
    end
    for (int trial = 0; trial < powerups; trial++) begin
      power_up(trial, trial < 8 ? trial : -1, $urandom_range(1));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stores";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watchdog_ns = 150000.0;
    if (test_name == "powerup") begin
      draw_phases();
      test_powerup();
    end else begin
      phases_drawn = 1;
      start_unit();
    end
    case (test_name)
      "powerup": ;
      "stores": test_stores();
      "latency": test_latency();
      "resets": test_resets();
      "window": test_window();
      "pkt_rate": test_pkt_rate();
      "apb_counters": test_apb_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      note($sformatf("%0d commands (%0d no-buffer, %0d lost), %0d postings, %0d headers, %0d tokens, %0d APB accesses",
                     commands_received, no_buffer_received, commands_lost, postings_accepted, headers_accepted,
                     tokens_accepted, apb_accesses));
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

// power-up values, bound into the units of the design
module tmu_extra_master_probe (input logic clk);
  initial tmu_extra_tb.powerup_probes++;

  always @(tmu_extra_tb.powerup_event) begin
    logic [2:0] state;
    logic request;
    state = tmu_extra_tb.powerup_master_state < 0 ? 3'($urandom_range(7)) : 3'(tmu_extra_tb.powerup_master_state);
    request = 1'($urandom_range(1));
    force tmu_fifo_clear_master.state = type(tmu_fifo_clear_master.state)'(state);
    force tmu_fifo_clear_master.master_request = request;
    #0.001;
    release tmu_fifo_clear_master.state;
    release tmu_fifo_clear_master.master_request;
  end
endmodule

module tmu_extra_slave_probe (input logic clk);
  initial tmu_extra_tb.powerup_probes++;

  always @(tmu_extra_tb.powerup_event) begin
    logic [3:0] bits;
    bits = 4'($urandom_range(15));
    force tmu_fifo_clear_slave.state = type(tmu_fifo_clear_slave.state)'(bits[1:0]);
    force tmu_fifo_clear_slave.slave_request = bits[2];
    force tmu_fifo_clear_slave.slave_acknowledge = bits[3];
    #0.001;
    release tmu_fifo_clear_slave.state;
    release tmu_fifo_clear_slave.slave_request;
    release tmu_fifo_clear_slave.slave_acknowledge;
  end
endmodule

module tmu_extra_sync_probe (input logic clk);
  always @(tmu_extra_tb.powerup_event) begin
    logic [1:0] bits;
    bits = 2'($urandom_range(3));
    force tmu_sync.first_stage = bits[0];
    force tmu_sync.data_out = bits[1];
    #0.001;
    release tmu_sync.first_stage;
    release tmu_sync.data_out;
  end
endmodule

// core_rst_n is the reset of every core-side unit, the clear masters included, and its flops take it at
// the core edge, so the core logic is in reset in the cycle after an edge that samples it low
module tmu_extra_reset_probe (input logic core_clk_int, input logic core_rst_n);
  initial tmu_extra_tb.core_reset_probe = 1;

  always @(posedge core_clk_int) begin
    tmu_extra_tb.core_logic_in_reset = !core_rst_n;
  end

  always @(tmu_extra_tb.powerup_event) begin
    logic [5:0] bits;
    bits = 6'($urandom_range(63));
    force tmu_clock_reset.core_reset_first = bits[0];
    force tmu_clock_reset.core_reset_held = bits[1];
    force tmu_clock_reset.rob_reset_first = bits[2];
    force tmu_clock_reset.rob_reset_held = bits[3];
    force tmu_clock_reset.hif_toggle = bits[4];
    force tmu_clock_reset.hif_toggle_seen = bits[5];
    #0.001;
    release tmu_clock_reset.core_reset_first;
    release tmu_clock_reset.core_reset_held;
    release tmu_clock_reset.rob_reset_first;
    release tmu_clock_reset.rob_reset_held;
    release tmu_clock_reset.hif_toggle;
    release tmu_clock_reset.hif_toggle_seen;
  end
endmodule

bind tmu_fifo_clear_master tmu_extra_master_probe u_powerup_probe (.clk(clk));
bind tmu_fifo_clear_slave tmu_extra_slave_probe u_powerup_probe (.clk(clk));
bind tmu_sync tmu_extra_sync_probe u_powerup_probe (.clk(clk));
bind tmu_clock_reset tmu_extra_reset_probe u_powerup_probe (.core_clk_int(core_clk_int), .core_rst_n(core_rst_n));
