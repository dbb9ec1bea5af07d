package tmu_pkg;

  // sizing
  localparam int NUM_BANKS = 3;
  localparam int SCAN_CHAINS = 2 * NUM_BANKS + 4;
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int BANK_INDEX_BITS = (NUM_BANKS > 1) ? $clog2(NUM_BANKS) : 1;
  localparam int QUEUE_DEPTH = 4;

  // word fields
  localparam int KEY_BITS = 56;
  localparam int ADDRESS_BITS = 40;
  localparam int LENGTH_BITS = 16;
  localparam int COUNTER_INDEX_BITS = 10;
  localparam int FLAG_BITS = 6;
  localparam int RING_BITS = 4;
  localparam int SEQUENCE_BITS = 16;
  localparam int SLOT_BITS = 20;
  localparam int DMA_SLOT_BITS = 14;

  localparam int POSTING_BITS = 128;
  localparam int HEADER_BITS = 92;
  localparam int DMA_COMMAND_BITS = 80;
  localparam int PASSTHRU_BITS = 576;

  // bank geometry
  localparam int ENTRIES = 256;
  localparam int ENTRY_INDEX_BITS = 8;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int BUCKET_ROW_BITS = 34;
  localparam int DEBUG_ADDRESS_BITS = 11;

  // reorder buffer and counters
  localparam int ROB_ENTRIES = 64;
  localparam int COUNTERS = 1024;
  localparam int COUNTER_BITS = 32;

  // request opcodes and response kinds
  localparam logic OP_HEADER = 1'b0;
  localparam logic OP_INSERT = 1'b1;
  localparam logic RSP_MATCH = 1'b0;
  localparam logic RSP_NO_BUFFER = 1'b1;

  // reserved buffer address of a no-buffer command
  localparam logic [ADDRESS_BITS-1:0] NO_BUFFER_ADDRESS = '1;

  // posting and entry fields
  function automatic logic [KEY_BITS-1:0] posting_key(input logic [POSTING_BITS-1:0] word);
    return word[127:72];
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] posting_address(input logic [POSTING_BITS-1:0] word);
    return word[71:32];
  endfunction

  function automatic logic [LENGTH_BITS-1:0] posting_length(input logic [POSTING_BITS-1:0] word);
    return word[31:16];
  endfunction

  function automatic logic [COUNTER_INDEX_BITS-1:0] posting_counter(input logic [POSTING_BITS-1:0] word);
    return word[15:6];
  endfunction

  function automatic logic [RING_BITS-1:0] posting_ring(input logic [POSTING_BITS-1:0] word);
    return word[5:2];
  endfunction

  // header fields at the port
  function automatic logic [KEY_BITS-1:0] header_key(input logic [HEADER_BITS-1:0] word);
    return word[91:36];
  endfunction

  function automatic logic [LENGTH_BITS-1:0] header_length(input logic [HEADER_BITS-1:0] word);
    return word[35:20];
  endfunction

  function automatic logic [SLOT_BITS-1:0] header_slot(input logic [HEADER_BITS-1:0] word);
    return word[19:0];
  endfunction

  // header as a bank request word
  function automatic logic [POSTING_BITS-1:0] header_request(input logic [HEADER_BITS-1:0] word);
    return {header_key(word), header_slot(word), 20'd0, header_length(word), 16'd0};
  endfunction

  function automatic logic [SLOT_BITS-1:0] request_slot(input logic [POSTING_BITS-1:0] word);
    return word[71:52];
  endfunction

  // dma command
  function automatic logic [DMA_COMMAND_BITS-1:0] dma_command(
      input logic [ADDRESS_BITS-1:0] address,
      input logic [LENGTH_BITS-1:0] length,
      input logic [SLOT_BITS-1:0] slot,
      input logic [COUNTER_INDEX_BITS-1:0] counter);
    return {address, length, slot[DMA_SLOT_BITS-1:0], counter};
  endfunction

  // crc-16/ccitt of the key, bit 55 first
  function automatic logic [15:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int bit_index = KEY_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ key[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] hash_bucket(input logic [15:0] hash);
    return hash[7:0];
  endfunction

  function automatic logic [BANK_INDEX_BITS-1:0] hash_bank(input logic [15:0] hash);
    return BANK_INDEX_BITS'(hash[15:8] % 8'(NUM_BANKS));
  endfunction

endpackage
