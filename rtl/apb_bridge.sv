module apb_bridge (
  input  logic         clk,
  input  logic         rst,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [9:0]   xfer_addr,
  input  logic [31:0]  xfer_wdata,
  input  logic [3:0]   xfer_strb,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  output logic         reg_req,
  output logic         reg_write,
  output logic [9:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  output logic [3:0]   reg_strb,
  input  logic [31:0]  reg_rdata
);
endmodule
