module tmu_request_queue
  import tmu_pkg::*;
#(
  parameter int WIDTH = 137,
  parameter int DEPTH = 4,
  parameter int BUCKET_LSB = 128,
  parameter int RECORDS = 4,
  parameter int HOLD_CYCLES = 5
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic                   head_valid,
  output logic                   full,

  input  logic                   taken,
  input  logic [BUCKET_BITS-1:0] taken_bucket,
  input  logic                   bank_ready,
  input  logic [BUCKET_BITS-1:0] probe_bucket,
  output logic                   probe_held
);

  localparam int TIMER_BITS = $clog2(HOLD_CYCLES + 1);
  localparam int RECORD_BITS = (RECORDS > 1) ? $clog2(RECORDS) : 1;

  // flat vectors, entry i's row of older at [i*DEPTH +: DEPTH], so that every simulator takes the indexing
  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             choice;
  logic [DEPTH*DEPTH-1:0]       older;
  logic [DEPTH*WIDTH-1:0]       entries;

  // buckets recently taken by the bank
  logic [RECORDS*BUCKET_BITS-1:0] record_bucket;
  logic [RECORDS*TIMER_BITS-1:0]  record_timer;
  logic [RECORD_BITS-1:0]         record_pointer;
  logic [RECORD_BITS-1:0]         record_newest;

  logic [RECORDS*BUCKET_BITS-1:0] record_bucket_next;
  logic [RECORDS*TIMER_BITS-1:0]  record_timer_next;
  logic [RECORDS-1:0]             record_live_next;

  // the newest record waits while the bank input still holds its request
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      record_bucket_next[r*BUCKET_BITS +: BUCKET_BITS] = record_bucket[r*BUCKET_BITS +: BUCKET_BITS];
      record_timer_next[r*TIMER_BITS +: TIMER_BITS] = record_timer[r*TIMER_BITS +: TIMER_BITS];
      if (taken && (record_pointer == RECORD_BITS'(r))) begin
        record_bucket_next[r*BUCKET_BITS +: BUCKET_BITS] = taken_bucket;
        record_timer_next[r*TIMER_BITS +: TIMER_BITS] = TIMER_BITS'(HOLD_CYCLES);
      end else if ((record_timer[r*TIMER_BITS +: TIMER_BITS] != '0)
                   && (bank_ready || (record_newest != RECORD_BITS'(r)))) begin
        record_timer_next[r*TIMER_BITS +: TIMER_BITS] = record_timer[r*TIMER_BITS +: TIMER_BITS] - 1'b1;
      end
      record_live_next[r] = record_timer_next[r*TIMER_BITS +: TIMER_BITS] != '0;
    end
  end

  function automatic logic held(input logic [BUCKET_BITS-1:0] bucket, input logic [RECORDS-1:0] live,
                                input logic [RECORDS*BUCKET_BITS-1:0] buckets);
    logic result;
    result = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      result = result || (live[r] && (buckets[r*BUCKET_BITS +: BUCKET_BITS] == bucket));
    end
    return result;
  endfunction

  assign probe_held = held(probe_bucket, record_live_next, record_bucket_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_pointer <= '0;
      record_newest <= '0;
      record_timer <= '0;
    end else begin
      if (taken) begin
        record_newest <= record_pointer;
        record_pointer <= (record_pointer == RECORD_BITS'(RECORDS - 1)) ? '0 : record_pointer + 1'b1;
      end
      record_timer <= record_timer_next;
    end
  end

  always_ff @(posedge core_clk) begin
    record_bucket <= record_bucket_next;
  end

  // slot for a push, lowest free
  logic [DEPTH-1:0] leaving;
  logic [DEPTH-1:0] free_slots;
  logic [DEPTH-1:0] push_slot;

  assign leaving = pop ? choice : '0;
  assign free_slots = ~valid | leaving;
  assign full = &valid;

  always_comb begin
    push_slot = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (free_slots[index]) begin
        push_slot = '0;
        push_slot[index] = push;
      end
    end
  end

  // next state and the entry to offer in the coming cycle, the oldest whose bucket is not held
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH*DEPTH-1:0]      older_next;
  logic [DEPTH-1:0]            eligible_next;
  logic [DEPTH-1:0]            choice_next;
  logic [BUCKET_BITS-1:0]      bucket_next;

  always_comb begin
    valid_next = (valid & ~leaving) | push_slot;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (push_slot[j]) begin
          older_next[i*DEPTH + j] = (i != j);
        end else if (push_slot[i]) begin
          older_next[i*DEPTH + j] = 1'b0;
        end else begin
          older_next[i*DEPTH + j] = older[i*DEPTH + j];
        end
      end
      bucket_next = push_slot[i] ? push_data[BUCKET_LSB +: BUCKET_BITS] : entries[i*WIDTH + BUCKET_LSB +: BUCKET_BITS];
      eligible_next[i] = valid_next[i] && !held(bucket_next, record_live_next, record_bucket_next);
    end
    for (int i = 0; i < DEPTH; i++) begin
      choice_next[i] = eligible_next[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (eligible_next[j] && older_next[j*DEPTH + i]) begin
          choice_next[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
      choice <= '0;
      older <= '0;
    end else begin
      valid <= valid_next;
      choice <= choice_next;
      older <= older_next;
    end
  end

  assign head_valid = |choice;

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | ({WIDTH{choice[index]}} & entries[index*WIDTH +: WIDTH]);
    end
  end

  // entry storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push_slot[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[index*WIDTH +: WIDTH] = value;
  end

endmodule
