module tmu_dispatch
  import tmu_pkg::*;
#(
  parameter int QUEUE_ENTRIES = QUEUE_DEPTH,
  parameter int HOLD_RECORDS = 4,
  parameter int HOLD_CYCLES = 5
) (
  input  logic                                    core_clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    header_available,
  output logic                                    header_read,
  input  logic [HEADER_BITS-1:0]                  header_data,

  input  logic                                    insert_valid,
  output logic                                    insert_ready,
  input  logic [POSTING_BITS-1:0]                 insert_data,

  output logic [NUM_BANKS-1:0]                    req_valid,
  input  logic [NUM_BANKS-1:0]                    req_ready,
  output logic [NUM_BANKS-1:0]                    req_op,
  output logic [NUM_BANKS-1:0]                    req_first,
  output logic [NUM_BANKS-1:0][BUCKET_BITS-1:0]   req_bucket,
  output logic [NUM_BANKS-1:0][POSTING_BITS-1:0]  req_data,

  output logic                                    stat_headers,
  output logic                                    stat_inserts
);

  typedef struct packed {
    logic                       op;
    logic [BANK_INDEX_BITS-1:0] bank;
    logic [BUCKET_BITS-1:0]     bucket;
    logic [POSTING_BITS-1:0]    data;
  } request_t;

  typedef struct packed {
    logic                    op;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [POSTING_BITS-1:0] data;
  } queued_t;

  // bank of each hash value, a 256-entry table so that 3 or 5 banks cost no divider
  typedef logic [BANK_INDEX_BITS-1:0] bank_table_t [256];

  function automatic bank_table_t build_bank_table();
    bank_table_t table_value;
    for (int value = 0; value < 256; value++) begin
      table_value[value] = hash_bank(16'(value << 8));
    end
    return table_value;
  endfunction

  localparam bank_table_t BANK_OF = build_bank_table();

  // key bits feeding each hash bit, so that every hash bit is one balanced xor tree
  typedef logic [KEY_BITS-1:0] hash_masks_t [16];

  function automatic hash_masks_t build_hash_masks();
    hash_masks_t masks;
    logic [KEY_BITS-1:0] mask;
    logic [15:0] single;
    for (int hash_bit = 0; hash_bit < 16; hash_bit++) begin
      mask = '0;
      for (int key_bit = 0; key_bit < KEY_BITS; key_bit++) begin
        single = key_hash(KEY_BITS'(1) << key_bit);
        mask[key_bit] = single[hash_bit];
      end
      masks[hash_bit] = mask;
    end
    return masks;
  endfunction

  localparam hash_masks_t HASH_MASKS = build_hash_masks();

  // slot owners for the coming edge
  logic header_fetched;
  logic insert_granted;
  logic insert_turn;

  // issue register
  logic [1:0] issue_valid;
  logic       issue_fresh;
  logic       issue_held;
  request_t   issue_head;
  request_t   issue_second;

  // per-bank queues
  logic [NUM_BANKS-1:0] queue_offers;
  logic [NUM_BANKS-1:0] queue_full;
  logic [NUM_BANKS-1:0] queue_probe_held;
  logic [NUM_BANKS-1:0] queue_push;
  logic [NUM_BANKS-1:0] queue_pop;
  queued_t              queue_head [NUM_BANKS];

  logic [NUM_BANKS-1:0] head_to_bank;
  logic [NUM_BANKS-1:0] bypass;
  logic                 head_leaves;

  // incoming request and its hash
  logic [POSTING_BITS-1:0] arriving_data;
  logic                    arriving;
  logic [15:0]             arriving_hash;
  request_t                arriving_entry;

  assign arriving_data = header_fetched ? header_request(header_data) : insert_data;
  assign arriving = header_fetched | (insert_granted & insert_valid);

  always_comb begin
    for (int hash_bit = 0; hash_bit < 16; hash_bit++) begin
      arriving_hash[hash_bit] = ^(posting_key(arriving_data) & HASH_MASKS[hash_bit]);
    end
  end

  assign arriving_entry.op = header_fetched ? OP_HEADER : OP_INSERT;
  assign arriving_entry.bank = BANK_OF[arriving_hash[15:8]];
  assign arriving_entry.bucket = hash_bucket(arriving_hash);
  assign arriving_entry.data = arriving_data;

  // head routing and bypass
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_to_bank[b] = issue_valid[0] && (issue_head.bank == BANK_INDEX_BITS'(b));
      bypass[b] = head_to_bank[b] && !issue_held && !queue_offers[b] && req_ready[b];
      queue_pop[b] = queue_offers[b] && req_ready[b];
      queue_push[b] = head_to_bank[b] && !bypass[b] && (!queue_full[b] || queue_pop[b]);

      req_valid[b] = queue_offers[b] || (head_to_bank[b] && !issue_held);
      req_first[b] = !queue_offers[b] && issue_fresh;
      req_op[b] = queue_offers[b] ? queue_head[b].op : issue_head.op;
      req_bucket[b] = queue_offers[b] ? queue_head[b].bucket : issue_head.bucket;
      req_data[b] = queue_offers[b] ? queue_head[b].data : issue_head.data;
    end
  end

  assign head_leaves = |(bypass | queue_push);

  // bucket of the coming issue head, checked against each bank's held buckets
  logic [BUCKET_BITS-1:0]     probe_bucket;
  logic [BANK_INDEX_BITS-1:0] probe_bank;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    tmu_request_queue #(
      .WIDTH       ($bits(queued_t)),
      .DEPTH       (QUEUE_ENTRIES),
      .BUCKET_LSB  (POSTING_BITS),
      .RECORDS     (HOLD_RECORDS),
      .HOLD_CYCLES (HOLD_CYCLES)
    ) u_queue (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (queue_push[b]),
      .push_data    ({issue_head.op, issue_head.bucket, issue_head.data}),
      .pop          (queue_pop[b]),
      .head_data    (queue_head[b]),
      .head_valid   (queue_offers[b]),
      .full         (queue_full[b]),
      .taken        (req_valid[b] && req_ready[b]),
      .taken_bucket (req_bucket[b]),
      .bank_ready   (req_ready[b]),
      .probe_bucket (probe_bucket),
      .probe_held   (queue_probe_held[b])
    );
  end

  // issue register update
  logic [1:0] remaining_valid;
  logic       load_head;
  logic       load_second;
  logic       head_clk;
  logic       second_clk;

  always_comb begin
    if (head_leaves) begin
      remaining_valid = {1'b0, issue_valid[1]};
    end else begin
      remaining_valid = issue_valid;
    end
  end

  assign load_head = remaining_valid[0] ? head_leaves : arriving;
  assign load_second = remaining_valid[0] && arriving;

  // a request held behind a stalled head has missed the first-entry schedule, so it bypasses unflagged
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_fresh <= 1'b0;
      issue_held <= 1'b0;
    end else begin
      issue_valid[0] <= remaining_valid[0] || arriving;
      issue_valid[1] <= remaining_valid[1] || load_second;
      issue_fresh <= arriving && !remaining_valid[0];
      issue_held <= queue_probe_held[probe_bank];
    end
  end

  always_comb begin
    if (!load_head) begin
      probe_bucket = issue_head.bucket;
      probe_bank = issue_head.bank;
    end else if (remaining_valid[0]) begin
      probe_bucket = issue_second.bucket;
      probe_bank = issue_second.bank;
    end else begin
      probe_bucket = arriving_entry.bucket;
      probe_bank = arriving_entry.bank;
    end
  end

  tmu_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tmu_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    issue_head <= remaining_valid[0] ? issue_second : arriving_entry;
  end

  always_ff @(posedge second_clk) begin
    issue_second <= arriving_entry;
  end

  // slot arbitration
  logic [1:0] occupancy_after;
  logic       room;
  logic       header_candidate;
  logic       insert_candidate;
  logic       grant_header;
  logic       grant_insert;

  // a granted slot counts as arriving even if the insert is withdrawn, so room never waits for insert_valid
  assign occupancy_after = 2'(remaining_valid[0]) + 2'(remaining_valid[1]) + 2'(header_fetched | insert_granted);
  assign room = (occupancy_after <= 2'd1);
  assign header_candidate = header_available && room;
  assign insert_candidate = insert_valid && !insert_granted && room;
  assign grant_header = header_candidate && (!insert_candidate || !insert_turn);
  assign grant_insert = insert_candidate && (!header_candidate || insert_turn);

  assign header_read = grant_header;
  assign insert_ready = insert_granted;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_fetched <= 1'b0;
      insert_granted <= 1'b0;
      insert_turn <= 1'b0;
      stat_headers <= 1'b0;
      stat_inserts <= 1'b0;
    end else begin
      header_fetched <= grant_header;
      insert_granted <= grant_insert;
      if (grant_header) begin
        insert_turn <= 1'b1;
      end else if (grant_insert) begin
        insert_turn <= 1'b0;
      end
      stat_headers <= header_fetched;
      stat_inserts <= insert_granted && insert_valid;
    end
  end

endmodule
