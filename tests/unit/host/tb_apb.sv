`timescale 1ns / 1ps

module tb_apb;
  import tmu_pkg::*;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.625 core_clk = ~core_clk;

  // apb_clk runs from its own source, offset from core_clk
  initial begin
    #0.3;
    forever #5 apb_clk = ~apb_clk;
  end

  logic        core_rst_n = 1'b0;
  logic        rob_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;

  logic        access_req;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  logic                        ingest_en;
  logic [15:0]                 rob_head = 16'h1234;
  logic [NUM_BANKS-1:0]        bank_init_done = '1;
  logic                        counters_ready = 1'b1;
  logic [NUM_BANKS-1:0]        dbg_req_valid;
  logic [NUM_BANKS-1:0]        dbg_req_ready;
  logic [NUM_BANKS-1:0][10:0]  dbg_req_address;
  logic [NUM_BANKS-1:0]        dbg_rsp_valid;
  logic [NUM_BANKS-1:0][127:0] dbg_rsp_data;
  logic                        cnt_read_valid;
  logic                        cnt_read_ready;
  logic [9:0]                  cnt_read_index;
  logic                        cnt_read_rsp_valid = 1'b0;
  logic [31:0]                 cnt_read_rsp_data = '0;

  logic                        stat_headers = 1'b0;
  logic                        stat_inserts = 1'b0;
  logic                        stat_matches = 1'b0;
  logic [NUM_BANKS-1:0]        stat_hdr_queued = '0;
  logic [NUM_BANKS-1:0]        stat_ins_queued = '0;
  logic                        stat_hdr_dropped = 1'b0;
  logic [NUM_BANKS-1:0]        stat_ins_dropped = '0;
  logic                        stat_wildcard = 1'b0;
  logic                        stat_post_dropped = 1'b0;
  logic                        stat_post_flushed = 1'b0;
  logic                        stat_tokens = 1'b0;
  logic                        ring_consumed_valid = 1'b0;
  logic [3:0]                  ring_consumed_ring = '0;

  tmu_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (3'b000),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  tmu_apb_core u_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rob_rst_n           (rob_rst_n),
    .scan_en             (1'b0),
    .access_req          (access_req),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_strb         (access_strb),
    .access_ack          (access_ack),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .ingest_en           (ingest_en),
    .rob_head            (rob_head),
    .bank_init_done      (bank_init_done),
    .counters_ready      (counters_ready),
    .dbg_req_valid       (dbg_req_valid),
    .dbg_req_ready       (dbg_req_ready),
    .dbg_req_address     (dbg_req_address),
    .dbg_rsp_valid       (dbg_rsp_valid),
    .dbg_rsp_data        (dbg_rsp_data),
    .cnt_read_valid      (cnt_read_valid),
    .cnt_read_ready      (cnt_read_ready),
    .cnt_read_index      (cnt_read_index),
    .cnt_read_rsp_valid  (cnt_read_rsp_valid),
    .cnt_read_rsp_data   (cnt_read_rsp_data),
    .stat_headers        (stat_headers),
    .stat_inserts        (stat_inserts),
    .stat_matches        (stat_matches),
    .stat_hdr_queued     (stat_hdr_queued),
    .stat_ins_queued     (stat_ins_queued),
    .stat_hdr_dropped    (stat_hdr_dropped),
    .stat_ins_dropped    (stat_ins_dropped),
    .stat_wildcard       (stat_wildcard),
    .stat_post_dropped   (stat_post_dropped),
    .stat_post_flushed   (stat_post_flushed),
    .stat_tokens         (stat_tokens),
    .ring_consumed_valid (ring_consumed_valid),
    .ring_consumed_ring  (ring_consumed_ring)
  );

  always_ff @(posedge core_clk) begin
    rob_rst_n <= core_rst_n;
  end

  int errors = 0;

  task automatic check(input string what, input longint actual, input longint wanted);
    if (actual != wanted) begin
      $display("ERROR %s: %0h, expected %0h", what, actual, wanted);
      errors++;
    end else begin
      $display("ok    %s: %0h", what, actual);
    end
  endtask

  // bank debug ports: a word made of bank and address, answered after a set delay
  int debug_delay [NUM_BANKS];
  int debug_requests [NUM_BANKS];
  bit held_answered;

  function automatic logic [127:0] debug_word(input int bank, input logic [10:0] address);
    return {8'(bank), 5'd0, address, 16'hD0D0, 32'hCAFE_0000 | 32'(address), 32'h1111_1111 * 32'(bank + 1),
            16'(address), 16'hBEEF};
  endfunction

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    int countdown = -1;
    logic [10:0] held_address;

    assign dbg_req_ready[bank] = countdown < 0;

    always @(posedge core_clk) begin
      dbg_rsp_valid[bank] <= 1'b0;
      if (!core_rst_n) begin
        countdown <= -1;
      end else if (dbg_req_valid[bank] && dbg_req_ready[bank]) begin
        countdown <= debug_delay[bank];
        held_address <= dbg_req_address[bank];
        debug_requests[bank]++;
      end else if (countdown == 0) begin
        held_answered = 1;
        dbg_rsp_valid[bank] <= 1'b1;
        dbg_rsp_data[bank] <= debug_word(bank, held_address);
        countdown <= -1;
      end else if (countdown > 0) begin
        countdown <= countdown - 1;
      end
    end
  end

  // counter read port: index times three plus seven, four cycles later
  int counter_countdown = -1;
  logic [9:0] counter_held;

  assign cnt_read_ready = counter_countdown < 0;

  always @(posedge core_clk) begin
    cnt_read_rsp_valid <= 1'b0;
    if (cnt_read_valid && cnt_read_ready) begin
      counter_countdown <= 3;
      counter_held <= cnt_read_index;
    end else if (counter_countdown == 0) begin
      cnt_read_rsp_valid <= 1'b1;
      cnt_read_rsp_data <= 32'(counter_held) * 3 + 7;
      counter_countdown <= -1;
    end else if (counter_countdown > 0) begin
      counter_countdown <= counter_countdown - 1;
    end
  end

  // apb master, sampling on the falling edge
  logic [31:0] read_data;
  logic        read_error;
  bit          access_abort = 0;
  int          wait_cycles;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'd0;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready || access_abort) break;
      wait_cycles++;
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, '0, '0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_access(1'b1, address, data, strobe);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] wanted);
    apb_read(address);
    check({what, " data"}, read_data, wanted);
    check({what, " error"}, read_error, 0);
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge core_clk);
      signal = 1'b1;
      @(negedge core_clk);
      signal = 1'b0;
    end
  endtask

  task automatic pulse_vector(ref logic [NUM_BANKS-1:0] signal, input logic [NUM_BANKS-1:0] value,
                              input int count);
    repeat (count) begin
      @(negedge core_clk);
      signal = value;
      @(negedge core_clk);
      signal = '0;
    end
  endtask

  task automatic ring_pulses(input int ring, input int count);
    repeat (count) begin
      @(negedge core_clk);
      ring_consumed_valid = 1'b1;
      ring_consumed_ring = 4'(ring);
      @(negedge core_clk);
      ring_consumed_valid = 1'b0;
    end
  endtask

  // no apb response while the apb domain is in reset
  always @(negedge apb_clk) begin
    if (!apb_rst_n && (apb_pready || apb_pslverr)) begin
      $display("ERROR %0t apb response during apb reset", $time);
      errors++;
    end
  end

  int bank;
  int requests_before;

  initial begin
    if ($test$plusargs("fault_stale")) begin
      force u_apb.stale = 1'b0;
    end

    foreach (debug_delay[index]) begin
      debug_delay[index] = 5;
    end
    repeat (8) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b1;

    // first access after the resets, register map
    expect_read("ID", 12'h000, 32'h544D_0000 | 32'(NUM_BANKS));
    expect_read("CTRL after reset", 12'h004, 32'h0);
    expect_read("STATUS", 12'h008, 32'h1234_0001);
    apb_write(12'h004, 32'h1, 4'h1);
    check("write error", read_error, 0);
    check("ingest_en", ingest_en, 1);
    expect_read("STATUS with ingest_en", 12'h008, 32'h1234_0003);
    bank_init_done[NUM_BANKS-1] = 1'b0;
    expect_read("STATUS while a bank initialises", 12'h008, 32'h1234_0002);
    bank_init_done = '1;
    counters_ready = 1'b0;
    expect_read("STATUS while counters zero", 12'h008, 32'h1234_0002);
    counters_ready = 1'b1;
    expect_read("unmapped", 12'h300, 32'h0);
    apb_write(12'h000, 32'hFFFF_FFFF, 4'hF);
    check("write to ID error", read_error, 0);
    expect_read("ID after write", 12'h000, 32'h544D_0000 | 32'(NUM_BANKS));
    apb_write(12'h7F0, 32'hFFFF_FFFF, 4'hF);
    check("unmapped write error", read_error, 0);

    // byte strobes
    apb_write(12'h100, 32'h0000_03FF, 4'h1);
    expect_read("COUNTER_INDEX low byte", 12'h100, 32'h0FF);
    apb_write(12'h100, 32'h0000_0155, 4'h3);
    expect_read("COUNTER_INDEX", 12'h100, 32'h155);
    expect_read("COUNTER_DATA", 12'h104, 32'h155 * 3 + 7);

    // debug reads of every bank and select
    for (bank = 0; bank < NUM_BANKS; bank++) begin
      apb_write(12'h200, {13'd0, 3'(bank), 5'd0, 3'(bank % 4), 8'(17 * bank + 3)}, 4'h7);
      expect_read("DEBUG_SELECT", 12'h200, {13'd0, 3'(bank), 5'd0, 3'(bank % 4), 8'(17 * bank + 3)});
      for (int quarter = 0; quarter < 4; quarter++) begin
        expect_read("DEBUG_DATA", 12'(12'h210 + 4 * quarter),
                    debug_word(bank, {3'(bank % 4), 8'(17 * bank + 3)})[32 * quarter +: 32]);
      end
    end
    apb_write(12'h200, 32'h0007_0000, 4'h4);
    requests_before = debug_requests[0] + debug_requests[NUM_BANKS-1];
    apb_read(12'h210);
    check("DEBUG_DATA of bank 7 error", read_error, 1);
    check("DEBUG_DATA of bank 7 data", read_data, 0);
    check("no bank read for bank 7", debug_requests[0] + debug_requests[NUM_BANKS-1], requests_before);

    // statistics
    fork
      pulse(stat_headers, 5);
      pulse(stat_inserts, 6);
      pulse(stat_matches, 7);
      pulse_vector(stat_hdr_queued, '1, 3);
      pulse_vector(stat_ins_queued, NUM_BANKS'(1), 9);
      pulse(stat_hdr_dropped, 2);
      pulse_vector(stat_ins_dropped, NUM_BANKS'(3), 4);
      pulse(stat_wildcard, 1);
      pulse(stat_post_dropped, 11);
      pulse(stat_post_flushed, 12);
      pulse(stat_tokens, 13);
      ring_pulses(3, 4);
    join
    ring_pulses(15, 2);
    expect_read("STAT_HEADERS", 12'h040, 5);
    expect_read("STAT_INSERTS", 12'h044, 6);
    expect_read("STAT_MATCHES", 12'h048, 7);
    expect_read("STAT_HDR_QUEUED", 12'h04C, 3 * NUM_BANKS);
    expect_read("STAT_INS_QUEUED", 12'h050, 9);
    expect_read("STAT_HDR_DROPPED", 12'h054, 2);
    expect_read("STAT_INS_DROPPED", 12'h058, 8);
    expect_read("STAT_WILDCARD", 12'h05C, 1);
    expect_read("STAT_POST_DROPPED", 12'h060, 11);
    expect_read("STAT_POST_FLUSHED", 12'h064, 12);
    expect_read("STAT_TOKENS", 12'h068, 13);
    expect_read("RING_CONSUMED 3", 12'h08C, 4);
    expect_read("RING_CONSUMED 15", 12'h0BC, 2);
    expect_read("RING_CONSUMED 0", 12'h080, 0);
    expect_read("past the statistics", 12'h06C, 0);
    apb_write(12'h004, 32'h3, 4'h1);
    expect_read("CTRL reads stats_clear as 0", 12'h004, 1);
    expect_read("STAT_TOKENS after clear", 12'h068, 0);
    expect_read("RING_CONSUMED 3 after clear", 12'h08C, 0);

    // timeout, stale accesses, then the late answer is discarded
    apb_write(12'h200, 32'h0002_0105, 4'h7);
    debug_delay[2] = 9000;
    apb_read(12'h210);
    check("timed-out access error", read_error, 1);
    if (wait_cycles < 1024 || wait_cycles > 1026) begin
      $display("ERROR timeout after %0d apb cycles", wait_cycles);
      errors++;
    end else begin
      $display("ok    timeout after %0d apb cycles", wait_cycles);
    end
    apb_read(12'h000);
    check("stale access error", read_error, 1);
    check("stale access ends at once", wait_cycles <= 1, 1);
    apb_write(12'h004, 32'h0, 4'h1);
    check("stale write error", read_error, 1);
    while (!dbg_rsp_valid[2]) @(posedge core_clk);
    repeat (8) @(posedge apb_clk);
    expect_read("first access after the late answer", 12'h000, 32'h544D_0000 | 32'(NUM_BANKS));
    expect_read("stale write not executed", 12'h004, 1);
    debug_delay[2] = 5;
    expect_read("debug read after the stale state", 12'h210, debug_word(2, 11'h105)[31:0]);

    // core reset during an access: answered with an error, not executed after
    debug_delay[1] = 3000;
    apb_write(12'h200, 32'h0001_0007, 4'h7);
    fork
      apb_read(12'h214);
      begin
        repeat (40) @(posedge apb_clk);
        @(posedge core_clk);
        #0.1 core_rst_n = 1'b0;
      end
    join
    check("access during core reset error", read_error, 1);
    apb_write(12'h004, 32'h1, 4'h1);
    check("write during core reset error", read_error, 1);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    debug_delay[1] = 5;
    @(posedge apb_clk);
    expect_read("first access after core reset", 12'h004, 32'h0);
    check("ingest_en after core reset", ingest_en, 0);
    expect_read("DEBUG_SELECT after core reset", 12'h200, 32'h0);
    expect_read("STAT_HEADERS after core reset", 12'h040, 0);

    // apb reset during a bank read: registers kept, the next access waits for the core to finish the old
    // one, whose answer is discarded
    apb_write(12'h200, 32'((3 % NUM_BANKS) << 16) | 32'h0209, 4'h7);
    apb_write(12'h100, 32'h0000_0021, 4'h3);
    debug_delay[3 % NUM_BANKS] = 300;
    held_answered = 0;
    fork
      apb_read(12'h218);
      begin
        repeat (5) @(posedge apb_clk);
        #0.1 apb_rst_n = 1'b0;
        access_abort = 1;
      end
    join
    access_abort = 0;
    repeat (2) @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b1;
    check("bank read held over the apb reset", held_answered, 0);
    expect_read("first access after apb reset", 12'h100, 32'h021);
    check("first access after apb reset waits for the held bank read", held_answered, 1);
    expect_read("DEBUG_SELECT kept over apb reset", 12'h200, 32'((3 % NUM_BANKS) << 16) | 32'h0209);
    debug_delay[3 % NUM_BANKS] = 5;
    expect_read("debug read after apb reset", 12'h21C, debug_word(3 % NUM_BANKS, 11'h209)[127:96]);

    // a held access that outlasts the timeout ends the first access after the apb reset with an error
    debug_delay[3 % NUM_BANKS] = 9000;
    held_answered = 0;
    fork
      apb_read(12'h214);
      begin
        repeat (5) @(posedge apb_clk);
        #0.1 apb_rst_n = 1'b0;
        access_abort = 1;
      end
    join
    access_abort = 0;
    repeat (2) @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b1;
    apb_read(12'h100);
    check("access after apb reset behind a held read error", read_error, 1);
    if (wait_cycles < 1024 || wait_cycles > 1026 || held_answered) begin
      $display("ERROR access after apb reset behind a held read ended after %0d apb cycles, held read answered %0d",
               wait_cycles, held_answered);
      errors++;
    end else begin
      $display("ok    access after apb reset behind a held read ended after %0d apb cycles", wait_cycles);
    end
    while (!held_answered) @(posedge core_clk);
    repeat (8) @(posedge apb_clk);
    debug_delay[3 % NUM_BANKS] = 5;
    expect_read("access after the held read's late answer", 12'h100, 32'h021);

    if (errors == 0) begin
      $display("PASS tb_apb");
    end else begin
      $fatal(1, "FAIL tb_apb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_apb: timeout");
  end

endmodule
