`timescale 1ns/1ps

module tb_reset_xcheck;

  import tmu_pkg::*;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime PKT_HALF = 0.5;
  localparam realtime PKT_OFFSET = 0.37;
  localparam realtime APB_HALF = 5.0;
  localparam realtime APB_OFFSET = 3.1;
  localparam int RESET_APB_CYCLES = 16;
  localparam int SETTLE_EDGES = 10;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int WAIT_LIMIT = 400;
  localparam int APB_WAIT_LIMIT = 1100;
  localparam int REPORT_LIMIT = 4;

  // clocks
  logic core_clk = 1'b0;
  logic hif_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  int core_edges = 0;
  int hif_edges = 0;
  int pkt_edges = 0;
  int apb_edges = 0;

  // hif_clk is made in the core clock process so that both rise in one time step
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      hif_clk = !hif_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(PKT_OFFSET);
    forever begin
      pkt_clk = 1'b1;
      #(PKT_HALF);
      pkt_clk = 1'b0;
      #(PKT_HALF);
    end
  end

  initial begin
    #(APB_OFFSET);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF);
      apb_clk = 1'b0;
      #(APB_HALF);
    end
  end

  // every input held at a known value
  logic                          rst_core_n = 1'b0;
  logic                          rst_hif_n = 1'b0;
  logic                          rst_pkt_n = 1'b0;
  logic                          rst_apb_n = 1'b0;
  logic                          test_mode = 1'b0;
  logic                          scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in = '0;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic                          hif_post_valid = 1'b0;
  logic                          hif_post_ready;
  logic [POSTING_BITS-1:0]       hif_post_data = '0;
  logic [RING_BITS-1:0]          hif_post_ring = '0;
  logic [SEQUENCE_BITS-1:0]      hif_post_seq = '0;
  logic                          hif_cnt_req_valid = 1'b0;
  logic                          hif_cnt_req_ready;
  logic [COUNTER_INDEX_BITS-1:0] hif_cnt_req_index = '0;
  logic                          hif_cnt_rsp_valid;
  logic [COUNTER_BITS-1:0]       hif_cnt_rsp_data;
  logic [PASSTHRU_BITS-1:0]      pt_in_data = '0;
  logic [PASSTHRU_BITS-1:0]      pt_out_data;
  logic                          hdr_valid = 1'b0;
  logic                          hdr_ready;
  logic [HEADER_BITS-1:0]        hdr_data = '0;
  logic                          dma_cmd_valid;
  logic                          dma_cmd_ready = 1'b1;
  logic [DMA_COMMAND_BITS-1:0]   dma_cmd_data;
  logic                          dma_tok_valid = 1'b0;
  logic                          dma_tok_ready;
  logic [COUNTER_INDEX_BITS-1:0] dma_tok_index = '0;
  logic                          apb_psel = 1'b0;
  logic                          apb_penable = 1'b0;
  logic                          apb_pwrite = 1'b0;
  logic [11:0]                   apb_paddr = '0;
  logic [31:0]                   apb_pwdata = '0;
  logic [3:0]                    apb_pstrb = '0;
  logic [2:0]                    apb_pprot = '0;
  logic                          apb_pready;
  logic [31:0]                   apb_prdata;
  logic                          apb_pslverr;

  tmu_top dut (.*);

  // signals under check
  typedef enum int {
    HIF_POST_READY,
    HIF_CNT_REQ_READY,
    HIF_CNT_RSP_VALID,
    HIF_CNT_RSP_DATA,
    HDR_READY,
    DMA_CMD_VALID,
    DMA_CMD_DATA,
    DMA_TOK_READY,
    PT_OUT_DATA,
    APB_PREADY,
    APB_PSLVERR,
    APB_PRDATA,
    SCAN_OUT,
    CORE_RESET,
    HIF_RESET,
    PKT_RESET,
    APB_RESET,
    ROB_RESET,
    BANK_INIT_DONE,
    COUNTERS_READY,
    INGEST_ENABLE,
    HEADER_AVAILABLE,
    INSERT_VALID,
    REQUEST_VALID,
    REQUEST_READY,
    RESPONSE_VALID,
    DMA_WRITE,
    DMA_FULL,
    TOKEN_VALID,
    ACCESS_REQUEST,
    ACCESS_ACK,
    SIGNALS
  } signal_t;

  string names [SIGNALS] = '{
    "hif_post_ready", "hif_cnt_req_ready", "hif_cnt_rsp_valid", "hif_cnt_rsp_data", "hdr_ready",
    "dma_cmd_valid", "dma_cmd_data", "dma_tok_ready", "pt_out_data", "apb_pready", "apb_pslverr",
    "apb_prdata", "scan_out", "core_rst_n", "hif_rst_n", "pkt_rst_n", "apb_rst_n", "rob_rst_n",
    "bank_init_done", "counters_ready", "ingest_en", "header_available", "insert_valid", "req_valid",
    "req_ready", "rsp_valid", "dma_write", "dma_full", "token_valid", "access_req", "access_ack"
  };

  realtime last_unknown [SIGNALS];
  int last_unknown_edge [SIGNALS];
  int unknown_after [SIGNALS];
  int samples [SIGNALS];
  int failures = 0;
  bit released = 0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      last_unknown[index] = -1.0;
      last_unknown_edge[index] = 0;
      unknown_after[index] = 0;
      samples[index] = 0;
    end
  end

  // an unknown value is allowed only in the first edges of the own clock with the resets held
  task automatic sample(input signal_t index, input logic value, input int edge_number);
    samples[index]++;
    if (value !== 1'bx) begin
      return;
    end
    last_unknown[index] = $realtime;
    last_unknown_edge[index] = edge_number;
    if (edge_number <= SETTLE_EDGES) begin
      return;
    end
    unknown_after[index]++;
    if (unknown_after[index] <= REPORT_LIMIT) begin
      $display("FAIL unknown %s at %0.3f ns (edge %0d of its clock, %s)", names[index], $realtime,
               edge_number, released ? "after reset" : "resets held");
    end
  endtask

  function automatic logic known(input logic value);
    return (value === 1'bx || value === 1'bz) ? 1'bx : 1'b0;
  endfunction

  // a data bus counts only while its valid is not low
  function automatic logic qualified(input logic valid, input logic data_parity);
    return (valid === 1'b0) ? 1'b0 : known(data_parity);
  endfunction

  always @(posedge hif_clk) begin
    hif_edges++;
    sample(HIF_POST_READY, known(hif_post_ready), hif_edges);
    sample(HIF_CNT_REQ_READY, known(hif_cnt_req_ready), hif_edges);
    sample(HIF_CNT_RSP_VALID, known(hif_cnt_rsp_valid), hif_edges);
    sample(HIF_CNT_RSP_DATA, qualified(hif_cnt_rsp_valid, ^hif_cnt_rsp_data), hif_edges);
    sample(HIF_RESET, known(dut.hif_rst_n), hif_edges);
  end

  always @(posedge pkt_clk) begin
    pkt_edges++;
    sample(HDR_READY, known(hdr_ready), pkt_edges);
    sample(DMA_CMD_VALID, known(dma_cmd_valid), pkt_edges);
    sample(DMA_CMD_DATA, qualified(dma_cmd_valid, ^dma_cmd_data), pkt_edges);
    sample(DMA_TOK_READY, known(dma_tok_ready), pkt_edges);
    sample(PT_OUT_DATA, known(^pt_out_data), pkt_edges);
    sample(PKT_RESET, known(dut.pkt_rst_n), pkt_edges);
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    sample(APB_PREADY, known(apb_pready), apb_edges);
    sample(APB_PSLVERR, known(apb_pslverr), apb_edges);
    sample(APB_PRDATA, qualified(apb_psel && apb_penable && apb_pready && !apb_pwrite, ^apb_prdata), apb_edges);
    sample(APB_RESET, known(dut.apb_rst_n), apb_edges);
    sample(ACCESS_REQUEST, known(dut.access_req), apb_edges);
  end

  always @(posedge core_clk) begin
    core_edges++;
    sample(SCAN_OUT, known(^scan_out), core_edges);
    sample(CORE_RESET, known(dut.core_rst_n), core_edges);
    sample(ROB_RESET, known(dut.rob_rst_n), core_edges);
    sample(BANK_INIT_DONE, known(^dut.bank_init_done), core_edges);
    sample(COUNTERS_READY, known(dut.counters_ready), core_edges);
    sample(INGEST_ENABLE, known(dut.ingest_en), core_edges);
    sample(HEADER_AVAILABLE, known(dut.header_available), core_edges);
    sample(INSERT_VALID, known(dut.insert_valid), core_edges);
    sample(REQUEST_VALID, known(^dut.req_valid), core_edges);
    sample(REQUEST_READY, known(^dut.req_ready), core_edges);
    sample(RESPONSE_VALID, known(^dut.rsp_valid), core_edges);
    sample(DMA_WRITE, known(dut.dma_write), core_edges);
    sample(DMA_FULL, known(dut.dma_full), core_edges);
    sample(TOKEN_VALID, known(dut.token_valid), core_edges);
    sample(ACCESS_ACK, known(dut.access_ack), core_edges);
  end

  // macro accesses
  localparam int MACROS = 3 * NUM_BANKS + 7;

  string macro_names [MACROS];
  int reads [MACROS];
  int unknown_word_reads [MACROS];
  realtime first_unknown_word_read [MACROS];
  int unknown_reads [MACROS];
  realtime last_unknown_read [MACROS];
  int writes [MACROS];
  int unknown_writes [MACROS];
  realtime last_unknown_write [MACROS];
  bit start_known [MACROS];

  task automatic watch_read(input int index, input logic enable, input logic address_parity,
                            input logic word_parity);
    if (enable === 1'b0) begin
      return;
    end
    if (enable !== 1'b1 || address_parity === 1'bx) begin
      unknown_reads[index]++;
      last_unknown_read[index] = $realtime;
      return;
    end
    reads[index]++;
    if (word_parity === 1'bx) begin
      if (unknown_word_reads[index] == 0) begin
        first_unknown_word_read[index] = $realtime;
      end
      unknown_word_reads[index]++;
    end
  endtask

  task automatic watch_write(input int index, input logic enable, input logic address_parity);
    if (enable === 1'b0) begin
      return;
    end
    if (enable !== 1'b1 || address_parity === 1'bx) begin
      unknown_writes[index]++;
      last_unknown_write[index] = $realtime;
      return;
    end
    writes[index]++;
  endtask

  // a write cycle also reads the old word, which the design never uses
  `define WATCH_SRAM(INDEX, NAME, PATH) \
    initial macro_names[INDEX] = NAME; \
    initial #0.001 start_known[INDEX] = (^PATH.memory[0] !== 1'bx) || (^PATH.memory[255] !== 1'bx); \
    always @(posedge PATH.clk) begin \
      watch_read(INDEX, PATH.ce_in && !PATH.we_in, ^PATH.addr_in, ^PATH.memory[PATH.addr_in]); \
      watch_write(INDEX, PATH.ce_in && PATH.we_in, ^PATH.addr_in); \
    end

  `define WATCH_REGFILE(INDEX, NAME, PATH, LAST) \
    initial macro_names[INDEX] = NAME; \
    initial #0.001 start_known[INDEX] = (^PATH.memory[0] !== 1'bx) || (^PATH.memory[LAST] !== 1'bx); \
    always @(posedge PATH.rclk) begin \
      watch_read(INDEX, PATH.ren_in, ^PATH.raddr_in, ^PATH.memory[PATH.raddr_in]); \
    end \
    always @(posedge PATH.wclk) begin \
      watch_write(INDEX, PATH.wen_in, ^PATH.waddr_in); \
    end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_watch
    `WATCH_SRAM(3 * bank, $sformatf("bank %0d bucket ram", bank), dut.g_bank[bank].u_bank.u_bucket_ram.u_macro)
    `WATCH_SRAM(3 * bank + 1, $sformatf("bank %0d posted ram", bank), dut.g_bank[bank].u_bank.g_store[0].u_list_ram.u_macro)
    `WATCH_SRAM(3 * bank + 2, $sformatf("bank %0d unexpected ram", bank), dut.g_bank[bank].u_bank.g_store[1].u_list_ram.u_macro)
  end

  `WATCH_SRAM(3 * NUM_BANKS, "counter ram", dut.u_counters.u_ram.u_macro)
  `WATCH_REGFILE(3 * NUM_BANKS + 1, "reorder buffer low", dut.u_ingest.u_low.u_macro, 63)
  `WATCH_REGFILE(3 * NUM_BANKS + 2, "reorder buffer high", dut.u_ingest.u_high.u_macro, 63)
  `WATCH_REGFILE(3 * NUM_BANKS + 3, "header fifo low", dut.u_hdr_fifo.u_low.u_macro, 31)
  `WATCH_REGFILE(3 * NUM_BANKS + 4, "header fifo high", dut.u_hdr_fifo.u_high.u_macro, 31)
  `WATCH_REGFILE(3 * NUM_BANKS + 5, "dma fifo low", dut.u_dma_fifo.u_low.u_macro, 31)
  `WATCH_REGFILE(3 * NUM_BANKS + 6, "dma fifo high", dut.u_dma_fifo.u_high.u_macro, 31)

  // start state
  initial begin
    #0.002;
    if (dut.u_clock_reset.u_core_reset_sync.data_out !== 1'bx || dut.u_clock_reset.u_hif_reset_sync.data_out !== 1'bx
        || dut.u_clock_reset.u_pkt_reset_sync.data_out !== 1'bx || dut.u_clock_reset.u_apb_reset_sync.data_out !== 1'bx
        || dut.g_bank[0].u_bank.init_done !== 1'bx) begin
      $display("FAIL start state: flops were initialized by the simulator");
      failures++;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (start_known[index]) begin
        $display("FAIL start state: %s holds known contents", macro_names[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("INFO start state: flops and the contents of %0d macros unknown", MACROS);
    end
  end

  // traffic
  task automatic fail(input string message);
    $display("FAIL traffic: %s", message);
    failures++;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    apb_pstrb <= write ? 4'b1111 : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (waited >= APB_WAIT_LIMIT) begin
      fail($sformatf("APB access to 0x%03h never ended", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of 0x%03h ended with pslverr %b", address, error));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of 0x%03h ended with pslverr %b", address, error));
    end
  endtask

  task automatic counter_read(input logic [COUNTER_INDEX_BITS-1:0] index, output logic [COUNTER_BITS-1:0] data);
    int waited = 0;
    @(posedge hif_clk);
    hif_cnt_req_valid <= 1'b1;
    hif_cnt_req_index <= index;
    do begin
      @(posedge hif_clk);
      waited++;
    end while (hif_cnt_req_ready !== 1'b1 && waited < WAIT_LIMIT);
    hif_cnt_req_valid <= 1'b0;
    waited = 0;
    while (hif_cnt_rsp_valid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge hif_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("counter read of %0d never answered", index));
    end
    data = hif_cnt_rsp_data;
  endtask

  // two matching pairs per bank, the header first in one and the posting first in the other
  localparam int PAIRS = 2 * NUM_BANKS;
  localparam logic [KEY_BITS-1:0] FIRST_KEY = 56'h00_1234_5678_9A00;
  localparam logic [ADDRESS_BITS-1:0] BUFFER_ADDRESS = 40'h12_3456_7800;
  localparam logic [LENGTH_BITS-1:0] POSTED_LENGTH = 16'h0080;
  localparam logic [LENGTH_BITS-1:0] HEADER_LENGTH = 16'h0040;
  localparam logic [SLOT_BITS-1:0] FIRST_SLOT = 20'h00120;
  localparam logic [COUNTER_INDEX_BITS-1:0] FIRST_COUNTER = 10'd5;

  logic [KEY_BITS-1:0] keys [NUM_BANKS];
  logic [DMA_COMMAND_BITS-1:0] commands [$];

  function automatic logic [HEADER_BITS-1:0] pair_header(input int pair);
    return {keys[pair % NUM_BANKS], HEADER_LENGTH, FIRST_SLOT + SLOT_BITS'(pair)};
  endfunction

  function automatic logic [POSTING_BITS-1:0] pair_posting(input int pair);
    return {keys[pair % NUM_BANKS], BUFFER_ADDRESS + ADDRESS_BITS'(pair * 'h1000), POSTED_LENGTH,
            FIRST_COUNTER + COUNTER_INDEX_BITS'(pair), 6'b000000};
  endfunction

  function automatic logic [DMA_COMMAND_BITS-1:0] pair_command(input int pair);
    return {BUFFER_ADDRESS + ADDRESS_BITS'(pair * 'h1000), HEADER_LENGTH,
            DMA_SLOT_BITS'(FIRST_SLOT + SLOT_BITS'(pair)), FIRST_COUNTER + COUNTER_INDEX_BITS'(pair)};
  endfunction

  always @(posedge pkt_clk) begin
    if (dma_cmd_valid === 1'b1 && dma_cmd_ready === 1'b1) begin
      commands.push_back(dma_cmd_data);
    end
  end

  task automatic send_header(input logic [HEADER_BITS-1:0] header);
    int waited = 0;
    @(posedge pkt_clk);
    hdr_valid <= 1'b1;
    hdr_data <= header;
    do begin
      @(posedge pkt_clk);
      waited++;
    end while (hdr_ready !== 1'b1 && waited < WAIT_LIMIT);
    hdr_valid <= 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail("header never accepted");
    end
  endtask

  task automatic send_posting(input logic [POSTING_BITS-1:0] posting, input logic [SEQUENCE_BITS-1:0] sequence_number);
    int waited = 0;
    @(posedge hif_clk);
    hif_post_valid <= 1'b1;
    hif_post_data <= posting;
    hif_post_ring <= 4'd3;
    hif_post_seq <= sequence_number;
    do begin
      @(posedge hif_clk);
      waited++;
    end while (hif_post_ready !== 1'b1 && waited < WAIT_LIMIT);
    hif_post_valid <= 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail("posting never accepted");
    end
  endtask

  task automatic send_token(input logic [COUNTER_INDEX_BITS-1:0] index);
    int waited = 0;
    @(posedge pkt_clk);
    dma_tok_valid <= 1'b1;
    dma_tok_index <= index;
    do begin
      @(posedge pkt_clk);
      waited++;
    end while (dma_tok_ready !== 1'b1 && waited < WAIT_LIMIT);
    dma_tok_valid <= 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail("token never accepted");
    end
  endtask

  task automatic traffic;
    logic [31:0] data;
    logic [COUNTER_BITS-1:0] count;
    logic [KEY_BITS-1:0] key;
    bit found;
    int waited;

    // registers after reset
    apb_read(12'h000, data);
    if (data !== (32'h544D_0000 | NUM_BANKS)) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    waited = 0;
    do begin
      apb_read(12'h008, data);
      waited++;
    end while (data[0] !== 1'b1 && waited < 64);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h, init_done never set", data));
    end
    counter_read(FIRST_COUNTER, count);
    if (count !== '0) begin
      fail($sformatf("counter %0d reads 0x%08h after reset", FIRST_COUNTER, count));
    end
    apb_write(12'h004, 32'h1);
    if (failures != 0) begin
      return;
    end

    // a key for each bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      key = FIRST_KEY;
      while (hash_bank(key_hash(key)) != BANK_INDEX_BITS'(bank)) begin
        key++;
      end
      keys[bank] = key;
    end

    // headers first in the first round, postings first in the second
    for (int pair = 0; pair < NUM_BANKS; pair++) begin
      send_header(pair_header(pair));
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      send_posting(pair_posting(pair), SEQUENCE_BITS'(pair));
    end
    for (int pair = NUM_BANKS; pair < PAIRS; pair++) begin
      send_header(pair_header(pair));
    end
    if (failures != 0) begin
      return;
    end

    // the DMA commands in any order, then their tokens
    waited = 0;
    while (commands.size() < PAIRS && waited < WAIT_LIMIT) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (commands.size() != PAIRS) begin
      fail($sformatf("%0d DMA commands for %0d matches", commands.size(), PAIRS));
      return;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      found = 0;
      foreach (commands[index]) begin
        if (commands[index] === pair_command(pair)) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("no DMA command 0x%020h", pair_command(pair)));
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      send_token(FIRST_COUNTER + COUNTER_INDEX_BITS'(pair));
    end
    if (failures != 0) begin
      return;
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      waited = 0;
      do begin
        repeat (8) @(posedge hif_clk);
        counter_read(FIRST_COUNTER + COUNTER_INDEX_BITS'(pair), count);
        waited++;
      end while (count !== 32'd1 && waited < 16 && failures == 0);
      if (count !== 32'd1) begin
        fail($sformatf("counter %0d reads 0x%08h after one token", FIRST_COUNTER + pair, count));
      end
    end
    apb_read(12'h048, data);
    if (data !== PAIRS) begin
      fail($sformatf("STAT_MATCHES reads 0x%08h", data));
    end
  endtask

  // run
  int traffic_failures;

  initial begin
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #1.1;
    $display("INFO resets held for %0d core, %0d hif, %0d pkt and %0d apb edges", core_edges, hif_edges,
             pkt_edges, apb_edges);
    $display("INFO at release: hif_post_ready %b, hif_cnt_req_ready %b, hif_cnt_rsp_valid %b, hdr_ready %b,",
             hif_post_ready, hif_cnt_req_ready, hif_cnt_rsp_valid, hdr_ready,
             " dma_cmd_valid %b, dma_tok_ready %b, apb_pready %b, apb_pslverr %b", dma_cmd_valid, dma_tok_ready,
             apb_pready, apb_pslverr);
    rst_core_n = 1'b1;
    rst_hif_n = 1'b1;
    rst_pkt_n = 1'b1;
    rst_apb_n = 1'b1;
    released = 1;
    $display("INFO resets released at %0.3f ns", $realtime);

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    $display("INFO idle phase ended at %0.3f ns", $realtime);
    traffic_failures = failures;
    traffic();
    repeat (100) @(posedge core_clk);
    $display("INFO traffic phase ended at %0.3f ns with %0d failures", $realtime, failures - traffic_failures);

    // summary
    for (int index = 0; index < SIGNALS; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL %s never sampled", names[index]);
        failures++;
      end else if (last_unknown[index] >= 0.0) begin
        $display("INFO %-17s unknown until %0.3f ns (edge %0d of its clock), %0d unknown samples past edge %0d",
                 names[index], last_unknown[index], last_unknown_edge[index], unknown_after[index], SETTLE_EDGES);
      end else begin
        $display("INFO %-17s known at every sample", names[index]);
      end
      failures += unknown_after[index];
    end
    for (int index = 0; index < MACROS; index++) begin
      $display("INFO %-22s %6d reads, %0d of unknown words, %6d writes", macro_names[index], reads[index],
               unknown_word_reads[index], writes[index]);
      if (unknown_word_reads[index] != 0) begin
        $display("INFO %-22s first read of an unknown word at %0.3f ns", macro_names[index],
                 first_unknown_word_read[index]);
      end
      if (unknown_reads[index] != 0) begin
        $display("INFO %-22s %0d reads with an unknown enable or address, the last at %0.3f ns",
                 macro_names[index], unknown_reads[index], last_unknown_read[index]);
      end
      if (unknown_writes[index] != 0) begin
        $display("INFO %-22s %0d writes with an unknown enable or address, the last at %0.3f ns",
                 macro_names[index], unknown_writes[index], last_unknown_write[index]);
      end
    end
    if (failures == 0) begin
      $display("PASS reset_xcheck: %0d signals known at every sampled edge after %0d settling edges", SIGNALS,
               SETTLE_EDGES);
    end else begin
      $display("FAIL reset_xcheck: %0d failures", failures);
    end
    $finish;
  end

endmodule
