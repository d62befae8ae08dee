// Two-flop level synchronizer
module sync_cell (
  input  logic  clk,
  input  logic  d,
  output logic  q
);

  logic  stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
