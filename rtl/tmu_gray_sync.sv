module tmu_gray_sync #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_seen;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    tmu_sync u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (gray_in[bit_index]),
      .data_out (gray_seen[bit_index])
    );
  end

  always_comb begin
    binary_out[WIDTH-1] = gray_seen[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary_out[bit_index] = binary_out[bit_index+1] ^ gray_seen[bit_index];
    end
  end

endmodule
