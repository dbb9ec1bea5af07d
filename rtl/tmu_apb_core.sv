module tmu_apb_core
  import tmu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                rob_rst_n,
  input  logic                                scan_en,

  input  logic                                access_req,
  input  logic                                access_write,
  input  logic [11:0]                         access_address,
  input  logic [31:0]                         access_wdata,
  input  logic [3:0]                          access_strb,
  output logic                                access_ack,
  output logic [31:0]                         access_rdata,
  output logic                                access_error,

  output logic                                ingest_en,
  input  logic [15:0]                         rob_head,
  input  logic [NUM_BANKS-1:0]                bank_init_done,
  input  logic                                counters_ready,

  output logic [NUM_BANKS-1:0]                dbg_req_valid,
  input  logic [NUM_BANKS-1:0]                dbg_req_ready,
  output logic [NUM_BANKS-1:0][10:0]          dbg_req_address,
  input  logic [NUM_BANKS-1:0]                dbg_rsp_valid,
  input  logic [NUM_BANKS-1:0][127:0]         dbg_rsp_data,

  output logic                                cnt_read_valid,
  input  logic                                cnt_read_ready,
  output logic [9:0]                          cnt_read_index,
  input  logic                                cnt_read_rsp_valid,
  input  logic [31:0]                         cnt_read_rsp_data,

  input  logic                                stat_headers,
  input  logic                                stat_inserts,
  input  logic                                stat_matches,
  input  logic [NUM_BANKS-1:0]                stat_hdr_queued,
  input  logic [NUM_BANKS-1:0]                stat_ins_queued,
  input  logic                                stat_hdr_dropped,
  input  logic [NUM_BANKS-1:0]                stat_ins_dropped,
  input  logic                                stat_wildcard,
  input  logic                                stat_post_dropped,
  input  logic                                stat_post_flushed,
  input  logic                                stat_tokens,
  input  logic                                ring_consumed_valid,
  input  logic [3:0]                          ring_consumed_ring
);

  localparam int STATISTICS = 11;
  localparam int RINGS = 16;
  localparam int AMOUNT_BITS = 3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STAT_FIRST = 12'h040;
  localparam logic [11:0] ADDRESS_RING_FIRST = 12'h080;
  localparam logic [11:0] ADDRESS_COUNTER_INDEX = 12'h100;
  localparam logic [11:0] ADDRESS_COUNTER_DATA = 12'h104;
  localparam logic [11:0] ADDRESS_DEBUG_SELECT = 12'h200;
  localparam logic [11:0] ADDRESS_DEBUG_DATA = 12'h210;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COUNTER,
    STATE_DEBUG,
    STATE_DONE
  } state_t;

  state_t       state;
  logic         req_seen;
  logic         abandoned;
  logic         requested;
  logic         execute;
  logic         finish;
  logic         finish_error;
  logic [31:0]  finish_data;

  logic [9:0]   counter_index;
  logic [2:0]   debug_bank;
  logic [2:0]   debug_select;
  logic [7:0]   debug_index;
  logic         stats_clear;

  logic         counter_read;
  logic         debug_read;
  logic         debug_bank_valid;
  logic [BANK_INDEX_BITS-1:0] bank;
  logic [127:0] debug_word;
  logic [31:0]  debug_quarter;
  logic [31:0]  register_data;

  logic [31:0]            statistic [STATISTICS];
  logic [AMOUNT_BITS-1:0] statistic_amount [STATISTICS];
  logic [STATISTICS-1:0]  statistic_clk;
  logic [31:0]            ring_count [RINGS];
  logic [RINGS-1:0]       ring_clk;

  // the request synchronizer has no reset, so it keeps following the request
  // through a core reset and the request is answered with an error there
  tmu_sync u_req_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (access_req),
    .data_out (req_seen)
  );

  // decode
  assign counter_read = !access_write && access_address == ADDRESS_COUNTER_DATA;
  assign debug_read = !access_write && access_address[11:4] == ADDRESS_DEBUG_DATA[11:4]
      && access_address[1:0] == 2'd0;
  assign debug_bank_valid = 32'(debug_bank) < NUM_BANKS;
  assign bank = BANK_INDEX_BITS'(debug_bank);
  assign execute = state == STATE_IDLE && req_seen;

  // register reads
  always_comb begin
    register_data = '0;
    if (access_address[1:0] == 2'd0) begin
      if (access_address == ADDRESS_ID) begin
        register_data = 32'h544D_0000 | 32'(NUM_BANKS);
      end else if (access_address == ADDRESS_CTRL) begin
        register_data = {31'd0, ingest_en};
      end else if (access_address == ADDRESS_STATUS) begin
        register_data = {rob_head, 14'd0, ingest_en, (&bank_init_done) && counters_ready};
      end else if (access_address >= ADDRESS_STAT_FIRST
          && access_address < ADDRESS_STAT_FIRST + 12'(4 * STATISTICS)) begin
        register_data = statistic[access_address[5:2]];
      end else if (access_address >= ADDRESS_RING_FIRST
          && access_address < ADDRESS_RING_FIRST + 12'(4 * RINGS)) begin
        register_data = ring_count[access_address[5:2]];
      end else if (access_address == ADDRESS_COUNTER_INDEX) begin
        register_data = {22'd0, counter_index};
      end else if (access_address == ADDRESS_DEBUG_SELECT) begin
        register_data = {13'd0, debug_bank, 5'd0, debug_select, debug_index};
      end
    end
  end

  assign debug_word = dbg_rsp_data[bank];
  assign debug_quarter = debug_word[32*access_address[3:2] +: 32];

  // access sequencing
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    case (state)
      STATE_IDLE: begin
        if (req_seen && !counter_read && !(debug_read && debug_bank_valid)) begin
          finish = 1'b1;
          finish_error = debug_read;
          finish_data = (access_write || debug_read) ? '0 : register_data;
        end
      end
      STATE_COUNTER: begin
        if (cnt_read_rsp_valid) begin
          finish = 1'b1;
          finish_data = cnt_read_rsp_data;
        end
      end
      STATE_DEBUG: begin
        if (dbg_rsp_valid[bank] && !requested) begin
          finish = 1'b1;
          finish_data = debug_quarter;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      abandoned <= 1'b0;
      requested <= 1'b0;

      // answer without executing for as long as the core is in reset, and
      // leave an answer that is already up unchanged until the request falls
      if (state == STATE_DONE && access_ack) begin
        if (!req_seen) begin
          state <= STATE_IDLE;
          access_ack <= 1'b0;
        end
      end else if (req_seen) begin
        state <= STATE_DONE;
        access_ack <= 1'b1;
        access_error <= 1'b1;
        access_rdata <= '0;
      end else begin
        state <= STATE_IDLE;
        access_ack <= 1'b0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (finish) begin
            state <= STATE_DONE;
            access_ack <= 1'b1;
            access_error <= finish_error;
            access_rdata <= finish_data;
          end else if (req_seen && counter_read) begin
            state <= STATE_COUNTER;
            requested <= 1'b1;
          end else if (req_seen) begin
            state <= STATE_DEBUG;
            requested <= 1'b1;
          end
        end
        STATE_COUNTER, STATE_DEBUG: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          if (state == STATE_COUNTER && cnt_read_ready) begin
            requested <= 1'b0;
          end
          if (state == STATE_DEBUG && dbg_req_ready[bank]) begin
            requested <= 1'b0;
          end
          if (finish) begin
            // a request dropped by an apb reset meanwhile gets no answer
            if (abandoned || !req_seen) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_DONE;
              access_ack <= 1'b1;
              access_error <= 1'b0;
              access_rdata <= finish_data;
            end
          end
        end
        STATE_DONE: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
            access_ack <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // counter and debug reads
  assign cnt_read_valid = state == STATE_COUNTER && requested;
  assign cnt_read_index = counter_index;

  always_comb begin
    dbg_req_valid = '0;
    if (state == STATE_DEBUG && requested) begin
      dbg_req_valid[bank] = 1'b1;
    end
    for (int index = 0; index < NUM_BANKS; index++) begin
      dbg_req_address[index] = {debug_select, debug_index};
    end
  end

  // configuration registers
  assign stats_clear = execute && access_write && access_address == ADDRESS_CTRL
      && access_strb[0] && access_wdata[1];

  always_ff @(posedge core_clk) begin
    if (!rob_rst_n || !core_rst_n) begin
      ingest_en <= 1'b0;
    end else if (execute && access_write && access_address == ADDRESS_CTRL && access_strb[0]) begin
      ingest_en <= access_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_index <= '0;
      debug_bank <= '0;
      debug_select <= '0;
      debug_index <= '0;
    end else if (execute && access_write) begin
      if (access_address == ADDRESS_COUNTER_INDEX) begin
        if (access_strb[0]) begin
          counter_index[7:0] <= access_wdata[7:0];
        end
        if (access_strb[1]) begin
          counter_index[9:8] <= access_wdata[9:8];
        end
      end
      if (access_address == ADDRESS_DEBUG_SELECT) begin
        if (access_strb[0]) begin
          debug_index <= access_wdata[7:0];
        end
        if (access_strb[1]) begin
          debug_select <= access_wdata[10:8];
        end
        if (access_strb[2]) begin
          debug_bank <= access_wdata[18:16];
        end
      end
    end
  end

  // statistics
  always_comb begin
    statistic_amount[0] = AMOUNT_BITS'(stat_headers);
    statistic_amount[1] = AMOUNT_BITS'(stat_inserts);
    statistic_amount[2] = AMOUNT_BITS'(stat_matches);
    statistic_amount[3] = AMOUNT_BITS'($countones(stat_hdr_queued));
    statistic_amount[4] = AMOUNT_BITS'($countones(stat_ins_queued));
    statistic_amount[5] = AMOUNT_BITS'(stat_hdr_dropped);
    statistic_amount[6] = AMOUNT_BITS'($countones(stat_ins_dropped));
    statistic_amount[7] = AMOUNT_BITS'(stat_wildcard);
    statistic_amount[8] = AMOUNT_BITS'(stat_post_dropped);
    statistic_amount[9] = AMOUNT_BITS'(stat_post_flushed);
    statistic_amount[10] = AMOUNT_BITS'(stat_tokens);
  end

  for (genvar index = 0; index < STATISTICS; index++) begin : g_statistic
    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || stats_clear || statistic_amount[index] != '0),
      .test_enable (scan_en),
      .gated_clk   (statistic_clk[index])
    );

    logic [31:0] count;

    always_ff @(posedge statistic_clk[index]) begin
      if (!core_rst_n || stats_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(statistic_amount[index]);
      end
    end

    assign statistic[index] = count;
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || stats_clear || (ring_consumed_valid && ring_consumed_ring == 4'(ring))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[ring])
    );

    logic [31:0] count;

    always_ff @(posedge ring_clk[ring]) begin
      if (!core_rst_n || stats_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign ring_count[ring] = count;
  end

endmodule
