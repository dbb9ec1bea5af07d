module tmu_hdr_fifo
  import tmu_pkg::*;
(
  input  logic                   pkt_clk,
  input  logic                   pkt_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HEADER_BITS-1:0] hdr_data,

  output logic                   header_available,
  input  logic                   header_read,
  output logic [HEADER_BITS-1:0] header_data
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int HALF_BITS = HEADER_BITS / 2;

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

  // write side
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

  assign write = hdr_valid && hdr_ready;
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
    hdr_ready <= pkt_run_next && (write_binary_next - read_seen != POINTER_BITS'(DEPTH));
  end

  // read side
  assign read = header_read && header_available;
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
    header_available <= core_run_next && (write_seen != read_binary_next);
  end

  // header storage
  tmu_regfile_32x46 u_low (
    .write_clk     (pkt_clk),
    .write_enable  (write),
    .write_address (write_binary[POINTER_BITS-2:0]),
    .write_data    (hdr_data[HALF_BITS-1:0]),
    .read_clk      (core_clk),
    .read_enable   (read),
    .read_address  (read_binary[POINTER_BITS-2:0]),
    .read_data     (header_data[HALF_BITS-1:0])
  );

  tmu_regfile_32x46 u_high (
    .write_clk     (pkt_clk),
    .write_enable  (write),
    .write_address (write_binary[POINTER_BITS-2:0]),
    .write_data    (hdr_data[HEADER_BITS-1:HALF_BITS]),
    .read_clk      (core_clk),
    .read_enable   (read),
    .read_address  (read_binary[POINTER_BITS-2:0]),
    .read_data     (header_data[HEADER_BITS-1:HALF_BITS])
  );

endmodule
