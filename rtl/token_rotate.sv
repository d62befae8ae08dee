// Byte rotator: data_out[j] = data_in[(j + amount) mod INPUTS] for the first
// OUTPUTS bytes. Built as log stages from the largest step down, each stage
// only as wide as the stages after it can still reach.
module token_rotate #(
  parameter int INPUTS  = 64,
  parameter int OUTPUTS = 64,
  parameter int BITS    = 6
) (
  input  logic [INPUTS-1:0][7:0]  data_in,
  input  logic [BITS-1:0]         amount,
  output logic [OUTPUTS-1:0][7:0] data_out
);

  function automatic int stage_width(int bit_index);
    int width;
    width = OUTPUTS + (1 << bit_index) - 1;
    return (width < INPUTS) ? width : INPUTS;
  endfunction

  // stage[b] holds the bytes after the steps of bits BITS-1 down to b
  logic [BITS:0][INPUTS-1:0][7:0] stage;

  assign stage[BITS] = data_in;

  for (genvar b = BITS - 1; b >= 0; b--) begin : g_stage
    localparam int WIDTH = stage_width(b);
    localparam int STEP  = 1 << b;
    localparam int FROM  = (b == BITS - 1) ? INPUTS : stage_width(b + 1);

    for (genvar j = 0; j < INPUTS; j++) begin : g_byte
      if (j < WIDTH) begin : g_used
        assign stage[b][j] = amount[b] ? stage[b + 1][(j + STEP) % FROM] : stage[b + 1][j];
      end else begin : g_unused
        assign stage[b][j] = 8'd0;
      end
    end
  end

  assign data_out = stage[0][OUTPUTS-1:0];

endmodule
