`timescale 1ns / 1ps

module tb_core_path;
  import tmu_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  logic                                       header_available;
  logic                                       header_read;
  logic [HEADER_BITS-1:0]                     header_data;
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
  logic                                       dma_write;
  logic [DMA_COMMAND_BITS-1:0]                dma_data;
  logic                                       dma_full;
  logic                                       stat_headers;
  logic                                       stat_inserts;
  logic                                       stat_matches;
  logic                                       stat_hdr_dropped;
  logic                                       ring_consumed_valid;
  logic [RING_BITS-1:0]                       ring_consumed_ring;

  tmu_dispatch u_dispatch (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .header_available (header_available),
    .header_read      (header_read),
    .header_data      (header_data),
    .insert_valid     (1'b0),
    .insert_ready     (),
    .insert_data      ('0),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_first        (req_first),
    .req_bucket       (req_bucket),
    .req_data         (req_data),
    .stat_headers     (stat_headers),
    .stat_inserts     (stat_inserts)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    tb_bank_model u_bank (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .blocked    (1'b0),
      .req_valid  (req_valid[b]),
      .req_ready  (req_ready[b]),
      .req_op     (req_op[b]),
      .req_first  (req_first[b]),
      .req_bucket (req_bucket[b]),
      .req_data   (req_data[b]),
      .rsp_valid  (rsp_valid[b]),
      .rsp_ready  (rsp_ready[b]),
      .rsp_kind   (rsp_kind[b]),
      .rsp_first  (rsp_first[b]),
      .rsp_ring   (rsp_ring[b]),
      .rsp_data   (rsp_data[b])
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
    .stat_matches        (stat_matches),
    .stat_hdr_dropped    (stat_hdr_dropped),
    .ring_consumed_valid (ring_consumed_valid),
    .ring_consumed_ring  (ring_consumed_ring)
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

  // header fifo model
  logic [HEADER_BITS-1:0] header_source [$];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_available <= 1'b0;
    end else begin
      if (header_read) begin
        read_cycle[int'(header_slot(header_source[0]))] = cycle;
        header_data <= header_source.pop_front();
      end
      header_available <= header_source.size() > 0;
    end
  end

  // latency by packet slot
  longint latency [int];
  int     written;
  int     issued;
  int     both_on_one_edge;
  bit     flagged_slot [int];
  int     flagged_count;
  logic [NUM_BANKS-1:0] rsp_valid_last;

  always_ff @(posedge core_clk) begin
    int slot;
    if (!rst_n) begin
      rsp_valid_last <= '0;
    end else begin
      rsp_valid_last <= rsp_valid;
      if (rsp_valid[0] && rsp_valid[1] && !rsp_valid_last[0] && !rsp_valid_last[1]
          && (rsp_first[0] != rsp_first[1])) begin
        both_on_one_edge++;
      end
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
      if (dma_write && dma_full) begin
        fail("dma_write while dma_full");
      end
      if (dma_write) begin
        slot = int'(dma_data[23:10]);
        if (!read_cycle.exists(slot)) begin
          fail($sformatf("command for slot %0d that was never read", slot));
        end else begin
          latency[slot] = cycle - read_cycle[slot];
          if (flagged_slot.exists(slot)) begin
            flagged_count++;
            if (latency[slot] != 8) begin
              fail($sformatf("flagged command for slot %0d written after %0d cycles", slot, latency[slot]));
            end
            flagged_slot.delete(slot);
          end
          read_cycle.delete(slot);
          written++;
        end
      end
    end
  end

  function automatic int bank_of_key(input logic [KEY_BITS-1:0] key);
    return int'(hash_bank(key_hash(key)));
  endfunction

  int next_slot;

  task automatic send_header(input int bank, output int slot);
    logic [KEY_BITS-1:0] key;
    if (bank >= NUM_BANKS) begin
      $fatal(1, "no bank %0d", bank);
    end
    do begin
      key = {$urandom(), $urandom()};
    end while (bank >= 0 && bank_of_key(key) != bank);
    slot = next_slot;
    next_slot = (next_slot + 1) % 16384;
    header_source.push_back({key, 16'($urandom()), 6'd0, 14'(slot)});
    issued++;
  endtask

  task automatic drain(input int limit);
    repeat (limit) begin
      @(negedge core_clk);
      if (written == issued) begin
        return;
      end
    end
    fail($sformatf("%0d of %0d commands written after the wait limit", written, issued));
  endtask

  int slot_one;
  int slot_two;
  int slot_three;

  initial begin
    dma_full = 1'b0;
    written = 0;
    issued = 0;
    flagged_count = 0;
    both_on_one_edge = 0;
    next_slot = 0;
    if ($test$plusargs("fault_priority")) begin
      force u_collect.flagged_any = 1'b0;
    end
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // idle first-entry hit
    send_header(0, slot_one);
    drain(50);
    $display("idle hit: header read to dma write %0d cycles", latency[slot_one]);
    if (latency[slot_one] != 8) begin
      fail("idle first-entry hit latency is not 8");
    end

    // two headers to bank 0, one to bank 1, second and third answered on one edge
    send_header(0, slot_one);
    send_header(0, slot_two);
    send_header(1, slot_three);
    drain(50);
    $display("meeting responses: h1 %0d, h2 %0d, h3 %0d cycles, flagged and unflagged on one edge %0d times",
             latency[slot_one], latency[slot_two], latency[slot_three], both_on_one_edge);
    if (both_on_one_edge != 1) begin
      fail("the responses of h2 and h3 did not meet on one edge");
    end
    if (latency[slot_one] != 8 || latency[slot_three] != 8) begin
      fail("flagged responses of h1 and h3 not written within 8 cycles");
    end

    // full dma fifo holds every command
    dma_full = 1'b1;
    for (int index = 0; index < 8; index++) begin
      send_header(-1, slot_one);
    end
    repeat (40) @(negedge core_clk);
    if (written != issued - 8) begin
      fail("commands written while the dma fifo was full");
    end
    dma_full = 1'b0;
    drain(100);
    $display("dma fifo full: 8 commands held for 40 cycles, all written after release");

    // random headers at full rate with short full periods
    flagged_count = 0;
    for (int index = 0; index < 3000; index++) begin
      send_header(-1, slot_one);
    end
    fork
      begin
        repeat (3500) begin
          @(negedge core_clk);
          dma_full = ($urandom_range(99) < 3);
        end
        dma_full = 1'b0;
      end
    join
    drain(2000);
    $display("random: %0d commands written, %0d flagged, every flagged one in 8 cycles", written, flagged_count);

    if (errors == 0) begin
      $display("PASS tb_core_path");
    end else begin
      $display("FAIL tb_core_path: %0d errors", errors);
      $fatal(1, "tb_core_path failed");
    end
    $finish;
  end

endmodule
