module tmu_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // kit cells keep the mux output pin fixed for the clock definitions
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (functional_select),
    .B2 (functional_clk),
    .Y  (clk_out)
  );

endmodule
