module tmu_token
  import tmu_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                          pkt_clk,
  input  logic                          pkt_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          dma_tok_valid,
  output logic                          dma_tok_ready,
  input  logic [COUNTER_INDEX_BITS-1:0] dma_tok_index,

  output logic                          token_valid,
  input  logic                          token_ready,
  output logic [COUNTER_INDEX_BITS-1:0] token_index
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // clear handshake
  logic pkt_request;
  logic pkt_acknowledge;
  logic core_request;
  logic core_permit;
  logic pkt_clear;
  logic pkt_run_next;
  logic core_clear;
  logic core_run_next;

  tmu_fifo_clear_slave u_pkt_clear (
    .clk               (pkt_clk),
    .rst_n             (pkt_rst_n),
    .master_request    (core_request),
    .master_permit     (core_permit),
    .slave_request     (pkt_request),
    .slave_acknowledge (pkt_acknowledge),
    .clear             (pkt_clear),
    .running           (),
    .run_next          (pkt_run_next)
  );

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

  // pointers
  logic                          write;
  logic [POINTER_BITS-1:0]       write_binary;
  logic [POINTER_BITS-1:0]       write_binary_next;
  logic [POINTER_BITS-1:0]       write_gray;
  logic [POINTER_BITS-1:0]       write_seen;
  logic                          read;
  logic [POINTER_BITS-1:0]       read_binary;
  logic [POINTER_BITS-1:0]       read_binary_next;
  logic [POINTER_BITS-1:0]       read_gray;
  logic [POINTER_BITS-1:0]       read_seen;
  logic [COUNTER_INDEX_BITS-1:0] slots [DEPTH];

  // write side
  assign write = dma_tok_valid && dma_tok_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(write);

  tmu_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk        (pkt_clk),
    .gray_in    (read_gray),
    .binary_out (read_seen)
  );

  always_ff @(posedge pkt_clk) begin
    if (pkt_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge pkt_clk) begin
    dma_tok_ready <= pkt_run_next && (write_binary_next - read_seen != POINTER_BITS'(DEPTH));
  end

  always_ff @(posedge pkt_clk) begin
    if (write) begin
      slots[write_binary[INDEX_BITS-1:0]] <= dma_tok_index;
    end
  end

  // read side
  assign read = token_valid && token_ready;
  assign read_binary_next = read_binary + POINTER_BITS'(read);

  tmu_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk        (core_clk),
    .gray_in    (write_gray),
    .binary_out (write_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    token_valid <= core_run_next && (write_seen != read_binary_next);
  end

  // a slot is read only after its write pointer has crossed, so the flops
  // written on pkt_clk are stable here
  assign token_index = slots[read_binary[INDEX_BITS-1:0]];

endmodule
