module hash_bank (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         rd_en,
  input  logic [6:0]   rd_line,
  output logic [63:0]  rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_line,
  input  logic [63:0]  wr_data,
  input  logic [63:0]  wr_mask
);
endmodule
