package tmu_model_pkg;

  localparam int MAX_BANKS = 8;
  localparam int ENTRIES = 256;
  localparam int BUCKETS = 256;
  localparam int COUNTERS = 1024;
  localparam int RINGS = 16;
  localparam int ROB_SLOTS = 64;
  localparam int STATISTICS = 11;

  localparam logic [39:0] NO_BUFFER_ADDRESS = 40'hFF_FFFF_FFFF;
  localparam logic [31:0] ID_BASE = 32'h544D_0000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STAT_BASE = 12'h040;
  localparam logic [11:0] ADDR_RING_BASE = 12'h080;
  localparam logic [11:0] ADDR_COUNTER_INDEX = 12'h100;
  localparam logic [11:0] ADDR_COUNTER_DATA = 12'h104;
  localparam logic [11:0] ADDR_DEBUG_SELECT = 12'h200;
  localparam logic [11:0] ADDR_DEBUG_DATA = 12'h210;

  localparam int STAT_HEADERS = 0;
  localparam int STAT_INSERTS = 1;
  localparam int STAT_MATCHES = 2;
  localparam int STAT_HDR_QUEUED = 3;
  localparam int STAT_INS_QUEUED = 4;
  localparam int STAT_HDR_DROPPED = 5;
  localparam int STAT_INS_DROPPED = 6;
  localparam int STAT_WILDCARD = 7;
  localparam int STAT_POST_DROPPED = 8;
  localparam int STAT_POST_FLUSHED = 9;
  localparam int STAT_TOKENS = 10;

  localparam int DEBUG_BUCKET = 0;
  localparam int DEBUG_POSTED = 1;
  localparam int DEBUG_UNEXPECTED = 2;
  localparam int DEBUG_NEXT = 3;

  typedef enum int {
    POST_WRITTEN,
    POST_DROPPED,
    POST_FLUSHED,
    POST_WAIT
  } post_outcome_e;

  typedef enum int {
    REQUEST_MATCHED,
    REQUEST_QUEUED,
    REQUEST_REJECTED
  } request_outcome_e;

  typedef struct {
    request_outcome_e outcome;
    logic [79:0] command;
    bit has_command;
    logic [3:0] ring;
    int bank;
    int bucket;
  } request_result_t;

  function automatic string statistic_name(input int statistic);
    case (statistic)
      STAT_HEADERS: return "STAT_HEADERS";
      STAT_INSERTS: return "STAT_INSERTS";
      STAT_MATCHES: return "STAT_MATCHES";
      STAT_HDR_QUEUED: return "STAT_HDR_QUEUED";
      STAT_INS_QUEUED: return "STAT_INS_QUEUED";
      STAT_HDR_DROPPED: return "STAT_HDR_DROPPED";
      STAT_INS_DROPPED: return "STAT_INS_DROPPED";
      STAT_WILDCARD: return "STAT_WILDCARD";
      STAT_POST_DROPPED: return "STAT_POST_DROPPED";
      STAT_POST_FLUSHED: return "STAT_POST_FLUSHED";
      STAT_TOKENS: return "STAT_TOKENS";
      default: return "unknown";
    endcase
  endfunction

  // key hash, crc-16/ccitt, msb first
  function automatic logic [15:0] key_crc(input logic [55:0] key);
    logic [15:0] remainder;
    remainder = '0;
    for (int position = 55; position >= 0; position--) begin
      if (remainder[15] != key[position]) begin
        remainder = (remainder << 1) ^ 16'h1021;
      end else begin
        remainder = remainder << 1;
      end
    end
    return remainder;
  endfunction

  // word formats
  function automatic logic [55:0] make_key(input logic [15:0] context_id, input logic [23:0] source,
                                           input logic [15:0] tag);
    return {context_id, source, tag};
  endfunction

  function automatic logic [127:0] make_posting(input logic [55:0] key, input logic [39:0] address,
                                                input logic [15:0] length, input logic [9:0] counter,
                                                input logic [5:0] flags);
    return {key, address, length, counter, flags};
  endfunction

  function automatic logic [91:0] make_header(input logic [55:0] key, input logic [15:0] length,
                                              input logic [19:0] slot);
    return {key, length, slot};
  endfunction

  function automatic logic [79:0] make_command(input logic [39:0] address, input logic [15:0] length,
                                               input logic [19:0] slot, input logic [9:0] counter);
    return {address, length, slot[13:0], counter};
  endfunction

  function automatic logic [15:0] smaller(input logic [15:0] first, input logic [15:0] second);
    return (first < second) ? first : second;
  endfunction

  function automatic string command_text(input logic [79:0] command);
    return $sformatf("address %h length %0d slot %0d counter %0d", command[79:40], command[39:24],
                     command[23:10], command[9:0]);
  endfunction

  class bank_model;
    logic [127:0] posted_entry[ENTRIES];
    logic [127:0] unexpected_entry[ENTRIES];
    logic [7:0] posted_next[ENTRIES];
    logic [7:0] unexpected_next[ENTRIES];
    bit posted_used[ENTRIES];
    bit unexpected_used[ENTRIES];
    bit posted_written[ENTRIES];
    bit unexpected_written[ENTRIES];

    logic [7:0] posted_head[BUCKETS];
    logic [7:0] posted_tail[BUCKETS];
    bit posted_valid[BUCKETS];
    logic [7:0] unexpected_head[BUCKETS];
    logic [7:0] unexpected_tail[BUCKETS];
    bit unexpected_valid[BUCKETS];
    int posted_length[BUCKETS];
    int unexpected_length[BUCKETS];

    logic [7:0] posted_free_head;
    logic [7:0] unexpected_free_head;
    int posted_free_count;
    int unexpected_free_count;

    function new();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        posted_written[entry] = 0;
        unexpected_written[entry] = 0;
        posted_entry[entry] = '0;
        unexpected_entry[entry] = '0;
      end
      initialise();
    endfunction

    // state after the init walk
    function void initialise();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        posted_next[entry] = 8'(entry + 1);
        unexpected_next[entry] = 8'(entry + 1);
        posted_used[entry] = 0;
        unexpected_used[entry] = 0;
      end
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        posted_head[bucket] = '0;
        posted_tail[bucket] = '0;
        posted_valid[bucket] = 0;
        unexpected_head[bucket] = '0;
        unexpected_tail[bucket] = '0;
        unexpected_valid[bucket] = 0;
        posted_length[bucket] = 0;
        unexpected_length[bucket] = 0;
      end
      posted_free_head = 0;
      unexpected_free_head = 0;
      posted_free_count = ENTRIES;
      unexpected_free_count = ENTRIES;
    endfunction

    // posted list
    function int find_posted(input int bucket, input logic [55:0] key, output int previous);
      int entry;
      previous = -1;
      if (!posted_valid[bucket]) begin
        return -1;
      end
      entry = posted_head[bucket];
      for (int step = 0; step < ENTRIES; step++) begin
        if (posted_entry[entry][127:72] == key) begin
          return entry;
        end
        if (entry == posted_tail[bucket]) begin
          return -1;
        end
        previous = entry;
        entry = posted_next[entry];
      end
      $fatal(1, "model: posted list of bucket %0d does not end", bucket);
      return -1;
    endfunction

    // a tail's predecessor keeps its next pointer, an emptied list reads head and tail 0
    function void unlink_posted(input int bucket, input int entry, input int previous);
      if (previous < 0) begin
        if (entry == posted_tail[bucket]) begin
          posted_valid[bucket] = 0;
          posted_head[bucket] = '0;
          posted_tail[bucket] = '0;
        end else begin
          posted_head[bucket] = posted_next[entry];
        end
      end else if (entry == posted_tail[bucket]) begin
        posted_tail[bucket] = 8'(previous);
      end else begin
        posted_next[previous] = posted_next[entry];
      end
      posted_next[entry] = posted_free_head;
      posted_free_head = 8'(entry);
      posted_free_count++;
      posted_used[entry] = 0;
      posted_length[bucket]--;
    endfunction

    function void append_posted(input int bucket, input logic [127:0] word);
      int entry;
      entry = posted_free_head;
      posted_free_head = posted_next[entry];
      posted_free_count--;
      posted_used[entry] = 1;
      posted_written[entry] = 1;
      posted_entry[entry] = word;
      if (posted_valid[bucket]) begin
        posted_next[posted_tail[bucket]] = 8'(entry);
      end else begin
        posted_head[bucket] = 8'(entry);
        posted_valid[bucket] = 1;
      end
      posted_tail[bucket] = 8'(entry);
      posted_length[bucket]++;
    endfunction

    // unexpected list
    function int find_unexpected(input int bucket, input logic [55:0] key, output int previous);
      int entry;
      previous = -1;
      if (!unexpected_valid[bucket]) begin
        return -1;
      end
      entry = unexpected_head[bucket];
      for (int step = 0; step < ENTRIES; step++) begin
        if (unexpected_entry[entry][127:72] == key) begin
          return entry;
        end
        if (entry == unexpected_tail[bucket]) begin
          return -1;
        end
        previous = entry;
        entry = unexpected_next[entry];
      end
      $fatal(1, "model: unexpected list of bucket %0d does not end", bucket);
      return -1;
    endfunction

    // a tail's predecessor keeps its next pointer, an emptied list reads head and tail 0
    function void unlink_unexpected(input int bucket, input int entry, input int previous);
      if (previous < 0) begin
        if (entry == unexpected_tail[bucket]) begin
          unexpected_valid[bucket] = 0;
          unexpected_head[bucket] = '0;
          unexpected_tail[bucket] = '0;
        end else begin
          unexpected_head[bucket] = unexpected_next[entry];
        end
      end else if (entry == unexpected_tail[bucket]) begin
        unexpected_tail[bucket] = 8'(previous);
      end else begin
        unexpected_next[previous] = unexpected_next[entry];
      end
      unexpected_next[entry] = unexpected_free_head;
      unexpected_free_head = 8'(entry);
      unexpected_free_count++;
      unexpected_used[entry] = 0;
      unexpected_length[bucket]--;
    endfunction

    function void append_unexpected(input int bucket, input logic [127:0] word);
      int entry;
      entry = unexpected_free_head;
      unexpected_free_head = unexpected_next[entry];
      unexpected_free_count--;
      unexpected_used[entry] = 1;
      unexpected_written[entry] = 1;
      unexpected_entry[entry] = word;
      if (unexpected_valid[bucket]) begin
        unexpected_next[unexpected_tail[bucket]] = 8'(entry);
      end else begin
        unexpected_head[bucket] = 8'(entry);
        unexpected_valid[bucket] = 1;
      end
      unexpected_tail[bucket] = 8'(entry);
      unexpected_length[bucket]++;
    endfunction

    // requests
    function request_result_t header(input int bucket, input logic [127:0] request);
      request_result_t result;
      int entry;
      int previous;
      logic [127:0] posted;
      result.bucket = bucket;
      result.has_command = 0;
      result.ring = '0;
      entry = find_posted(bucket, request[127:72], previous);
      if (entry >= 0) begin
        posted = posted_entry[entry];
        result.ring = posted[5:2];
        unlink_posted(bucket, entry, previous);
        result.outcome = REQUEST_MATCHED;
        result.command = make_command(posted[71:32], smaller(posted[31:16], request[31:16]), request[71:52],
                                      posted[15:6]);
        result.has_command = 1;
      end else if (unexpected_free_count > 0) begin
        append_unexpected(bucket, request);
        result.outcome = REQUEST_QUEUED;
      end else begin
        result.outcome = REQUEST_REJECTED;
        result.command = make_command(NO_BUFFER_ADDRESS, request[31:16], request[71:52], '0);
        result.has_command = 1;
      end
      return result;
    endfunction

    function request_result_t insert(input int bucket, input logic [127:0] posting);
      request_result_t result;
      int entry;
      int previous;
      logic [127:0] waiting;
      result.bucket = bucket;
      result.has_command = 0;
      result.ring = posting[5:2];
      entry = find_unexpected(bucket, posting[127:72], previous);
      if (entry >= 0) begin
        waiting = unexpected_entry[entry];
        unlink_unexpected(bucket, entry, previous);
        result.outcome = REQUEST_MATCHED;
        result.command = make_command(posting[71:32], smaller(posting[31:16], waiting[31:16]), waiting[71:52],
                                      posting[15:6]);
        result.has_command = 1;
      end else if (posted_free_count > 0) begin
        append_posted(bucket, posting);
        result.outcome = REQUEST_QUEUED;
      end else begin
        result.outcome = REQUEST_REJECTED;
      end
      return result;
    endfunction
  endclass

  class tmu_model;
    int num_banks;
    bank_model banks[MAX_BANKS];

    // reorder buffer
    bit ingest_en;
    logic [15:0] rob_head;
    bit rob_full[ROB_SLOTS];
    logic [127:0] rob_word[ROB_SLOTS];

    // registers, statistics, counters
    logic [31:0] statistics[STATISTICS];
    logic [31:0] ring_consumed[RINGS];
    logic [31:0] counters[COUNTERS];
    logic [9:0] counter_index;
    logic [13:0] debug_select;

    // indices of entries are exact only while the dispatch order is known
    bit order_known;

    // requests on different buckets of one bank met, so the entries they took are unknown, and once such
    // requests also freed entries the free-list heads are unknown as well
    bit entries_known;
    bit free_known;

    // output of the matching, in model order
    logic [79:0] commands[$];

    // releases held back while it is unknown whether they reached a bank
    bit defer_inserts;
    logic [127:0] deferred_inserts[$];

    function new(input int banks_present);
      num_banks = banks_present;
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        banks[bank] = new();
      end
      reset_core();
    endfunction

    function void clear_statistics();
      for (int statistic = 0; statistic < STATISTICS; statistic++) begin
        statistics[statistic] = '0;
      end
      for (int ring = 0; ring < RINGS; ring++) begin
        ring_consumed[ring] = '0;
      end
    endfunction

    function void reset_rob();
      ingest_en = 0;
      rob_head = '0;
      for (int slot = 0; slot < ROB_SLOTS; slot++) begin
        rob_full[slot] = 0;
        rob_word[slot] = '0;
      end
    endfunction

    function void reset_core();
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        banks[bank].initialise();
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counters[counter] = '0;
      end
      clear_statistics();
      counter_index = '0;
      debug_select = '0;
      order_known = 1;
      entries_known = 1;
      free_known = 1;
      defer_inserts = 0;
      deferred_inserts.delete();
      reset_rob();
    endfunction

    function void reset_hif();
      reset_rob();
    endfunction

    // routing
    function int bank_of(input logic [55:0] key);
      logic [15:0] hash;
      hash = key_crc(key);
      return int'(hash[15:8]) % num_banks;
    endfunction

    function int bucket_of(input logic [55:0] key);
      logic [15:0] hash;
      hash = key_crc(key);
      return int'(hash[7:0]);
    endfunction

    // bank requests in dispatch order
    function request_result_t header(input logic [91:0] header_word);
      request_result_t result;
      logic [127:0] request;
      int bank;
      request = {header_word[91:36], header_word[19:0], 20'd0, header_word[35:20], 16'd0};
      bank = bank_of(header_word[91:36]);
      statistics[STAT_HEADERS]++;
      result = banks[bank].header(bucket_of(header_word[91:36]), request);
      result.bank = bank;
      case (result.outcome)
        REQUEST_MATCHED: begin
          statistics[STAT_MATCHES]++;
          ring_consumed[result.ring]++;
        end
        REQUEST_QUEUED: begin
          statistics[STAT_HDR_QUEUED]++;
        end
        default: begin
          statistics[STAT_HDR_DROPPED]++;
        end
      endcase
      if (result.has_command) begin
        commands.push_back(result.command);
      end
      return result;
    endfunction

    function request_result_t insert(input logic [127:0] entry_word);
      request_result_t result;
      int bank;
      bank = bank_of(entry_word[127:72]);
      statistics[STAT_INSERTS]++;
      result = banks[bank].insert(bucket_of(entry_word[127:72]), entry_word);
      result.bank = bank;
      case (result.outcome)
        REQUEST_MATCHED: begin
          statistics[STAT_MATCHES]++;
          ring_consumed[result.ring]++;
        end
        REQUEST_QUEUED: begin
          statistics[STAT_INS_QUEUED]++;
        end
        default: begin
          statistics[STAT_INS_DROPPED]++;
        end
      endcase
      if (result.has_command) begin
        commands.push_back(result.command);
      end
      return result;
    endfunction

    // postings at the host port, every release dispatched at once
    function post_outcome_e classify_post(input logic [15:0] sequence_number);
      logic [15:0] distance;
      if (!ingest_en) begin
        return POST_FLUSHED;
      end
      distance = sequence_number - rob_head;
      if (distance < 16'd64) begin
        return rob_full[sequence_number[5:0]] ? POST_DROPPED : POST_WRITTEN;
      end
      if (distance >= 16'd32768) begin
        return POST_DROPPED;
      end
      return POST_WAIT;
    endfunction

    function post_outcome_e post(input logic [127:0] posting, input logic [3:0] ring,
                                 input logic [15:0] sequence_number);
      post_outcome_e outcome;
      request_result_t result;
      outcome = classify_post(sequence_number);
      case (outcome)
        POST_FLUSHED: begin
          statistics[STAT_POST_FLUSHED]++;
        end
        POST_DROPPED: begin
          statistics[STAT_POST_DROPPED]++;
        end
        POST_WRITTEN: begin
          rob_full[sequence_number[5:0]] = 1;
          rob_word[sequence_number[5:0]] = {posting[127:6], ring, posting[1:0]};
          while (rob_full[rob_head[5:0]]) begin
            release_head();
          end
        end
        default: begin
        end
      endcase
      return outcome;
    endfunction

    function void release_head();
      logic [127:0] word;
      request_result_t result;
      word = rob_word[rob_head[5:0]];
      rob_full[rob_head[5:0]] = 0;
      rob_head++;
      if (word[0] || word[1]) begin
        statistics[STAT_WILDCARD]++;
      end else if (defer_inserts) begin
        deferred_inserts.push_back(word);
      end else begin
        result = insert(word);
      end
    endfunction

    // the first dispatched of the held releases reached their banks, the rest were lost
    function int resolve_inserts(input int dispatched);
      request_result_t result;
      int lost;
      lost = 0;
      foreach (deferred_inserts[position]) begin
        if (position < dispatched) begin
          result = insert(deferred_inserts[position]);
        end else begin
          lost++;
        end
      end
      deferred_inserts.delete();
      defer_inserts = 0;
      return lost;
    endfunction

    // tokens
    function void token(input logic [9:0] index);
      counters[index]++;
      statistics[STAT_TOKENS]++;
    endfunction

    // register file
    function void write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] old_value;
      logic [31:0] bytes;
      logic [31:0] value;
      logic [31:0] unused_mask;
      bit unused_error;
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      read_register(address, old_value, unused_mask, unused_error);
      value = (old_value & ~bytes) | (data & bytes);
      case (address)
        ADDR_CTRL: begin
          ingest_en = value[0];
          if (value[1]) begin
            clear_statistics();
          end
        end
        ADDR_COUNTER_INDEX: begin
          counter_index = value[9:0];
        end
        ADDR_DEBUG_SELECT: begin
          debug_select = {value[18:16], value[10:8], value[7:0]};
        end
        default: begin
        end
      endcase
    endfunction

    // expected read data, with a mask of the bits that the model knows
    function void read_register(input logic [11:0] address, output logic [31:0] data, output logic [31:0] mask,
                                output bit error);
      logic [127:0] word;
      logic [127:0] word_mask;
      int lane;
      data = '0;
      mask = '1;
      error = 0;
      if (address[1:0] != 2'd0) begin
        return;
      end
      if (address == ADDR_ID) begin
        data = ID_BASE | 32'(num_banks);
      end else if (address == ADDR_CTRL) begin
        data = {31'd0, ingest_en};
      end else if (address == ADDR_STATUS) begin
        data = {rob_head, 14'd0, ingest_en, 1'b1};
      end else if (address >= ADDR_STAT_BASE && address < ADDR_STAT_BASE + 12'(4 * STATISTICS)) begin
        data = statistics[(address - ADDR_STAT_BASE) >> 2];
      end else if (address >= ADDR_RING_BASE && address < ADDR_RING_BASE + 12'(4 * RINGS)) begin
        data = ring_consumed[(address - ADDR_RING_BASE) >> 2];
      end else if (address == ADDR_COUNTER_INDEX) begin
        data = {22'd0, counter_index};
      end else if (address == ADDR_COUNTER_DATA) begin
        data = counters[counter_index];
      end else if (address == ADDR_DEBUG_SELECT) begin
        data = {13'd0, debug_select[13:11], 5'd0, debug_select[10:8], debug_select[7:0]};
      end else if (address >= ADDR_DEBUG_DATA && address < ADDR_DEBUG_DATA + 12'h10) begin
        lane = int'(address - ADDR_DEBUG_DATA) >> 2;
        if (int'(debug_select[13:11]) >= num_banks) begin
          error = 1;
        end else begin
          debug_word(int'(debug_select[13:11]), int'(debug_select[10:8]), int'(debug_select[7:0]), word,
                     word_mask);
          data = word[32 * lane +: 32];
          mask = word_mask[32 * lane +: 32];
        end
      end
    endfunction

    // bank debug words, indices known only while the dispatch order is and list RAM words once written
    function void debug_word(input int bank, input int select, input int index, output logic [127:0] word,
                             output logic [127:0] mask);
      bank_model target;
      bit indices_known;
      bit heads_known;
      target = banks[bank];
      indices_known = order_known && entries_known;
      heads_known = order_known && free_known;
      word = '0;
      mask = '1;
      case (select)
        DEBUG_BUCKET: begin
          word[7:0] = target.posted_head[index];
          word[15:8] = target.posted_tail[index];
          word[23:16] = target.unexpected_head[index];
          word[31:24] = target.unexpected_tail[index];
          word[32] = target.posted_valid[index];
          word[33] = target.unexpected_valid[index];
          if (!indices_known && target.posted_valid[index]) begin
            mask[15:0] = '0;
          end
          if (!indices_known && target.unexpected_valid[index]) begin
            mask[31:16] = '0;
          end
        end
        DEBUG_POSTED: begin
          word = target.posted_entry[index];
          if (!indices_known || !target.posted_written[index]) begin
            mask = '0;
          end
        end
        DEBUG_UNEXPECTED: begin
          word = target.unexpected_entry[index];
          if (!indices_known || !target.unexpected_written[index]) begin
            mask = '0;
          end
        end
        DEBUG_NEXT: begin
          word[7:0] = target.unexpected_next[index];
          word[15:8] = target.posted_next[index];
          word[39:32] = target.posted_free_head;
          word[56:48] = 9'(target.posted_free_count);
          word[71:64] = target.unexpected_free_head;
          word[88:80] = 9'(target.unexpected_free_count);
          if (!indices_known) begin
            mask[15:0] = '0;
          end
          if (!heads_known) begin
            mask[39:32] = '0;
            mask[71:64] = '0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // queries for choosing keys
    function int posted_depth(input logic [55:0] key);
      return banks[bank_of(key)].posted_length[bucket_of(key)];
    endfunction

    function int unexpected_depth(input logic [55:0] key);
      return banks[bank_of(key)].unexpected_length[bucket_of(key)];
    endfunction
  endclass

endpackage
