`timescale 1ps / 1ps

// KIND 0 header fifo, 1 dma fifo, 2 token fifo
module tb_crossing_fifo #(
  parameter int KIND = 0
);
  import tmu_pkg::*;

  localparam int WIDTH = (KIND == 0) ? HEADER_BITS : (KIND == 1) ? DMA_COMMAND_BITS : COUNTER_INDEX_BITS;
  localparam int DEPTH = (KIND == 2) ? 8 : 32;

  // first read edge that can take an idle word, counted strictly after the
  // write edge
  localparam int LATENCY = (KIND == 1) ? 5 : 4;

  // clocks: the write side is pkt_clk except for the dma fifo
  int unsigned seed;
  int          write_half;
  int          read_half;
  int          write_phase;
  int          read_phase;
  string       test;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;

  initial begin
    int unsigned pkt_half;
    int unsigned core_half;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    void'($urandom(seed));
    pkt_half = 500;
    core_half = 625;
    if ($test$plusargs("ratio")) begin
      pkt_half = 300 + $urandom_range(0, 900);
      core_half = 300 + $urandom_range(0, 900);
    end
    if (KIND == 1) begin
      write_half = core_half;
      read_half = pkt_half;
    end else begin
      write_half = pkt_half;
      read_half = core_half;
    end
    write_phase = $urandom_range(0, 2 * write_half - 1);
    read_phase = $urandom_range(0, 2 * read_half - 1);
    $display("seed %0d test %s write period %0d ps phase %0d, read period %0d ps phase %0d",
             seed, test, 2 * write_half, write_phase, 2 * read_half, read_phase);
  end

  initial begin
    #1;
    #(write_phase);
    forever begin
      write_clk = 1'b1;
      #(write_half);
      write_clk = 1'b0;
      #(write_half);
    end
  end

  initial begin
    #1;
    #(read_phase);
    forever begin
      read_clk = 1'b1;
      #(read_half);
      read_clk = 1'b0;
      #(read_half);
    end
  end

  event scramble_now;
  int   power_up_state;

  // generic ports
  logic             write_valid;
  logic             write_ready;
  logic [WIDTH-1:0] write_data;
  logic             read_valid;
  logic             read_take;
  logic             read_enable;
  logic [WIDTH-1:0] read_data;
  logic             write_running;
  logic             read_running;
  logic             write_run_next;
  logic             read_run_next;

  if (KIND == 0) begin : g_hdr
    logic header_read;
    tmu_hdr_fifo u_dut (
      .pkt_clk          (write_clk),
      .pkt_rst_n        (write_rst_n),
      .core_clk         (read_clk),
      .core_rst_n       (read_rst_n),
      .scan_en          (1'b0),
      .hdr_valid        (write_valid),
      .hdr_ready        (write_ready),
      .hdr_data         (write_data),
      .header_available (read_valid),
      .header_read      (header_read),
      .header_data      (read_data)
    );
    assign header_read = read_valid && read_enable;
    assign read_take = header_read;
    assign write_running = u_dut.u_pkt_clear.state == u_dut.u_pkt_clear.RUN;
    assign read_running = u_dut.u_core_clear.state == u_dut.u_core_clear.RUN;
    assign write_run_next = u_dut.pkt_run_next;
    assign read_run_next = u_dut.core_run_next;

    // power-up values of the handshake and synchronizer flops
    // verilator lint_off ENUMVALUE
    always @(scramble_now) begin
      u_dut.u_core_clear.state = 3'(power_up_state);
      u_dut.u_core_clear.master_request = 1'($urandom);
      u_dut.u_core_clear.master_permit = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.state = 2'($urandom_range(0, 3));
      u_dut.u_pkt_clear.slave_request = 1'($urandom);
      u_dut.u_pkt_clear.slave_acknowledge = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.data_out = 1'($urandom);
    end
    // verilator lint_on ENUMVALUE

    // broken designs for the bench's own check
    initial begin
      if ($test$plusargs("fault_clear")) force u_dut.core_clear = 1'b0;
      if ($test$plusargs("fault_port")) force u_dut.pkt_run_next = 1'b1;
    end
  end else if (KIND == 1) begin : g_dma
    logic dma_full;
    tmu_dma_fifo u_dut (
      .core_clk      (write_clk),
      .core_rst_n    (write_rst_n),
      .pkt_clk       (read_clk),
      .pkt_rst_n     (read_rst_n),
      .scan_en       (1'b0),
      .dma_write     (write_valid),
      .dma_data      (write_data),
      .dma_full      (dma_full),
      .dma_cmd_valid (read_valid),
      .dma_cmd_ready (read_enable),
      .dma_cmd_data  (read_data)
    );
    assign write_ready = !dma_full;
    assign read_take = read_valid && read_enable;
    assign write_running = u_dut.u_core_clear.state == u_dut.u_core_clear.RUN;
    assign read_running = u_dut.u_pkt_clear.state == u_dut.u_pkt_clear.RUN;
    assign write_run_next = u_dut.core_run_next;
    assign read_run_next = u_dut.pkt_run_next;


    // power-up values of the handshake and synchronizer flops
    // verilator lint_off ENUMVALUE
    always @(scramble_now) begin
      u_dut.u_core_clear.state = 3'(power_up_state);
      u_dut.u_core_clear.master_request = 1'($urandom);
      u_dut.u_core_clear.master_permit = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.state = 2'($urandom_range(0, 3));
      u_dut.u_pkt_clear.slave_request = 1'($urandom);
      u_dut.u_pkt_clear.slave_acknowledge = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.data_out = 1'($urandom);
    end
    // verilator lint_on ENUMVALUE

    // broken designs for the bench's own check
    initial begin
      if ($test$plusargs("fault_clear")) force u_dut.pkt_clear = 1'b0;
      if ($test$plusargs("fault_port")) force u_dut.core_run_next = 1'b1;
    end
  end else begin : g_token
    tmu_token u_dut (
      .pkt_clk       (write_clk),
      .pkt_rst_n     (write_rst_n),
      .core_clk      (read_clk),
      .core_rst_n    (read_rst_n),
      .scan_en       (1'b0),
      .dma_tok_valid (write_valid),
      .dma_tok_ready (write_ready),
      .dma_tok_index (write_data),
      .token_valid   (read_valid),
      .token_ready   (read_enable),
      .token_index   (read_data)
    );
    assign read_take = read_valid && read_enable;
    assign write_running = u_dut.u_pkt_clear.state == u_dut.u_pkt_clear.RUN;
    assign read_running = u_dut.u_core_clear.state == u_dut.u_core_clear.RUN;
    assign write_run_next = u_dut.pkt_run_next;
    assign read_run_next = u_dut.core_run_next;

    // power-up values of the handshake and synchronizer flops
    // verilator lint_off ENUMVALUE
    always @(scramble_now) begin
      u_dut.u_core_clear.state = 3'(power_up_state);
      u_dut.u_core_clear.master_request = 1'($urandom);
      u_dut.u_core_clear.master_permit = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.first_stage = 1'($urandom);
      u_dut.u_core_clear.u_acknowledge_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.state = 2'($urandom_range(0, 3));
      u_dut.u_pkt_clear.slave_request = 1'($urandom);
      u_dut.u_pkt_clear.slave_acknowledge = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_request_sync.data_out = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.first_stage = 1'($urandom);
      u_dut.u_pkt_clear.u_permit_sync.data_out = 1'($urandom);
    end
    // verilator lint_on ENUMVALUE

    // broken designs for the bench's own check
    initial begin
      if ($test$plusargs("fault_clear")) force u_dut.core_clear = 1'b0;
      if ($test$plusargs("fault_port")) force u_dut.pkt_run_next = 1'b1;
    end
  end

  // the pkt-side port and the core reset behind it
  logic pkt_port;
  logic pkt_clk;
  logic core_clk;
  logic core_rst_n;

  if (KIND == 1) begin : g_sides
    assign pkt_port = read_valid;
    assign pkt_clk = read_clk;
    assign core_clk = write_clk;
    assign core_rst_n = write_rst_n;
  end else begin : g_sides
    assign pkt_port = write_ready;
    assign pkt_clk = write_clk;
    assign core_clk = read_clk;
    assign core_rst_n = read_rst_n;
  end


  int errors = 0;

  // a stuck handshake ends the run
  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 64'd20_000_000;
    end
    #(limit);
    $display("ERROR %0t ps: timeout, write running %b reset %b, read running %b reset %b",
             $time, write_running, write_rst_n, read_running, read_rst_n);
    $display("FAIL tb_crossing_fifo kind %0d test %s seed %0d: timeout", KIND, test, seed);
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [WIDTH-1:0] word_of(input longint number);
    logic [127:0] pattern;
    pattern = {32'(number), 32'(number * 32'h9E37_79B9), 32'(~number), 32'(number ^ 32'h5A5A_A5A5)};
    return pattern[WIDTH-1:0];
  endfunction

  // disturbances: from a reset until both sides run again
  longint disturbance_start [$];
  longint disturbance_end [$];
  logic   disturbed = 1'b1;

  always @(posedge write_clk or posedge read_clk) begin
    if (!write_rst_n || !read_rst_n) begin
      if (!disturbed) begin
        disturbed <= 1'b1;
        disturbance_start.push_back($time);
      end
    end else if (disturbed && write_running && read_running) begin
      disturbed <= 1'b0;
      disturbance_end.push_back($time);
    end
  end

  initial begin
    disturbance_start.push_back(0);
  end

  function automatic bit overlaps_disturbance(input longint from_time, input longint to_time);
    for (int index = 0; index < disturbance_start.size(); index++) begin
      longint stop_time;
      stop_time = (index < disturbance_end.size()) ? disturbance_end[index] : 64'h7FFF_FFFF_FFFF_FFFF;
      if (disturbance_start[index] <= to_time && stop_time >= from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stale: accepted before a disturbance began and delivered after it ended
  function automatic bit crosses_disturbance(input longint accept_time, input longint deliver_time);
    for (int index = 0; index < disturbance_end.size(); index++) begin
      if (disturbance_start[index] > accept_time && disturbance_end[index] < deliver_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // pkt edges since a core edge that sampled the core reset, and core edges
  // since a pkt edge that sampled the pkt reset
  logic core_reset_taken = 1'b0;
  logic pkt_reset_taken = 1'b0;
  int   core_reset_pkt_edges = 100;
  int   core_reset_age = 0;
  int   pkt_reset_core_edges = 100;

  always @(posedge core_clk) begin
    core_reset_taken <= !core_rst_n;
    pkt_reset_core_edges <= pkt_reset_taken ? 0 : pkt_reset_core_edges + 1;
  end

  always @(posedge pkt_clk) begin
    pkt_reset_taken <= !(KIND == 1 ? read_rst_n : write_rst_n);
    core_reset_pkt_edges <= core_reset_taken ? 0 : core_reset_pkt_edges + 1;
    core_reset_age <= core_reset_taken ? core_reset_age + 1 : 0;
  end

  // a word taken within this window of a reset may be lost with the fifo
  // contents, because the far port closes only when it sees the request
  localparam int CLOSING_EDGES = 4;

  function automatic bit in_closing_window();
    if (KIND == 1) begin
      return !core_rst_n || core_reset_taken || pkt_reset_taken || pkt_reset_core_edges < CLOSING_EDGES;
    end
    return !core_rst_n || core_reset_taken || pkt_reset_taken || core_reset_pkt_edges < CLOSING_EDGES;
  endfunction

  // scoreboard
  logic             expected_excused [$];
  longint           expected_number [$];
  longint           expected_time [$];
  logic [WIDTH-1:0] expected_word [$];
  longint           next_number = 0;
  longint           accepted = 0;
  longint           delivered = 0;
  longint           dropped = 0;
  longint           write_edge_time = 0;
  longint           read_edge_time = 0;

  logic directed = 1'b0;
  logic write_traffic = 1'b0;
  logic read_traffic = 1'b0;
  int   write_percent = 70;
  int   read_percent = 70;

  // write side
  always @(posedge write_clk) begin
    write_edge_time = $time;
    if (write_valid && write_ready) begin
      expected_excused.push_back(in_closing_window());
      expected_number.push_back(next_number);
      expected_time.push_back($time);
      expected_word.push_back(write_data);
      next_number++;
      accepted++;
    end
    if (!directed) begin
      if (write_valid && !write_ready) begin
        write_valid <= 1'b1;
      end else begin
        write_valid <= write_traffic && ($urandom_range(1, 100) <= write_percent);
        write_data <= word_of(next_number);
      end
    end
  end

  // read side
  logic pending_take = 1'b0;

  task automatic deliver(input logic [WIDTH-1:0] word);
    bit found;
    found = 1'b0;
    while (expected_word.size() > 0 && !found) begin
      if (expected_word[0] == word) begin
        found = 1'b1;
        if (crosses_disturbance(expected_time[0], $time)) begin
          fail($sformatf("stale word %0d accepted at %0t delivered", expected_number[0], expected_time[0]));
        end
      end else begin
        if (!overlaps_disturbance(expected_time[0], $time)
            || (test == "powerup" && !expected_excused[0])) begin
          fail($sformatf("word %0d accepted at %0t lost", expected_number[0], expected_time[0]));
        end
        dropped++;
      end
      void'(expected_excused.pop_front());
      void'(expected_number.pop_front());
      void'(expected_time.pop_front());
      void'(expected_word.pop_front());
    end
    if (!found) begin
      fail($sformatf("word %h delivered but not expected (duplicate, stale or corrupt)", word));
    end
    delivered++;
  endtask

  always @(posedge read_clk) begin
    read_edge_time = $time;
    if (KIND == 0) begin
      if (pending_take) begin
        deliver(read_data);
      end
      pending_take <= read_take;
    end else if (read_take) begin
      deliver(read_data);
    end
    read_enable <= read_traffic && ($urandom_range(1, 100) <= read_percent);
  end

  // a port must be idle in every cycle after an edge that saw its reset
  logic write_reset_seen = 1'b0;
  logic read_reset_seen = 1'b0;

  always @(posedge write_clk) begin
    if (write_reset_seen && write_ready) begin
      fail("write port ready after its reset was sampled");
    end
    write_reset_seen <= !write_rst_n;
  end

  always @(posedge read_clk) begin
    if (read_reset_seen && read_valid) begin
      fail("read port valid after its reset was sampled");
    end
    read_reset_seen <= !read_rst_n;
  end

  always @(posedge write_clk or posedge read_clk) begin
    if (core_reset_taken || pkt_reset_taken) begin
      for (int index = 0; index < expected_excused.size(); index++) begin
        expected_excused[index] = 1'b1;
      end
    end
  end

  // the pkt port is low once the core reset has had time to reach it
  always @(posedge pkt_clk) begin
    if (pkt_port && core_reset_taken && core_reset_age >= CLOSING_EDGES) begin
      fail("pkt port high while the core logic is in reset");
    end
  end

  // slots are never read in the cycle their write completes
  if (KIND != 2) begin : g_slot_check
    longint write_time [32];
    initial begin
      for (int slot = 0; slot < 32; slot++) begin
        write_time[slot] = -1;
      end
    end
    always @(posedge write_clk) begin
      if (g_kind.write_enable) begin
        write_time[g_kind.write_address] = $time;
      end
    end
    always @(posedge read_clk) begin
      if (g_kind.read_enable && write_time[g_kind.read_address] >= 0
          && $time - write_time[g_kind.read_address] <= 2 * read_half) begin
        fail($sformatf("slot %0d read %0t ps after its write", g_kind.read_address,
                       $time - write_time[g_kind.read_address]));
      end
    end
  end

  if (KIND == 0) begin : g_kind
    wire       write_enable = g_hdr.u_dut.u_low.write_enable;
    wire [4:0] write_address = g_hdr.u_dut.u_low.write_address;
    wire       read_enable = g_hdr.u_dut.u_low.read_enable;
    wire [4:0] read_address = g_hdr.u_dut.u_low.read_address;
  end else if (KIND == 1) begin : g_kind
    wire       write_enable = g_dma.u_dut.u_low.write_enable;
    wire [4:0] write_address = g_dma.u_dut.u_low.write_address;
    wire       read_enable = g_dma.u_dut.u_low.read_enable;
    wire [4:0] read_address = g_dma.u_dut.u_low.read_address;
  end

  // reset sequences, applied synchronously in each domain
  // stimulus from these threads changes 1 ps after the edge to avoid races
  // with the clocked processes
  task automatic write_reset(input int cycles);
    @(posedge write_clk);
    #1;
    write_rst_n = 1'b0;
    repeat (cycles) @(posedge write_clk);
    #1;
    write_rst_n = 1'b1;
  endtask

  task automatic read_reset(input int cycles);
    @(posedge read_clk);
    #1;
    read_rst_n = 1'b0;
    repeat (cycles) @(posedge read_clk);
    #1;
    read_rst_n = 1'b1;
  endtask

  task automatic wait_running();
    while (!(write_running && read_running && write_rst_n && read_rst_n)) begin
      @(posedge read_clk);
    end
  endtask

  task automatic drain();
    write_traffic = 1'b0;
    read_traffic = 1'b1;
    read_percent = 100;
    repeat (4 * DEPTH + 40) @(posedge read_clk);
  endtask

  // port-low lengths after a reset ends, in cycles of each clock
  int write_low_min [3];
  int write_low_max [3];
  int read_low_min [3];
  int read_low_max [3];

  // counted in clocked monitors so that they sample exactly what the design
  // samples: edge 1 is the first edge that sees both resets high, and the
  // count ends at the edge after which the port may be high
  logic write_measuring = 1'b0;
  logic read_measuring = 1'b0;
  int   write_cycles;
  int   read_cycles;

  always @(posedge write_clk) begin
    if (write_measuring && write_rst_n && read_rst_n) begin
      write_cycles++;
      if (write_run_next) begin
        write_measuring <= 1'b0;
      end
    end
  end

  always @(posedge read_clk) begin
    if (read_measuring && write_rst_n && read_rst_n) begin
      read_cycles++;
      if (read_run_next) begin
        read_measuring <= 1'b0;
      end
    end
  end

  task automatic measure_resume(input int which);
    wait (!write_rst_n || !read_rst_n);
    write_cycles = 0;
    read_cycles = 0;
    write_measuring = 1'b1;
    read_measuring = 1'b1;
    wait (!write_measuring && !read_measuring);
    if (write_cycles < write_low_min[which]) write_low_min[which] = write_cycles;
    if (write_cycles > write_low_max[which]) write_low_max[which] = write_cycles;
    if (read_cycles < read_low_min[which]) read_low_min[which] = read_cycles;
    if (read_cycles > read_low_max[which]) read_low_max[which] = read_cycles;
  endtask

  // idle latency: write edge to the read edge (header) or to valid (dma, token)
  task automatic measure_latency(output int edges);
    longint start_time;
    int     count;
    write_traffic = 1'b0;
    read_traffic = 1'b0;
    repeat (20) @(posedge read_clk);
    directed = 1'b1;
    @(posedge write_clk);
    #1;
    write_valid = 1'b1;
    write_data = word_of(next_number);
    @(posedge write_clk);
    while (!write_ready) @(posedge write_clk);
    #1;
    start_time = expected_time[$];
    write_valid = 1'b0;
    directed = 1'b0;
    count = 0;
    read_traffic = 1'b1;
    read_percent = 100;
    forever begin
      @(posedge read_clk);
      #1;
      if ($time - 1 > start_time) begin
        count++;
      end
      if (KIND == 0 ? read_take : read_valid) begin
        break;
      end
    end
    // the word is taken at the next edge
    count++;
    edges = count;
  endtask

  // the resume test uses resets long enough for the handshake to wait on
  // the reset release
  function automatic int reset_length();
    return (test == "resume") ? 24 : $urandom_range(1, 12);
  endfunction

  initial begin
    int edges;
    int latency_min;
    int latency_max;
    int rounds;

    for (int which = 0; which < 3; which++) begin
      write_low_min[which] = 1000;
      write_low_max[which] = 0;
      read_low_min[which] = 1000;
      read_low_max[which] = 0;
    end
    write_valid = 1'b0;
    write_data = '0;
    read_enable = 1'b0;

    // power-up: both resets together
    fork
      write_reset(20);
      read_reset(20);
    join
    wait_running();

    if (test == "powerup") begin
      // each trial powers up again from random handshake and synchronizer
      // values, with every master state in turn, words offered from the
      // start and the core reset released with the pkt reset or up to 60
      // core cycles later
      write_traffic = 1'b1;
      read_traffic = 1'b1;
      write_percent = 100;
      read_percent = 100;
      for (int trial = 0; trial < 32; trial++) begin
        int core_hold;
        int core_late;
        core_hold = $urandom_range(16, 60);
        core_late = (trial % 2 == 0) ? 0 : $urandom_range(1, 60);
        power_up_state = (trial / 2) % 8;
        // no word is taken from a scrambled fifo before the reset reaches
        // the reading side, as a real power-up holds no words
        read_traffic = 1'b0;
        @(posedge core_clk);
        #1;
        -> scramble_now;

        // the core reset reaches the fifo up to four core edges after the
        // pkt reset, as through the core reset register of tmu_clock_reset
        if (KIND == 1) read_rst_n = 1'b0; else write_rst_n = 1'b0;
        repeat ($urandom_range(0, 4)) @(posedge core_clk);
        #1;
        if (KIND == 1) write_rst_n = 1'b0; else read_rst_n = 1'b0;
        @(posedge read_clk);
        #1;
        read_traffic = 1'b1;
        repeat (core_hold) @(posedge core_clk);
        #1;
        // released together, on the pkt side at the same instant
        if (KIND == 1) read_rst_n = 1'b1; else write_rst_n = 1'b1;
        if (core_late == 0) begin
          if (KIND == 1) write_rst_n = 1'b1; else read_rst_n = 1'b1;
        end else begin
          repeat (core_late) @(posedge core_clk);
          #1;
          if (KIND == 1) write_rst_n = 1'b1; else read_rst_n = 1'b1;
        end
        wait_running();
        repeat ($urandom_range(60, 200)) @(posedge core_clk);
      end
      drain();
      for (int index = 0; index < expected_word.size(); index++) begin
        if (!expected_excused[index]) begin
          fail($sformatf("word %0d accepted at %0t never delivered", expected_number[index], expected_time[index]));
        end
      end
      $display("accepted %0d delivered %0d dropped %0d left %0d", accepted, delivered, dropped, expected_word.size());
    end else if (test == "burst") begin
      int filled;
      int streak;
      longint start;
      // fill with the reader stopped, then the reader must take one word
      // per cycle until the fifo is empty
      for (int trial = 0; trial < 5; trial++) begin
        filled = accepted;
        start = accepted;
        write_traffic = 1'b1;
        write_percent = 100;
        read_traffic = 1'b0;
        repeat (3 * DEPTH + 20) @(posedge write_clk);
        write_traffic = 1'b0;
        repeat (20) @(posedge write_clk);
        filled = accepted - filled;
        if (filled < DEPTH) begin
          fail($sformatf("only %0d words accepted before the fifo filled", filled));
        end
        read_traffic = 1'b1;
        read_percent = 100;
        streak = 0;
        while (!read_take) begin
          @(posedge read_clk);
          #1;
        end
        while (read_take) begin
          streak++;
          @(posedge read_clk);
          #1;
        end
        // a write still waiting when traffic stopped joins the burst
        filled = accepted - start;
        $display("FIGURE burst_words %0d burst_streak %0d", filled, streak);
        if (streak != filled) begin
          fail($sformatf("%0d words read back to back, %0d expected", streak, filled));
        end
        repeat (20) @(posedge read_clk);
      end
    end else if (test == "latency") begin
      latency_min = 1000;
      latency_max = 0;
      for (int trial = 0; trial < 20; trial++) begin
        measure_latency(edges);
        if (edges < latency_min) latency_min = edges;
        if (edges > latency_max) latency_max = edges;
        repeat (7) @(posedge write_clk);
        #($urandom_range(0, 997));
      end
      drain();
      $display("FIGURE latency_edges_min %0d", latency_min);
      $display("FIGURE latency_edges_max %0d", latency_max);
      if (latency_min != latency_max || latency_min != LATENCY) begin
        fail($sformatf("idle latency %0d to %0d edges, expected %0d", latency_min, latency_max, LATENCY));
      end
    end else begin
      rounds = (test == "long") ? 400 : 60;
      for (int round = 0; round < rounds; round++) begin
        int which;
        write_traffic = 1'b1;
        read_traffic = 1'b1;
        write_percent = $urandom_range(20, 100);
        read_percent = $urandom_range(20, 100);
        repeat ($urandom_range(10, 120)) @(posedge write_clk);
        which = $urandom_range(0, 2);
        // every reset ends with traffic waiting, so the first cycle of
        // ready or valid is used
        write_percent = 100;
        read_percent = 100;
        case (which)
          0: fork
               write_reset(reset_length());
               measure_resume(0);
             join
          1: fork
               read_reset(reset_length());
               measure_resume(1);
             join
          default: fork
               write_reset(reset_length());
               begin
                 repeat ($urandom_range(0, 6)) @(posedge read_clk);
                 read_reset(reset_length());
               end
               measure_resume(2);
             join
        endcase
        repeat ($urandom_range(1, 40)) @(posedge read_clk);
      end
      drain();
      if (expected_word.size() > 0) begin
        for (int index = 0; index < expected_word.size(); index++) begin
          if (!overlaps_disturbance(expected_time[index], $time)) begin
            fail($sformatf("word %0d accepted at %0t never delivered", expected_number[index], expected_time[index]));
          end
        end
      end
      $display("accepted %0d delivered %0d dropped %0d left %0d", accepted, delivered, dropped, expected_word.size());
      $display("FIGURE resume_write_cycles write_reset %0d..%0d read_reset %0d..%0d both %0d..%0d",
               write_low_min[0], write_low_max[0], write_low_min[1], write_low_max[1], write_low_min[2], write_low_max[2]);
      $display("FIGURE resume_read_cycles write_reset %0d..%0d read_reset %0d..%0d both %0d..%0d",
               read_low_min[0], read_low_max[0], read_low_min[1], read_low_max[1], read_low_min[2], read_low_max[2]);
      if (delivered < accepted / 2) begin
        fail("too few words delivered");
      end
    end

    if (errors == 0) begin
      $display("PASS tb_crossing_fifo kind %0d test %s seed %0d", KIND, test, seed);
    end else begin
      $display("FAIL tb_crossing_fifo kind %0d test %s seed %0d: %0d errors", KIND, test, seed, errors);
    end
    $finish;
  end

endmodule
