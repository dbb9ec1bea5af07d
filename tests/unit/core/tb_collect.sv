`timescale 1ns / 1ps

module tb_collect;
  import tmu_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;

  logic [NUM_BANKS-1:0]                       rsp_valid;
  logic [NUM_BANKS-1:0]                       rsp_ready;
  logic [NUM_BANKS-1:0]                       rsp_kind;
  logic [NUM_BANKS-1:0]                       rsp_first;
  logic [NUM_BANKS-1:0][RING_BITS-1:0]        rsp_ring;
  logic [NUM_BANKS-1:0][DMA_COMMAND_BITS-1:0] rsp_data;
  logic [NUM_BANKS-1:0]                       req_first_taken;
  logic                                       dma_write;
  logic [DMA_COMMAND_BITS-1:0]                dma_data;
  logic                                       dma_full;
  logic                                       stat_matches;
  logic                                       stat_hdr_dropped;
  logic                                       ring_consumed_valid;
  logic [RING_BITS-1:0]                       ring_consumed_ring;

  tmu_collect u_dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_kind            (rsp_kind),
    .rsp_first           (rsp_first),
    .rsp_ring            (rsp_ring),
    .rsp_data            (rsp_data),
    .req_first_taken     (req_first_taken),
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

  // response sources, one per bank
  typedef struct packed {
    logic                        kind;
    logic                        first;
    logic [RING_BITS-1:0]        ring;
    logic [DMA_COMMAND_BITS-1:0] data;
  } response_t;

  // queue arrays are sized to a power of two, since Verilator 5.046 mixes up the queues of a
  // three or five element array
  response_t source [8][$];
  logic      random_full;
  logic      fault_priority;

  // a flagged response is announced by its request and leaves six edges later if the output is free,
  // otherwise it leaves late behind the queued ones
  localparam int FLAGGED_EDGES = 6;

  response_t timed [8];
  int        timed_wait [8];
  logic      announce_pending [8];
  logic [NUM_BANKS-1:0] on_time;

  always_ff @(posedge core_clk) begin
    logic announced;
    if (!rst_n) begin
      rsp_valid <= '0;
      req_first_taken <= '0;
      on_time <= '0;
      for (int b = 0; b < 8; b++) begin
        timed_wait[b] = -1;
      end
    end else begin
      announced = 1'b0;
      req_first_taken <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (announce_pending[b] && !announced && timed_wait[b] < 0) begin
          announce_pending[b] = 1'b0;
          announced = 1'b1;
          req_first_taken[b] <= 1'b1;
          timed_wait[b] = FLAGGED_EDGES;
        end else if (timed_wait[b] > 0) begin
          timed_wait[b]--;
        end
      end
      on_time <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!rsp_valid[b] || rsp_ready[b]) begin
          rsp_valid[b] <= 1'b0;
          if (timed_wait[b] == 0) begin
            rsp_valid[b] <= 1'b1;
            {rsp_kind[b], rsp_first[b], rsp_ring[b], rsp_data[b]} <= timed[b];
            on_time[b] <= 1'b1;
            timed_wait[b] = -1;
          end else if (source[b].size() > 0) begin
            rsp_valid[b] <= 1'b1;
            {rsp_kind[b], rsp_first[b], rsp_ring[b], rsp_data[b]} <= source[b].pop_front();
          end
        end else if (timed_wait[b] == 0) begin
          source[b].push_back(timed[b]);
          timed_wait[b] = -1;
        end
      end
      if (random_full) begin
        dma_full <= ($urandom_range(99) < 30);
      end
    end
  end

  task automatic send_flagged(input int bank);
    while (announce_pending[bank] || timed_wait[bank] >= 0) begin
      @(negedge core_clk);
    end
    timed[bank] = make_response(1'b1);
    announce_pending[bank] = 1'b1;
  endtask

  // scoreboard
  response_t accepted [8][$];
  int  written_count;
  int  expected_count;
  int  match_count;
  int  reject_count;
  int  match_stat_count;
  int  reject_stat_count;
  int  ring_count [16];
  int  ring_stat_count [16];
  int  wait_writes [NUM_BANKS];
  int  write_bank_log [$];
  int  flagged_over_held;

  always_ff @(posedge core_clk) begin
    int found_bank;
    int found_index;
    if (!rst_n) begin
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rsp_valid[b] && rsp_ready[b]) begin
          accepted[b].push_back('{kind: rsp_kind[b], first: rsp_first[b], ring: rsp_ring[b], data: rsp_data[b]});
        end
      end

      if (dma_write && dma_full) begin
        fail("dma_write while dma_full");
      end

      // flagged and new, with room in the fifo
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rsp_valid[b] && rsp_first[b] && !dma_full && on_time[b]) begin
          if (!dma_write || dma_data != rsp_data[b]) begin
            fail($sformatf("flagged response of bank %0d not written at once", b));
          end else if (u_dut.held_valid[b]) begin
            flagged_over_held++;
          end
        end
      end

      if (dma_write) begin
        found_bank = -1;
        found_index = -1;
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int index = 0; index < accepted[b].size(); index++) begin
            if (found_bank < 0 && accepted[b][index].data == dma_data) begin
              found_bank = b;
              found_index = index;
            end
          end
        end
        if (found_bank < 0) begin
          fail($sformatf("written command %020h was never accepted", dma_data));
        end else begin
          // unflagged responses of one bank leave in order
          for (int index = 0; index < found_index; index++) begin
            if (!accepted[found_bank][index].first && !accepted[found_bank][found_index].first) begin
              fail($sformatf("bank %0d response written ahead of an older one", found_bank));
            end
          end
          if (accepted[found_bank][found_index].kind == RSP_MATCH) begin
            match_count++;
            ring_count[accepted[found_bank][found_index].ring]++;
          end else begin
            reject_count++;
          end
          if (!accepted[found_bank][found_index].first) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
              if (b != found_bank && wait_writes[b] >= 0) begin
                wait_writes[b]++;
                if (wait_writes[b] > NUM_BANKS - 1) begin
                  fail($sformatf("held response of bank %0d passed over %0d times", b, wait_writes[b]));
                end
              end
            end
          end
          wait_writes[found_bank] = -1;
          write_bank_log.push_back(found_bank);
          accepted[found_bank].delete(found_index);
          written_count++;
        end
      end

      // round robin watch, counts unflagged writes of other banks
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!u_dut.held_valid[b]) begin
          wait_writes[b] = -1;
        end else if (wait_writes[b] < 0 && !(dma_write && found_bank == b)) begin
          wait_writes[b] = 0;
        end
      end

      if (stat_matches) begin
        match_stat_count++;
      end
      if (stat_hdr_dropped) begin
        reject_stat_count++;
      end
      if (ring_consumed_valid) begin
        ring_stat_count[ring_consumed_ring]++;
      end
    end
  end

  function automatic response_t make_response(input logic first);
    response_t response;
    response.kind = ($urandom_range(9) == 0) ? RSP_NO_BUFFER : RSP_MATCH;
    response.first = first;
    response.ring = 4'($urandom());
    response.data = {$urandom(), $urandom(), 16'($urandom())};
    expected_count++;
    return response;
  endfunction

  task automatic drain(input int limit);
    repeat (limit) begin
      @(negedge core_clk);
      if (written_count == expected_count) begin
        return;
      end
    end
    fail($sformatf("%0d of %0d responses written after the wait limit", written_count, expected_count));
  endtask

  longint flagged_start;
  longint flagged_write;

  initial begin
    random_full = 1'b0;
    dma_full = 1'b0;
    written_count = 0;
    flagged_over_held = 0;
    expected_count = 0;
    match_count = 0;
    reject_count = 0;
    match_stat_count = 0;
    reject_stat_count = 0;
    for (int ring = 0; ring < 16; ring++) begin
      ring_count[ring] = 0;
      ring_stat_count[ring] = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      wait_writes[b] = -1;
    end
    for (int b = 0; b < 8; b++) begin
      announce_pending[b] = 1'b0;
    end
    fault_priority = $test$plusargs("fault_priority");
    if (fault_priority) begin
      force u_dut.flagged_any = 1'b0;
    end

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // held responses in every bank, then a flagged one while its own bank buffer is occupied
    for (int attempt = 0; attempt < 8 && flagged_over_held == 0; attempt++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int index = 0; index < 4; index++) begin
          source[b].push_back(make_response(1'b0));
        end
      end
      repeat (attempt + 2) @(negedge core_clk);
      send_flagged(1);
      drain(100);
    end
    if (flagged_over_held == 0) begin
      fail("no flagged response passed the response held for its own bank");
    end
    $display("held and flagged: %0d responses written, %0d flagged written over a held one", written_count,
             flagged_over_held);

    // fifo full holds every write, flagged ones included
    dma_full = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      source[b].push_back(make_response(1'b0));
      source[b].push_back(make_response(1'b0));
    end
    send_flagged(2);
    repeat (20) @(negedge core_clk);
    if (written_count != expected_count - 2 * NUM_BANKS - 1) begin
      fail("responses written while the dma fifo was full");
    end
    dma_full = 1'b0;
    drain(100);
    $display("dma fifo full: nothing written for 20 cycles, %0d written after release", 2 * NUM_BANKS + 1);

    // random load, flagged responses on time or late
    random_full = 1'b1;
    for (int step = 0; step < 4000; step++) begin
      int bank;
      bank = $urandom_range(NUM_BANKS - 1);
      if (source[bank].size() < 3) begin
        source[bank].push_back(make_response(1'b0));
      end
      bank = $urandom_range(NUM_BANKS - 1);
      if ($urandom_range(3) == 0 && !announce_pending[bank] && timed_wait[bank] < 0) begin
        send_flagged(bank);
      end
      @(negedge core_clk);
    end
    random_full = 1'b0;
    @(negedge core_clk);
    dma_full = 1'b0;
    drain(1000);
    repeat (3) @(negedge core_clk);

    if (match_stat_count != match_count || reject_stat_count != reject_count) begin
      fail($sformatf("statistics %0d matches %0d rejects, expected %0d and %0d", match_stat_count,
                     reject_stat_count, match_count, reject_count));
    end
    for (int ring = 0; ring < 16; ring++) begin
      if (ring_stat_count[ring] != ring_count[ring]) begin
        fail($sformatf("ring %0d consumed %0d, expected %0d", ring, ring_stat_count[ring], ring_count[ring]));
      end
    end
    $display("random: %0d responses written, %0d matches, %0d rejects", written_count, match_count, reject_count);

    if (errors == 0) begin
      $display("PASS tb_collect");
    end else begin
      $display("FAIL tb_collect: %0d errors", errors);
      $fatal(1, "tb_collect failed");
    end
    $finish;
  end

endmodule
