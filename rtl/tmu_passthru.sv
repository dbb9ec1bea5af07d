module tmu_passthru
  import tmu_pkg::*;
(
  input  logic                     pkt_clk,
  input  logic                     scan_en,
  input  logic [PASSTHRU_BITS-1:0] pt_in_data,
  output logic [PASSTHRU_BITS-1:0] pt_out_data
);

  logic [PASSTHRU_BITS-1:0] stage_west;

  always_ff @(posedge pkt_clk) begin
    stage_west <= pt_in_data;
  end

  always_ff @(posedge pkt_clk) begin
    pt_out_data <= stage_west;
  end

endmodule
