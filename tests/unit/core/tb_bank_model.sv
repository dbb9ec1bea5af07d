`timescale 1ns / 1ps

module tb_bank_model
  import tmu_pkg::*;
#(
  parameter int HIT_DELAY = 5
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        blocked,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic                        req_op,
  input  logic                        req_first,
  input  logic [BUCKET_BITS-1:0]      req_bucket,
  input  logic [POSTING_BITS-1:0]     req_data,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic                        rsp_kind,
  output logic                        rsp_first,
  output logic [RING_BITS-1:0]        rsp_ring,
  output logic [DMA_COMMAND_BITS-1:0] rsp_data
);

  // every header hits at its first entry, inserts give no response
  typedef struct packed {
    longint                      due;
    logic                        first;
    logic [RING_BITS-1:0]        ring;
    logic [DMA_COMMAND_BITS-1:0] data;
  } pending_t;

  function automatic logic [DMA_COMMAND_BITS-1:0] expected_command(input logic [POSTING_BITS-1:0] request);
    return dma_command(request[127:88], request[31:16], request_slot(request), request[81:72]);
  endfunction

  pending_t pending [$];
  longint   cycle;
  logic     busy;

  assign req_ready = !busy && !blocked && rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle <= 0;
      busy <= 1'b0;
      rsp_valid <= 1'b0;
      pending.delete();
    end else begin
      cycle <= cycle + 1;
      busy <= req_valid && req_ready;

      if (req_valid && req_ready && req_op == OP_HEADER) begin
        pending.push_back('{due: cycle + HIT_DELAY,
                            first: req_first,
                            ring: req_bucket[3:0],
                            data: expected_command(req_data)});
      end

      if (!rsp_valid || rsp_ready) begin
        rsp_valid <= 1'b0;
        if (pending.size() > 0 && pending[0].due <= cycle) begin
          rsp_valid <= 1'b1;
          rsp_kind <= RSP_MATCH;
          rsp_first <= pending[0].first && (pending[0].due == cycle);
          rsp_ring <= pending[0].ring;
          rsp_data <= pending[0].data;
          void'(pending.pop_front());
        end
      end
    end
  end

endmodule
