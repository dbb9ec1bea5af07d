module tmu_counters #(
  parameter int PENDING = 32
) (
  input  logic        core_clk,
  input  logic        hif_clk,
  input  logic        core_rst_n,
  input  logic        hif_rst_n,
  input  logic        rob_rst_n,
  input  logic        scan_en,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [9:0]  token_index,

  input  logic        hif_cnt_req_valid,
  output logic        hif_cnt_req_ready,
  input  logic [9:0]  hif_cnt_req_index,
  output logic        hif_cnt_rsp_valid,
  output logic [31:0] hif_cnt_rsp_data,

  input  logic        cnt_read_valid,
  output logic        cnt_read_ready,
  input  logic [9:0]  cnt_read_index,
  output logic        cnt_read_rsp_valid,
  output logic [31:0] cnt_read_rsp_data,

  output logic        counters_ready,
  output logic        stat_tokens
);

  localparam int LANE_BITS = 4;
  localparam int LANES = 4;

  typedef logic [LANES-1:0][LANE_BITS-1:0] lane_counts_t;

  // zeroing walk and read slot
  logic [8:0]   zero_row;
  logic         zeroing;
  logic [4:0]   slot_count;
  logic         reserved;
  logic         reserved_apb;

  // token input buffer
  logic         token_head_valid;
  logic [9:0]   token_head_index;
  logic         token_spare_valid;
  logic [9:0]   token_spare_index;
  logic         token_push;
  logic         token_head_free;
  logic         token_take;

  // pending table
  logic [PENDING-1:0]       entry_valid;
  logic [PENDING-1:0][7:0]  entry_row;
  lane_counts_t             entry_count [PENDING];
  logic [PENDING-1:0]       entry_clk;
  logic [PENDING-1:0]       entry_enable;
  logic [PENDING-1:0]       token_hit;
  logic [PENDING-1:0]       free_select;
  logic [PENDING-1:0]       drain_clear;
  logic [7:0]               token_row;
  logic [1:0]               token_lane;
  logic [LANE_BITS-1:0]     hit_count;
  logic [LANE_BITS-1:0]     token_count;
  logic                     hit_any;
  logic                     lane_full;
  logic                     free_any;

  // drain choice, one cycle ahead of the drain read
  logic                     select_valid;
  logic [PENDING-1:0]       select_entry;
  logic [7:0]               select_row;
  logic                     select_load;
  logic [PENDING-1:0]       drain_after;
  logic [PENDING-1:0]       drain_exclude;
  logic [PENDING-1:0]       drain_options;
  logic [PENDING-1:0]       drain_ordered;
  logic [PENDING-1:0]       drain_pick;
  logic [PENDING-1:0]       drain_above;
  logic [7:0]               drain_pick_row;

  // drain
  logic                     drain_busy;
  logic                     drain_held;
  logic [PENDING-1:0]       drain_entry;
  logic [7:0]               drain_row;
  logic                     drain_read;
  logic                     drain_write;
  logic                     drain_capture;
  logic                     hold_clk;
  logic [127:0]             drain_hold_data;
  logic [127:0]             drain_base;
  lane_counts_t             drain_count;
  logic [127:0]             drain_sum;

  // counter ram
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // reads
  logic         read_waiting;
  logic         reserved_read;
  logic         idle_read;
  logic         read_issue;
  logic         read_host;
  logic         read_apb;
  logic [9:0]   read_index;
  logic [LANE_BITS-1:0] read_forward;
  logic [LANE_BITS-1:0] result_forward;
  logic [1:0]   result_lane;
  logic         result_host;
  logic         result_apb;
  logic [31:0]  result_value;

  // host port, hif side
  logic         hif_port_reset;
  logic         port_open;
  logic [1:0]   outstanding_next;
  logic         hif_tick;
  logic [1:0]   request_write;
  logic [1:0]   response_read;
  logic [9:0]   request_index [2];
  logic [1:0]   request_clk;
  logic         request_accept;
  logic         response_deliver;
  logic         response_clk;

  // host port, core side
  logic         tick_seen;
  logic         publish;
  logic [1:0]   host_serve;
  logic [1:0]   done_published;
  logic         host_waiting;
  logic [31:0]  response_data [2];
  logic [1:0]   response_clk_core;

  // apb port
  logic         apb_waiting;
  logic [9:0]   apb_index;

  // zeroing walk and read slot
  assign zeroing = !zero_row[8];
  assign counters_ready = zero_row[8];
  assign reserved = slot_count == 5'd31;
  assign reserved_apb = slot_count == 5'd15;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      zero_row <= '0;
      slot_count <= '0;
    end else begin
      if (zeroing) begin
        zero_row <= zero_row + 9'd1;
      end
      slot_count <= slot_count + 5'd1;
    end
  end

  // token input buffer
  // token_ready and the table lookup both start at flops to keep the compare
  // against every row off the path into tmu_token. The spare entry takes the
  // token that arrives while the head waits for the table.
  assign token_ready = counters_ready && !token_spare_valid;
  assign token_push = token_valid && token_ready;
  assign token_head_free = !token_head_valid || token_take;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      token_head_valid <= 1'b0;
      token_spare_valid <= 1'b0;
    end else if (token_head_free) begin
      token_head_valid <= token_spare_valid || token_push;
      token_spare_valid <= 1'b0;
    end else if (token_push) begin
      token_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (token_head_free) begin
      token_head_index <= token_spare_valid ? token_spare_index : token_index;
    end
    if (!token_head_free && token_push) begin
      token_spare_index <= token_index;
    end
  end

  // token lookup
  assign token_row = token_head_index[9:2];
  assign token_lane = token_head_index[1:0];

  // rows in the table are unique, so at most one entry hits
  always_comb begin
    hit_count = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      token_hit[entry] = entry_valid[entry] && entry_row[entry] == token_row;
      hit_count = hit_count | (token_hit[entry] ? entry_count[entry][token_lane] : '0);
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < PENDING; entry++) begin
      free_select[entry] = !entry_valid[entry] && !seen;
      seen = seen || !entry_valid[entry];
    end
  end

  assign hit_any = |token_hit;
  assign lane_full = &hit_count;
  assign free_any = !(&entry_valid);
  assign token_take = token_head_valid && (hit_any ? !lane_full : free_any);
  assign token_count = hit_count + LANE_BITS'(1);

  // pending entries, each on its own gated clock
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      drain_clear[entry] = drain_write && drain_entry[entry];
      entry_enable[entry] = !core_rst_n || drain_clear[entry]
          || (token_take && (token_hit[entry] || (!hit_any && free_select[entry])));
    end
  end

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_entry
    logic         valid;
    logic [7:0]   row;
    lane_counts_t count;

    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (!core_rst_n) begin
        valid <= 1'b0;
        count <= '0;
      end else if (drain_clear[entry]) begin
        // a token for this row on the write edge stays behind as a new count
        valid <= token_take && token_hit[entry];
        count <= '0;
        if (token_take && token_hit[entry]) begin
          count[token_lane] <= LANE_BITS'(1);
        end
      end else begin
        valid <= 1'b1;
        if (!token_hit[entry]) begin
          row <= token_row;
          count <= '0;
        end
        count[token_lane] <= token_count;
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_row[entry] = row;
    assign entry_count[entry] = count;
  end

  // drain choice, round robin after the last chosen entry
  // the entry in the drain and the one leaving the choice register are left
  // out, so a row is never read again before its write
  assign drain_exclude = drain_read ? select_entry : (drain_busy ? drain_entry : '0);
  assign drain_options = entry_valid & ~drain_exclude;
  assign drain_ordered = |(drain_options & drain_after) ? drain_options & drain_after : drain_options;
  assign select_load = !select_valid || drain_read;

  always_comb begin
    logic seen;
    seen = 1'b0;
    drain_pick_row = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      drain_pick[entry] = drain_ordered[entry] && !seen;
      drain_above[entry] = seen;
      seen = seen || drain_ordered[entry];
      drain_pick_row = drain_pick_row | (drain_pick[entry] ? entry_row[entry] : 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      drain_after <= '0;
    end else if (select_load) begin
      select_valid <= |drain_options;
      if (|drain_options) begin
        drain_after <= drain_above;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (select_load) begin
      select_entry <= drain_pick;
      select_row <= drain_pick_row;
    end
  end

  // ram cycle: zeroing, reserved read, drain write, drain read, idle read
  // The apb read has a reserved cycle of its own half way between the host
  // ones, because two host reads outstanding take every host reserved cycle.
  assign read_waiting = host_waiting || apb_waiting;
  assign reserved_read = !zeroing && (reserved ? read_waiting : reserved_apb && apb_waiting);
  assign drain_write = !zeroing && !reserved_read && drain_busy;
  assign drain_read = !zeroing && !reserved_read && !drain_busy && select_valid;
  assign idle_read = !zeroing && !reserved_read && !drain_busy && !select_valid && read_waiting;
  assign read_issue = reserved_read || idle_read;
  assign read_host = reserved_read ? reserved && host_waiting : (idle_read && !apb_waiting);
  assign read_apb = read_issue && !read_host;
  assign read_index = read_host ? request_index[host_serve[0]] : apb_index;

  // a reserved read between a drain read and its write would overwrite the
  // ram output, so the drained row is held in a register until the write
  assign drain_capture = drain_busy && !drain_held && !drain_write;
  assign drain_base = drain_held ? drain_hold_data : ram_read_data;

  always_comb begin
    drain_count = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      drain_count = drain_count | (drain_entry[entry] ? entry_count[entry] : '0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      drain_sum[32*lane +: 32] = drain_base[32*lane +: 32] + 32'(drain_count[lane]);
    end
  end

  assign ram_enable = core_rst_n && (zeroing || read_issue || drain_write || drain_read);
  assign ram_write = zeroing || drain_write;
  assign ram_write_data = zeroing ? '0 : drain_sum;

  always_comb begin
    if (zeroing) begin
      ram_address = zero_row[7:0];
    end else if (drain_write) begin
      ram_address = drain_row;
    end else if (drain_read) begin
      ram_address = select_row;
    end else begin
      ram_address = read_index[9:2];
    end
  end

  tmu_sram_256x128 u_ram (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_busy <= 1'b0;
      drain_held <= 1'b0;
      stat_tokens <= 1'b0;
    end else begin
      if (drain_read) begin
        drain_busy <= 1'b1;
      end else if (drain_write) begin
        drain_busy <= 1'b0;
      end
      if (drain_write) begin
        drain_held <= 1'b0;
      end else if (drain_capture) begin
        drain_held <= 1'b1;
      end
      stat_tokens <= token_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_read) begin
      drain_entry <= select_entry;
      drain_row <= select_row;
    end
  end

  tmu_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (drain_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    drain_hold_data <= ram_read_data;
  end

  // read result with the increments pending on the read edge
  always_comb begin
    read_forward = '0;
    for (int entry = 0; entry < PENDING; entry++) begin
      if (entry_valid[entry] && entry_row[entry] == read_index[9:2]) begin
        read_forward = read_forward | entry_count[entry][read_index[1:0]];
      end
    end
  end

  assign result_value = ram_read_data[32*result_lane +: 32] + 32'(result_forward);

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      result_lane <= read_index[1:0];
      result_forward <= read_forward;
    end
  end

  // apb port
  assign cnt_read_ready = counters_ready && !apb_waiting && !result_apb;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      apb_waiting <= 1'b0;
      result_apb <= 1'b0;
      cnt_read_rsp_valid <= 1'b0;
    end else begin
      if (cnt_read_valid && cnt_read_ready) begin
        apb_waiting <= 1'b1;
      end else if (read_apb) begin
        apb_waiting <= 1'b0;
      end
      result_apb <= read_apb;
      cnt_read_rsp_valid <= result_apb;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cnt_read_valid && cnt_read_ready) begin
      apb_index <= cnt_read_index;
    end
    if (result_apb) begin
      cnt_read_rsp_data <= result_value;
    end
  end

  // host port, hif side
  assign hif_port_reset = !hif_rst_n || !rob_rst_n;
  // ready takes rob_rst_n from its core register over a single-cycle core to
  // hif path, so it is low before the first hif edge that samples the reset.
  // The rest of ready is registered to leave one gate on that path.
  assign hif_cnt_req_ready = hif_rst_n && rob_rst_n && port_open;
  assign request_accept = hif_cnt_req_valid && hif_cnt_req_ready;
  assign response_deliver = response_read != done_published;
  assign outstanding_next = request_write - response_read + 2'(request_accept) - 2'(response_deliver);

  always_ff @(posedge hif_clk) begin
    if (!hif_rst_n) begin
      hif_tick <= 1'b0;
    end else begin
      hif_tick <= !hif_tick;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (hif_port_reset) begin
      port_open <= 1'b0;
      request_write <= '0;
      response_read <= '0;
      hif_cnt_rsp_valid <= 1'b0;
    end else begin
      port_open <= outstanding_next != 2'd2;
      if (request_accept) begin
        request_write <= request_write + 2'd1;
      end
      if (response_deliver) begin
        response_read <= response_read + 2'd1;
      end
      hif_cnt_rsp_valid <= response_deliver;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_request
    logic [9:0] index;

    tmu_clock_gate u_gate (
      .clk         (hif_clk),
      .enable      (request_accept && request_write[0] == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (request_clk[entry])
    );

    always_ff @(posedge request_clk[entry]) begin
      index <= hif_cnt_req_index;
    end

    assign request_index[entry] = index;
  end

  tmu_clock_gate u_response_gate (
    .clk         (hif_clk),
    .enable      (response_deliver),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hif_cnt_rsp_data <= response_data[response_read[0]];
  end

  // host port, core side
  // done_published changes only on the core edge between two hif edges, so
  // every hif edge samples it steady. publish is high in the core cycle that
  // starts on a hif edge.
  assign publish = hif_tick != tick_seen;
  assign host_waiting = hif_rst_n && request_write != host_serve && !result_host;

  always_ff @(posedge core_clk) begin
    if (!rob_rst_n) begin
      tick_seen <= 1'b0;
      host_serve <= '0;
      done_published <= '0;
      result_host <= 1'b0;
    end else begin
      tick_seen <= hif_tick;
      result_host <= read_host;
      if (result_host) begin
        host_serve <= host_serve + 2'd1;
      end
      if (publish) begin
        done_published <= host_serve;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_response
    logic [31:0] data;

    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (result_host && host_serve[0] == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (response_clk_core[entry])
    );

    always_ff @(posedge response_clk_core[entry]) begin
      data <= result_value;
    end

    assign response_data[entry] = data;
  end

endmodule
