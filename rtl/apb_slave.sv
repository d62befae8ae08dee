module apb_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         xfer_req,
  output logic         xfer_write,
  output logic [9:0]   xfer_addr,
  output logic [31:0]  xfer_wdata,
  output logic [3:0]   xfer_strb,
  input  logic         xfer_ack,
  input  logic [31:0]  xfer_rdata
);
endmodule
