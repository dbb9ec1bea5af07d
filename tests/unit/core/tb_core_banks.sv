`timescale 1ns / 1ps

module tb_core_banks;
  import tmu_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  logic                                       header_available;
  logic                                       header_read;
  logic [HEADER_BITS-1:0]                     header_data;
  logic                                       insert_valid;
  logic                                       insert_ready;
  logic [POSTING_BITS-1:0]                    insert_data;
  logic [NUM_BANKS-1:0]                       req_valid;
  logic [NUM_BANKS-1:0]                       req_ready;
  logic [NUM_BANKS-1:0]                       req_op;
  logic [NUM_BANKS-1:0]                       req_first;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0]      req_bucket;
  logic [NUM_BANKS-1:0][POSTING_BITS-1:0]     req_data;
  logic [NUM_BANKS-1:0]                       rsp_valid;
  logic [NUM_BANKS-1:0]                       rsp_ready;
  logic [NUM_BANKS-1:0]                       rsp_kind;
  logic [NUM_BANKS-1:0]                       rsp_first;
  logic [NUM_BANKS-1:0][RING_BITS-1:0]        rsp_ring;
  logic [NUM_BANKS-1:0][DMA_COMMAND_BITS-1:0] rsp_data;
  logic [NUM_BANKS-1:0]                       init_done;
  logic                                       dma_write;
  logic [DMA_COMMAND_BITS-1:0]                dma_data;
  logic                                       dma_full;

  tmu_dispatch u_dispatch (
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
    .stat_headers     (),
    .stat_inserts     ()
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    tmu_bank u_bank (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .scan_in          (2'b00),
      .scan_out         (),
      .req_valid        (req_valid[b]),
      .req_ready        (req_ready[b]),
      .req_op           (req_op[b]),
      .req_first        (req_first[b]),
      .req_bucket       (req_bucket[b]),
      .req_data         (req_data[b]),
      .rsp_valid        (rsp_valid[b]),
      .rsp_ready        (rsp_ready[b]),
      .rsp_kind         (rsp_kind[b]),
      .rsp_first        (rsp_first[b]),
      .rsp_ring         (rsp_ring[b]),
      .rsp_data         (rsp_data[b]),
      .stat_hdr_queued  (),
      .stat_ins_queued  (),
      .stat_ins_dropped (),
      .init_done        (init_done[b]),
      .dbg_req_valid    (1'b0),
      .dbg_req_ready    (),
      .dbg_req_address  ('0),
      .dbg_rsp_valid    (),
      .dbg_rsp_data     ()
    );
  end

  tmu_collect u_collect (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_kind            (rsp_kind),
    .rsp_first           (rsp_first),
    .rsp_ring            (rsp_ring),
    .rsp_data            (rsp_data),
    .req_first_taken     (req_valid & req_ready & req_first),
    .dma_write           (dma_write),
    .dma_data            (dma_data),
    .dma_full            (dma_full),
    .stat_matches        (),
    .stat_hdr_dropped    (),
    .ring_consumed_valid (),
    .ring_consumed_ring  ()
  );

  longint cycle;
  int     errors;

  initial begin
    cycle = 0;
    errors = 0;
  end

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  longint read_cycle [int];
  longint first_request_cycle [8];
  int     first_request_slot [8];

  // header fifo and ingest models
  logic [HEADER_BITS-1:0]  header_source [$];
  logic [POSTING_BITS-1:0] insert_source [$];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_available <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      if (header_read) begin
        read_cycle[int'(header_slot(header_source[0]))] = cycle;
        header_data <= header_source.pop_front();
      end
      header_available <= header_source.size() > 0;
      if (!insert_valid || insert_ready) begin
        insert_valid <= 1'b0;
        if (insert_source.size() > 0) begin
          insert_valid <= 1'b1;
          insert_data <= insert_source.pop_front();
        end
      end
    end
  end

  // every key is used by exactly one posting and one header
  logic [POSTING_BITS-1:0] posting_of_slot [int];
  logic [LENGTH_BITS-1:0]  header_length_of_slot [int];
  bit                      flagged_slot [int];
  int                      written;
  int                      pairs;
  int                      flagged_count;
  int                      eight_count;

  always_ff @(posedge core_clk) begin
    int slot;
    logic [POSTING_BITS-1:0] posting;
    logic [DMA_COMMAND_BITS-1:0] command;
    if (rst_n) begin
      // on schedule, first in the cycle after the bank registers it five edges after the request
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (req_valid[b] && req_ready[b] && req_first[b] && req_op[b] == OP_HEADER) begin
          first_request_cycle[b] = cycle;
          first_request_slot[b] = int'(req_data[b][65:52]);
        end
        if (rsp_valid[b] && rsp_first[b] && !dma_full && cycle == first_request_cycle[b] + 6
            && int'(rsp_data[b][23:10]) == first_request_slot[b]) begin
          flagged_slot[int'(rsp_data[b][23:10])] = 1'b1;
        end
      end
      if (dma_write) begin
        slot = int'(dma_data[23:10]);
        if (!posting_of_slot.exists(slot)) begin
          fail($sformatf("command for unknown slot %0d", slot));
        end else begin
          posting = posting_of_slot[slot];
          command = dma_command(posting_address(posting),
                                (posting_length(posting) < header_length_of_slot[slot])
                                  ? posting_length(posting) : header_length_of_slot[slot],
                                SLOT_BITS'(slot), posting_counter(posting));
          if (dma_data != command) begin
            fail($sformatf("slot %0d command %020h, expected %020h", slot, dma_data, command));
          end
          if (flagged_slot.exists(slot)) begin
            flagged_count++;
            if (cycle - read_cycle[slot] == 8) begin
              eight_count++;
            end else if (read_cycle[slot] > 0) begin
              fail($sformatf("flagged header hit for slot %0d written %0d cycles after its read", slot,
                             cycle - read_cycle[slot]));
            end
            flagged_slot.delete(slot);
          end
          posting_of_slot.delete(slot);
          written++;
        end
      end
    end
  end

  int next_slot;

  task automatic make_pair(output logic [POSTING_BITS-1:0] posting, output logic [HEADER_BITS-1:0] header);
    logic [KEY_BITS-1:0] key;
    int slot;
    key = {$urandom(), $urandom()};
    slot = next_slot;
    next_slot++;
    posting = {key, 40'({$urandom(), $urandom()}), 16'($urandom()), 10'($urandom()), 4'($urandom()), 2'b00};
    header = {key, 16'($urandom()), 6'd0, 14'(slot)};
    posting_of_slot[slot] = posting;
    header_length_of_slot[slot] = header[35:20];
    pairs++;
  endtask

  task automatic drain(input int limit);
    repeat (limit) begin
      @(negedge core_clk);
      if (written == pairs) begin
        return;
      end
    end
    fail($sformatf("%0d of %0d commands written after the wait limit", written, pairs));
  endtask

  logic [POSTING_BITS-1:0] posting;
  logic [HEADER_BITS-1:0]  header;
  logic [HEADER_BITS-1:0]  headers [$];

  initial begin
    dma_full = 1'b0;
    written = 0;
    pairs = 0;
    next_slot = 1;
    flagged_count = 0;
    eight_count = 0;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    wait (&init_done);
    repeat (2) @(negedge core_clk);

    // idle first-entry hit through real banks
    make_pair(posting, header);
    insert_source.push_back(posting);
    repeat (20) @(negedge core_clk);
    header_source.push_back(header);
    drain(50);
    $display("idle hit: %0d flagged, %0d at 8 cycles", flagged_count, eight_count);
    if (eight_count != 1) begin
      fail("idle first-entry hit not written 8 cycles after its read");
    end

    // postings first, then their headers at full rate with short full periods
    for (int index = 0; index < 600; index++) begin
      make_pair(posting, header);
      insert_source.push_back(posting);
      headers.push_back(header);
    end
    headers.shuffle();
    repeat (1500) @(negedge core_clk);
    foreach (headers[index]) begin
      header_source.push_back(headers[index]);
    end
    headers.delete();
    repeat (1200) begin
      @(negedge core_clk);
      dma_full = ($urandom_range(99) < 3);
    end
    dma_full = 1'b0;
    drain(2000);

    // pairs in random order, both directions of matching
    for (int index = 0; index < 400; index++) begin
      make_pair(posting, header);
      if ($urandom_range(1)) begin
        insert_source.push_back(posting);
        header_source.push_back(header);
      end else begin
        header_source.push_back(header);
        insert_source.push_back(posting);
      end
    end
    drain(5000);
    $display("loaded: %0d commands checked, %0d flagged, %0d of them at 8 cycles", written, flagged_count, eight_count);

    if (errors == 0) begin
      $display("PASS tb_core_banks");
    end else begin
      $display("FAIL tb_core_banks: %0d errors", errors);
      $fatal(1, "tb_core_banks failed");
    end
    $finish;
  end

endmodule
