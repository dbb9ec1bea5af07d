module tmu_ingest_below #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             less
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  // every level is kept, so synthesis cannot fold the tree back into a carry chain; the hif port
  // path through it has only the 425 ps that the port delays leave
  (* keep *) logic [SIZE-1:0] level_less [LEVELS+1];
  (* keep *) logic [SIZE-1:0] level_equal [LEVELS+1];

  // per-bit terms
  always_comb begin
    level_less[0] = '0;
    level_equal[0] = '1;
    level_less[0][WIDTH-1:0] = ~left & right;
    level_equal[0][WIDTH-1:0] = ~(left ^ right);
  end

  // pairs of groups, the upper one first
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar group = 0; group < (SIZE >> level); group++) begin : g_group
      assign level_less[level][group] = level_less[level-1][2*group+1]
          | (level_equal[level-1][2*group+1] & level_less[level-1][2*group]);
      assign level_equal[level][group] = level_equal[level-1][2*group+1] & level_equal[level-1][2*group];
    end
    assign level_less[level][SIZE-1:(SIZE >> level)] = '0;
    assign level_equal[level][SIZE-1:(SIZE >> level)] = '0;
  end

  assign less = level_less[LEVELS][0];

endmodule
