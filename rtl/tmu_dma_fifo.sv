module tmu_dma_fifo
  import tmu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        pkt_clk,
  input  logic                        pkt_rst_n,
  input  logic                        scan_en,

  input  logic                        dma_write,
  input  logic [DMA_COMMAND_BITS-1:0] dma_data,
  output logic                        dma_full,

  output logic                        dma_cmd_valid,
  input  logic                        dma_cmd_ready,
  output logic [DMA_COMMAND_BITS-1:0] dma_cmd_data
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int HALF_BITS = DMA_COMMAND_BITS / 2;

  // clear handshake
  logic core_request;
  logic core_permit;
  logic pkt_request;
  logic pkt_acknowledge;
  logic core_clear;
  logic core_run_next;
  logic pkt_clear;
  logic pkt_running;
  logic pkt_run_next;

  tmu_fifo_clear_master u_core_clear (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .slave_request     (pkt_request),
    .slave_acknowledge (pkt_acknowledge),
    .master_request    (core_request),
    .master_permit     (core_permit),
    .clear             (core_clear),
    .run_next          (core_run_next)
  );

  tmu_fifo_clear_slave u_pkt_clear (
    .clk               (pkt_clk),
    .rst_n             (pkt_rst_n),
    .master_request    (core_request),
    .master_permit     (core_permit),
    .slave_request     (pkt_request),
    .slave_acknowledge (pkt_acknowledge),
    .clear             (pkt_clear),
    .running           (pkt_running),
    .run_next          (pkt_run_next)
  );

  // pointers
  logic                    write;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_seen;
  logic                    read;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_seen;

  // write side
  assign write = dma_write && !dma_full;
  assign write_binary_next = write_binary + POINTER_BITS'(write);

  tmu_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk        (core_clk),
    .gray_in    (read_gray),
    .binary_out (read_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    dma_full <= !core_run_next || (write_binary_next - read_seen == POINTER_BITS'(DEPTH));
  end

  // read side
  tmu_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk        (pkt_clk),
    .gray_in    (write_gray),
    .binary_out (write_seen)
  );

  logic [45:0]                 low_data;
  logic [45:0]                 high_data;
  logic [DMA_COMMAND_BITS-1:0] macro_data;
  logic                        macro_valid;
  logic                        macro_valid_next;
  logic [DMA_COMMAND_BITS-1:0] skid_data;
  logic                        skid_valid;
  logic                        skid_valid_next;
  logic                        skid_load;
  logic                        output_valid_next;
  logic                        output_from_skid;
  logic                        output_from_macro;
  logic [1:0]                  held;

  // three words can be held past the macro (its output, a skid register and the
  // port register), so the read is issued without looking at dma_cmd_ready
  assign held = 2'(macro_valid) + 2'(skid_valid) + 2'(dma_cmd_valid);
  assign read = pkt_running && (write_seen != read_binary) && (held != 2'd3);
  assign read_binary_next = read_binary + POINTER_BITS'(read);

  always_ff @(posedge pkt_clk) begin
    if (pkt_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // word movement
  always_comb begin
    output_valid_next = dma_cmd_valid && !dma_cmd_ready;
    output_from_skid = 1'b0;
    output_from_macro = 1'b0;
    skid_valid_next = skid_valid;
    macro_valid_next = macro_valid;
    skid_load = 1'b0;

    if (!output_valid_next && skid_valid) begin
      output_from_skid = 1'b1;
      output_valid_next = 1'b1;
      skid_valid_next = 1'b0;
    end else if (!output_valid_next && macro_valid) begin
      output_from_macro = 1'b1;
      output_valid_next = 1'b1;
      macro_valid_next = 1'b0;
    end

    if (macro_valid_next && !skid_valid_next) begin
      skid_load = 1'b1;
      skid_valid_next = 1'b1;
      macro_valid_next = 1'b0;
    end

    if (read) begin
      macro_valid_next = 1'b1;
    end
  end

  always_ff @(posedge pkt_clk) begin
    macro_valid <= pkt_run_next && macro_valid_next;
    skid_valid <= pkt_run_next && skid_valid_next;
    dma_cmd_valid <= pkt_run_next && output_valid_next;
  end

  always_ff @(posedge pkt_clk) begin
    if (skid_load) begin
      skid_data <= macro_data;
    end
    if (output_from_skid) begin
      dma_cmd_data <= skid_data;
    end else if (output_from_macro) begin
      dma_cmd_data <= macro_data;
    end
  end

  // command storage
  tmu_regfile_32x46 u_low (
    .write_clk     (core_clk),
    .write_enable  (write),
    .write_address (write_binary[POINTER_BITS-2:0]),
    .write_data    ({6'd0, dma_data[HALF_BITS-1:0]}),
    .read_clk      (pkt_clk),
    .read_enable   (read),
    .read_address  (read_binary[POINTER_BITS-2:0]),
    .read_data     (low_data)
  );

  tmu_regfile_32x46 u_high (
    .write_clk     (core_clk),
    .write_enable  (write),
    .write_address (write_binary[POINTER_BITS-2:0]),
    .write_data    ({6'd0, dma_data[DMA_COMMAND_BITS-1:HALF_BITS]}),
    .read_clk      (pkt_clk),
    .read_enable   (read),
    .read_address  (read_binary[POINTER_BITS-2:0]),
    .read_data     (high_data)
  );

  assign macro_data = {high_data[HALF_BITS-1:0], low_data[HALF_BITS-1:0]};

endmodule
