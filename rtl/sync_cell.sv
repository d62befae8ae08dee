module sync_cell (
  input  logic  clk,
  input  logic  d,
  output logic  q
);
endmodule
