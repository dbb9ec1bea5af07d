`timescale 1ns / 1ps

module tb_counters #(
  parameter int PENDING = 32
);

  logic core_clk = 1'b0;
  logic hif_clk = 1'b0;

  // hif rising edges fall on every other core rising edge
  initial begin
    forever begin
      core_clk = 1'b1;
      hif_clk = 1'b1;
      #0.625;
      core_clk = 1'b0;
      #0.625;
      core_clk = 1'b1;
      hif_clk = 1'b0;
      #0.625;
      core_clk = 1'b0;
      #0.625;
    end
  end

  logic        core_rst_n = 1'b0;
  logic        hif_rst_n = 1'b0;
  logic        rob_rst_n = 1'b0;
  logic        token_valid = 1'b0;
  logic        token_ready;
  logic [9:0]  token_index = '0;
  logic        hif_cnt_req_valid = 1'b0;
  logic        hif_cnt_req_ready;
  logic [9:0]  hif_cnt_req_index = '0;
  logic        hif_cnt_rsp_valid;
  logic [31:0] hif_cnt_rsp_data;
  logic        cnt_read_valid = 1'b0;
  logic        cnt_read_ready;
  logic [9:0]  cnt_read_index = '0;
  logic        cnt_read_rsp_valid;
  logic [31:0] cnt_read_rsp_data;
  logic        counters_ready;
  logic        stat_tokens;

  tmu_counters #(
    .PENDING (PENDING)
  ) u_dut (
    .core_clk           (core_clk),
    .hif_clk            (hif_clk),
    .core_rst_n         (core_rst_n),
    .hif_rst_n          (hif_rst_n),
    .rob_rst_n          (rob_rst_n),
    .scan_en            (1'b0),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_index        (token_index),
    .hif_cnt_req_valid  (hif_cnt_req_valid),
    .hif_cnt_req_ready  (hif_cnt_req_ready),
    .hif_cnt_req_index  (hif_cnt_req_index),
    .hif_cnt_rsp_valid  (hif_cnt_rsp_valid),
    .hif_cnt_rsp_data   (hif_cnt_rsp_data),
    .cnt_read_valid     (cnt_read_valid),
    .cnt_read_ready     (cnt_read_ready),
    .cnt_read_index     (cnt_read_index),
    .cnt_read_rsp_valid (cnt_read_rsp_valid),
    .cnt_read_rsp_data  (cnt_read_rsp_data),
    .counters_ready     (counters_ready),
    .stat_tokens        (stat_tokens)
  );

  always_ff @(posedge core_clk) begin
    rob_rst_n <= core_rst_n && hif_rst_n;
  end

  int errors = 0;

  task automatic check(input string what, input longint actual, input longint wanted);
    if (actual != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, actual, wanted);
      errors++;
    end else begin
      $display("ok    %s: %0d", what, actual);
    end
  endtask

  // reference counts, a token counted when the pending table takes it
  int unsigned model [1024];
  int tokens_accepted = 0;
  int tokens_counted = 0;
  int stat_pulses = 0;

  // token source: a queue filled at the offered rate, drained as token_ready allows
  int          token_mode = 0;
  int          token_percent = 0;
  int          hot_index = 0;
  int unsigned source [$];
  int          backlog_max = 0;
  longint      stall_cycles = 0;
  longint      offered = 0;
  real         phase_stall_share;
  real         random_stall_share;

  // polling
  bit          host_polling = 0;
  bit          apb_polling = 0;
  int          host_outstanding = 0;
  int          host_polls = 0;
  int          apb_polls = 0;
  int          poll_latency_max = 0;
  int unsigned recent [$];

  typedef struct {
    int unsigned index;
    int unsigned lower;
    int unsigned exact;
    bit          executed;
    longint      issued;
  } poll_t;


  poll_t host_requests [$];
  int unsigned host_exact [$];
  poll_t apb_request;
  bit    apb_busy = 0;
  longint core_cycle = 0;

  // core edge: read snapshots, then tokens counted on this edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && u_dut.read_issue) begin
      if (u_dut.read_host) begin
        if (host_exact.size() >= host_requests.size()) begin
          $display("ERROR %0t host read executed with no request", $time);
          errors++;
        end else if (host_requests[host_exact.size()].index != u_dut.read_index) begin
          $display("ERROR %0t host read of %0d executed as %0d", $time,
                   host_requests[host_exact.size()].index, u_dut.read_index);
          errors++;
        end
        host_exact.push_back(model[u_dut.read_index]);
      end else begin
        apb_request.executed = 1;
        apb_request.exact = model[u_dut.read_index];
      end
    end
    if (u_dut.token_take) begin
      model[u_dut.token_head_index]++;
      tokens_counted++;
    end
    if (token_valid && token_ready) begin
      tokens_accepted++;
      recent.push_back(token_index);
      if (recent.size() > 32) void'(recent.pop_front());
      void'(source.pop_front());
    end
    if (token_valid && !token_ready && counters_ready) stall_cycles++;
    if (stat_tokens) stat_pulses++;

    if (cnt_read_valid && cnt_read_ready) begin
      apb_request.index = cnt_read_index;
      apb_request.lower = model[cnt_read_index];
      apb_request.executed = 0;
      apb_request.issued = core_cycle;
      apb_busy = 1;
    end
    if (cnt_read_rsp_valid) begin
      if (!apb_busy || !apb_request.executed) begin
        $display("ERROR %0t apb response with no executed read", $time);
        errors++;
      end else if (cnt_read_rsp_data != apb_request.exact
                   || cnt_read_rsp_data < apb_request.lower
                   || cnt_read_rsp_data > model[apb_request.index]) begin
        $display("ERROR %0t apb read of %0d returned %0d, expected %0d", $time,
                 apb_request.index, cnt_read_rsp_data, apb_request.exact);
        errors++;
      end
      apb_polls++;
      apb_busy = 0;
    end
  end

  // token driver on the core falling edge
  always @(negedge core_clk) begin
    if (token_mode != 0 && $urandom_range(99) < token_percent) begin
      offered++;
      if (token_mode == 2) begin
        source.push_back(hot_index);
      end else if (token_mode == 3) begin
        source.push_back((hot_index & ~3) | $urandom_range(3));
      end else begin
        source.push_back($urandom_range(1023));
      end
    end
    if (source.size() > backlog_max) backlog_max = source.size();
    token_valid = source.size() > 0;
    token_index = source.size() > 0 ? 10'(source[0]) : '0;
  end

  // apb reads on the core falling edge
  initial begin
    forever begin
      @(negedge core_clk);
      if (apb_polling && !apb_busy && !cnt_read_valid && $urandom_range(15) == 0) begin
        cnt_read_index = pick_index();
        cnt_read_valid = 1'b1;
        do @(negedge core_clk); while (!apb_busy);
        cnt_read_valid = 1'b0;
      end
    end
  end

  function automatic int unsigned pick_index();
    if (recent.size() > 0 && $urandom_range(1) == 0) begin
      return recent[$urandom_range(recent.size() - 1)];
    end
    return $urandom_range(1023);
  endfunction

  // host port on the hif edges, the response first because it frees its slot
  always @(posedge hif_clk) begin
    if (hif_cnt_rsp_valid) begin
      if (host_requests.size() == 0) begin
        $display("ERROR %0t host response with no request", $time);
        errors++;
      end else begin
        poll_t request;
        int unsigned exact;
        request = host_requests.pop_front();
        exact = host_exact.size() > 0 ? host_exact.pop_front() : 32'hFFFF_FFFF;
        host_outstanding--;
        host_polls++;
        if (core_cycle - request.issued > poll_latency_max) poll_latency_max = int'(core_cycle - request.issued);
        if (hif_cnt_rsp_data != exact || hif_cnt_rsp_data < request.lower || hif_cnt_rsp_data > model[request.index]) begin
          $display("ERROR %0t host read of %0d returned %0d, expected %0d (bounds %0d..%0d)", $time,
                   request.index, hif_cnt_rsp_data, exact, request.lower, model[request.index]);
          errors++;
        end
      end
    end
    if (hif_cnt_req_valid && hif_cnt_req_ready) begin
      poll_t request;
      request.index = hif_cnt_req_index;
      request.lower = model[hif_cnt_req_index];
      request.issued = core_cycle;
      host_requests.push_back(request);
      host_outstanding++;
      if (host_outstanding > 2) begin
        $display("ERROR %0t more than two host reads outstanding", $time);
        errors++;
      end
    end
  end

  // no request taken on a hif edge that samples either reset
  always @(posedge hif_clk) begin
    if (hif_cnt_req_ready && (!rob_rst_n || !hif_rst_n)) begin
      $display("ERROR %0t hif_cnt_req_ready high on a hif edge in reset", $time);
      errors++;
    end
  end

  bit host_was_polling = 0;

  initial begin
    forever begin
      @(negedge hif_clk);
      if (host_polling) begin
        hif_cnt_req_valid = $urandom_range(3) != 0;
        hif_cnt_req_index = 10'(pick_index());
      end else if (host_was_polling) begin
        hif_cnt_req_valid = 1'b0;
      end
      host_was_polling = host_polling;
    end
  end

  task automatic run_phase(input string name, input int mode, input int percent, input int cycles,
                           input int idle_cycles);
    longint offered_before;
    int accepted_before;
    longint stall_before;
    int polls_before;
    int apb_polls_before;
    offered_before = offered;
    accepted_before = tokens_accepted;
    stall_before = stall_cycles;
    polls_before = host_polls;
    apb_polls_before = apb_polls;
    backlog_max = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (idle_cycles > 0 && (cycle / idle_cycles) % 2 == 1) begin
        token_mode = 0;
      end else begin
        token_mode = mode;
      end
      token_percent = percent;
      @(posedge core_clk);
    end
    token_mode = 0;
    repeat (200) @(posedge core_clk);
    phase_stall_share = real'(stall_cycles - stall_before) / real'(cycles);
    $display("FIGURE %s cycles %0d offered_per_cycle %.3f accepted %0d of %0d stall_cycles %0d (%.2f%%) max_backlog %0d polls %0d apb_polls %0d",
             name, cycles, real'(offered - offered_before) / real'(cycles), tokens_accepted - accepted_before,
             offered - offered_before, stall_cycles - stall_before, 100.0 * phase_stall_share, backlog_max,
             host_polls - polls_before, apb_polls - apb_polls_before);
    check({name, ": every offered token accepted"}, tokens_accepted - accepted_before, offered - offered_before);
    check({name, ": every accepted token counted"}, tokens_counted, tokens_accepted);
  endtask

  task automatic read_all_and_compare();
    for (int index = 0; index < 1024; index++) begin
      @(negedge hif_clk);
      host_read_blocking(index);
    end
    repeat (100) @(posedge hif_clk);
  endtask

  task automatic host_read_blocking(input int index);
    hif_cnt_req_index = 10'(index);
    hif_cnt_req_valid = 1'b1;
    while (!hif_cnt_req_ready) @(negedge hif_clk);
    @(negedge hif_clk);
    hif_cnt_req_valid = 1'b0;
  endtask

  task automatic reset_domain(input bit core_reset);
    if (core_reset) begin
      @(posedge core_clk);
      #0.1 core_rst_n = 1'b0;
      repeat (8) @(posedge core_clk);
      foreach (model[index]) model[index] = 0;
      #0.1 core_rst_n = 1'b1;
    end else begin
      @(posedge hif_clk);
      #0.1 hif_rst_n = 1'b0;
      repeat (4) @(posedge hif_clk);
      #0.1 hif_rst_n = 1'b1;
    end
  endtask

  // reorder-buffer reset falling with a host read presented and ready high,
  // on a mid edge or on a hif edge
  task automatic reset_at_edge(input bit mid_edge);
    int polls_before;
    host_polling = 0;
    apb_polling = 0;
    repeat (200) @(posedge core_clk);
    check(mid_edge ? "reads idle before the mid-edge reset" : "reads idle before the hif-edge reset",
          host_requests.size(), 0);
    @(posedge hif_clk);
    if (!mid_edge) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    hif_cnt_req_index = 10'd9;
    hif_cnt_req_valid = 1'b1;
    repeat (8) @(posedge core_clk);
    foreach (model[index]) model[index] = 0;
    tokens_counted = tokens_accepted;
    #0.1 core_rst_n = 1'b1;
    @(negedge hif_clk);
    hif_cnt_req_valid = 1'b0;
    host_requests.delete();
    host_exact.delete();
    host_outstanding = 0;
    while (!counters_ready) @(posedge core_clk);
    repeat (4) @(posedge core_clk);

    // the port works again
    polls_before = host_polls;
    @(negedge hif_clk);
    host_read_blocking(9);
    repeat (100) @(posedge core_clk);
    check("read answered after the reset", host_polls - polls_before, 1);
  endtask

  int zero_cycles;
  int polls_before;

  initial begin
    if ($test$plusargs("fault_forward")) begin
      force u_dut.read_forward = '0;
    end

    repeat (6) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge hif_clk);
    #0.1 hif_rst_n = 1'b1;

    // zeroing walk: a host read taken during it answers after it
    zero_cycles = 0;
    @(negedge hif_clk);
    host_read_blocking(7);
    while (!counters_ready) begin
      @(posedge core_clk);
      zero_cycles++;
      if ((token_ready || cnt_read_ready) && !counters_ready) begin
        $display("ERROR token or apb read taken during the zeroing walk");
        errors++;
      end
    end
    $display("FIGURE zeroing_cycles %0d", zero_cycles);
    repeat (40) @(posedge core_clk);
    check("read during zeroing answered", host_polls, 1);

    // sustained random tokens at 0.5 per cycle with host and apb polling
    host_polling = 1;
    apb_polling = 1;
    run_phase("random_0.5", 1, 50, 100000, 0);

    random_stall_share = phase_stall_share;
    if (random_stall_share >= 0.05) begin
      $display("ERROR random_0.5: tokens waited in %.2f%% of cycles, limit 5%%", 100.0 * random_stall_share);
      errors++;
    end

    // bursts at one token per cycle
    run_phase("burst_1.0", 1, 100, 20000, 64);

    // one counter and one row at one token per cycle
    hot_index = 5;
    run_phase("one_counter", 2, 100, 4000, 0);
    hot_index = 24;
    run_phase("one_row", 3, 100, 4000, 0);

    host_polling = 0;
    apb_polling = 0;
    repeat (100) @(posedge core_clk);
    check("every host poll answered", host_requests.size(), 0);
    check("every apb poll answered", apb_busy, 0);
    polls_before = host_polls;
    read_all_and_compare();
    check("full read-back", host_polls - polls_before, 1024);
    check("stat_tokens pulses", stat_pulses, tokens_counted);
    $display("FIGURE poll_latency_max_core_cycles %0d", poll_latency_max);

    // reorder-buffer reset on either edge with a read at the port
    reset_at_edge(1'b1);
    reset_at_edge(1'b0);

    // core reset in mid-traffic: reads in flight are lost, counters zeroed
    host_polling = 1;
    apb_polling = 1;
    token_mode = 1;
    token_percent = 50;
    repeat (3000) @(posedge core_clk);
    token_mode = 0;
    host_polling = 0;
    apb_polling = 0;
    source.delete();
    reset_domain(1'b1);
    tokens_counted = tokens_accepted;
    host_requests.delete();
    host_exact.delete();
    host_outstanding = 0;
    apb_busy = 0;
    @(negedge hif_clk);
    host_read_blocking(7);
    while (!counters_ready) @(posedge core_clk);
    host_polling = 1;
    apb_polling = 1;
    run_phase("after_core_reset", 1, 50, 20000, 0);

    // hif reset alone in mid-traffic: counters kept
    token_mode = 1;
    token_percent = 50;
    repeat (2000) @(posedge core_clk);
    host_polling = 0;
    @(negedge hif_clk);
    reset_domain(1'b0);
    host_requests.delete();
    host_exact.delete();
    host_outstanding = 0;
    host_polling = 1;
    run_phase("after_hif_reset", 1, 50, 20000, 0);

    host_polling = 0;
    apb_polling = 0;
    repeat (200) @(posedge core_clk);
    check("every host poll answered after the resets", host_requests.size(), 0);
    check("every apb poll answered after the resets", apb_busy, 0);
    polls_before = host_polls;
    read_all_and_compare();
    check("full read-back after the resets", host_polls - polls_before, 1024);

    if (errors == 0) begin
      $display("PASS tb_counters");
    end else begin
      $fatal(1, "FAIL tb_counters: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_counters: timeout");
  end

endmodule
