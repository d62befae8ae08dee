// Reset synchronizer, assertion and release both on clk
module reset_sync (
  input  logic  clk,
  input  logic  rst_n_in,
  output logic  rst
);

  logic  stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_n_in;
    rst <= stage;
  end

endmodule
