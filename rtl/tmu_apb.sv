module tmu_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic        access_req,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam int TIMEOUT = 1024;

  logic        ack_seen;
  logic        access_phase;
  logic        start;
  logic        stale;
  logic [9:0]  wait_count;
  logic        timed_out;
  logic        field_clk;

  // the ack synchronizer leaves reset at 1, so after an apb reset no request
  // is raised until the core has dropped the ack of an access it may still hold
  tmu_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (access_ack),
    .data_out (ack_seen)
  );

  assign access_phase = apb_psel && apb_penable && !apb_pready;
  assign timed_out = wait_count == 10'(TIMEOUT - 1);
  assign start = access_phase && !stale && !access_req && !ack_seen && !timed_out;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      access_req <= 1'b0;
      stale <= 1'b0;
      wait_count <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (access_phase) begin
        wait_count <= wait_count + 10'd1;
      end else begin
        wait_count <= '0;
      end

      if (stale) begin
        // take the late answer of a timed-out access, then wait for its ack to fall
        if (access_req && ack_seen) begin
          access_req <= 1'b0;
        end else if (!access_req && !ack_seen) begin
          stale <= 1'b0;
        end
        if (access_phase) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end else if (access_phase) begin
        if (access_req && ack_seen) begin
          access_req <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= access_error;
          apb_prdata <= access_rdata;
        end else if (timed_out) begin
          stale <= access_req;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (start) begin
          access_req <= 1'b1;
        end
      end
    end
  end

  // request fields, steady while access_req is high
  tmu_clock_gate u_field_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    access_write <= apb_pwrite;
    access_address <= apb_paddr;
    access_wdata <= apb_pwdata;
    access_strb <= apb_pstrb;
  end

endmodule
