module tmu_bank_links
  import tmu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] write_address,
  input  logic [ENTRY_INDEX_BITS-1:0] write_data,

  input  logic [ENTRY_INDEX_BITS-1:0] walk_address,
  output logic [ENTRY_INDEX_BITS-1:0] walk_next,
  input  logic [ENTRY_INDEX_BITS-1:0] free_address,
  output logic [ENTRY_INDEX_BITS-1:0] free_next
);

  logic [ENTRY_INDEX_BITS-1:0] next_pointer [ENTRIES];
  logic [ENTRIES-1:0]          entry_write;
  logic [ENTRIES-1:0]          entry_clk;

  // one gated clock per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [ENTRY_INDEX_BITS-1:0] pointer;

    assign entry_write[index] = write_valid && (write_address == ENTRY_INDEX_BITS'(index));

    tmu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      pointer <= write_data;
    end

    assign next_pointer[index] = pointer;
  end

  // read ports
  assign walk_next = next_pointer[walk_address];
  assign free_next = next_pointer[free_address];

endmodule
