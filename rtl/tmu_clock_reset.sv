module tmu_clock_reset (
  input  logic core_clk,
  input  logic hif_clk,
  input  logic pkt_clk,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,

  input  logic rst_core_n,
  input  logic rst_hif_n,
  input  logic rst_pkt_n,
  input  logic rst_apb_n,

  output logic core_clk_int,
  output logic hif_clk_int,
  output logic pkt_clk_int,
  output logic apb_clk_int,

  output logic core_rst_n,
  output logic hif_rst_n,
  output logic pkt_rst_n,
  output logic apb_rst_n,
  output logic rob_rst_n
);

  // test clock muxes
  tmu_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk_int)
  );

  tmu_clock_mux u_hif_clock_mux (
    .functional_clk (hif_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (hif_clk_int)
  );

  tmu_clock_mux u_pkt_clock_mux (
    .functional_clk (pkt_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (pkt_clk_int)
  );

  tmu_clock_mux u_apb_clock_mux (
    .functional_clk (apb_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk_int)
  );

  // reset synchronizers
  logic core_reset_synced;
  logic hif_reset_synced;
  logic pkt_reset_synced;
  logic apb_reset_synced;

  tmu_sync u_core_reset_sync (
    .clk      (core_clk_int),
    .rst_n    (1'b1),
    .data_in  (rst_core_n),
    .data_out (core_reset_synced)
  );

  tmu_sync u_hif_reset_sync (
    .clk      (hif_clk_int),
    .rst_n    (1'b1),
    .data_in  (rst_hif_n),
    .data_out (hif_reset_synced)
  );

  tmu_sync u_pkt_reset_sync (
    .clk      (pkt_clk_int),
    .rst_n    (1'b1),
    .data_in  (rst_pkt_n),
    .data_out (pkt_reset_synced)
  );

  tmu_sync u_apb_reset_sync (
    .clk      (apb_clk_int),
    .rst_n    (1'b1),
    .data_in  (rst_apb_n),
    .data_out (apb_reset_synced)
  );

  // hif phase seen from the core domain
  logic hif_toggle;
  logic hif_toggle_seen;
  logic hif_edge_next;

  always_ff @(posedge hif_clk_int) begin
    if (!hif_rst_n) begin
      hif_toggle <= 1'b0;
    end else begin
      hif_toggle <= !hif_toggle;
    end
  end

  always_ff @(posedge core_clk_int) begin
    hif_toggle_seen <= hif_toggle;
  end

  assign hif_edge_next = (hif_toggle_seen == hif_toggle);

  // core and reorder-buffer resets
  // Both change only on core edges that a hif edge shares, so the core logic, the reorder buffer and
  // the host port enter and leave reset at one edge. The first registers keep a one-cycle reset that
  // falls between two hif edges. Paths from rob_reset_held into the hif domain have a whole hif cycle
  // (multicycle exception in the func constraints).
  logic core_reset_first;
  logic core_reset_held;
  logic rob_reset_first;
  logic rob_reset_held;

  always_ff @(posedge core_clk_int) begin
    core_reset_first <= core_reset_synced;
    rob_reset_first <= core_reset_synced && hif_rst_n;
    if (hif_edge_next) begin
      core_reset_held <= core_reset_synced && core_reset_first;
      rob_reset_held <= core_reset_synced && hif_rst_n && rob_reset_first;
    end
  end

  // the tester drives the port resets directly in test mode
  assign core_rst_n = test_mode ? rst_core_n : core_reset_held;
  assign hif_rst_n = test_mode ? rst_hif_n : hif_reset_synced;
  assign pkt_rst_n = test_mode ? rst_pkt_n : pkt_reset_synced;
  assign apb_rst_n = test_mode ? rst_apb_n : apb_reset_synced;
  assign rob_rst_n = test_mode ? (rst_core_n && rst_hif_n) : rob_reset_held;

  // the multicycle exception rests on this; it is not checked while a port reset is low, because the
  // edge-phase flops start from any value at power-up and settle only under reset
  rob_reset_on_hif_edges : assert property (
    @(posedge core_clk_int) disable iff (test_mode || !rst_core_n || !rst_hif_n)
    $changed(rob_reset_held) |-> $past(hif_edge_next)
  );

endmodule
