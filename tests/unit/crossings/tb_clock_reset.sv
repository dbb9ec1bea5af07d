`timescale 1ps / 1ps

module tb_clock_reset;

  logic core_clk = 1'b0;
  logic hif_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_hif_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_apb_n = 1'b0;

  int unsigned seed;
  int          pkt_phase;
  int          apb_phase;
  int          scan_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pkt_phase = $urandom_range(0, 999);
    apb_phase = $urandom_range(0, 9999);
    scan_phase = $urandom_range(0, 9999);
  end

  // core_clk and hif_clk rise together on every other core edge
  always #625 core_clk = ~core_clk;

  initial begin
    #625;
    hif_clk = 1'b1;
    forever #1250 hif_clk = ~hif_clk;
  end

  initial begin
    #1;
    #(pkt_phase);
    forever #500 pkt_clk = ~pkt_clk;
  end

  initial begin
    #1;
    #(apb_phase);
    forever #5000 apb_clk = ~apb_clk;
  end

  initial begin
    #1;
    #(scan_phase);
    forever #5000 scan_clk = ~scan_clk;
  end

  logic core_clk_int;
  logic hif_clk_int;
  logic pkt_clk_int;
  logic apb_clk_int;
  logic core_rst_n;
  logic hif_rst_n;
  logic pkt_rst_n;
  logic apb_rst_n;
  logic rob_rst_n;

  tmu_clock_reset u_dut (
    .core_clk     (core_clk),
    .hif_clk      (hif_clk),
    .pkt_clk      (pkt_clk),
    .apb_clk      (apb_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_hif_n    (rst_hif_n),
    .rst_pkt_n    (rst_pkt_n),
    .rst_apb_n    (rst_apb_n),
    .core_clk_int (core_clk_int),
    .hif_clk_int  (hif_clk_int),
    .pkt_clk_int  (pkt_clk_int),
    .apb_clk_int  (apb_clk_int),
    .core_rst_n   (core_rst_n),
    .hif_rst_n    (hif_rst_n),
    .pkt_rst_n    (pkt_rst_n),
    .apb_rst_n    (apb_rst_n),
    .rob_rst_n    (rob_rst_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // clock selection
  always @(core_clk or hif_clk or pkt_clk or apb_clk or scan_clk or test_mode) begin
    #1;
    if (test_mode) begin
      if (core_clk_int !== scan_clk || hif_clk_int !== scan_clk || pkt_clk_int !== scan_clk
          || apb_clk_int !== scan_clk) begin
        fail("a domain clock does not follow scan_clk in test mode");
      end
    end else if (core_clk_int !== core_clk || hif_clk_int !== hif_clk || pkt_clk_int !== pkt_clk
                 || apb_clk_int !== apb_clk) begin
      fail("a domain clock does not follow its port clock");
    end
  end

  // the hif, pkt and apb resets equal their port reset as sampled two own edges earlier, and every domain
  // reset changes only at its own edges
  logic [3:0] port_resets;
  logic [3:0] domain_resets;
  logic [3:0] domain_clocks;
  assign port_resets = {rst_apb_n, rst_pkt_n, rst_hif_n, rst_core_n};
  assign domain_resets = {apb_rst_n, pkt_rst_n, hif_rst_n, core_rst_n};
  assign domain_clocks = {apb_clk_int, pkt_clk_int, hif_clk_int, core_clk_int};

  for (genvar domain = 0; domain < 4; domain++) begin : g_domain
    logic   first = 1'b0;
    logic   second = 1'b0;
    int     edges = 0;
    longint edge_time = 0;

    always @(posedge domain_clocks[domain]) begin
      if (domain != 0 && !test_mode && edges >= 2 && domain_resets[domain] !== second) begin
        fail($sformatf("domain %0d reset %b, expected %b", domain, domain_resets[domain], second));
      end
      first <= port_resets[domain];
      second <= first;
      edges <= edges + 1;
      edge_time = $time;
    end

    always @(domain_resets[domain]) begin
      if (!test_mode && $time != edge_time && $time > 0) begin
        fail($sformatf("domain %0d reset moved between its clock edges", domain));
      end
    end
  end

  // reorder-buffer reset: follows a hif reset at the next hif edge, is low whenever the core logic takes a
  // core reset, and spans at least one hif edge
  logic   rob_expected_low = 1'b0;
  logic   rob_saw_hif_edge = 1'b0;
  int     rob_assertions = 0;

  // it moves only on core edges that a hif edge shares
  always @(posedge core_clk) begin
    if (!test_mode && rob_expected_low && rob_rst_n) begin
      fail("rob_rst_n high after the hif edge that saw a hif reset");
    end
  end

  always @(posedge hif_clk) begin
    rob_expected_low <= !hif_rst_n;
  end

  logic rob_previous = 1'b0;
  int   core_edges = 0;

  // even core edges are the ones a hif edge shares
  always @(posedge core_clk) begin
    if (!test_mode && core_edges % 2 == 0 && core_edges > 0 && rob_rst_n !== rob_previous) begin
      fail("rob_rst_n moved on a core edge between hif edges");
    end
    rob_previous <= rob_rst_n;
    core_edges <= core_edges + 1;
  end

  // core reset as the core logic takes it: from the first core edge that samples rst_core_n low, at the third
  // or fourth edge, whichever falls between two hif edges, and held to hif-shared edges after that, so a pin
  // low at one core edge is taken at two. Where the hif reset was sampled low at the two hif edges before an odd
  // core edge and at the one after it, the hif domain is in reset throughout and the core reset is taken at the
  // third edge. At the first and last hif edges of a hif reset either pattern is allowed, and the edges that
  // leave the hif pattern there are counted.
  logic [4:0] core_samples = '1;
  logic [5:0] hif_reset_samples = '0;
  int         core_resets_taken = 0;
  int         third_edge_checks = 0;
  int         boundary_moves = 0;
  logic       core_taken_previous = 1'b1;

  always @(posedge core_clk) begin
    logic expected;
    logic third_edge;
    logic hif_in_reset;
    logic hif_boundary;
    if (core_edges % 2 == 0) begin
      expected = core_samples[3] && core_samples[4];
    end else begin
      expected = core_samples[2] && core_samples[3];
    end
    third_edge = core_samples[2] && core_samples[3];

    // hif reset at the hif edges around the odd core edge just passed
    hif_in_reset = core_edges % 2 == 0 && !hif_reset_samples[3] && !hif_reset_samples[1] && hif_rst_n !== 1'b1;
    hif_boundary = core_edges % 2 == 0 && !hif_in_reset
                   && (!hif_reset_samples[3] || !hif_reset_samples[1] || hif_rst_n !== 1'b1);
    if (hif_in_reset) begin
      expected = third_edge;
    end

    if (!test_mode && core_edges >= 6) begin
      if (hif_boundary && core_rst_n === third_edge && third_edge !== expected) begin
        boundary_moves++;
      end else if (core_rst_n !== expected) begin
        fail($sformatf("core reset %b at core edge %0d, expected %b (pin at the last five edges %b, hif reset %b)",
                       core_rst_n, core_edges, expected, core_samples, hif_reset_samples));
      end
      if (hif_in_reset && third_edge !== (core_samples[3] && core_samples[4])) begin
        third_edge_checks++;
      end
      if (!core_rst_n && rob_rst_n !== 1'b0) begin
        fail($sformatf("reorder-buffer reset high at core edge %0d, where the core logic takes a core reset",
                       core_edges));
      end
      if (!expected && core_taken_previous) begin
        core_resets_taken++;
      end
    end
    core_taken_previous = expected;
    core_samples <= {core_samples[3:0], rst_core_n};
    hif_reset_samples <= {hif_reset_samples[4:0], hif_rst_n === 1'b1};
  end

  always @(posedge hif_clk) begin
    if (!rob_rst_n) begin
      rob_saw_hif_edge <= 1'b1;
    end
  end

  always @(posedge rob_rst_n) begin
    if (!test_mode && $time > 0) begin
      rob_assertions++;
      if (!rob_saw_hif_edge) begin
        fail("rob_rst_n released before a hif edge saw it");
      end
    end
  end

  always @(negedge rob_rst_n) begin
    rob_saw_hif_edge = 1'b0;
  end

  // test mode passes the port resets through
  always @(rst_core_n or rst_hif_n or rst_pkt_n or rst_apb_n or test_mode) begin
    #1;
    if (test_mode && (domain_resets !== port_resets || rob_rst_n !== (rst_core_n && rst_hif_n))) begin
      fail("test mode does not pass the port resets through");
    end
  end

  task automatic pulse(input int which, input int length);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_hif_n = 1'b0;
      2: rst_pkt_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_hif_n = 1'b1;
      2: rst_pkt_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
  endtask

  initial begin
    if ($test$plusargs("fault_phase")) begin
      force u_dut.hif_edge_next = 1'b1;
    end
    #50000;
    rst_core_n = 1'b1;
    rst_hif_n = 1'b1;
    rst_pkt_n = 1'b1;
    rst_apb_n = 1'b1;
    #20000;

    // one-cycle and longer port pulses at random times, one domain at a time
    // and overlapping
    for (int trial = 0; trial < 400; trial++) begin
      int which;
      which = $urandom_range(0, 3);
      #($urandom_range(100, 30000));
      fork
        pulse(which, $urandom_range(1300, (which == 3) ? 40000 : 6000));
        if ($urandom_range(0, 3) == 0) begin
          #($urandom_range(0, 3000));
          pulse($urandom_range(0, 3), $urandom_range(1300, 6000));
        end
      join
    end
    #40000;

    // core pulses inside long hif resets, at every core phase
    for (int trial = 0; trial < 24; trial++) begin
      rst_hif_n = 1'b0;
      #(12000 + $urandom_range(0, 2500));
      pulse(0, $urandom_range(1300, 6000));
      #($urandom_range(8000, 12000));
      rst_hif_n = 1'b1;
      #($urandom_range(10000, 20000));
    end

    // test mode
    test_mode = 1'b1;
    for (int trial = 0; trial < 50; trial++) begin
      #($urandom_range(100, 5000));
      pulse($urandom_range(0, 3), $urandom_range(100, 6000));
    end
    #20000;

    if (rob_assertions < 50 || core_resets_taken < 50) begin
      fail($sformatf("only %0d reorder-buffer and %0d core resets seen", rob_assertions, core_resets_taken));
    end
    if (third_edge_checks < 10) begin
      fail($sformatf("only %0d core reset edges seen where a hif reset sets the third edge", third_edge_checks));
    end
    if (errors == 0) begin
      $display("PASS tb_clock_reset seed %0d (%0d reorder-buffer and %0d core resets, %0d core reset edges held to the third edge in a hif reset, %0d off the hif pattern at its first or last hif edge)",
               seed, rob_assertions, core_resets_taken, third_edge_checks, boundary_moves);
    end else begin
      $display("FAIL tb_clock_reset seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
