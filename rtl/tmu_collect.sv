module tmu_collect
  import tmu_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [NUM_BANKS-1:0]                        rsp_valid,
  output logic [NUM_BANKS-1:0]                        rsp_ready,
  input  logic [NUM_BANKS-1:0]                        rsp_kind,
  input  logic [NUM_BANKS-1:0]                        rsp_first,
  input  logic [NUM_BANKS-1:0][RING_BITS-1:0]         rsp_ring,
  input  logic [NUM_BANKS-1:0][DMA_COMMAND_BITS-1:0]  rsp_data,
  input  logic [NUM_BANKS-1:0]                        req_first_taken,

  output logic                                        dma_write,
  output logic [DMA_COMMAND_BITS-1:0]                 dma_data,
  input  logic                                        dma_full,

  output logic                                        stat_matches,
  output logic                                        stat_hdr_dropped,
  output logic                                        ring_consumed_valid,
  output logic [RING_BITS-1:0]                        ring_consumed_ring
);

  typedef struct packed {
    logic                        kind;
    logic [RING_BITS-1:0]        ring;
    logic [DMA_COMMAND_BITS-1:0] data;
  } response_t;

  response_t            incoming [NUM_BANKS];
  logic [NUM_BANKS-1:0] held_valid;
  response_t [NUM_BANKS-1:0] held;
  logic [NUM_BANKS-1:0] hold;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      incoming[b].kind = rsp_kind[b];
      incoming[b].ring = rsp_ring[b];
      incoming[b].data = rsp_data[b];
    end
  end

  // first-entry schedule, a hit is registered by its bank five edges after the request
  localparam int HIT_EDGES = 5;

  logic [HIT_EDGES:0][NUM_BANKS-1:0] schedule;
  logic [NUM_BANKS-1:0]              due;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      schedule <= '0;
    end else begin
      schedule <= {schedule[HIT_EDGES-1:0], req_first_taken};
    end
  end

  assign due = schedule[HIT_EDGES];

  // flagged response, written straight through
  logic [NUM_BANKS-1:0]       flagged;
  logic                       flagged_any;
  logic [BANK_INDEX_BITS-1:0] flagged_bank;

  // a late flagged response is treated as any other, so that two flagged responses never meet,
  // and a response refused in its own slot may not take the slot of a later request
  logic [NUM_BANKS-1:0] refused;

  assign flagged = rsp_valid & rsp_first & due & ~refused & {NUM_BANKS{!dma_full}};
  assign flagged_any = |flagged;

  always_comb begin
    flagged_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (flagged[b]) begin
        flagged_bank = BANK_INDEX_BITS'(b);
      end
    end
  end

  // round robin over held responses
  logic [BANK_INDEX_BITS-1:0] last_served;
  logic                       held_pick_any;
  logic [BANK_INDEX_BITS-1:0] held_pick;
  logic [NUM_BANKS-1:0]       held_served;

  always_comb begin
    logic [BANK_INDEX_BITS:0] candidate;
    held_pick_any = 1'b0;
    held_pick = '0;
    for (int step = NUM_BANKS; step >= 1; step--) begin
      candidate = {1'b0, last_served} + (BANK_INDEX_BITS + 1)'(step);
      if (candidate >= (BANK_INDEX_BITS + 1)'(NUM_BANKS)) begin
        candidate = candidate - (BANK_INDEX_BITS + 1)'(NUM_BANKS);
      end
      if (held_valid[candidate[BANK_INDEX_BITS-1:0]]) begin
        held_pick_any = 1'b1;
        held_pick = candidate[BANK_INDEX_BITS-1:0];
      end
    end
  end

  always_comb begin
    held_served = '0;
    if (!dma_full && !flagged_any && held_pick_any) begin
      held_served[held_pick] = 1'b1;
    end
  end

  // write to the dma fifo
  response_t written;

  always_comb begin
    if (flagged_any) begin
      written = incoming[flagged_bank];
    end else begin
      written = held[held_pick];
    end
  end

  assign dma_write = flagged_any || (!dma_full && held_pick_any);
  assign dma_data = written.data;

  // a flagged response is taken even when its bank's buffer is occupied
  assign rsp_ready = ~held_valid | flagged;

  // per-bank buffers
  logic [NUM_BANKS-1:0] accepted;

  assign accepted = rsp_valid & rsp_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      last_served <= '0;
      refused <= '0;
    end else begin
      refused <= rsp_valid & ~rsp_ready;
      held_valid <= (held_valid & ~held_served) | hold;
      if (|held_served) begin
        last_served <= held_pick;
      end
    end
  end

  assign hold = accepted & ~flagged;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_buffer
    logic      buffer_clk;
    response_t value;

    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hold[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      value <= incoming[b];
    end

    assign held[b] = value;
  end

  // statistics
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_matches <= 1'b0;
      stat_hdr_dropped <= 1'b0;
      ring_consumed_valid <= 1'b0;
      ring_consumed_ring <= '0;
    end else begin
      stat_matches <= dma_write && (written.kind == RSP_MATCH);
      stat_hdr_dropped <= dma_write && (written.kind == RSP_NO_BUFFER);
      ring_consumed_valid <= dma_write && (written.kind == RSP_MATCH);
      ring_consumed_ring <= written.ring;
    end
  end

`ifndef SYNTHESIS
  // flagged latency
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_first_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
        rsp_valid[b] && rsp_first[b] && due[b] && !refused[b] && !dma_full
        |-> dma_write && (dma_data == rsp_data[b]))
      else $error("flagged response of bank %0d not written at the next edge", b);
  end
`endif

endmodule
