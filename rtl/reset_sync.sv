module reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  output logic  rst
);
endmodule
