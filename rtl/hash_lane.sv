module hash_lane (
  input  logic         clk,
  input  logic         advance,
  input  logic [31:0]  word,
  output logic [7:0]   bucket
);
endmodule
