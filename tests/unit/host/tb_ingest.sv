`timescale 1ns / 1ps

module tb_ingest;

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

  logic         core_rst_n = 1'b0;
  logic         hif_rst_n = 1'b0;
  logic         core_logic_rst_n = 1'b0;
  logic         rob_rst_n = 1'b0;
  logic         hif_post_valid = 1'b0;
  logic         hif_post_ready;
  logic [127:0] hif_post_data = '0;
  logic [3:0]   hif_post_ring = '0;
  logic [15:0]  hif_post_seq = '0;
  logic         insert_valid;
  logic         insert_ready = 1'b1;
  logic [127:0] insert_data;
  logic         ingest_en;
  logic [15:0]  rob_head;
  logic         stat_post_dropped;
  logic         stat_post_flushed;
  logic         stat_wildcard;

  tmu_ingest u_dut (
    .core_clk          (core_clk),
    .hif_clk           (hif_clk),
    .core_rst_n        (core_logic_rst_n),
    .hif_rst_n         (hif_rst_n),
    .rob_rst_n         (rob_rst_n),
    .scan_en           (1'b0),
    .hif_post_valid    (hif_post_valid),
    .hif_post_ready    (hif_post_ready),
    .hif_post_data     (hif_post_data),
    .hif_post_ring     (hif_post_ring),
    .hif_post_seq      (hif_post_seq),
    .insert_valid      (insert_valid),
    .insert_ready      (insert_ready),
    .insert_data       (insert_data),
    .ingest_en         (ingest_en),
    .rob_head          (rob_head),
    .stat_post_dropped (stat_post_dropped),
    .stat_post_flushed (stat_post_flushed),
    .stat_wildcard     (stat_wildcard)
  );

  // core and reorder-buffer resets and ingest_en as the top and the register block form them
  logic software_enable = 1'b0;

  always_ff @(posedge core_clk) begin
    core_logic_rst_n <= core_rst_n;
    rob_rst_n <= core_rst_n && hif_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rob_rst_n) begin
      ingest_en <= 1'b0;
    end else if (software_enable) begin
      ingest_en <= 1'b1;
    end
  end

  // scoreboard
  int errors = 0;
  int inserts = 0;
  int dropped = 0;
  int flushed = 0;
  int wildcards = 0;
  logic [127:0] expected [$];

  function automatic logic [127:0] posting_word(input logic [15:0] seq, input int variant);
    logic [127:0] word;
    word = {seq, 16'(variant), ~seq, 16'h5A00 + 16'(variant), seq ^ 16'h1234, 16'h0C00, 16'(variant * 7), 16'd0};
    word[5:0] = 6'd0;
    return word;
  endfunction

  function automatic logic [127:0] entry_word(input logic [127:0] word, input logic [3:0] ring);
    logic [127:0] entry;
    entry = word;
    entry[5:2] = ring;
    return entry;
  endfunction

  always @(posedge core_clk) begin
    if (insert_valid && insert_ready) begin
      inserts++;
      if (expected.size() == 0) begin
        $display("ERROR %0t unexpected insert %h", $time, insert_data);
        errors++;
      end else begin
        if (insert_data !== expected[0]) begin
          $display("ERROR %0t insert %h, expected %h", $time, insert_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    if (stat_post_dropped) dropped++;
    if (stat_post_flushed) flushed++;
    if (stat_wildcard) wildcards++;
  end

  // no posting taken on a hif edge that samples either reset
  always @(posedge hif_clk) begin
    if (hif_post_ready && (!hif_rst_n || !rob_rst_n)) begin
      $display("ERROR %0t hif_post_ready high on a hif edge in reset", $time);
      errors++;
    end
  end

  // the core never reads a slot on the edge that completes its write
  always @(posedge core_clk) begin
    if (hif_clk && u_dut.take && u_dut.release_slot && u_dut.stage_seq[5:0] == u_dut.head[5:0]) begin
      $display("ERROR %0t slot %0d written and read on one edge", $time, u_dut.head[5:0]);
      errors++;
    end
  end

  // host side, called and returning at a hif falling edge
  task automatic post(input logic [15:0] seq, input logic [127:0] word, input logic [3:0] ring);
    hif_post_valid = 1'b1;
    hif_post_seq = seq;
    hif_post_data = word;
    hif_post_ring = ring;
    while (!hif_post_ready) @(negedge hif_clk);
    @(negedge hif_clk);
    hif_post_valid = 1'b0;
  endtask

  task automatic post_in_order(input logic [15:0] seq, input logic [3:0] ring);
    expected.push_back(entry_word(posting_word(seq, 0), ring));
    post(seq, posting_word(seq, 0), ring);
  endtask

  task automatic set_insert_ready(input logic value);
    @(negedge core_clk);
    insert_ready = value;
  endtask

  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(negedge hif_clk);
  endtask

  task automatic check(input string what, input int actual, input int wanted);
    if (actual != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, actual, wanted);
      errors++;
    end else begin
      $display("ok    %s: %0d", what, actual);
    end
  endtask

  task automatic enable_ingest();
    @(negedge core_clk);
    software_enable = 1'b1;
    @(negedge core_clk);
    software_enable = 1'b0;
    wait_quiet(4);
  endtask

  // resets in mid-traffic with a posting held at the port
  task automatic reset_with_held_posting(input bit core_reset, input logic [15:0] next_seq);
    logic [15:0] far_seq;
    int accepted_cycle;
    int cycle;
    int flushed_before;
    int inserts_before;
    int released;

    // traffic in flight, the release held back by the dispatcher
    set_insert_ready(1'b0);
    for (int offset = 0; offset < 20; offset++) begin
      post(next_seq + 16'(offset), posting_word(next_seq + 16'(offset), 3), 4'd1);
    end
    far_seq = next_seq + 16'd200;
    hif_post_valid = 1'b1;
    hif_post_seq = far_seq;
    hif_post_data = posting_word(far_seq, 9);
    hif_post_ring = 4'd2;
    wait_quiet(8);
    if (hif_post_ready) begin
      $display("ERROR posting outside the window was not held");
      errors++;
    end
    released = int'(rob_head - next_seq);
    check("released into the insert register and the read stage", released, 2);

    // reset alone, the posting still presented
    if (core_reset) begin
      @(posedge core_clk);
      #0.1 core_rst_n = 1'b0;
      repeat (7) @(posedge core_clk);
      #0.1 core_rst_n = 1'b1;
    end else begin
      @(posedge hif_clk);
      #0.1 hif_rst_n = 1'b0;
      repeat (3) @(posedge hif_clk);
      #0.1 hif_rst_n = 1'b1;
    end

    // a hif reset keeps what was released, a core reset loses it
    expected.delete();
    if (!core_reset) begin
      for (int offset = 0; offset < released; offset++) begin
        expected.push_back(entry_word(posting_word(next_seq + 16'(offset), 3), 4'd1));
      end
    end
    inserts_before = inserts;
    set_insert_ready(1'b1);

    // accepted at the first ready and flushed, never released
    flushed_before = flushed;
    cycle = 0;
    accepted_cycle = -1;
    @(negedge hif_clk);
    while (accepted_cycle < 0 && cycle < 20) begin
      if (hif_post_ready) begin
        accepted_cycle = cycle;
      end
      @(negedge hif_clk);
      cycle++;
    end
    hif_post_valid = 1'b0;
    wait_quiet(10);
    if (accepted_cycle < 0) begin
      $display("ERROR held posting never accepted after the reset");
      errors++;
    end
    check(core_reset ? "core reset: held posting flushed" : "hif reset: held posting flushed",
          flushed - flushed_before, 1);
    check(core_reset ? "core reset: released postings delivered" : "hif reset: released postings delivered",
          inserts - inserts_before, core_reset ? 0 : released);
    check("head after the reset", int'(rob_head), 0);
    check("ingest_en after the reset", int'(ingest_en), 0);

    // postings keep being flushed until software sets ingest_en
    post(16'd0, posting_word(16'd0, 5), 4'd3);
    wait_quiet(6);
    check("posting flushed before ingest_en", flushed - flushed_before, 2);
    enable_ingest();
    for (int seq = 0; seq < 8; seq++) begin
      post_in_order(16'(seq), 4'd6);
    end
    wait_quiet(20);
    check("queue empty after restart at 0", expected.size(), 0);
  endtask

  // reorder-buffer reset falling with postings streaming at one per hif cycle,
  // on a mid edge or on a hif edge
  task automatic reset_at_edge(input bit mid_edge, input logic [15:0] next_seq);
    int flushed_before;
    int accepted;
    logic [15:0] seq;

    seq = next_seq;
    hif_post_valid = 1'b1;
    hif_post_ring = 4'd5;
    hif_post_seq = seq;
    hif_post_data = posting_word(seq, 4);
    @(posedge hif_clk);
    if (!mid_edge) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    accepted = 0;
    repeat (8) begin
      @(posedge hif_clk);
      if (hif_post_ready) accepted++;
      #0.1;
      seq++;
      hif_post_seq = seq;
      hif_post_data = posting_word(seq, 4);
    end
    hif_post_valid = 1'b0;
    core_rst_n = 1'b1;
    expected.delete();
    wait_quiet(10);
    check(mid_edge ? "postings taken after a mid-edge reset" : "postings taken after a hif-edge reset",
          accepted, mid_edge ? 0 : 1);

    // back in service
    flushed_before = flushed;
    post(16'd0, posting_word(16'd0, 6), 4'd1);
    wait_quiet(6);
    check("posting flushed after the reset", flushed - flushed_before, 1);
    enable_ingest();
    for (int seq = 0; seq < 4; seq++) begin
      post_in_order(16'(seq), 4'd2);
    end
    wait_quiet(20);
    check("queue empty after the reset", expected.size(), 0);
  endtask

  // hif reset with released postings held by the dispatcher and a wildcard
  // counted behind the first, alone or with a core reset inside it
  task automatic reset_behind_wildcard(input bit core_overlap, input bit post_before_free,
                                       input logic [1:0] flags, input logic [15:0] next_seq);
    int inserts_before;
    int wildcards_before;
    int kept;

    inserts_before = inserts;
    wildcards_before = wildcards;
    set_insert_ready(1'b0);
    post(next_seq, posting_word(next_seq, 7), 4'd3);
    post(next_seq + 16'd1, posting_word(next_seq + 16'd1, 7) | 128'(flags), 4'd3);
    post(next_seq + 16'd2, posting_word(next_seq + 16'd2, 7), 4'd3);
    post(next_seq + 16'd3, posting_word(next_seq + 16'd3, 7), 4'd3);
    wait_quiet(10);
    check("posting waiting in the insert register", int'(insert_valid), 1);
    check("wildcard behind it counted", wildcards - wildcards_before, 1);
    check("postings released", int'(rob_head - next_seq), 3);

    // two hif cycles of reset
    fork
      begin
        @(posedge hif_clk);
        #0.1 hif_rst_n = 1'b0;
        repeat (2) @(posedge hif_clk);
        #0.1 hif_rst_n = 1'b1;
      end
      if (core_overlap) begin
        @(posedge hif_clk);
        @(posedge core_clk);
        #0.1 core_rst_n = 1'b0;
        repeat (6) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
      end
    join
    wait_quiet(4);
    check("head after the reset", int'(rob_head), 0);

    // the posting before the wildcard and the one behind it
    kept = core_overlap ? 0 : 2;
    if (!core_overlap) begin
      expected.push_back(entry_word(posting_word(next_seq, 7), 4'd3));
      expected.push_back(entry_word(posting_word(next_seq + 16'd2, 7), 4'd3));
    end

    // new postings queue behind the kept ones
    if (post_before_free) begin
      enable_ingest();
      for (int seq = 0; seq < 4; seq++) begin
        post_in_order(16'(seq), 4'd8);
      end
      wait_quiet(10);
      check("nothing inserted while the dispatcher is stopped", inserts - inserts_before, 0);
    end

    set_insert_ready(1'b1);
    wait_quiet(20);
    check(core_overlap ? "hif reset with a core reset: inserts" : "hif reset behind a wildcard: inserts",
          inserts - inserts_before, kept + (post_before_free ? 4 : 0));
    check("wildcard counted once", wildcards - wildcards_before, 1);
    check("queue empty after the kept postings", expected.size(), 0);

    if (!post_before_free) begin
      enable_ingest();
      for (int seq = 0; seq < 4; seq++) begin
        post_in_order(16'(seq), 4'd8);
      end
      wait_quiet(20);
      check("queue empty after restart at 0", expected.size(), 0);
    end
  endtask

  logic [15:0] base_order [9] = '{16'd65532, 16'd65530, 16'd65531, 16'd65535, 16'd0, 16'd65533,
                                  16'd65534, 16'd2, 16'd1};

  logic [15:0] base;
  realtime run_start;
  int run_postings;
  real run_rate;
  int dropped_before;
  int wildcards_before;
  int held_cycles;

  initial begin
    if ($test$plusargs("fault_duplicate")) begin
      force u_dut.slot_full = 1'b0;
    end

    repeat (6) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge hif_clk);
    #0.1 hif_rst_n = 1'b1;
    wait_quiet(6);

    // ingest disabled: accepted and flushed
    for (int seq = 0; seq < 3; seq++) begin
      post(16'(seq), posting_word(16'(seq), 1), 4'd0);
    end
    wait_quiet(10);
    check("flushed while disabled", flushed, 3);
    check("inserts while disabled", inserts, 0);

    // in order
    enable_ingest();
    for (int seq = 0; seq < 10; seq++) begin
      post_in_order(16'(seq), 4'(seq));
    end
    wait_quiet(20);
    check("in-order inserts", inserts, 10);

    // out of order within the window
    expected.push_back(entry_word(posting_word(16'd10, 0), 4'd1));
    expected.push_back(entry_word(posting_word(16'd11, 0), 4'd2));
    expected.push_back(entry_word(posting_word(16'd12, 0), 4'd3));
    post(16'd12, posting_word(16'd12, 0), 4'd3);
    post(16'd11, posting_word(16'd11, 0), 4'd2);
    wait_quiet(10);
    check("nothing released before the head arrives", inserts, 10);
    post(16'd10, posting_word(16'd10, 0), 4'd1);
    wait_quiet(20);
    check("out-of-order inserts", inserts, 13);

    // wildcard at the head
    wildcards_before = wildcards;
    post(16'd13, posting_word(16'd13, 0) | 128'd1, 4'd0);
    post(16'd14, posting_word(16'd14, 0) | 128'd2, 4'd0);
    post_in_order(16'd15, 4'd5);
    wait_quiet(20);
    check("wildcards rejected", wildcards - wildcards_before, 2);
    check("inserts after wildcards", inserts, 14);

    // duplicate in the buffer: the first posting is kept
    dropped_before = dropped;
    post(16'd17, posting_word(16'd17, 0), 4'd7);
    post(16'd17, posting_word(16'd17, 8), 4'd8);
    wait_quiet(10);
    check("duplicate dropped", dropped - dropped_before, 1);
    post_in_order(16'd16, 4'd4);
    expected.push_back(entry_word(posting_word(16'd17, 0), 4'd7));
    wait_quiet(20);
    check("inserts after duplicate", inserts, 16);

    // stale sequences
    post(16'd3, posting_word(16'd3, 2), 4'd0);
    post(16'd17, posting_word(16'd17, 2), 4'd0);
    post(16'd40000, posting_word(16'd40000, 2), 4'd0);
    wait_quiet(10);
    check("stale dropped", dropped - dropped_before, 4);

    // window edge: d = 63 taken, d = 64 waits until the head moves
    set_insert_ready(1'b0);
    wait_quiet(4);
    base = rob_head;
    post(base + 16'd63, posting_word(base + 16'd63, 0), 4'd9);
    hif_post_valid = 1'b1;
    hif_post_seq = base + 16'd64;
    hif_post_data = posting_word(base + 16'd64, 0);
    hif_post_ring = 4'd9;
    held_cycles = 0;
    repeat (30) begin
      @(negedge hif_clk);
      if (!hif_post_ready) held_cycles++;
    end
    check("posting at d = 64 held", held_cycles, 30);
    hif_post_valid = 1'b0;
    for (int offset = 0; offset < 63; offset++) begin
      post_in_order(base + 16'(offset), 4'd9);
    end
    expected.push_back(entry_word(posting_word(base + 16'd63, 0), 4'd9));
    set_insert_ready(1'b1);
    post_in_order(base + 16'd64, 4'd9);
    wait_quiet(200);
    check("window edge queue empty", expected.size(), 0);

    // run up to the wrap, with the dispatcher ready every other cycle
    fork
      begin
        while (rob_head < 16'd65400) begin
          @(negedge core_clk);
          insert_ready = !insert_ready;
        end
        insert_ready = 1'b1;
      end
      begin
        run_start = $realtime;
        run_postings = 65530 - int'(rob_head);
        for (int seq = int'(rob_head); seq < 65530; seq++) begin
          post_in_order(16'(seq), 4'(seq));
        end
        run_rate = real'(run_postings) * 2.5 / ($realtime - run_start);
      end
    join
    $display("FIGURE postings_per_hif_cycle %.3f", run_rate);
    if (run_rate < 0.99) begin
      $display("ERROR postings not taken at one per hif cycle");
      errors++;
    end
    wait_quiet(200);
    check("head before the wrap", int'(rob_head), 65530);
    check("queue empty before the wrap", expected.size(), 0);

    // out of order across the wrap
    for (int seq = 65530; seq < 65536 + 3; seq++) begin
      expected.push_back(entry_word(posting_word(16'(seq), 0), 4'(seq)));
    end
    foreach (base_order[index]) begin
      post(base_order[index], posting_word(base_order[index], 0), 4'(base_order[index]));
    end
    wait_quiet(40);
    check("head after the wrap", int'(rob_head), 3);
    check("queue empty after the wrap", expected.size(), 0);
    dropped_before = dropped;
    post(16'd65535, posting_word(16'd65535, 1), 4'd0);
    wait_quiet(10);
    check("stale across the wrap dropped", dropped - dropped_before, 1);

    // resets alone in mid-traffic
    reset_with_held_posting(1'b1, 16'd3);
    reset_with_held_posting(1'b0, 16'd8);

    // reorder-buffer reset on either edge with a posting at the port
    reset_at_edge(1'b1, 16'd8);
    reset_at_edge(1'b0, 16'd4);

    // hif reset with released postings waiting behind the dispatcher
    reset_behind_wildcard(1'b0, 1'b0, 2'b01, 16'd4);
    reset_behind_wildcard(1'b0, 1'b1, 2'b10, 16'd4);
    reset_behind_wildcard(1'b1, 1'b0, 2'b11, 16'd4);
    reset_behind_wildcard(1'b1, 1'b1, 2'b01, 16'd4);

    wait_quiet(20);
    if (errors == 0) begin
      $display("PASS tb_ingest");
    end else begin
      $fatal(1, "FAIL tb_ingest: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_ingest: timeout");
  end

endmodule
