module tmu_fifo_clear_master (
  input  logic clk,
  input  logic rst_n,

  input  logic slave_request,
  input  logic slave_acknowledge,
  output logic master_request,
  output logic master_permit,

  output logic clear,
  output logic run_next
);

  typedef enum logic [2:0] {
    RUN      = 3'd0,
    REQUEST  = 3'd1,
    CLEARED  = 3'd2,
    RELEASE  = 3'd3,
    SETTLE   = 3'd4,
    RECALL   = 3'd5
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_seen;
  logic   acknowledge_seen;
  logic   stop;

  // the handshake levels cross without a reset on their synchronizers
  tmu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (slave_request),
    .data_out (request_seen)
  );

  tmu_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (slave_acknowledge),
    .data_out (acknowledge_seen)
  );

  assign stop = request_seen || !rst_n;

  // reset is an input to the handshake, never a forced state, so that a
  // reset in mid-handshake cannot drop a level the other side still waits on
  always_comb begin
    case (state)
      RUN: begin
        if (stop) begin
          state_next = REQUEST;
        end else begin
          state_next = RUN;
        end
      end
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = CLEARED;
        end else begin
          state_next = REQUEST;
        end
      end
      CLEARED: begin
        if (stop) begin
          state_next = CLEARED;
        end else begin
          state_next = RELEASE;
        end
      end
      // a reset in RELEASE withdraws the permit and waits for the acknowledge
      // to fall, because only then can a new request be told from the old one
      RELEASE: begin
        if (acknowledge_seen && stop) begin
          state_next = RECALL;
        end else if (acknowledge_seen) begin
          state_next = RELEASE;
        end else if (stop) begin
          state_next = REQUEST;
        end else begin
          state_next = SETTLE;
        end
      end
      RECALL: begin
        if (acknowledge_seen) begin
          state_next = RECALL;
        end else begin
          state_next = REQUEST;
        end
      end
      SETTLE: begin
        if (stop) begin
          state_next = REQUEST;
        end else begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    master_request <= (state_next == REQUEST) || (state_next == CLEARED);
    master_permit <= (state_next == RELEASE) || (state_next == SETTLE) || (state_next == RUN);
  end

  assign clear = (state == CLEARED) || (state == RELEASE) || (state == RECALL);
  assign run_next = (state_next == RUN);

endmodule
