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

  assign apb_pready = 1'b0;
  assign apb_prdata = '0;
  assign apb_pslverr = 1'b0;
  assign access_req = 1'b0;
  assign access_write = 1'b0;
  assign access_address = '0;
  assign access_wdata = '0;
  assign access_strb = '0;

endmodule
