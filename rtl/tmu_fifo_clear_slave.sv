module tmu_fifo_clear_slave (
  input  logic clk,
  input  logic rst_n,

  input  logic master_request,
  input  logic master_permit,
  output logic slave_request,
  output logic slave_acknowledge,

  output logic clear,
  output logic running,
  output logic run_next
);

  typedef enum logic [1:0] {
    RUN         = 2'd0,
    REQUEST     = 2'd1,
    ACKNOWLEDGE = 2'd2,
    SETTLE      = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_seen;
  logic   permit_seen;

  tmu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (master_request),
    .data_out (request_seen)
  );

  tmu_sync u_permit_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (master_permit),
    .data_out (permit_seen)
  );

  // a reset that arrives while acknowledging holds the acknowledge, because
  // both pointers are already clear and the master may have seen it
  always_comb begin
    case (state)
      RUN: begin
        if (request_seen) begin
          state_next = ACKNOWLEDGE;
        end else if (!rst_n) begin
          state_next = REQUEST;
        end else if (!permit_seen) begin
          state_next = SETTLE;
        end else begin
          state_next = RUN;
        end
      end
      REQUEST: begin
        if (request_seen) begin
          state_next = ACKNOWLEDGE;
        end else begin
          state_next = REQUEST;
        end
      end
      ACKNOWLEDGE: begin
        if (request_seen || !rst_n) begin
          state_next = ACKNOWLEDGE;
        end else begin
          state_next = SETTLE;
        end
      end
      // the port opens only on the master's permit, which falls at the core
      // edge that takes a core reset
      SETTLE: begin
        if (request_seen) begin
          state_next = ACKNOWLEDGE;
        end else if (!rst_n) begin
          state_next = REQUEST;
        end else if (permit_seen) begin
          state_next = RUN;
        end else begin
          state_next = SETTLE;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    slave_request <= (state_next == REQUEST);
    slave_acknowledge <= (state_next == ACKNOWLEDGE);
  end

  assign clear = (state == ACKNOWLEDGE);
  assign running = (state == RUN);
  assign run_next = (state_next == RUN);

endmodule
