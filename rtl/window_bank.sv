module window_bank (
  input  logic          clk,
  input  logic          scan_mode,
  input  logic          en,
  input  logic          write,
  input  logic [7:0]    line,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);
endmodule
