module tmu_ingest (
  input  logic         core_clk,
  input  logic         hif_clk,
  input  logic         core_rst_n,
  input  logic         hif_rst_n,
  input  logic         rob_rst_n,
  input  logic         scan_en,

  input  logic         hif_post_valid,
  output logic         hif_post_ready,
  input  logic [127:0] hif_post_data,
  input  logic [3:0]   hif_post_ring,
  input  logic [15:0]  hif_post_seq,

  output logic         insert_valid,
  input  logic         insert_ready,
  output logic [127:0] insert_data,

  input  logic         ingest_en,
  output logic [15:0]  rob_head,
  output logic         stat_post_dropped,
  output logic         stat_post_flushed,
  output logic         stat_wildcard
);

  localparam int WINDOW = 64;

  logic         hif_reset;
  logic         port_live;
  logic         hif_tick;

  logic [15:0]  head_view;
  logic [63:0]  drain_view;
  logic         enable_view;
  logic [63:0]  fill_toggle;

  logic [9:0]   head_block_next;
  logic         port_borrow;
  (* keep *) logic port_same_block;
  (* keep *) logic port_next_block;
  logic         port_in_window;
  logic         port_below;
  logic         port_stale;
  logic         port_waits;
  logic         accept;

  logic         stage_valid;
  logic         stage_flush;
  logic [127:0] stage_data;
  logic [15:0]  stage_seq;
  logic         stage_clk;
  logic [15:0]  stage_distance;
  logic         slot_full;
  logic         take;
  logic         drop;
  logic         flush;
  logic         dropped_event;
  logic         flushed_event;

  logic         tick_seen;
  logic         publish;
  logic [15:0]  head;
  logic [63:0]  drain_toggle;
  logic         enable_published;
  logic         head_full;
  logic         release_slot;
  logic         read_pending;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic         read_wildcard;
  logic         output_free;
  logic         read_moves;
  logic         load_insert;
  logic         insert_clk;

  assign hif_reset = !hif_rst_n || !rob_rst_n;

  // window check at the port
  // hif_post_ready follows hif_post_seq in the same cycle, so a posting outside the window waits at
  // the port. This port-to-port path has only the 0.5 ns left by the hif input and output delays, so
  // the distance is never formed: the window and stale tests are short compares against the
  // registered head and its next 64-entry block.
  tmu_ingest_below #(
    .WIDTH (6)
  ) u_borrow (
    .left  (hif_post_seq[5:0]),
    .right (head_view[5:0]),
    .less  (port_borrow)
  );

  tmu_ingest_below #(
    .WIDTH (15)
  ) u_stale (
    .left  (hif_post_seq[14:0]),
    .right (head_view[14:0]),
    .less  (port_below)
  );

  // both block compares are kept apart so the borrow selects only their results
  assign port_same_block = hif_post_seq[15:6] == head_view[15:6];
  assign port_next_block = hif_post_seq[15:6] == head_block_next;
  assign port_in_window = port_borrow ? port_next_block : port_same_block;
  assign port_stale = hif_post_seq[15] ^ head_view[15] ^ port_below;
  assign port_waits = !port_in_window && !port_stale;

  // ready takes rob_rst_n from its core register over a single-cycle core to
  // hif path, so it is low before the first hif edge that samples the reset
  assign hif_post_ready = hif_rst_n && rob_rst_n && port_live && (!enable_view || !port_waits);
  assign accept = hif_post_valid && hif_post_ready;

  // written, dropped or flushed one hif cycle after acceptance
  assign stage_distance = stage_seq - head_view;
  assign slot_full = fill_toggle[stage_seq[5:0]] != drain_view[stage_seq[5:0]];
  assign flush = stage_valid && stage_flush;
  assign take = stage_valid && !stage_flush && stage_distance < 16'(WINDOW) && !slot_full;
  assign drop = stage_valid && !stage_flush && !take;

  always_ff @(posedge hif_clk) begin
    if (!hif_rst_n) begin
      hif_tick <= 1'b0;
    end else begin
      hif_tick <= !hif_tick;
    end
  end

  always_ff @(posedge hif_clk) begin
    if (hif_reset) begin
      port_live <= 1'b0;
      stage_valid <= 1'b0;
      stage_flush <= 1'b0;
      fill_toggle <= '0;
      head_view <= '0;
      head_block_next <= 10'd1;
      drain_view <= '0;
      enable_view <= 1'b0;
      dropped_event <= 1'b0;
      flushed_event <= 1'b0;
    end else begin
      port_live <= 1'b1;
      stage_valid <= accept;
      stage_flush <= !enable_view;
      if (take) begin
        fill_toggle[stage_seq[5:0]] <= !fill_toggle[stage_seq[5:0]];
      end
      head_view <= head;
      head_block_next <= head[15:6] + 10'd1;
      drain_view <= drain_toggle;
      enable_view <= enable_published;
      dropped_event <= drop;
      flushed_event <= flush;
    end
  end

  // accepted posting, ring in the reserved flag bits
  tmu_clock_gate u_stage_gate (
    .clk         (hif_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= {hif_post_data[127:6], hif_post_ring, hif_post_data[1:0]};
    stage_seq <= hif_post_seq;
  end

  // reorder buffer
  tmu_regfile_64x64 u_low (
    .write_clk     (hif_clk),
    .write_enable  (take),
    .write_address (stage_seq[5:0]),
    .write_data    (stage_data[63:0]),
    .read_clk      (core_clk),
    .read_enable   (release_slot),
    .read_address  (head[5:0]),
    .read_data     (read_low)
  );

  tmu_regfile_64x64 u_high (
    .write_clk     (hif_clk),
    .write_enable  (take),
    .write_address (stage_seq[5:0]),
    .write_data    (stage_data[127:64]),
    .read_clk      (core_clk),
    .read_enable   (release_slot),
    .read_address  (head[5:0]),
    .read_data     (read_high)
  );

  // hif phase
  // head, drain toggles and the published ingest_en change only on the core
  // edge between two hif edges, so every hif edge samples them steady.
  // publish is high in the core cycle that starts on a hif edge.
  assign publish = hif_tick != tick_seen;

  // release in sequence
  assign head_full = fill_toggle[head[5:0]] != drain_toggle[head[5:0]];
  assign read_wildcard = read_low[0] || read_low[1];
  assign output_free = !insert_valid || insert_ready;
  assign read_moves = read_pending && (read_wildcard || output_free);
  assign load_insert = read_moves && !read_wildcard;

  // a hif reset clears the fill toggles one core edge before the drain toggles, so head_full can be
  // wrongly true on that edge. No slot is read while rob_rst_n is low, because such a read would
  // replace or add a posting in the read stage, which the hif reset keeps.
  assign release_slot = rob_rst_n && publish && head_full && (!read_pending || read_moves);

  always_ff @(posedge core_clk) begin
    if (!rob_rst_n) begin
      tick_seen <= 1'b0;
      head <= '0;
      drain_toggle <= '0;
      enable_published <= 1'b0;
      stat_post_dropped <= 1'b0;
      stat_post_flushed <= 1'b0;
    end else begin
      tick_seen <= hif_tick;
      if (publish) begin
        enable_published <= ingest_en;
      end
      if (release_slot) begin
        head <= head + 16'd1;
        drain_toggle[head[5:0]] <= !drain_toggle[head[5:0]];
      end
      stat_post_dropped <= publish && dropped_event;
      stat_post_flushed <= publish && flushed_event;
    end
  end

  // read stage and insert register
  // these hold postings already past head, so only the core reset, which also empties the
  // dispatcher, clears them. Across a hif reset they drain to the dispatcher.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      insert_valid <= 1'b0;
      stat_wildcard <= 1'b0;
    end else begin
      read_pending <= release_slot || (read_pending && !read_moves);
      if (load_insert) begin
        insert_valid <= 1'b1;
      end else if (insert_ready) begin
        insert_valid <= 1'b0;
      end
      stat_wildcard <= read_moves && read_wildcard;
    end
  end

  // insert register
  tmu_clock_gate u_insert_gate (
    .clk         (core_clk),
    .enable      (load_insert),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_data <= {read_high, read_low};
  end

  assign rob_head = head;

endmodule
